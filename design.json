{
  "top": "ipfb",
  "files": [
    "rtl/ipfb_pkg.sv",
    "rtl/twiddle_64_pkg.sv",
    "rtl/twiddle_1024_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bin_select.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/core_clock_control.sv",
    "rtl/core_regs.sv",
    "rtl/corner_turn.sv",
    "rtl/corner_turn_reader.sv",
    "rtl/corner_turn_writer.sv",
    "rtl/delay_line.sv",
    "rtl/deskew.sv",
    "rtl/fft64.sv",
    "rtl/fft64_butterfly.sv",
    "rtl/fft64_multiplier.sv",
    "rtl/fft64_twiddle.sv",
    "rtl/gain_table.sv",
    "rtl/ifft1024.sv",
    "rtl/ifft_position.sv",
    "rtl/ifft_stage.sv",
    "rtl/ipfb.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_rx.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_64x64.sv",
    "rtl/stitch_buffer.sv",
    "rtl/stream_out.sv",
    "rtl/sync_cell.sv",
    "rtl/twiddle_multiplier.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 6.3994,
      "target_ns": 6.3994
    },
    {
      "port": "rx_clk1",
      "period_ns": 6.3994,
      "target_ns": 6.3994
    },
    {
      "port": "rx_clk2",
      "period_ns": 6.3994,
      "target_ns": 6.3994
    },
    {
      "port": "rx_clk3",
      "period_ns": 6.3994,
      "target_ns": 6.3994
    },
    {
      "port": "pclk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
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
    "top": "ipfb_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/lane_driver.sv",
      "tb/apb_driver.sv",
      "tb/stream_checker.sv",
      "tb/ipfb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=backpressure",
      "+test=skew",
      "+test=resets",
      "+test=sleep",
      "+test=idle_return",
      "+test=tones",
      "+test=restart_phases",
      "+test=gains",
      "+test=registers",
      "+test=extremes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ipfb_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipfb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 1024-channel digital subsystem for aperture array radio telescopes"
    ]
  }
}