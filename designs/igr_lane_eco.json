{
  "top": "igr_lane",
  "files": [
    "build/eco/rtl/lane/igr_lane_pkg.sv",
    "build/eco/rtl/lane/fec_gf_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/mem_1r1w_128x64.sv",
    "build/eco/rtl/common/mem_sp_256x64.sv",
    "build/eco/rtl/lane/fec_syndrome.sv",
    "build/eco/rtl/lane/fec_ribm.sv",
    "build/eco/rtl/lane/fec_chien.sv",
    "build/eco/rtl/lane/fec_forney.sv",
    "build/eco/rtl/lane/fec_buffer.sv",
    "build/eco/rtl/lane/fec_decoder.sv",
    "build/eco/rtl/lane/lane_lock.sv",
    "build/eco/rtl/lane/lane_xcode.sv",
    "build/eco/rtl/lane/lane_framer.sv",
    "build/eco/rtl/lane/lane_match.sv",
    "build/eco/rtl/lane/lane_capture.sv",
    "build/eco/rtl/lane/lane_regs.sv",
    "build/eco/rtl/lane/igr_lane.sv"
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
      "tests/cases/lane_eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+revision=eco +test=workload",
      "+revision=eco +test=fec",
      "+revision=eco +test=lock",
      "+revision=eco +test=limits",
      "+revision=eco +test=sof_phase",
      "+revision=eco +test=config",
      "+revision=eco +test=match",
      "+revision=eco +test=drops",
      "+revision=eco +test=reset",
      "+revision=eco +test=threshold",
      "+revision=eco +test=shift_one",
      "+revision=eco +test=shift_two"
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
