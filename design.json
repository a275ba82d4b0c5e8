{
  "top": "loimaa",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/farrow.sv",
    "rtl/delay_tracker.sv",
    "rtl/delay_line.sv",
    "rtl/mac_array.sv",
    "rtl/tap_weights.sv",
    "rtl/canceller.sv",
    "rtl/sample_control.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_engine.sv",
    "rtl/correlator.sv",
    "rtl/loimaa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loimaa_tb",
    "files": [
      "tb/stream_monitor.sv",
      "tb/reg_monitor.sv",
      "tb/loimaa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing +then=load",
      "+test=corr_echoes +test_mode=1",
      "+test=corr_static",
      "+test=corr_static16",
      "+test=farrow_steps",
      "+test=wraps +then=drift",
      "+test=window +then=burst",
      "+test=registers +then=status_events",
      "+test=saturation +corr_stop=1 +sat_count=1",
      "+test=resets +seed=1 +held_core=1",
      "+test=reset_sweep +seed=2 +held_port=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/loimaa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/loimaa_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
