{
  "top": "ring_engine",
  "files": [
    "build/compact/rtl/gemv_pkg.sv",
    "build/compact/rtl/clock_gate.sv",
    "build/compact/rtl/regfile_128x64.sv",
    "build/compact/rtl/ring_lane_adder.sv",
    "build/compact/rtl/ring_adder.sv",
    "build/compact/rtl/ring_receive_buffer.sv",
    "build/compact/rtl/ring_bank_control.sv",
    "build/compact/rtl/ring_sender.sv",
    "build/compact/rtl/ring_result_fifo.sv",
    "build/compact/rtl/ring_registers.sv",
    "build/compact/rtl/ring_parity_check.sv",
    "build/compact/rtl/ring_engine.sv"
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
      "build/compact/rtl/sync_2ff.sv",
      "build/compact/rtl/reset_sync.sv",
      "build/compact/rtl/sram_256x128.sv",
      "build/compact/rtl/mac_compressor.sv",
      "build/compact/rtl/mac_multiplier.sv",
      "build/compact/rtl/mac_column.sv",
      "build/compact/rtl/mac_slice.sv",
      "build/compact/rtl/sram_256x64.sv",
      "build/compact/rtl/top_act_buffer.sv",
      "build/compact/rtl/top_fill_path.sv",
      "build/compact/rtl/top_reg_core.sv",
      "build/compact/rtl/top_reg_port.sv",
      "build/compact/rtl/top_sequencer.sv",
      "build/compact/rtl/gemv_tile.sv",
      "build/compact/tb/gemv_tile_tb.sv"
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
      "+test=parity +seed=9",
      "+test=lane_errors +seed=10"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_ring"
  },
  "spec": "doc/specification.rst",
  "model": "model/gemv.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ring_engine_compact.func.sdc"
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
