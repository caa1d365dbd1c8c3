{
  "top": "ibc_part",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/ibc_sync2.sv",
    "rtl/ibc_reset_sync.sv",
    "rtl/ibc_clock_gate.sv",
    "rtl/ibc_sram_256x128.sv",
    "rtl/ibc_sram_256x64.sv",
    "rtl/ibc_sram_64x256.sv",
    "rtl/part_lane.sv",
    "rtl/part_align.sv",
    "rtl/part_rank.sv",
    "rtl/part_check.sv",
    "rtl/part_dec_buf.sv",
    "rtl/part_coarse.sv",
    "rtl/part_ctu_buf.sv",
    "rtl/part_tile_cache.sv",
    "rtl/part_fetch.sv",
    "rtl/part_refine.sv",
    "rtl/ibc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibc_tb",
    "files": [
      "rtl/top_regs.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_track.sv",
      "rtl/top_fetch.sv",
      "rtl/top_axi.sv",
      "rtl/top_collect.sv",
      "rtl/ibc_top.sv",
      "tb/ibc_tb_pkg.sv",
      "tb/ibc_tb_front_end.sv",
      "tb/ibc_tb_frame_store.sv",
      "tb/ibc_tb_result_monitor.sv",
      "tb/ibc_tb_reg_port.sv",
      "tb/ibc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 70,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=edges +seed=2",
      "+test=borders +seed=3",
      "+test=tiles +seed=4",
      "+test=glyph +seed=5",
      "+test=late_done +seed=6",
      "+test=axi_latency +seed=7",
      "+test=pic_change +seed=8",
      "+test=resets +seed=9",
      "+test=crossing +seed=10",
      "+test=registers +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ibc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ibc_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
