{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/cal_control.sv",
    "rtl/calibrator.sv",
    "rtl/capture_fifo.sv",
    "rtl/capture_read.sv",
    "rtl/capture_write.sv",
    "rtl/carrier_chain.sv",
    "rtl/cfg_parser.sv",
    "rtl/cfg_registers.sv",
    "rtl/cfg_status.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/correlator.sv",
    "rtl/delay_line.sv",
    "rtl/demod.sv",
    "rtl/eq_tap.sv",
    "rtl/equalizer.sv",
    "rtl/freq_shift.sv",
    "rtl/gain_phase.sv",
    "rtl/gray_pointer.sv",
    "rtl/halfband_interp.sv",
    "rtl/lms_error.sv",
    "rtl/loop_filter.sv",
    "rtl/mbus_pipe.sv",
    "rtl/nco.sv",
    "rtl/phase_detector.sv",
    "rtl/readback.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/sample_capture.sv",
    "rtl/shaping_filter.sv",
    "rtl/sincos_table.sv",
    "rtl/slicer.sv",
    "rtl/soft_demapper.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/status_skid.sv",
    "rtl/status_tx.sv",
    "rtl/stitcher.sv",
    "rtl/symbol_capture.sv",
    "rtl/symbol_path.sv",
    "rtl/sync_bits.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "adc_a_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "adc_b_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "bus_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=known_channel",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_bus",
      "+test=adc_stop",
      "+test=packets",
      "+test=calibration",
      "+test=refresh",
      "+test=captures",
      "+test=registers",
      "+test=soft_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demod_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
