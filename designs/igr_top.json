{
  "top": "igr_top",
  "files": [
    "rtl/lane/igr_lane_pkg.sv",
    "rtl/lane/fec_gf_pkg.sv",
    "rtl/top/igr_top_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mem_1r1w_128x64.sv",
    "rtl/common/mem_sp_256x256.sv",
    "rtl/common/mem_sp_256x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_sync_clocked.sv",
    "rtl/common/sync_2ff.sv",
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
    "rtl/lane/igr_lane.sv",
    "rtl/top/top_cfg.sv",
    "rtl/top/top_cfg_counter.sv",
    "rtl/top/top_cfg_infifo.sv",
    "rtl/top/top_cfg_regs.sv",
    "rtl/top/top_fifo_reader.sv",
    "rtl/top/top_fifo_writer.sv",
    "rtl/top/top_hostfifo.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_rec_fifo.sv",
    "rtl/top/top_rec_writer.sv",
    "rtl/top/top_record.sv",
    "rtl/top/top_trigger.sv",
    "rtl/top/top_xtag.sv",
    "rtl/top/igr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "clk_host",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "igr_top_tb",
    "files": [
      "tb/igr_top_bench_pkg.sv",
      "tb/igr_top_stimulus.sv",
      "tb/igr_top_hin_driver.sv",
      "tb/igr_top_hout_sink.sv",
      "tb/igr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=xtag",
      "+test=resets",
      "+test=wrap",
      "+test=fec",
      "+test=windows",
      "+test=restarts",
      "+test=silence",
      "+test=presets",
      "+test=hunt"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "igr_lane",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/igr_top.func.sdc"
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
