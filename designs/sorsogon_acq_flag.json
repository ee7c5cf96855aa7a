{
  "top": "sorsogon_acq",
  "files": [
    "build/flag/src/rtl/acq_tables_pkg.sv",
    "build/flag/src/rtl/acq_align.sv",
    "build/flag/src/rtl/acq_clock_gate.sv",
    "build/flag/src/rtl/acq_cmul.sv",
    "build/flag/src/rtl/acq_code.sv",
    "build/flag/src/rtl/acq_corner.sv",
    "build/flag/src/rtl/acq_ctrl.sv",
    "build/flag/src/rtl/acq_delay_line.sv",
    "build/flag/src/rtl/acq_delay_memory.sv",
    "build/flag/src/rtl/acq_dft8.sv",
    "build/flag/src/rtl/acq_fft.sv",
    "build/flag/src/rtl/acq_fft_stage.sv",
    "build/flag/src/rtl/acq_interpolator.sv",
    "build/flag/src/rtl/acq_keystone.sv",
    "build/flag/src/rtl/acq_lane.sv",
    "build/flag/src/rtl/acq_position.sv",
    "build/flag/src/rtl/acq_power_scale.sv",
    "build/flag/src/rtl/acq_record_queue.sv",
    "build/flag/src/rtl/acq_reg_port.sv",
    "build/flag/src/rtl/acq_regs.sv",
    "build/flag/src/rtl/acq_reset_sync.sv",
    "build/flag/src/rtl/acq_result.sv",
    "build/flag/src/rtl/acq_rotator.sv",
    "build/flag/src/rtl/acq_row_writer.sv",
    "build/flag/src/rtl/acq_sram_256x32.sv",
    "build/flag/src/rtl/acq_sram_512x32.sv",
    "build/flag/src/rtl/acq_sync.sv",
    "build/flag/src/rtl/sorsogon_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "acq_tb",
    "files": [
      "build/flag/src/tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=replica",
      "+test=main_reset,main_reset_transfer,main_reset_withdraw",
      "+test=reg_reset",
      "+test=cap",
      "+test=backpressure",
      "+test=scale",
      "+test=disable",
      "+test=long_dwell",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Comparative analysis in system-gate equivalents of FPGA technologies using an FFT processor as reference (degree thesis), sections 2.2 and 2.3"
    ]
  }
}
