{
  "top": "gemv_tile",
  "files": [
    "build/eco/src/rtl/gemv_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/mac_compressor.sv",
    "build/eco/src/rtl/mac_multiplier.sv",
    "build/eco/src/rtl/mac_column.sv",
    "build/eco/src/rtl/mac_slice.sv",
    "build/eco/src/rtl/regfile_128x64.sv",
    "build/eco/src/rtl/ring_lane_adder.sv",
    "build/eco/src/rtl/ring_adder.sv",
    "build/eco/src/rtl/ring_receive_buffer.sv",
    "build/eco/src/rtl/ring_bank_control.sv",
    "build/eco/src/rtl/ring_sender.sv",
    "build/eco/src/rtl/ring_result_fifo.sv",
    "build/eco/src/rtl/ring_registers.sv",
    "build/eco/src/rtl/ring_parity_check.sv",
    "build/eco/src/rtl/ring_engine.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/top_act_buffer.sv",
    "build/eco/src/rtl/top_fill_path.sv",
    "build/eco/src/rtl/top_reg_core.sv",
    "build/eco/src/rtl/top_reg_port.sv",
    "build/eco/src/rtl/top_sequencer.sv",
    "build/eco/src/rtl/gemv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gemv_tile_tb",
    "files": [
      "build/eco/src/tb/gemv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs +seed=2",
      "+test=ring_errors +seed=3",
      "+test=backpressure +seed=4",
      "+test=lockstep +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=params +seed=8",
      "+test=chunk_rate +seed=11",
      "+test=parity +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gemv.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "mac_slice",
    "ring_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gemv_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
