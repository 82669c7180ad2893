{
  "top": "txdsp",
  "files": [
    "rtl/txdsp_pkg.sv",
    "rtl/twiddle_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/rf_128x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/rf_32x46.sv",
    "rtl/sp_128x64.sv",
    "rtl/sp_256x32.sv",
    "rtl/mapper.sv",
    "rtl/assembly.sv",
    "rtl/transform_delay_line.sv",
    "rtl/transform_butterfly.sv",
    "rtl/transform_twiddle.sv",
    "rtl/transform_pipeline.sv",
    "rtl/fft.sv",
    "rtl/reorder.sv",
    "rtl/equalizer.sv",
    "rtl/ifft.sv",
    "rtl/output_stage.sv",
    "rtl/feedback_fifo.sv",
    "rtl/bank_state.sv",
    "rtl/feedback.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/regs_half.sv",
    "rtl/regs_dsp.sv",
    "rtl/regs_rx.sv",
    "rtl/txdsp.sv"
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
      "tb/txdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=bursts",
      "+test=feedback",
      "+test=overflow",
      "+test=swaps",
      "+test=skew",
      "+test=apb",
      "+test=reset_half",
      "+test=reset_dsp",
      "+test=reset_rx",
      "+test=reset_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txdsp_model.py",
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
