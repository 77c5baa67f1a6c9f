# Run as: klayout -b -r handoff_gds_empty.py -rd source=GDS -rd target=GDS -rd top=NAME
# Writes a copy of a level's GDS in which its first standard cell, by name, is empty.
import re
import sys

import pya

layout = pya.Layout()
layout.read(source)
cells = sorted(layout.cell(index).name for index in layout.cell(top).called_cells())
victim = next(name for name in cells if not re.fullmatch(r"fake.*|thermal_droop_sensor|l1c_bank", name))
layout.cell(victim).clear()
layout.write(target)
print(f"handoff_gds_empty.py: {target} written with {victim} empty")
sys.exit(0)
