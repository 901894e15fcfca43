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
  output logic numbered,           // a good DATA or REPLAY flit on the open lane
  output logic loss_event,         // new NAK event, registered
  output logic [63:0] loss_blocks, // 64-number blocks holding the newly lost numbers, registered
  output logic lost_valid,         // next_new is not behind the drain pointer, registered
  output logic lost_wrapped,       // lost_end lies below the drain pointer's block, past 4095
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
  logic next_behind_q;
  logic behind;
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
  assign data_step = numbered && flit_type == TYPE_DATA && in_window && lane_match &&
                     (ahead < 12'd2048 || behind);
  assign skipped = data_step && (ahead != 12'd0 || behind);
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
  // Once behind, next_new stays behind until a DATA flit of the lane steps it, however far the
  // drain pointer runs on and wraps the modular distance back into the window.
  logic [11:0] next_lead;
  logic next_in_window;
  logic next_ahead;

  assign next_lead = next_new_q - drain;
  assign next_in_window = !next_lead[11];
  assign next_ahead = next_lead < 12'(2048 + LANES);
  assign behind = next_behind_q || !next_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear || data_step) begin
      next_behind_q <= 1'b0;
    end else if (!next_ahead) begin
      next_behind_q <= 1'b1;
    end
  end

  // LOSS MARKS
  // A skip marks the blocks from its first skipped number inside the window up to the flit's own
  // block, less that block when the lane's number before the flit lies in the block below. With
  // next_new behind the drain pointer, the first is the lane's first number at or after the drain
  // pointer, which lies in the drain pointer's block or the next. The compare for the number
  // before the flit is taken against a sum of registers, so the flit's number passes through one
  // subtraction, as in the flit's own window check.
  localparam int LAST_NUMBER = 4095 - (4095 - LANE_INDEX) % LANES;

  logic [11:0] drain_past;
  logic [11:0] before_offset;
  logic last_in_window;
  logic before_in_window;
  logic skip_marks;
  logic [5:0] flit_block;
  logic block_start;

  // the number before the lane's first one is its last below 4096
  assign drain_past = drain + 12'(LANES);
  assign before_offset = flit_seq - drain_past;
  assign last_in_window = 12'(LAST_NUMBER) - drain < 12'd2048;
  assign before_in_window = (flit_seq == FIRST) ? last_in_window : !before_offset[11];
  assign skip_marks = skipped && before_in_window;

  assign flit_block = flit_seq[11:6];
  assign block_start = flit_seq[5:0] < 6'(LANES);

  // FIRST SKIPPED BLOCK
  // The first block is registered for the drain pointer as it is and for one step on, and bit 0 of
  // the pointer tells which holds, so the skip range starts from registers. next_new moves only
  // with a DATA flit of this lane, and none follows in the next cycle.
  function automatic logic [5:0] first_skipped_block(input logic [11:0] next_new, input logic sticky,
                                                     input logic [11:0] from);
    logic [11:0] lead;
    logic [6:0] tail;
    lead = next_new - from;
    // distance from the lane's last number in the block of from to the block's end
    tail = {1'b0, from[5:0]} + 7'((64 * int'(from[11:6]) + 63 - LANE_INDEX) % LANES);
    return (lead[11] || sticky) ? from[11:6] + 6'(tail[6]) : next_new[11:6];
  endfunction

  logic [5:0] first_stay_q;
  logic [5:0] first_step_q;
  logic drain_parity_q;
  logic [5:0] first_block;
  logic [63:0] skip_range;

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      first_stay_q <= '0;
      first_step_q <= '0;
      drain_parity_q <= 1'b0;
    end else begin
      first_stay_q <= first_skipped_block(next_new_q, next_behind_q, drain);
      first_step_q <= first_skipped_block(next_new_q, next_behind_q, drain + 12'd1);
      drain_parity_q <= drain[0];
    end
  end

  assign first_block = (drain[0] != drain_parity_q) ? first_step_q : first_stay_q;

  always_comb begin
    for (int block = 0; block < 64; block++) begin
      if (first_block <= flit_block) begin
        skip_range[block] = 6'(block) >= first_block && 6'(block) <= flit_block;
      end else begin
        skip_range[block] = 6'(block) >= first_block || 6'(block) <= flit_block;
      end
      if (6'(block) == flit_block && block_start) begin
        skip_range[block] = 1'b0;
      end
    end
  end

  logic bad_marks;
  logic [63:0] marked_blocks;

  assign bad_marks = bad && !bad_mark_q && next_in_window && !next_behind_q;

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
  logic [11:0] lost_limit;

  assign lost_limit = next_new_q + 12'(bad_mark_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_wrapped <= 1'b0;
      lost_end <= FIRST;
    end else begin
      lost_valid <= !behind;
      lost_wrapped <= lost_limit[11:6] < drain[11:6];
      lost_end <= lost_limit;
    end
  end

endmodule
