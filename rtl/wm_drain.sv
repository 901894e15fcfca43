// In-order drain of the receive window against link_out credits.
module wm_drain #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_clear,
  input  logic [7:0] head_ready,   // received flag at each bank's next entry
  input  logic [LANES-1:0] pending_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11*LANES-1:0] pending_entry,   // the bank bits are wiring at LANES = 8
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic link_out_credit,
  output logic [7:0] drain_take,
  output logic drain_valid,
  output logic [11:0] drain_seq,
  output logic [11:0] drain_ptr,
  output logic [63:0] drain_upper,   // blocks at or above drain_ptr[11:6]
  output logic [63:0] drain_window,  // blocks that hold a number of the receive window
  output logic drain_missing,        // the entry at drain_ptr is neither received nor pending
  output logic credit_overflow
);

  logic credit_pulse_q;
  logic [5:0] credits_q;
  logic [7:0] bank_q;                // drain_ptr[2:0] as one-hot
  logic issue;

  // ISSUE
  // A take in the cycle that empties the windows still delivers a received flit in order.
  assign issue = |(head_ready & bank_q) && credits_q != 6'd0;
  assign drain_take = issue ? bank_q : 8'd0;

  logic [11:0] drain_next;

  assign drain_next = drain_ptr + 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      drain_ptr <= '0;
      bank_q <= 8'd1;
    end else if (issue) begin
      drain_ptr <= drain_next;
      bank_q <= {bank_q[6:0], bank_q[7]};
    end
  end

  // The block masks are registered with the pointer, so that the NAK block search in the CONTROL
  // build starts from registers and not from a compare against the pointer. The window holds 33
  // blocks while the pointer is inside a block, and 32 when it is on a block edge. The masks are
  // stepped from a one-hot copy of the pointer's block rather than decoded from the pointer.
  logic [63:0] block_onehot_q;
  logic block_leave;
  logic block_inside;

  assign block_leave = drain_ptr[5:0] == 6'd63;
  assign block_inside = drain_ptr[5:0] == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      block_onehot_q <= 64'd1;
      drain_upper <= '1;
      drain_window <= 64'h0000_0000_FFFF_FFFF;
    end else if (issue) begin
      if (block_leave) begin
        block_onehot_q <= {block_onehot_q[62:0], block_onehot_q[63]};
        drain_upper <= block_onehot_q[63] ? '1 : drain_upper & ~block_onehot_q;
        drain_window <= drain_window & ~block_onehot_q;
      end
      if (block_inside) begin
        drain_window <= drain_window | {block_onehot_q[31:0], block_onehot_q[63:32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    drain_seq <= drain_ptr;
  end

  // DRAIN ENTRY STATE
  // The entry at the drain pointer is missing when its bank's head is not ready and no lane has a
  // write to it pending. head_ready reflects the pending writes of the cycle before, so the pending
  // check is registered to match. It is made at each bank's next entry, which moves only when that
  // bank is drained, so it holds for the bank that the drain pointer moves on to in the same cycle.
  logic [7:0] drain_row_next;
  logic [7:0] bank_row [8];          // row of each bank's next entry
  logic [7:0] head_pending_d;
  logic [7:0] head_pending_q;

  assign drain_row_next = drain_ptr[10:3] + 8'd1;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_row[bank] = (3'(bank) < drain_ptr[2:0]) ? drain_row_next : drain_ptr[10:3];
    end
  end

  always_comb begin
    head_pending_d = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (LANES == 8 ? lane == bank : pending_entry[11*lane +: 3] == 3'(bank)) begin
          head_pending_d[bank] = head_pending_d[bank] ||
                                 (pending_valid[lane] && pending_entry[11*lane + 3 +: 8] == bank_row[bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      head_pending_q <= '0;
    end else begin
      head_pending_q <= head_pending_d;
    end
  end

  assign drain_missing = (head_ready & bank_q) == 8'd0 && (head_pending_q & bank_q) == 8'd0;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse_q <= 1'b0;
      credits_q <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credit_pulse_q <= link_out_credit;
      credit_overflow <= credit_pulse_q && !issue && credits_q == 6'd63;
      if (credit_pulse_q && !issue && credits_q != 6'd63) begin
        credits_q <= credits_q + 6'd1;
      end else if (!credit_pulse_q && issue) begin
        credits_q <= credits_q - 6'd1;
      end
    end
  end

endmodule
