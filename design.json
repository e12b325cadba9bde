{
  "top": "dmap",
  "files": [
    "rtl/dmap.sv",
    "rtl/dmap_ahb_bridge.sv",
    "rtl/dmap_booth_multiplier.sv",
    "rtl/dmap_booth_rows.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_compressor_3to2.sv",
    "rtl/dmap_compressor_4to2.sv",
    "rtl/dmap_compressor_tree.sv",
    "rtl/dmap_crs_pattern.sv",
    "rtl/dmap_crs_table.sv",
    "rtl/dmap_derotate.sv",
    "rtl/dmap_estimate_memory.sv",
    "rtl/dmap_estimator.sv",
    "rtl/dmap_gated_register.sv",
    "rtl/dmap_hypothesis.sv",
    "rtl/dmap_input.sv",
    "rtl/dmap_min_tree.sv",
    "rtl/dmap_output.sv",
    "rtl/dmap_registers.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_residual.sv",
    "rtl/dmap_sram_256x64.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_variance_tables.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "model/dmap_model_pkg.sv",
      "tb/dmap_tb_pkg.sv",
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collide +seed=14",
      "+test=traffic +seed=1",
      "+test=registers +seed=2",
      "+test=resets,reset_lengths,early_access +seed=3",
      "+test=carriers,allocation +seed=5",
      "+test=close_symbols +seed=7",
      "+test=ports +seed=8",
      "+test=word_share +seed=9",
      "+test=four_port,mbsfn,mbsfn_return +seed=10",
      "+test=pair_ready,pair_last,pair_resets,pair_mix,pair_control +seed=12",
      "+test=stall_set,stall_read,stall_resets +seed=16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmap_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/dmap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_meps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
