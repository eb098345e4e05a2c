{
  "top": "igr_lane",
  "files": [
    "rtl/lane/igr_lane_pkg.sv",
    "rtl/lane/fec_gf_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mem_1r1w_128x64.sv",
    "rtl/common/mem_sp_256x64.sv",
    "rtl/lane/fec_syndrome.sv",
    "rtl/lane/fec_ribm.sv",
    "rtl/lane/fec_chien.sv",
    "rtl/lane/fec_forney.sv",
    "rtl/lane/fec_buffer.sv",
    "rtl/lane/fec_decoder.sv",
    "rtl/lane/lane_lock.sv",
    "rtl/lane/lane_xcode.sv",
    "rtl/lane/lane_framer.sv",
    "rtl/lane/lane_match.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/igr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "igr_lane_tb",
    "files": [
      "tb/igr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane",
      "tests/cases/lane_eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fec",
      "+test=lock",
      "+test=limits",
      "+test=sof_phase",
      "+test=config",
      "+test=match",
      "+test=drops",
      "+test=reset",
      "+test=pause",
      "+test=pause_twice",
      "+test=hunt_stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/igr_lane.func.sdc"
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
