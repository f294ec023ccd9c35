{
  "top": "mac_slice",
  "files": [
    "rtl/gemv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/mac_compressor.sv",
    "rtl/mac_multiplier.sv",
    "rtl/mac_column.sv",
    "rtl/mac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemv_tile_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/regfile_128x64.sv",
      "rtl/ring_lane_adder.sv",
      "rtl/ring_adder.sv",
      "rtl/ring_receive_buffer.sv",
      "rtl/ring_bank_control.sv",
      "rtl/ring_sender.sv",
      "rtl/ring_result_fifo.sv",
      "rtl/ring_registers.sv",
      "rtl/ring_engine.sv",
      "rtl/sram_256x64.sv",
      "rtl/top_act_buffer.sv",
      "rtl/top_fill_path.sv",
      "rtl/top_reg_core.sv",
      "rtl/top_reg_port.sv",
      "rtl/top_sequencer.sv",
      "rtl/gemv_tile.sv",
      "tb/gemv_tile_tb.sv"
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
      "+test=chunk_rate +seed=11"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/gemv.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mac_slice.func.sdc"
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
