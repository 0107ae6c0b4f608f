{
  "top": "beauly_chip",
  "files": [
    "rtl/sync2.sv",
    "rtl/clkgate.sv",
    "rtl/clkmux.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_512x16.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/rstgen.sv",
    "rtl/ringif.sv",
    "rtl/frontend.sv",
    "rtl/coord.sv",
    "rtl/cordic_rot.sv",
    "rtl/segbuild.sv",
    "rtl/linker_queue.sv",
    "rtl/linker_slice_square.sv",
    "rtl/linker_slice_first.sv",
    "rtl/linker_slice_cross.sv",
    "rtl/linker_slice_zero.sv",
    "rtl/linker_digit_mac.sv",
    "rtl/linker_split_sum.sv",
    "rtl/linker_banks.sv",
    "rtl/linker.sv",
    "rtl/finisher_reciprocal.sv",
    "rtl/finisher_multiplier.sv",
    "rtl/finisher_shape.sv",
    "rtl/finisher.sv",
    "rtl/recfifo.sv",
    "rtl/outport.sv",
    "rtl/beauly_core.sv",
    "rtl/beauly_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_out", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "beauly_chip_tb",
    "files": ["tb/beauly_adc_pkg.sv", "tb/beauly_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets_pad",
      "+test=reset_core",
      "+test=reset_out",
      "+test=linker",
      "+test=interleave",
      "+test=envelope",
      "+test=tables",
      "+test=backpressure",
      "+test=ring",
      "+test=range",
      "+test=coord"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/beauly.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "beauly_adc"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/flow.sdc"]
  },
  "goal": {"figure": "bench_msamples_per_s", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
