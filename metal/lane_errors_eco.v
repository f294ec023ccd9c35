// Lane error bits on spare cells
//
// Each port of this module is a net of the base ring engine. A pin row names
// the cell pin that the net sits on, and an output row names the pin that
// moves onto the output. A function row names no cell: scripts/metal_patch.py
// takes a base net with exactly that function and proves it by evaluating
// every input combination of its support. In a function, a register name
// stands for the value that the register holds.
//
// Ports
//   port               kind      base net
//   reset_q_n          pin       rst_q$_DFF_P_/QN
//   read_n             function  ~(rst_q & u_registers.req_q & ~u_registers.we_q)
//   request_n          pin       u_registers.req_q$_SDFF_PP0_/QN
//   write_enable_n     pin       u_registers.we_q$_DFF_P_/QN
//   parity_address_n   function  u_registers.addr_q[11:2] != 0x03C
//   error_next_0       pin       u_parity.lane_error_q[0]$_SDFF_PP0_/D
//   lane_error_n[1]    pin       u_parity.lane_error_q[1]$_SDFF_PP0_/QN
//   lane_error_n[2]    pin       u_parity.lane_error_q[2]$_SDFF_PP0_/QN
//   lane_error_n[3]    pin       u_parity.lane_error_q[3]$_SDFF_PP0_/QN
//   rb_wdata[1]        port      rb_wdata[1]
//   rb_wdata[2]        port      rb_wdata[2]
//   rb_wdata[3]        port      rb_wdata[3]
//   rb_wdata[4]        port      rb_wdata[4]
//   rdata_base[1]      pin       u_registers.rdata_q[1]$_SDFF_PP0_/D
//   rdata_base[2]      pin       u_registers.rdata_q[2]$_SDFF_PP0_/D
//   rdata_base[3]      pin       u_registers.rdata_q[3]$_SDFF_PP0_/D
//   rdata_base[4]      pin       u_registers.rdata_q[4]$_SDFF_PP0_/D
//   rdata_next[1]      output    u_registers.rdata_q[1]$_SDFF_PP0_/D
//   rdata_next[2]      output    u_registers.rdata_q[2]$_SDFF_PP0_/D
//   rdata_next[3]      output    u_registers.rdata_q[3]$_SDFF_PP0_/D
//   rdata_next[4]      output    u_registers.rdata_q[4]$_SDFF_PP0_/D
//
// Registers
//   instance           register                     stored
//   wdata_flop_1       u_registers.wdata_q[1]       copy
//   wdata_flop_2       u_registers.wdata_q[2]       copy
//   wdata_flop_3       u_registers.wdata_q[3]       true
//   wdata_flop_4       u_registers.wdata_q[4]       true
//   lane_flop_0        u_registers.lane_flags[0]    inverted
//   lane_flop_1        u_registers.lane_flags[1]    inverted
//   lane_flop_2        u_registers.lane_flags[2]    inverted
//   lane_flop_3        u_registers.lane_flags[3]    inverted
//   error_flop_0       u_parity.lane_error_q[0]     copy
//
// Places
//   instance           spare group
//   wdata_buffer_1     spare_rb
//   wdata_buffer_2     spare_rb
//   wdata_buffer_3     spare_rb
//   wdata_buffer_4     spare_rb
//   wdata_flop_3       spare_rb
//   wdata_flop_4       spare_rb
//   error_flop_0       spare_parity0
//   error_buffer_1     spare_parity1
//   error_buffer_2     spare_receive0
//   error_buffer_3     spare_parity1
//
// A spare flop keeps its clock, scan enable and scan input, so only D and QN
// are connected here. A copy takes the D net of a base register and holds
// that register's value, or its complement where it is an inverted copy.
//
// Every base net that this patch touches is wired on M4 or below. The QN nets
// of wdata_q[1], wdata_q[2] and lane_error_q[0] have M5 or M6 wiring, and so
// have the D nets of the two write data registers, so these values are made
// again here. Write data bits 1 to 4 are captured from the ports through the
// spare port buffers, and lane 0 takes a copy flop on its D net. The reset of
// the lane flags is taken from rst_q's own QN through a spare inverter,
// because the reset tree's nets near the register bus run on M5 and M6.
//
// The lane flags sit beside the register bus, far from the parity checker.
// Lanes 1 to 3 reach them through a spare buffer next to their error flop,
// which drives the 90 to 115 um of wire in place of the flop, so the base's
// flit_error path gains one small load.

module lane_errors_eco (reset_q_n, read_n, request_n, write_enable_n, parity_address_n, error_next_0,
  lane_error_n, rb_wdata, rdata_base, rdata_next);

  input reset_q_n;
  input read_n;
  input request_n;
  input write_enable_n;
  input parity_address_n;
  input error_next_0;
  input [3:1] lane_error_n;
  input [4:1] rb_wdata;
  input [4:1] rdata_base;
  output [4:1] rdata_next;

  wire reset_n;
  wire [4:1] wdata_buffered;
  wire [4:1] wdata_n;
  wire write;
  wire parity_address;
  wire clear_n;
  wire read_parity;
  wire [3:0] error_n;
  wire [3:0] lane_flag;
  wire [3:0] hold_n;
  wire [3:0] set_or_hold;
  wire [3:0] lane_next_n;
  wire [4:1] rdata_next_n;

  // Capture write data bits 1 to 4
  BUFx4_ASAP7_75t_L wdata_buffer_1 (.A(rb_wdata[1]), .Y(wdata_buffered[1]));
  BUFx4_ASAP7_75t_L wdata_buffer_2 (.A(rb_wdata[2]), .Y(wdata_buffered[2]));
  BUFx4_ASAP7_75t_L wdata_buffer_3 (.A(rb_wdata[3]), .Y(wdata_buffered[3]));
  BUFx4_ASAP7_75t_L wdata_buffer_4 (.A(rb_wdata[4]), .Y(wdata_buffered[4]));
  SDFHx1_ASAP7_75t_L wdata_flop_1 (.D(wdata_buffered[1]), .QN(wdata_n[1]));
  SDFHx1_ASAP7_75t_L wdata_flop_2 (.D(wdata_buffered[2]), .QN(wdata_n[2]));
  SDFHx1_ASAP7_75t_L wdata_flop_3 (.D(wdata_buffered[3]), .QN(wdata_n[3]));
  SDFHx1_ASAP7_75t_L wdata_flop_4 (.D(wdata_buffered[4]), .QN(wdata_n[4]));

  // Take rst_q from its QN
  INVx2_ASAP7_75t_L reset_inverter (.A(reset_q_n), .Y(reset_n));

  // Decode a write and a read of RING_PARITY
  NOR2x1_ASAP7_75t_L write_gate (.A(request_n), .B(write_enable_n), .Y(write));
  INVx2_ASAP7_75t_L address_inverter (.A(parity_address_n), .Y(parity_address));
  NAND2x1_ASAP7_75t_L clear_gate (.A(write), .B(parity_address), .Y(clear_n));
  NOR2x1_ASAP7_75t_L read_gate (.A(read_n), .B(parity_address_n), .Y(read_parity));

  // Copy the lane 0 error
  SDFHx1_ASAP7_75t_L error_flop_0 (.D(error_next_0), .QN(error_n[0]));

  // Buffer the lane 1 to 3 errors
  BUFx2_ASAP7_75t_L error_buffer_1 (.A(lane_error_n[1]), .Y(error_n[1]));
  BUFx2_ASAP7_75t_L error_buffer_2 (.A(lane_error_n[2]), .Y(error_n[2]));
  BUFx2_ASAP7_75t_L error_buffer_3 (.A(lane_error_n[3]), .Y(error_n[3]));

  // Each lane flop takes ~(reset_n & (error | flag & ~(clear & wdata))), and
  // each read term adds read_parity & flag to the base's read data. The OR of
  // a read term is an AOI21 and an inverter, because an AO22 with both B
  // inputs on the base's read data would have two inputs on one net.

  // Lane 0
  OAI21x1_ASAP7_75t_L hold_gate_0 (.A1(clear_n), .A2(wdata_n[1]), .B(lane_flag[0]), .Y(hold_n[0]));
  NAND2x1_ASAP7_75t_L set_gate_0 (.A(error_n[0]), .B(hold_n[0]), .Y(set_or_hold[0]));
  NAND2x1_ASAP7_75t_L reset_gate_0 (.A(reset_n), .B(set_or_hold[0]), .Y(lane_next_n[0]));
  SDFHx1_ASAP7_75t_L lane_flop_0 (.D(lane_next_n[0]), .QN(lane_flag[0]));
  AOI21x1_ASAP7_75t_L read_term_1 (.A1(read_parity), .A2(lane_flag[0]), .B(rdata_base[1]), .Y(rdata_next_n[1]));
  INVx2_ASAP7_75t_L read_inverter_1 (.A(rdata_next_n[1]), .Y(rdata_next[1]));

  // Lane 1
  OAI21x1_ASAP7_75t_L hold_gate_1 (.A1(clear_n), .A2(wdata_n[2]), .B(lane_flag[1]), .Y(hold_n[1]));
  NAND2x1_ASAP7_75t_L set_gate_1 (.A(error_n[1]), .B(hold_n[1]), .Y(set_or_hold[1]));
  NAND2x1_ASAP7_75t_L reset_gate_1 (.A(reset_n), .B(set_or_hold[1]), .Y(lane_next_n[1]));
  SDFHx1_ASAP7_75t_L lane_flop_1 (.D(lane_next_n[1]), .QN(lane_flag[1]));
  AOI21x1_ASAP7_75t_L read_term_2 (.A1(read_parity), .A2(lane_flag[1]), .B(rdata_base[2]), .Y(rdata_next_n[2]));
  INVx2_ASAP7_75t_L read_inverter_2 (.A(rdata_next_n[2]), .Y(rdata_next[2]));

  // Lane 2
  OAI21x1_ASAP7_75t_L hold_gate_2 (.A1(clear_n), .A2(wdata_n[3]), .B(lane_flag[2]), .Y(hold_n[2]));
  NAND2x1_ASAP7_75t_L set_gate_2 (.A(error_n[2]), .B(hold_n[2]), .Y(set_or_hold[2]));
  NAND2x1_ASAP7_75t_L reset_gate_2 (.A(reset_n), .B(set_or_hold[2]), .Y(lane_next_n[2]));
  SDFHx1_ASAP7_75t_L lane_flop_2 (.D(lane_next_n[2]), .QN(lane_flag[2]));
  AOI21x1_ASAP7_75t_L read_term_3 (.A1(read_parity), .A2(lane_flag[2]), .B(rdata_base[3]), .Y(rdata_next_n[3]));
  INVx2_ASAP7_75t_L read_inverter_3 (.A(rdata_next_n[3]), .Y(rdata_next[3]));

  // Lane 3
  OAI21x1_ASAP7_75t_L hold_gate_3 (.A1(clear_n), .A2(wdata_n[4]), .B(lane_flag[3]), .Y(hold_n[3]));
  NAND2x1_ASAP7_75t_L set_gate_3 (.A(error_n[3]), .B(hold_n[3]), .Y(set_or_hold[3]));
  NAND2x1_ASAP7_75t_L reset_gate_3 (.A(reset_n), .B(set_or_hold[3]), .Y(lane_next_n[3]));
  SDFHx1_ASAP7_75t_L lane_flop_3 (.D(lane_next_n[3]), .QN(lane_flag[3]));
  AOI21x1_ASAP7_75t_L read_term_4 (.A1(read_parity), .A2(lane_flag[3]), .B(rdata_base[4]), .Y(rdata_next_n[4]));
  INVx2_ASAP7_75t_L read_inverter_4 (.A(rdata_next_n[4]), .Y(rdata_next[4]));

endmodule
