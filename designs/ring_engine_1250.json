{
  "top": "ring_engine",
  "files": [
    "build/g1250/rtl/gemv_pkg.sv",
    "build/g1250/rtl/clock_gate.sv",
    "build/g1250/rtl/regfile_128x64.sv",
    "build/g1250/rtl/ring_lane_adder.sv",
    "build/g1250/rtl/ring_adder.sv",
    "build/g1250/rtl/ring_receive_buffer.sv",
    "build/g1250/rtl/ring_bank_control.sv",
    "build/g1250/rtl/ring_sender.sv",
    "build/g1250/rtl/ring_result_fifo.sv",
    "build/g1250/rtl/ring_registers.sv",
    "build/g1250/rtl/ring_parity_check.sv",
    "build/g1250/rtl/ring_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/g1250/rtl/sync_2ff.sv",
      "build/g1250/rtl/reset_sync.sv",
      "build/g1250/rtl/sram_256x128.sv",
      "build/g1250/rtl/mac_compressor.sv",
      "build/g1250/rtl/mac_multiplier.sv",
      "build/g1250/rtl/mac_column.sv",
      "build/g1250/rtl/mac_slice.sv",
      "build/g1250/rtl/sram_256x64.sv",
      "build/g1250/rtl/top_act_buffer.sv",
      "build/g1250/rtl/top_fill_path.sv",
      "build/g1250/rtl/top_reg_core.sv",
      "build/g1250/rtl/top_reg_port.sv",
      "build/g1250/rtl/top_sequencer.sv",
      "build/g1250/rtl/gemv_tile.sv",
      "build/g1250/tb/gemv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=regs +seed=2 +period_ns=0.8",
      "+test=ring_errors +seed=3 +period_ns=0.8",
      "+test=backpressure +seed=4 +period_ns=0.8",
      "+test=lockstep +seed=5 +period_ns=0.8",
      "+test=core_reset +seed=6 +period_ns=0.8",
      "+test=reg_reset +seed=7 +period_ns=0.8",
      "+test=params +seed=8 +period_ns=0.8",
      "+test=chunk_rate +seed=11 +period_ns=0.8",
      "+test=parity +seed=9 +period_ns=0.8",
      "+test=lane_errors +seed=10 +period_ns=0.8"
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
      "constraints/ring_engine_1250.func.sdc"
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
