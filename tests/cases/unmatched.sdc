source constraints/l1c_bank.func.sdc

# deliberate fault for the flow gate: this pin does not exist
set_false_path -to [get_pins no_such_register/D]
