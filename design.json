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
  "bench": {
    "top": "cla_tb",
    "files": [
      "tb/cla_tb_memory.sv",
      "tb/cla_tb_axi.sv",
      "tb/cla_tb_scoreboard.sv",
      "tb/cla_tb_stimulus.sv",
      "tb/cla_tb_software.sv",
      "tb/cla_tb_traffic.sv",
      "tb/cla_tb_resets.sv",
      "tb/cla_tb_repack.sv",
      "tb/cla_tb_directed.sv",
      "tb/cla_tb_corners.sv",
      "tb/cla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +pages=3 +hot_lines=6 +requests=800",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=repack",
      "+test=miss",
      "+test=fill",
      "+test=review",
      "+test=axi",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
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