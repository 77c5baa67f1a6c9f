  task automatic test_random();
    fail("random is not written");
  endtask
