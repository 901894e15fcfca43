// CONTROL flit build: request merge, NAK block choice and bitmap assembly.
module wm_control_build #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_empty,
  input  logic window_clear,
  input  logic [3:0] incarnation,
  input  logic [3:0] peer_incarnation,
  input  logic peer_known,
  input  logic [LANES-1:0] lane_open,
  input  logic [11:0] drain,
  input  logic [63:0] drain_upper,
  input  logic [63:0] drain_window,
  input  logic drain_missing,
  input  logic [11:0] highest,
  input  logic loss_event,
  input  logic [63:0] loss_blocks,
  input  logic [LANES-1:0] lost_valid,
  input  logic [LANES-1:0] lost_wrapped,
  input  logic [12*LANES-1:0] lost_end,
  output logic [4:0] occupied_group,
  input  logic [63:0] occupied_bits,
  input  logic control_taken,
  input  logic [11:0] ack_step,
  input  logic [15:0] control_period,
  output logic control_valid,
  output logic [223:0] control_payload,
  output logic nak_event
);

  logic active;
  logic assemble_q;
  logic combine_q;
  logic request_q;
  logic [63:0] pending_q;
  logic [5:0] block_q;
  logic block_wrapped_q;              // block_q lies below the drain pointer's block, past 63
  logic [11:0] drain_q;               // drain pointer of the start cycle, for every field
  logic drain_missing_q;
  logic [11:0] ack_mark_q;
  logic [11:0] ack_step_q;
  logic [15:0] period_limit_q;
  logic [15:0] period_early_q;
  logic [15:0] period_count_q;
  logic period_due_q;
  logic [11:0] drain_moved_q;
  logic [LANES-1:0] lane_open_q;
  logic [116:0] payload_q;
  logic loss_q;
  logic [63:0] loss_blocks_q;

  assign active = peer_known;

  // REQUESTS
  logic ack_due;
  logic lanes_changed;
  logic trigger;
  logic start;

  assign ack_due = drain_moved_q >= ack_step_q;
  assign lanes_changed = lane_open != lane_open_q;
  assign trigger = lanes_changed || ack_due || period_due_q || (pending_q & drain_window) != 64'd0;
  assign start = (request_q || loss_q) && active && !assemble_q && !combine_q && !window_clear &&
                 (!control_valid || control_taken);

  // loss marks of the lanes, registered and searched together with the pending blocks
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      loss_q <= 1'b0;
      loss_blocks_q <= '0;
    end else begin
      loss_q <= loss_event;
      loss_blocks_q <= loss_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_step_q <= 12'd1;
      period_limit_q <= '0;
      period_early_q <= '0;
      lane_open_q <= '0;
    end else begin
      ack_step_q <= (ack_step == 12'd0) ? 12'd1 : ack_step;
      period_limit_q <= (control_period == 16'd0) ? 16'd0 : control_period - 16'd1;
      period_early_q <= (control_period <= 16'd1) ? 16'd0 : control_period - 16'd2;
      lane_open_q <= lane_open;
    end
  end

  // The ack and period triggers are served by the build that starts; blocks left pending and a
  // lane change in the start cycle request the next one. The lanes close at EMPTY, and that
  // change is seen in the clearing cycle, so it survives the clear.
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      request_q <= 1'b0;
    end else if (window_clear) begin
      request_q <= lanes_changed;
    end else if (start) begin
      request_q <= lanes_changed;
    end else if (trigger) begin
      request_q <= 1'b1;
    end
  end

  // The period expiry is registered: it is compared one count ahead, against the limit less one,
  // while the count still runs.
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear || !active || start) begin
      period_count_q <= '0;
      period_due_q <= period_limit_q == 16'd0;
    end else begin
      if (!period_due_q) begin
        period_count_q <= period_count_q + 16'd1;
      end
      period_due_q <= period_count_q >= (period_due_q ? period_limit_q : period_early_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      ack_mark_q <= '0;
    end else if (start) begin
      ack_mark_q <= drain;
    end
  end

  // The drain distance since the last CONTROL is registered, so the ack trigger comes one cycle
  // after the drain pointer reaches the step. It is zeroed while the mark moves.
  always_ff @(posedge clk) begin
    if (!rst_n || window_clear || start) begin
      drain_moved_q <= '0;
    end else begin
      drain_moved_q <= drain - ack_mark_q;
    end
  end

  // NAK BLOCK CHOICE
  // Each mark names its block by s[11:6]. Marks of blocks that the drain pointer has left are
  // dropped, so the search from the drain pointer's block meets only blocks of the window.
  logic block_found;
  logic block_wrapped;
  logic [5:0] block_index;
  logic [63:0] block_onehot;
  logic [63:0] pending_all;

  assign pending_all = (pending_q | loss_blocks_q) & drain_window;

  wm_ring_first #(
    .WIDTH(64),
    .INDEX_W(6)
  ) u_block_first (
    .request(pending_all),
    .upper_mask(drain_upper),
    .found(block_found),
    .wrapped(block_wrapped),
    .index(block_index),
    .onehot(block_onehot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      pending_q <= '0;
    end else if (start && block_found) begin
      pending_q <= pending_all & ~block_onehot;
    end else begin
      pending_q <= pending_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      assemble_q <= 1'b0;
      combine_q <= 1'b0;
    end else begin
      assemble_q <= start;
      combine_q <= assemble_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_q <= block_found ? block_index : drain[11:6];
      block_wrapped_q <= block_wrapped;
      drain_q <= drain;
      drain_missing_q <= drain_missing;
    end
  end

  assign occupied_group = block_q[4:0];

  // BITMAP
  // The assemble stage registers how block_q meets each lane's lost range and the window, while
  // the banks register their occupied flags; the combine stage builds the masks from that
  // snapshot. The lost ranges were registered in the start cycle and run from drain_q, so block_q
  // and each range's end are compared as 7-bit numbers counted on from the block of drain_q. The
  // window is taken from the drain pointer of the assemble cycle, together with the flags, so
  // that a number drained in between is not reported.
  logic [LANES-1:0] end_hit_q;
  logic [LANES-1:0] middle_q;
  logic [6*LANES-1:0] end_offset_q;
  logic window_first_q;
  logic window_last_q;
  logic window_full_q;
  logic [5:0] drain_offset_q;
  logic [2:0] block_lane_q;
  logic [2:0] block_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_range
    logic [11:0] limit;

    assign limit = lost_end[12*lane +: 12];

    always_ff @(posedge clk) begin
      if (assemble_q) begin
        end_hit_q[lane] <= lost_valid[lane] && block_q == limit[11:6];
        middle_q[lane] <= lost_valid[lane] && {block_wrapped_q, block_q} < {lost_wrapped[lane], limit[11:6]};
        end_offset_q[6*lane +: 6] <= limit[5:0];
      end
    end
  end

  // lane of block_q * 64 + position, as a rotation of the lane pattern
  wm_seq_lane #(
    .LANES(LANES)
  ) u_block_lane (
    .seq({block_q, 6'd0}),
    .lane(block_lane)
  );

  logic [5:0] window_distance;

  assign window_distance = block_q - drain[11:6];

  always_ff @(posedge clk) begin
    if (assemble_q) begin
      window_first_q <= window_distance == 6'd0;
      window_last_q <= window_distance == 6'd32;
      window_full_q <= window_distance != 6'd0 && window_distance < 6'd32;
      drain_offset_q <= drain[5:0];
      block_lane_q <= block_lane;
    end
  end

  logic [63:0] lane_mask [LANES];
  logic [63:0] lost;
  logic [63:0] in_window;
  logic [63:0] bitmap;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 64; position++) begin
        lane_mask[lane][position] = middle_q[lane] ||
                                    (end_hit_q[lane] && 6'(position) < end_offset_q[6*lane +: 6]);
      end
    end
  end

  always_comb begin
    lost = '0;
    for (int position = 0; position < 64; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((LANES & (LANES - 1)) == 0) begin
          if (position % LANES == lane) begin
            lost[position] = lane_mask[lane][position];
          end
        end else if (32'(block_lane_q) == (lane - position % LANES + LANES) % LANES) begin
          lost[position] = lost[position] | lane_mask[lane][position];
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      in_window[position] = window_full_q ||
                            (window_first_q && 6'(position) >= drain_offset_q) ||
                            (window_last_q && 6'(position) < drain_offset_q);
    end
  end

  assign bitmap = lost & in_window & ~occupied_bits;

  // PAYLOAD
  // Every field is taken from the drain pointer that chose block_q. A highest number that lags
  // behind it is sent as drain - 1. The drain entry bit is taken from flags up to two cycles old,
  // so a flit accepted in those cycles is still reported missing, until the next CONTROL.
  logic [11:0] highest_rel;
  logic [11:0] highest_field;

  assign highest_rel = highest + 12'd1 - drain_q;
  assign highest_field = (highest_rel > 12'd2048) ? drain_q - 12'd1 : highest;

  always_ff @(posedge clk) begin
    if (!rst_n || window_empty || window_clear) begin
      control_valid <= 1'b0;
    end else if (combine_q) begin
      control_valid <= 1'b1;
    end else if (control_taken) begin
      control_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (assemble_q) begin
      payload_q <= '0;
      payload_q[11:0] <= drain_q - 12'd1;
      payload_q[23:12] <= highest_field;
      payload_q[35:24] <= {block_q, 6'd0};
      payload_q[100 +: LANES] <= lane_open;
      payload_q[111:108] <= incarnation;
      payload_q[112] <= drain_missing_q;
      payload_q[116:113] <= peer_incarnation;
    end
    if (combine_q) begin
      payload_q[99:36] <= bitmap;
    end
  end

  assign control_payload = {107'd0, payload_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_event <= 1'b0;
    end else begin
      nak_event <= control_valid && control_taken && payload_q[99:36] != 64'd0;
    end
  end

endmodule
