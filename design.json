{
  "top": "shrimp_mrn",
  "files": [
    "rtl/mrn_pkg.sv",
    "rtl/mrn_predictor_hash.sv",
    "rtl/mrn_site_hash.sv",
    "rtl/mrn_sram_256x64.sv",
    "rtl/mrn_sram_256x32.sv",
    "rtl/mrn_clock_gate.sv",
    "rtl/mrn_reset_sync.sv",
    "rtl/mrn_clock_reset.sv",
    "rtl/mrn_group_in.sv",
    "rtl/mrn_stack_engine.sv",
    "rtl/mrn_epoch_table.sv",
    "rtl/mrn_store_file.sv",
    "rtl/mrn_override.sv",
    "rtl/mrn_group.sv",
    "rtl/mrn_predictor.sv",
    "rtl/mrn_store_site.sv",
    "rtl/mrn_train.sv",
    "rtl/mrn_counters.sv",
    "rtl/mrn_csr.sv",
    "rtl/shrimp_mrn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "shrimp_mrn_tb",
    "files": ["model/mrn_ref.sv", "tb/mrn_tb_pkg.sv", "tb/shrimp_mrn_tb.sv"],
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
  "model": "model/mrn_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/shrimp_mrn_func.sdc"]},
  "goal": {"figure": "bench_throughput_muops", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
