{
  "top": "ektara_ec",
  "files": [
    "build/rev1/tree/rtl/ektara_fe_coefficients.sv",
    "build/rev1/tree/rtl/ektara_clock_gate.sv",
    "build/rev1/tree/rtl/ektara_clock_mux.sv",
    "build/rev1/tree/rtl/ektara_reset_sync.sv",
    "build/rev1/tree/rtl/ektara_sram_coef.sv",
    "build/rev1/tree/rtl/ektara_sram_dual.sv",
    "build/rev1/tree/rtl/ektara_fe_lane.sv",
    "build/rev1/tree/rtl/ektara_front_end.sv",
    "build/rev1/tree/rtl/ektara_twiddle_rom.sv",
    "build/rev1/tree/rtl/ektara_fft_twiddle.sv",
    "build/rev1/tree/rtl/ektara_fft_stage.sv",
    "build/rev1/tree/rtl/ektara_fft_path.sv",
    "build/rev1/tree/rtl/ektara_fft.sv",
    "build/rev1/tree/rtl/ektara_basis_split.sv",
    "build/rev1/tree/rtl/ektara_config.sv",
    "build/rev1/tree/rtl/ektara_error_window.sv",
    "build/rev1/tree/rtl/ektara_ke_cancel.sv",
    "build/rev1/tree/rtl/ektara_kernel_slice.sv",
    "build/rev1/tree/rtl/ektara_tone_ports.sv",
    "build/rev1/tree/rtl/ektara_tone_sequencer.sv",
    "build/rev1/tree/rtl/ektara_kernel_engine.sv",
    "build/rev1/tree/rtl/ektara_sequencer.sv",
    "build/rev1/tree/rtl/ektara_sweep.sv",
    "build/rev1/tree/rtl/ektara_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ektara_tb",
    "files": [
      "build/rev1/tree/tb/ektara_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev1/tree/tests/cases/workload",
      "build/rev1/tree/tests/cases/roundtrip",
      "build/rev1/tree/tests/cases/readback",
      "build/rev1/tree/tests/cases/errors",
      "build/rev1/tree/tests/cases/truncated",
      "build/rev1/tree/tests/cases/reset",
      "build/rev1/tree/tests/cases/config",
      "build/rev1/tree/tests/cases/stalls",
      "build/rev1/tree/tests/cases/scan",
      "build/rev1/tree/tests/cases/zeros",
      "build/rev1/tree/tests/cases/idle_reset",
      "build/rev1/tree/tests/cases/reset_access",
      "build/rev1/tree/tests/cases/reset_shift",
      "build/rev1/tree/tests/cases/kernel_mask"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/rev1/tree/tests/cases",
      "+test=roundtrip +cases=build/rev1/tree/tests/cases",
      "+test=readback +cases=build/rev1/tree/tests/cases",
      "+test=errors +cases=build/rev1/tree/tests/cases",
      "+test=truncated +cases=build/rev1/tree/tests/cases",
      "+test=reset +cases=build/rev1/tree/tests/cases",
      "+test=config +cases=build/rev1/tree/tests/cases",
      "+test=stalls +seed=1 +cases=build/rev1/tree/tests/cases",
      "+test=scan +cases=build/rev1/tree/tests/cases",
      "+test=zeros +cases=build/rev1/tree/tests/cases",
      "+test=idle_reset +cases=build/rev1/tree/tests/cases",
      "+test=kernel_mask +cases=build/rev1/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev1/tree/model/ektara_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
