// In-order drain of the receive window against link_out credits.
module wm_drain (
  input  logic clk,
  input  logic rst_n,
  input  logic window_clear,
  input  logic [7:0] head_ready,   // received flag at each bank's next entry
  input  logic link_out_credit,
  output logic [7:0] drain_take,
  output logic drain_valid,
  output logic [11:0] drain_seq,
  output logic [11:0] drain_ptr,
  output logic [31:0] drain_upper,   // block indices at or above drain_ptr[10:6]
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

  // The block mask is registered with the pointer, so that the NAK block search in the CONTROL
  // build starts from a register and not from a compare against the pointer.
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      drain_upper <= '1;
    end else if (issue) begin
      for (int block = 0; block < 32; block++) begin
        drain_upper[block] <= 5'(block) >= drain_next[10:6];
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
