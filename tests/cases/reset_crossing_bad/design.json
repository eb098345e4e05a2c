{
  "top": "reset_crossing_bad",
  "files": [
    "rtl/common/reset_sync.sv",
    "tests/cases/reset_crossing_bad/reset_crossing_bad.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_b", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_a_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_b_n", "active": "low", "sync": false}]
}
