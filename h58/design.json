{
  "top": "txdsp",
  "files": [
    "build/grade28/src/rtl/txdsp_pkg.sv",
    "build/grade28/src/rtl/twiddle_pkg.sv",
    "build/grade28/src/rtl/sync_2ff.sv",
    "build/grade28/src/rtl/reset_sync.sv",
    "build/grade28/src/rtl/clock_gate.sv",
    "build/grade28/src/rtl/macro_clock_gate.sv",
    "build/grade28/src/rtl/rf_128x64.sv",
    "build/grade28/src/rtl/rf_64x64.sv",
    "build/grade28/src/rtl/rf_32x46.sv",
    "build/grade28/src/rtl/sp_128x64.sv",
    "build/grade28/src/rtl/sp_256x32.sv",
    "build/grade28/src/rtl/mapper.sv",
    "build/grade28/src/rtl/assembly.sv",
    "build/grade28/src/rtl/transform_delay_line.sv",
    "build/grade28/src/rtl/transform_butterfly.sv",
    "build/grade28/src/rtl/transform_twiddle.sv",
    "build/grade28/src/rtl/transform_pipeline.sv",
    "build/grade28/src/rtl/fft.sv",
    "build/grade28/src/rtl/reorder.sv",
    "build/grade28/src/rtl/equalizer.sv",
    "build/grade28/src/rtl/ifft.sv",
    "build/grade28/src/rtl/output_stage.sv",
    "build/grade28/src/rtl/feedback_fifo.sv",
    "build/grade28/src/rtl/bank_state.sv",
    "build/grade28/src/rtl/feedback.sv",
    "build/grade28/src/rtl/reg_port.sv",
    "build/grade28/src/rtl/regs.sv",
    "build/grade28/src/rtl/regs_half.sv",
    "build/grade28/src/rtl/regs_dsp.sv",
    "build/grade28/src/rtl/regs_rx.sv",
    "build/grade28/src/rtl/txdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.857,
      "target_ns": 0.857
    },
    {
      "port": "clk_half",
      "period_ns": 1.714,
      "target_ns": 1.714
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
      "build/eco/swapdone/src/tests/cases",
      "build/grade28/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/swapdone/src/tests/cases",
      "+test=pacing +cases=build/eco/swapdone/src/tests/cases",
      "+test=bursts +cases=build/eco/swapdone/src/tests/cases",
      "+test=feedback,swap_meet +cases=build/eco/swapdone/src/tests/cases",
      "+test=overflow +cases=build/eco/swapdone/src/tests/cases",
      "+test=swaps,swap_done +cases=build/eco/swapdone/src/tests/cases",
      "+test=skew,polarity,polarity_block +cases=build/eco/swapdone/src/tests/cases",
      "+test=apb,saturation +cases=build/grade28/cases",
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
      "constraints/func_28g.sdc"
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
