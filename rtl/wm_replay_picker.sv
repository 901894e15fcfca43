// Replay flag updates and the replay picker, with a direct path for a NAK into an idle table.
module wm_replay_picker #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_empty,
  input  logic window_clear,
  input  logic [11:0] tx_base,
  input  logic [31:0] base_upper,      // block indices at or above tx_base[10:6]
  input  logic [11:0] tx_next,
  input  logic base_moved,
  input  logic number_take,
  input  logic nak_valid,
  input  logic [5:0] nak_block,
  input  logic [63:0] nak_bits,
  input  logic timer_valid,
  input  logic [10:0] timer_entry,
  output logic timer_ack,
  input  logic [LANES-1:0] replay_hold_full,
  input  logic [255:0] replay_any,     // bank b's block summary at [32*b +: 32]
  input  logic [63:0] replay_bits,     // flags of read_group a cycle earlier, offset 8*slot + bank
  output logic [4:0] read_group,
  output logic group_valid,
  output logic [4:0] group,
  output logic [63:0] group_set,
  output logic picker_clear,
  output logic [10:0] picker_entry,
  output logic replay_valid,
  output logic [11:0] replay_seq
);

  typedef enum logic [2:0] {
    PICK_SEARCH,
    PICK_READ,
    PICK_ENCODE,
    PICK_CHECK,
    PICK_ISSUE
  } pick_state_t;

  pick_state_t state_q;
  logic [31:0] block_any_q;
  logic set_prev_q;
  logic [1:0] cooldown_q;
  logic [2:0] recent_q [LANES];
  logic [LANES-1:0] lane_free;
  logic [7:0] lane_free_all;

  // BLOCK SUMMARY
  // The summary lags the flags by one cycle; the picker reads the flags themselves before it
  // chooses, so a stale summary costs a pass, never a wrong replay.
  logic [31:0] summary;

  always_comb begin
    summary = '0;
    for (int bank = 0; bank < 8; bank++) begin
      summary = summary | replay_any[32*bank +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_any_q <= '0;
    end else begin
      block_any_q <= summary;
    end
  end

  // LANE AVAILABILITY
  // A lane takes a new replay only after its previous read has had time to reach its replay
  // register, which replay_hold_full shows from then on.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_free
    assign lane_free[lane] = !replay_hold_full[lane] && recent_q[lane] == 3'd0;
  end

  assign lane_free_all = 8'(lane_free);

  // DIRECT PATH
  // Taken when no flag is set anywhere, so the first NAKed number is the oldest one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic fast_found;                 // fast_pick alone decides
  logic fast_wrapped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] fast_offset;
  logic [63:0] fast_first;
  logic [63:0] offset_free;
  logic [63:0] fast_pick;
  logic fast_ok;
  logic fast_issue;
  logic [2:0] nak_lane;

  wm_ring_first #(
    .WIDTH(64),
    .INDEX_W(6)
  ) u_fast_first (
    .request(nak_bits),
    .upper_mask('1),
    .found(fast_found),
    .wrapped(fast_wrapped),
    .index(fast_offset),
    .onehot(fast_first)
  );

  wm_seq_lane #(
    .LANES(LANES)
  ) u_nak_lane (
    .seq({nak_block, 6'd0}),
    .lane(nak_lane)
  );

  // lane of each offset in the NAK block; a rotation only when LANES does not divide 64
  logic [LANES-1:0] offset_lane [64];

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      offset_lane[position] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((LANES & (LANES - 1)) == 0) begin
          offset_lane[position][lane] = position % LANES == lane;
        end else begin
          offset_lane[position][lane] = 32'(nak_lane) == (lane - position % LANES + LANES) % LANES;
        end
      end
      offset_free[position] = |(offset_lane[position] & lane_free);
    end
  end

  assign fast_ok = nak_valid && state_q == PICK_SEARCH && block_any_q == 32'd0 && !group_valid &&
                   !set_prev_q && cooldown_q == 2'd0;
  assign fast_pick = fast_ok ? (fast_first & offset_free) : 64'd0;
  assign fast_issue = |fast_pick;

  logic [LANES-1:0] fast_lane_hit;

  always_comb begin
    fast_lane_hit = '0;
    for (int position = 0; position < 64; position++) begin
      fast_lane_hit = fast_lane_hit | (fast_pick[position] ? offset_lane[position] : '0);
    end
  end

  // FLAG UPDATES
  // Flag sets pass through a stage register; the direct path leaves out the number it issues.
  assign timer_ack = timer_valid && !nak_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      group_valid <= 1'b0;
      set_prev_q <= 1'b0;
    end else begin
      group_valid <= nak_valid || timer_valid;
      set_prev_q <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (nak_valid) begin
      group <= nak_block[4:0];
      group_set <= nak_bits & ~fast_pick;
    end else begin
      group <= timer_entry[10:6];
      group_set <= 64'd1 << timer_entry[5:0];
    end
  end

  // SEARCH
  // Pass one looks from the base's block upwards; once the part of that block at or above the
  // base is known to be empty, the block is left out of it and found again only by the wrap.
  logic exclude_q;
  logic [4:0] block_q;
  logic low_q;
  logic [63:0] keep_q;
  logic [63:0] vector;
  logic take_valid_q;
  logic [10:0] take_entry_q;
  logic [10:0] entry_q;
  logic kill_q;
  logic [11:0] cand_seq_q;
  logic [2:0] cand_lane_q;
  logic cand_ok_q;

  logic [4:0] base_block;
  logic [31:0] base_onehot;
  logic [31:0] search_request;
  logic search_found;
  logic search_wrapped;
  logic [4:0] search_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] search_onehot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic base_low_only;

  // the base's block, from the registered block mask rather than a decode of tx_base
  assign base_block = tx_base[10:6];
  assign base_onehot = base_upper & ~{base_upper[30:0], 1'b0};
  assign search_request = block_any_q & ~(exclude_q ? base_onehot : 32'd0);
  assign base_low_only = exclude_q && (block_any_q & base_onehot) != 32'd0;

  wm_ring_first #(
    .WIDTH(32),
    .INDEX_W(5)
  ) u_block_first (
    .request(search_request),
    .upper_mask(base_upper),
    .found(search_found),
    .wrapped(search_wrapped),
    .index(search_index),
    .onehot(search_onehot)
  );

  // READ
  logic in_base_block;
  logic read_whole;
  logic [63:0] keep;
  logic slow_issue;
  logic slow_drop;
  logic cleared_q;

  assign read_group = block_q;
  assign in_base_block = block_q == base_block;

  // A set reaches the banks the cycle after group_valid, and a NAK that meets the clear of the
  // entry left out below flags it again. A read that may have missed either never excludes the
  // base's block, which would otherwise stay out until the base moves or another set arrives.
  assign read_whole = !group_valid && !set_prev_q && !cleared_q;

  // an entry numbered in the read cycle, or issued but not yet cleared, is left out
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      if (number_take && tx_next[10:0] == {block_q, 6'(position)}) begin
        keep[position] = 1'b0;
      end else if (cleared_q && entry_q == {block_q, 6'(position)}) begin
        keep[position] = 1'b0;
      end else if (!in_base_block) begin
        keep[position] = 1'b1;
      end else if (low_q) begin
        keep[position] = 6'(position) < tx_base[5:0];
      end else begin
        keep[position] = 6'(position) >= tx_base[5:0];
      end
    end
  end

  // ENCODE
  logic vector_found;
  logic [5:0] vector_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic vector_wrapped;
  logic [63:0] vector_onehot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] found_entry;

  assign vector = replay_bits & keep_q;

  wm_ring_first #(
    .WIDTH(64),
    .INDEX_W(6)
  ) u_entry_first (
    .request(vector),
    .upper_mask('1),
    .found(vector_found),
    .wrapped(vector_wrapped),
    .index(vector_offset),
    .onehot(vector_onehot)
  );

  assign found_entry = {block_q, vector_offset};

  // CHECK
  // The candidate is rebuilt as a 12-bit number from the base and checked against the send
  // window; a flag outside it belongs to a number that was acknowledged and is only cleared.
  logic [11:0] entry_rel;
  logic [11:0] span;
  logic [11:0] cand_seq;
  logic [2:0] cand_lane;

  assign entry_rel = {1'b0, entry_q} - {1'b0, tx_base[10:0]};
  assign span = tx_next - tx_base;
  assign cand_seq = {tx_base[11] ^ entry_rel[11], entry_q};

  wm_seq_lane #(
    .LANES(LANES)
  ) u_cand_lane (
    .seq(cand_seq),
    .lane(cand_lane)
  );

  // ISSUE
  // A candidate inside the send window cannot be renumbered, since its entry returns to numbering
  // only after the base has passed it; so only numbering seen before the check kills it.
  always_comb begin
    slow_issue = 1'b0;
    slow_drop = 1'b0;
    if (state_q == PICK_ISSUE && !base_moved && !kill_q && !window_clear) begin
      if (!cand_ok_q) begin
        slow_drop = 1'b1;
      end else if (lane_free_all[cand_lane_q] && cooldown_q == 2'd0) begin
        slow_issue = 1'b1;
      end
    end
  end

  // The flag is cleared one cycle after the issue, or two when numbering meets the bank; the
  // next read leaves the entry out until then.

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      picker_clear <= 1'b0;
    end else begin
      picker_clear <= slow_issue || slow_drop;
    end
  end

  always_ff @(posedge clk) begin
    picker_entry <= entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      cleared_q <= 1'b0;
    end else if (slow_issue || slow_drop) begin
      cleared_q <= 1'b1;
    end else if (state_q == PICK_ENCODE) begin
      cleared_q <= 1'b0;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      state_q <= PICK_SEARCH;
      exclude_q <= 1'b0;
    end else begin
      if (base_moved || group_valid) begin
        exclude_q <= 1'b0;
      end
      case (state_q)
        PICK_SEARCH: begin
          if (search_found || base_low_only) begin
            state_q <= PICK_READ;
          end
        end
        PICK_READ: begin
          state_q <= PICK_ENCODE;
        end
        PICK_ENCODE: begin
          if (vector_found) begin
            state_q <= PICK_CHECK;
          end else begin
            state_q <= PICK_SEARCH;
            if (!low_q && in_base_block && !base_moved && read_whole) begin
              exclude_q <= 1'b1;
            end
          end
        end
        PICK_CHECK: begin
          state_q <= PICK_ISSUE;
        end
        default: begin
          if (base_moved || (!slow_issue && !slow_drop && !kill_q)) begin
            state_q <= PICK_CHECK;
          end else begin
            state_q <= PICK_SEARCH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == PICK_SEARCH) begin
      block_q <= search_found ? search_index : base_block;
      low_q <= search_found ? search_wrapped : 1'b1;
    end
    if (state_q == PICK_READ) begin
      keep_q <= keep;
    end
    if (state_q == PICK_ENCODE) begin
      entry_q <= found_entry;
    end
    if (state_q == PICK_CHECK) begin
      cand_ok_q <= {1'b0, entry_rel[10:0]} < span;
      cand_seq_q <= cand_seq;
      cand_lane_q <= cand_lane;
    end
  end

  // numbering of the candidate's entry while it is encoded makes it a new flit
  always_ff @(posedge clk) begin
    if (state_q == PICK_ENCODE) begin
      take_valid_q <= number_take;
      take_entry_q <= tx_next[10:0];
    end
    if (state_q == PICK_CHECK) begin
      kill_q <= take_valid_q && take_entry_q == entry_q;
    end
  end

  // OUTPUT AND PACING
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      replay_valid <= 1'b0;
      cooldown_q <= '0;
    end else begin
      replay_valid <= (fast_issue || slow_issue) && !window_empty;
      if (fast_issue || slow_issue) begin
        cooldown_q <= 2'd3;
      end else if (cooldown_q != 2'd0) begin
        cooldown_q <= cooldown_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    replay_seq <= fast_ok ? {nak_block, fast_offset} : cand_seq_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_recent
    always_ff @(posedge clk) begin
      if (!rst_n || window_clear) begin
        recent_q[lane] <= '0;
      end else if (fast_lane_hit[lane] || (slow_issue && cand_lane_q == 3'(lane))) begin
        recent_q[lane] <= 3'd7;
      end else if (recent_q[lane] != 3'd0) begin
        recent_q[lane] <= recent_q[lane] - 3'd1;
      end
    end
  end

endmodule
