// Ring-in receive buffer

module ring_receive_buffer
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ring-in pins
  input  logic                  ring_in_valid,
  input  logic [HDR_BITS-1:0]   ring_in_hdr,
  input  logic [FLIT_BITS-1:0]  ring_in_data,
  output logic                  ring_in_credit,

  // head flit
  input  logic [15:0]           expect_hdr,
  input  logic [15:0]           held_hdr,
  input  logic [15:0]           advanced_hdr,
  input  logic                  advance,
  output logic                  head_valid,
  output logic                  head_match,
  output logic [FLIT_BITS-1:0]  head_data,
  input  logic                  pop,

  output logic [3:0]            entries_used
);

  localparam int ENTRIES = 8;
  localparam int CREDIT_DELAY = 11;

  logic                  in_valid_q;
  logic [15:0]           in_hdr_q;
  (* keep *)
  logic [HDR_BITS-17:0]  in_reserved_q;
  logic [FLIT_BITS-1:0]  in_data_q;

  logic [15:0]           entry_hdr [ENTRIES];
  logic [FLIT_BITS-1:0]  entry_data [ENTRIES];
  logic [ENTRIES-1:0]    entry_match;
  logic [15:0]           next_hdr [ENTRIES];
  logic [ENTRIES-1:0]    entry_load;
  logic [ENTRIES-1:0]    entry_clk;
  logic [2:0]            write_ptr;
  logic [2:0]            read_ptr;
  logic [3:0]            count;
  logic                  buffered;
  logic                  push;
  logic                  pop_entry;

  logic [3:0]            startup;
  logic [3:0]            initial_left;
  logic                  initial_due;
  logic                  credit_q;

  // Register the ring-in port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  // The reserved header bits are kept in the port register, unread, so that a
  // later change can check them without new pins. The keep attribute holds
  // the register through synthesis.
  always_ff @(posedge clk) begin
    in_hdr_q <= ring_in_hdr[15:0];
    in_reserved_q <= ring_in_hdr[HDR_BITS-1:16];
    in_data_q <= ring_in_data;
  end

  // Present the oldest flit, or the port register when the buffer is empty
  assign buffered = (count != 4'd0);
  assign head_valid = buffered | in_valid_q;
  assign head_data = buffered ? entry_data[read_ptr] : in_data_q;
  assign head_match = buffered ? entry_match[read_ptr] : (in_hdr_q == expect_hdr);

  // Compare every entry with the next expected header a cycle ahead
  // Only one registered match bit then passes the read-pointer select on the
  // way to the add issue. Each entry is compared with the header that an issue
  // would advance to and with the one that holds otherwise, and the issue
  // picks between the two results.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_hdr[i] = entry_load[i] ? in_hdr_q : entry_hdr[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_match <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_match[i] <= advance ? (next_hdr[i] == advanced_hdr) : (next_hdr[i] == held_hdr);
      end
    end
  end

  assign pop_entry = pop & buffered;
  assign push = in_valid_q & ~(pop & ~buffered);

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop_entry) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (push & ~pop_entry) begin
        count <= count + 4'd1;
      end else if (pop_entry & ~push) begin
        count <= count - 4'd1;
      end
    end
  end

  // Write the entries, each on its own gated clock
  // The free entry at the write pointer takes every flit in the port
  // register, also one that leaves straight from there, which keeps the add
  // issue out of the gate enable. Credits keep that entry free.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic [15:0]           hdr_q;
    logic [FLIT_BITS-1:0]  data_q;

    assign entry_load[i] = in_valid_q & (write_ptr == 3'(i));

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (entry_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      hdr_q <= in_hdr_q;
      data_q <= in_data_q;
    end

    assign entry_hdr[i] = hdr_q;
    assign entry_data[i] = data_q;
  end

  assign entries_used = count;

  // Count the start-up delay of the initial credits
  // The first pulse leaves 12 cycles after this reset ends, which is cycle 16
  // after rst_n rises at the tile pin, by when the link controller counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
    end else if (startup != 4'(CREDIT_DELAY)) begin
      startup <= startup + 4'd1;
    end
  end

  // Return the initial credits, then one for each flit that leaves
  // A flit that leaves while initial credits are still owed takes the pulse of
  // that cycle, and the initial credit follows one cycle later. The link
  // controller then sees a pulse in every cycle of the initial window.
  assign initial_due = (startup == 4'(CREDIT_DELAY)) & (initial_left != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_left <= 4'(ENTRIES);
      credit_q <= 1'b0;
    end else begin
      if (initial_due & ~pop) begin
        initial_left <= initial_left - 4'd1;
      end
      credit_q <= pop | initial_due;
    end
  end

  assign ring_in_credit = credit_q;

endmodule
