{
  "top": "rxm",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/apb_regs_core.sv",
    "rtl/capture_bank.sv",
    "rtl/capture_writer.sv",
    "rtl/clock_gate.sv",
    "rtl/derotator.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_evm.sv",
    "rtl/equalizer_multiplier.sv",
    "rtl/equalizer_rotator.sv",
    "rtl/estimator_channel.sv",
    "rtl/estimator_cordic.sv",
    "rtl/estimator_divider.sv",
    "rtl/estimator_exponent.sv",
    "rtl/estimator_pilots.sv",
    "rtl/estimator_recip.sv",
    "rtl/estimator_solve.sv",
    "rtl/estimator_store.sv",
    "rtl/fft64.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/gate_control.sv",
    "rtl/joint_estimator.sv",
    "rtl/ltf_timing.sv",
    "rtl/replay_sequencer.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_store.sv",
    "rtl/stf_detector.sv",
    "rtl/stf_detector_cordic.sv",
    "rtl/stream_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/rxm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_smp",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxm_tb",
    "files": [
      "tb/models/kit_cells.sv",
      "tb/models/sram_macros.sv",
      "tb/rxm_tb.sv"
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
      "+test=nominal",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_apb",
      "+test=stall",
      "+test=lazy_sink",
      "+test=pretrigger",
      "+test=no_packet",
      "+test=apb_collide",
      "+test=short_symbols",
      "+test=impairments"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
