{
  "top": "abiu_pca",
  "files": [
    "build/metal/src/rtl/abiu_pca_pkg.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/sram_256x32.sv",
    "build/metal/src/rtl/sram_512x32.sv",
    "build/metal/src/rtl/sincos_table.sv",
    "build/metal/src/rtl/track_loop.sv",
    "build/metal/src/rtl/phase_store.sv",
    "build/metal/src/rtl/phase_predictor.sv",
    "build/metal/src/rtl/wrap_solver.sv",
    "build/metal/src/rtl/statistics.sv",
    "build/metal/src/rtl/result_fifo.sv",
    "build/metal/src/rtl/pass_through.sv",
    "build/metal/src/rtl/reg_port.sv",
    "build/metal/src/rtl/reg_file.sv",
    "build/metal/src/rtl/abiu_pca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "abiu_pca_tb",
    "files": [
      "build/metal/src/model/abiu_pca_ref_pkg.sv",
      "build/metal/src/model/abiu_pca_model.sv",
      "build/metal/src/tb/abiu_pca_tb_pkg.sv",
      "build/metal/src/tb/abiu_pca_tb.sv"
    ],
    "inc": ["build/metal/src/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hop_rules",
      "+test=hop_rules +part=settling",
      "+test=memories",
      "+test=pass_through",
      "+test=resets +seed=1",
      "+test=resets +sweep=core +seed=2",
      "+test=resets +sweep=reg +seed=3",
      "+test=resets +sweep=both +seed=4",
      "+test=acquisition",
      "+test=full_scale",
      "+test=slip_seen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/abiu_pca_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/abiu_pca/setup.tcl",
    "sdc": ["constraints/abiu_pca_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
