{
  "top": "ldim",
  "files": [
    "rtl/ldim_pkg.sv",
    "rtl/ldim_sync.sv",
    "rtl/ldim_reset_sync.sv",
    "rtl/ldim_clock_mux.sv",
    "rtl/ldim_clock_gate.sv",
    "rtl/ldim_sram_2k.sv",
    "rtl/ldim_sram_1k.sv",
    "rtl/ldim.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "led_clk", "period_ns": 33.333, "target_ns": 33.333},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "led_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldim_tb",
    "files": ["tb/ldim_model_pkg.sv", "tb/ldim_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ldim_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ldim_func.sdc"]},
  "goal": {"figure": "pixels_per_cycle", "claimed": 2},
  "lineage": {"kind": "own", "documents": ["PPALite Verification and Evidence Ledger"]}
}
