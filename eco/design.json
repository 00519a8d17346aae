{
  "top": "shrimp_mrn",
  "files": [
    "build/eco1/src/rtl/mrn_pkg.sv",
    "build/eco1/src/rtl/mrn_predictor_hash.sv",
    "build/eco1/src/rtl/mrn_site_hash.sv",
    "build/eco1/src/rtl/mrn_sram_256x64.sv",
    "build/eco1/src/rtl/mrn_sram_256x32.sv",
    "build/eco1/src/rtl/mrn_clock_gate.sv",
    "build/eco1/src/rtl/mrn_reset_sync.sv",
    "build/eco1/src/rtl/mrn_clock_reset.sv",
    "build/eco1/src/rtl/mrn_group_in.sv",
    "build/eco1/src/rtl/mrn_stack_engine.sv",
    "build/eco1/src/rtl/mrn_epoch_table.sv",
    "build/eco1/src/rtl/mrn_store_file.sv",
    "build/eco1/src/rtl/mrn_override.sv",
    "build/eco1/src/rtl/mrn_group.sv",
    "build/eco1/src/rtl/mrn_predictor.sv",
    "build/eco1/src/rtl/mrn_store_site.sv",
    "build/eco1/src/rtl/mrn_train.sv",
    "build/eco1/src/rtl/mrn_counters.sv",
    "build/eco1/src/rtl/mrn_csr.sv",
    "build/eco1/src/rtl/shrimp_mrn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shrimp_mrn_tb",
    "files": [
      "build/eco1/src/model/mrn_ref.sv",
      "build/eco1/src/tb/mrn_tb_pkg.sv",
      "build/eco1/src/tb/shrimp_mrn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stack",
      "+test=pairing",
      "+test=flush",
      "+test=epoch_wrap",
      "+test=training",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=release",
      "+test=protocol",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/mrn_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shrimp_mrn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_muops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
