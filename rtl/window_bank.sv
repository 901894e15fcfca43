// Flag tables of one bank: occupied at the receiver and replay at the sender, 256 entries each.
module window_bank #(
  parameter int LANES = 8,
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_clear,

  // RECEIVER
  input  logic [LANES-1:0] occupy_valid,     // accepted flit of each lane goes to this bank
  input  logic [8*LANES-1:0] occupy_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*LANES-1:0] lookup_addr,    // only lanes that reach this bank are read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0] lookup_hit,       // occupied flag at lookup_addr
  input  logic [LANES-1:0] pending_valid,    // a lane's write to this bank has not landed
  input  logic [8*LANES-1:0] pending_addr,
  input  logic drain_take,                   // the drain reads this bank's head entry
  output logic head_ready,
  input  logic [4:0] occupied_group,
  output logic [7:0] occupied_bits,         // registered, one cycle after occupied_group

  // SENDER
  input  logic group_valid,
  input  logic [4:0] group,
  input  logic [7:0] group_set,
  input  logic clear_valid,
  input  logic [7:0] clear_addr,
  input  logic [4:0] replay_group,
  output logic [7:0] replay_bits,           // registered, one cycle after replay_group
  output logic [31:0] replay_any
);

  // lanes that can carry a number of this bank
  function automatic logic [LANES-1:0] reach_mask();
    logic [LANES-1:0] mask;
    mask = '0;
    for (int seq = 0; seq < 8 * LANES; seq++) begin
      if (seq % 8 == BANK_INDEX) begin
        mask[seq % LANES] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [LANES-1:0] REACH = reach_mask();

  // one-hot entry decode from two 16-way predecodes
  function automatic logic [255:0] entry_decode(input logic [7:0] addr, input logic enable);
    logic [15:0] low;
    logic [15:0] high;
    logic [255:0] hit;
    low = 16'd1 << addr[3:0];
    high = enable ? (16'd1 << addr[7:4]) : 16'd0;
    for (int entry = 0; entry < 256; entry++) begin
      hit[entry] = high[entry / 16] && low[entry % 16];
    end
    return hit;
  endfunction

  logic [255:0] occupied_q;
  logic [255:0] replay_q;
  logic [7:0] head_q;

  logic [255:0] occupy_set;
  logic [255:0] head_hit;
  logic [255:0] replay_set;
  logic [255:0] replay_clear;
  logic [31:0] group_hit;

  // ENTRY DECODE
  always_comb begin
    occupy_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (REACH[lane]) begin
        occupy_set = occupy_set | entry_decode(occupy_addr[8*lane +: 8], occupy_valid[lane]);
      end
    end
  end

  assign head_hit = entry_decode(head_q, drain_take);
  assign replay_clear = entry_decode(clear_addr, clear_valid);
  assign group_hit = group_valid ? (32'd1 << group) : 32'd0;

  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      replay_set[entry] = group_hit[entry / 8] && group_set[entry % 8];
    end
  end

  // FLAGS
  // A replay flag set in the cycle of its clear stays set, so a NAK that lands with the picker's
  // clear replays the number again. Numbering never meets a NAK's set, which is masked to the
  // send window.
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      occupied_q <= '0;
      replay_q <= '0;
    end else begin
      occupied_q <= (occupied_q | occupy_set) & ~head_hit;
      replay_q <= (replay_q & ~replay_clear) | replay_set;
    end
  end

  // DRAIN HEAD
  // The head is received once it is occupied and no lane still has its write pending. The lookup
  // takes two cycles, a group of 16 entries and then the entry, so after a take or a clear the
  // ready flag is held low for two cycles; the drain comes back to a bank only after seven others.
  logic head_pending;
  logic [15:0] head_group_q;
  logic [3:0] head_low_q;
  logic stale_q;                             // the group register predates a take or a clear

  always_comb begin
    head_pending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (REACH[lane] && pending_valid[lane] && pending_addr[8*lane +: 8] == head_q) begin
        head_pending = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      head_q <= '0;
      head_ready <= 1'b0;
      stale_q <= 1'b1;
    end else begin
      stale_q <= drain_take;
      if (drain_take) begin
        head_q <= head_q + 8'd1;
      end
      head_ready <= head_group_q[head_low_q] && !head_pending && !drain_take && !stale_q;
    end
  end

  always_ff @(posedge clk) begin
    head_group_q <= occupied_q[{head_q[7:4], 4'd0} +: 16];
    head_low_q <= head_q[3:0];
  end

  // LOOKUPS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    if (REACH[lane]) begin : g_reach
      assign lookup_hit[lane] = occupied_q[lookup_addr[8*lane +: 8]];
    end else begin : g_none
      assign lookup_hit[lane] = 1'b0;
    end
  end

  // Group read-outs are registered here, so the path from a central stage to the bank and the
  // path back take one cycle each.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      occupied_bits[slot] <= occupied_q[{occupied_group, 3'(slot)}];
      replay_bits[slot] <= replay_q[{replay_group, 3'(slot)}];
    end
  end

  always_comb begin
    for (int block = 0; block < 32; block++) begin
      replay_any[block] = |replay_q[8*block +: 8];
    end
  end

endmodule
