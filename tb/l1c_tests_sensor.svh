  task automatic test_registers_sensor();
    fail("registers_sensor is not written");
  endtask

  task automatic test_reset_core();
    fail("reset_core is not written");
  endtask

  task automatic test_reset_sensor();
    fail("reset_sensor is not written");
  endtask
