{
  "top": "txdsp",
  "files": [
    "build/lowpower/src/rtl/txdsp_pkg.sv",
    "build/lowpower/src/rtl/twiddle_pkg.sv",
    "build/lowpower/src/rtl/sync_2ff.sv",
    "build/lowpower/src/rtl/reset_sync.sv",
    "build/lowpower/src/rtl/clock_gate.sv",
    "build/lowpower/src/rtl/macro_clock_gate.sv",
    "build/lowpower/src/rtl/rf_128x64.sv",
    "build/lowpower/src/rtl/rf_64x64.sv",
    "build/lowpower/src/rtl/rf_32x46.sv",
    "build/lowpower/src/rtl/sp_128x64.sv",
    "build/lowpower/src/rtl/sp_256x32.sv",
    "build/lowpower/src/rtl/mapper.sv",
    "build/lowpower/src/rtl/assembly.sv",
    "build/lowpower/src/rtl/transform_delay_line.sv",
    "build/lowpower/src/rtl/transform_butterfly.sv",
    "build/lowpower/src/rtl/transform_twiddle.sv",
    "build/lowpower/src/rtl/transform_pipeline.sv",
    "build/lowpower/src/rtl/fft.sv",
    "build/lowpower/src/rtl/reorder.sv",
    "build/lowpower/src/rtl/equalizer.sv",
    "build/lowpower/src/rtl/ifft.sv",
    "build/lowpower/src/rtl/output_stage.sv",
    "build/lowpower/src/rtl/feedback_fifo.sv",
    "build/lowpower/src/rtl/bank_state.sv",
    "build/lowpower/src/rtl/feedback.sv",
    "build/lowpower/src/rtl/reg_port.sv",
    "build/lowpower/src/rtl/regs.sv",
    "build/lowpower/src/rtl/regs_half.sv",
    "build/lowpower/src/rtl/regs_dsp.sv",
    "build/lowpower/src/rtl/regs_rx.sv",
    "build/lowpower/src/rtl/txdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "clk_half",
      "period_ns": 1.92,
      "target_ns": 1.92
    },
    {
      "port": "clk_rx",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txdsp_tb",
    "files": [
      "build/eco/swapdone/src/tb/txdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/swapdone/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/swapdone/src/tests/cases",
      "+test=pacing +cases=build/eco/swapdone/src/tests/cases",
      "+test=bursts +cases=build/eco/swapdone/src/tests/cases",
      "+test=feedback,swap_meet +cases=build/eco/swapdone/src/tests/cases",
      "+test=overflow +cases=build/eco/swapdone/src/tests/cases",
      "+test=swaps,swap_done +cases=build/eco/swapdone/src/tests/cases",
      "+test=skew,polarity,polarity_block +cases=build/eco/swapdone/src/tests/cases",
      "+test=apb +cases=build/eco/swapdone/src/tests/cases",
      "+test=reset_half +cases=build/eco/swapdone/src/tests/cases",
      "+test=reset_dsp,reset_polarity,reset_swap_done +cases=build/eco/swapdone/src/tests/cases",
      "+test=reset_rx +cases=build/eco/swapdone/src/tests/cases",
      "+test=reset_all +cases=build/eco/swapdone/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/swapdone/src/model/txdsp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
