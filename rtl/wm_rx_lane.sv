// Receive bookkeeping of one lane: accept check, next expected number and loss marks.
module wm_rx_lane
  import ogma_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LANE_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_clear,
  input  logic lane_open,
  input  logic [11:0] drain,
  input  logic flit_valid,
  input  logic flit_good,
  input  logic [3:0] flit_type,
  input  logic [11:0] flit_seq,
  input  logic occupied_hit,       // occupied flag of flit_seq, from its bank
  input  logic [7:0] write_landed,
  input  logic [63:0] landed_addr,
  output logic pending_valid,      // the accepted flit's write has not landed yet
  output logic [10:0] pending_entry,
  output logic accept,             // write this flit (one cycle after flit_valid)
  output logic [11:0] accept_seq,
  output logic dup_event,
  output logic loss_event,         // new NAK event, registered
  output logic [63:0] loss_blocks, // 64-number blocks holding the newly lost numbers, registered
  output logic [11:0] lost_end     // lost range of this lane is [drain, lost_end), registered
);

  localparam logic [11:0] FIRST = 12'(LANE_INDEX);

  logic [11:0] next_new_q;
  logic bad_mark_q;

  logic [2:0] seq_lane;
  logic lane_match;
  logic [11:0] window_offset;
  logic in_window;
  logic [11:0] ahead;
  logic numbered;
  logic fresh;
  logic data_step;
  logic skipped;
  logic bad;
  logic [12:0] stepped;
  logic [11:0] next_new_d;

  wm_seq_lane #(
    .LANES(LANES)
  ) u_seq_lane (
    .seq(flit_seq),
    .lane(seq_lane)
  );

  // CHECKS
  assign lane_match = seq_lane == 3'(LANE_INDEX);
  assign window_offset = flit_seq - drain;
  assign in_window = window_offset < 12'd2048;
  assign ahead = flit_seq - next_new_q;

  assign numbered = flit_valid && flit_good && lane_open && !window_clear &&
                    (flit_type == TYPE_DATA || flit_type == TYPE_REPLAY);
  assign fresh = in_window && lane_match && !occupied_hit && !pending_valid;
  assign data_step = numbered && flit_type == TYPE_DATA && in_window && lane_match && ahead < 12'd2048;
  assign skipped = data_step && ahead != 12'd0;
  assign bad = flit_valid && !flit_good && lane_open && !window_clear;

  // the next number of this lane wraps to the lane index past 4095
  assign stepped = {1'b0, flit_seq} + 13'(LANES);
  assign next_new_d = stepped[12] ? FIRST : stepped[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      next_new_q <= FIRST;
      bad_mark_q <= 1'b0;
    end else if (data_step) begin
      next_new_q <= next_new_d;
      bad_mark_q <= 1'b0;
    end else if (bad) begin
      bad_mark_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      dup_event <= 1'b0;
    end else begin
      accept <= numbered && fresh;
      dup_event <= numbered && !fresh;
    end
  end

  always_ff @(posedge clk) begin
    accept_seq <= flit_seq;
  end

  // PENDING WRITE
  // A lane accepts at most one flit in eight cycles, so one slot covers the write between
  // rx_accept and its landing; a landing that matches no slot is from before a new session.
  logic [2:0] pending_bank;
  logic landed_here;

  if (LANES == 8) begin : g_wired
    assign pending_bank = 3'(LANE_INDEX);
  end else begin : g_select
    assign pending_bank = pending_entry[2:0];
  end

  assign landed_here = write_landed[pending_bank] && landed_addr[8*pending_bank +: 8] == pending_entry[10:3];

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      pending_valid <= 1'b0;
    end else if (numbered && fresh) begin
      pending_valid <= 1'b1;
    end else if (landed_here) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_entry <= '0;
    end else if (flit_valid && !pending_valid) begin
      pending_entry <= flit_seq[10:0];
    end
  end

  // WINDOW OF NEXT_NEW
  // A DATA flit at the top of the window leaves next_new up to LANES past the window, so next_new
  // is behind the drain pointer only from 2048 + LANES ahead onwards.
  logic [11:0] next_lead;
  logic next_in_window;
  logic next_ahead;

  assign next_lead = next_new_q - drain;
  assign next_in_window = !next_lead[11];
  assign next_ahead = next_lead < 12'(2048 + LANES);

  // LOSS MARKS
  // A skip marks the blocks from its first skipped number inside the window to the number just
  // below the flit. With next_new behind the drain pointer, the first is the lane's first number
  // at or after the drain pointer, which lies in the drain pointer's block or the next.
  localparam int LAST_NUMBER = 4095 - (4095 - LANE_INDEX) % LANES;
  localparam logic [11:0] WRAP_STEP = 12'(LANE_INDEX + 4096 - LAST_NUMBER);

  logic [11:0] step_back;
  logic skip_marks;
  logic [11:0] last_skipped;
  logic [5:0] last_block;
  logic [2:0] block_end_lane;
  logic [6:0] lane_tail;
  logic [5:0] lane_first_block;
  logic [5:0] first_block;
  logic [63:0] skip_range;

  // the lane's number before its first one is the last below 4096
  assign step_back = (flit_seq == FIRST) ? WRAP_STEP : 12'(LANES);
  assign skip_marks = skipped && window_offset >= step_back;
  assign last_skipped = flit_seq - 12'(LANES);
  assign last_block = last_skipped[11:6];

  // distance from the lane's last number in the drain pointer's block to the block's end
  wm_seq_lane #(
    .LANES(LANES)
  ) u_block_end_lane (
    .seq({drain[11:6], 6'(63 - LANE_INDEX)}),
    .lane(block_end_lane)
  );

  assign lane_tail = {1'b0, drain[5:0]} + 7'(block_end_lane);
  assign lane_first_block = drain[11:6] + 6'(lane_tail[6]);
  assign first_block = next_in_window ? next_new_q[11:6] : lane_first_block;

  always_comb begin
    for (int block = 0; block < 64; block++) begin
      if (first_block <= last_block) begin
        skip_range[block] = 6'(block) >= first_block && 6'(block) <= last_block;
      end else begin
        skip_range[block] = 6'(block) >= first_block || 6'(block) <= last_block;
      end
    end
  end

  logic bad_marks;
  logic [63:0] marked_blocks;

  assign bad_marks = bad && !bad_mark_q && next_in_window;

  always_comb begin
    marked_blocks = '0;
    if (skip_marks) begin
      marked_blocks = skip_range;
    end
    if (bad_marks) begin
      marked_blocks[next_new_q[11:6]] = 1'b1;
    end
  end

  // The marks are registered here, next to the window check, and once more after the lanes
  // are merged in the CONTROL build.
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      loss_event <= 1'b0;
      loss_blocks <= '0;
    end else begin
      loss_event <= skip_marks || bad_marks;
      loss_blocks <= marked_blocks;
    end
  end

  // LOST RANGE
  // The range ends at next_new, or after it with a bad mark, and is empty while next_new is behind
  // the drain pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_end <= FIRST;
    end else if (next_ahead) begin
      lost_end <= next_new_q + 12'(bad_mark_q);
    end else begin
      lost_end <= drain;
    end
  end

endmodule
