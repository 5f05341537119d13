{
  "top": "cla",
  "files": [
    "rtl/cla_pkg.sv",
    "rtl/cla_sram_256x34.sv",
    "rtl/cla_sram_256x128.sv",
    "rtl/cla_sram_64x256.sv",
    "rtl/cla_clock_gate.sv",
    "rtl/cla_clock_divider.sv",
    "rtl/cla_reset_sync.sv",
    "rtl/cla_granule_shifter.sv",
    "rtl/cla_granule_extract.sv",
    "rtl/cla_front_end.sv",
    "rtl/cla_buddy_fit.sv",
    "rtl/cla_metadata_cache.sv",
    "rtl/cla_repack_engine.sv",
    "rtl/cla_read_tracker.sv",
    "rtl/cla_memory_port.sv",
    "rtl/cla_axi_slave.sv",
    "rtl/cla_register_file.sv",
    "rtl/cla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/cla_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cla_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}