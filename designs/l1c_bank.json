{
  "top": "l1c_bank",
  "files": [
    "rtl/common/l1c_clock_gate.v",
    "rtl/common/l1c_sync.v",
    "rtl/bank/l1c_bank.v",
    "rtl/bank/l1c_bank_fill.v",
    "rtl/bank/l1c_bank_gap.v",
    "rtl/bank/l1c_bank_issue.v",
    "rtl/bank/l1c_bank_l2_queue.v",
    "rtl/bank/l1c_bank_line_state.v",
    "rtl/bank/l1c_bank_lookup.v",
    "rtl/bank/l1c_bank_mshr.v",
    "rtl/bank/l1c_bank_request.v",
    "rtl/bank/l1c_bank_response.v",
    "rtl/bank/l1c_bank_shadow.v",
    "rtl/bank/l1c_data_ram.v",
    "rtl/bank/l1c_shadow_ram.v",
    "rtl/bank/l1c_tag_ram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l1c_tb",
    "files": [
      "rtl/common/l1c_clock_gate.v",
      "rtl/common/l1c_sync.v",
      "rtl/top/hyvinkaa_l1c.v",
      "rtl/top/l1c_crossbar.v",
      "rtl/top/l1c_fill_router.v",
      "rtl/top/l1c_gap_control.v",
      "rtl/top/l1c_miss_router.v",
      "rtl/top/l1c_prefetcher.v",
      "rtl/top/l1c_pulse_sync.v",
      "rtl/top/l1c_reg_block.v",
      "rtl/top/l1c_req_port.v",
      "rtl/top/l1c_response_limiter.v",
      "rtl/top/l1c_return_lane.v",
      "rtl/top/l1c_sensor_bridge.v",
      "rtl/top/l1c_sensor_domain.v",
      "rtl/top/l1c_throttle.v",
      "rtl/sensor/thermal_droop_sensor.v",
      "tb/l1c_tb_pkg.sv",
      "tb/l1c_ref_model.sv",
      "tb/l1c_l2_model.sv",
      "tb/l1c_lsu_driver.sv",
      "tb/l1c_reg_driver.sv",
      "tb/l1c_scoreboard.sv",
      "tb/l1c_sensor_monitor.sv",
      "tb/l1c_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=misses_fills",
      "+test=stores",
      "+test=conflicts",
      "+test=fill_under_hits",
      "+test=forward_bound",
      "+test=prefetch_throttle",
      "+test=registers_sensor",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=random"
    ]
  },
  "spec": "doc/bank.rst",
  "model": "tb/l1c_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1c_bank/config.mk",
    "sdc": [
      "constraints/l1c_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}