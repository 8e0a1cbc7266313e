{
  "top": "kapok_trig",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_ctrl.sv",
    "rtl/cmd_pulse.sv",
    "rtl/csr_axil.sv",
    "rtl/acq_crossing.sv",
    "rtl/sample_capture.sv",
    "rtl/meso_fifo.sv",
    "rtl/crossing_detect.sv",
    "rtl/crossing_compact.sv",
    "rtl/crossing_interp.sv",
    "rtl/cdr_loop.sv",
    "rtl/bit_slicer.sv",
    "rtl/dec_8b10b.sv",
    "rtl/comma_align.sv",
    "rtl/field_match.sv",
    "rtl/symbol_counter.sv",
    "rtl/trigger_ctrl.sv",
    "rtl/mask_test.sv",
    "rtl/event_ram.sv",
    "rtl/event_recorder.sv",
    "rtl/hist_ram.sv",
    "rtl/hist_bank.sv",
    "rtl/eye_histogram.sv",
    "rtl/dump_fifo.sv",
    "rtl/readout.sv",
    "rtl/kapok_trig.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "smp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rd_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kapok_trig_tb",
    "files": [
      "tb/kapok_trig_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=histogram",
      "+test=thr_latch",
      "+test=mask",
      "+test=crossing",
      "+test=latency",
      "+test=stop_full",
      "+test=phase_sweep",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=ordering"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kapok_trig_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kapok_trig_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
