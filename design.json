{
  "top": "popa_fdp",
  "files": [
    "rtl/popa_pkg.sv",
    "rtl/fit_pkg.sv",
    "rtl/accum_bank.sv",
    "rtl/accum_front.sv",
    "rtl/bg_stage.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_bridge.sv",
    "rtl/cmd_link.sv",
    "rtl/fit_check.sv",
    "rtl/fit_context.sv",
    "rtl/fit_engine.sv",
    "rtl/fit_measure.sv",
    "rtl/fit_operand.sv",
    "rtl/fit_regfile.sv",
    "rtl/fit_samples.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fp_carry_save_adder.sv",
    "rtl/fp_fma.sv",
    "rtl/fp_leading_zeros.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_partial_products.sv",
    "rtl/fp_prefix_adder.sv",
    "rtl/popa_fdp.sv",
    "rtl/recip_seed_table.sv",
    "rtl/reset_sync.sv",
    "rtl/result_out.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/wind_index.sv",
    "rtl/wind_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cmd_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cmd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "popa_fdp_tb",
    "files": [
      "tb/popa_fdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reference",
      "+test=busy",
      "+test=shots",
      "+test=resets",
      "+test=backpressure",
      "+test=ecc",
      "+test=limits",
      "+test=table",
      "+test=registers",
      "+test=link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/popa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/popa_fdp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}