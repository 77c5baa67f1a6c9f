  task automatic test_prefetch_throttle();
    fail("prefetch_throttle is not written");
  endtask
