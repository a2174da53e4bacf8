{
  "top": "ldim",
  "files": [
    "build/mend/source/rtl/ldim_pkg.sv",
    "build/mend/source/rtl/ldim_sync.sv",
    "build/mend/source/rtl/ldim_reset_sync.sv",
    "build/mend/source/rtl/ldim_clock_mux.sv",
    "build/mend/source/rtl/ldim_clock_gate.sv",
    "build/mend/source/rtl/ldim_sram_2k.sv",
    "build/mend/source/rtl/ldim_sram_1k.sv",
    "build/mend/source/rtl/ldim_video_timing.sv",
    "build/mend/source/rtl/ldim_statistics.sv",
    "build/mend/source/rtl/ldim_level_unit.sv",
    "build/mend/source/rtl/ldim_sequencer.sv",
    "build/mend/source/rtl/ldim_mac_lane.sv",
    "build/mend/source/rtl/ldim_curve_lookup.sv",
    "build/mend/source/rtl/ldim_spread_engine.sv",
    "build/mend/source/rtl/ldim_vertical_interp.sv",
    "build/mend/source/rtl/ldim_horizontal_interp.sv",
    "build/mend/source/rtl/ldim_reciprocal.sv",
    "build/mend/source/rtl/ldim_color_scale.sv",
    "build/mend/source/rtl/ldim_soft_clip.sv",
    "build/mend/source/rtl/ldim_pixel_path.sv",
    "build/mend/source/rtl/ldim_register_file.sv",
    "build/mend/source/rtl/ldim_config_sync.sv",
    "build/mend/source/rtl/ldim_status_sync.sv",
    "build/mend/source/rtl/ldim_level_streamer.sv",
    "build/mend/source/rtl/ldim_async_fifo.sv",
    "build/mend/source/rtl/ldim_driver_link.sv",
    "build/mend/source/rtl/ldim.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 11.111, "target_ns": 11.111},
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
    "files": ["build/mend/source/tb/ldim_model_pkg.sv", "build/mend/source/tb/ldim_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 70,
    "plusargs": ["+test=workload", "+test=frame_errors", "+test=resets", "+test=register_port"]
  },
  "spec": "doc/plan.rst",
  "model": "build/mend/source/tb/ldim_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ldim_func_90.sdc"]},
  "goal": {"figure": "pixels_per_cycle", "claimed": 2},
  "lineage": {"kind": "own", "documents": ["PPALite Verification and Evidence Ledger"]}
}
