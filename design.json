{
  "top": "ektara_ec",
  "files": [
    "rtl/ektara_fe_coefficients.sv",
    "rtl/ektara_clock_gate.sv",
    "rtl/ektara_clock_mux.sv",
    "rtl/ektara_reset_sync.sv",
    "rtl/ektara_sram_coef.sv",
    "rtl/ektara_sram_dual.sv",
    "rtl/ektara_fe_lane.sv",
    "rtl/ektara_front_end.sv",
    "rtl/ektara_twiddle_rom.sv",
    "rtl/ektara_fft_twiddle.sv",
    "rtl/ektara_fft_stage.sv",
    "rtl/ektara_fft_path.sv",
    "rtl/ektara_fft.sv",
    "rtl/ektara_basis_split.sv",
    "rtl/ektara_config.sv",
    "rtl/ektara_error_window.sv",
    "rtl/ektara_ke_cancel.sv",
    "rtl/ektara_kernel_slice.sv",
    "rtl/ektara_tone_ports.sv",
    "rtl/ektara_tone_sequencer.sv",
    "rtl/ektara_kernel_engine.sv",
    "rtl/ektara_sequencer.sv",
    "rtl/ektara_sweep.sv",
    "rtl/ektara_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "scan_clk", "period_ns": 20.0,   "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ektara_tb",
    "files": ["tb/ektara_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload", "tests/cases/roundtrip", "tests/cases/readback", "tests/cases/errors",
      "tests/cases/truncated", "tests/cases/reset", "tests/cases/config", "tests/cases/stalls",
      "tests/cases/scan", "tests/cases/zeros", "tests/cases/idle_reset", "tests/cases/reset_access",
      "tests/cases/reset_shift", "tests/cases/kernel_mask", "tests/cases/rx_ahead", "tests/cases/rx_pairs",
      "tests/cases/read_burst", "tests/cases/out_stall", "tests/cases/read_held", "tests/cases/pass_timeout",
      "tests/cases/timeout_edge"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=roundtrip",
      "+test=readback",
      "+test=errors",
      "+test=truncated",
      "+test=reset",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=scan",
      "+test=zeros",
      "+test=idle_reset",
      "+test=kernel_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ektara_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
