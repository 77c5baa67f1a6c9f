  task automatic test_stores();
    fail("stores is not written");
  endtask
