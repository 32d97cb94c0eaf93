{
  "top": "abiu_pca",
  "files": [
    "rtl/abiu_pca_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sincos_table.sv",
    "rtl/track_loop.sv",
    "rtl/phase_store.sv",
    "rtl/phase_predictor.sv",
    "rtl/wrap_solver.sv",
    "rtl/statistics.sv",
    "rtl/result_fifo.sv",
    "rtl/pass_through.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/abiu_pca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "abiu_pca_tb",
    "files": [
      "model/abiu_pca_ref_pkg.sv",
      "model/abiu_pca_model.sv",
      "tb/abiu_pca_tb_pkg.sv",
      "tb/abiu_pca_tb.sv"
    ],
    "inc": ["tb"],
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
      "+test=full_scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abiu_pca_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/abiu_pca/setup.tcl",
    "sdc": ["constraints/abiu_pca_f100_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
