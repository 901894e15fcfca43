// Selective-repeat window manager: flag banks, link control, CONTROL build, replay and drain.
module window_manager
  import ogma_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                   // no clock gate in this unit
  /* verilator lint_on UNUSEDSIGNAL */

  // RECEIVE LANES
  input  logic [LANES-1:0] flit_valid,
  input  logic [LANES-1:0] flit_good,
  input  logic [4*LANES-1:0] flit_type,
  input  logic [12*LANES-1:0] flit_seq,
  input  logic [117*LANES-1:0] flit_fields,      // payload[116:0] of each lane

  // REORDER BUFFER AND LINK OUT
  input  logic [7:0] write_landed,
  input  logic [63:0] landed_addr,
  input  logic link_out_credit,

  // TRANSMIT SIDE
  input  logic number_take,
  input  logic control_taken,
  input  logic [LANES-1:0] replay_hold_full,

  // CONFIGURATION
  input  logic [11:0] ack_step,
  input  logic [15:0] replay_timeout,
  input  logic [15:0] control_period,

  // WINDOW CONTROL
  output logic [LANES-1:0] rx_accept,
  output logic drain_valid,
  output logic [11:0] drain_seq,
  output logic flush,
  output logic tx_open,
  output logic [11:0] tx_next,
  output logic control_valid,
  output logic [223:0] control_payload,
  output logic [LANES-1:0] init_owed,
  input  logic [3:0] incarnation,
  input  logic [MARK_W-1:0] life_mark,
  output logic incarnation_step,
  input  logic incarnation_unsure,
  output logic peer_heard,
  output logic [3:0] peer_incarnation,
  output logic [MARK_W-1:0] peer_mark,
  output logic peer_known,
  output logic replay_valid,
  output logic [11:0] replay_seq,

  // STATUS AND EVENTS
  output logic [LANES-1:0] lane_open,
  output logic [LANES-1:0] lane_confirmed,
  output logic running,
  output logic [11:0] tx_base,
  output logic [11:0] drain_ptr,
  output logic [11:0] highest,
  output logic init_drop_event,
  output logic [11:0] init_drop_amount,
  output logic [LANES-1:0] dup_event,
  output logic replay_event,
  output logic nak_event,
  output logic credit_overflow
);

  logic window_empty;
  logic window_clear;
  logic base_load;
  logic [11:0] base_value;
  logic peer_highest_load;
  logic [11:0] peer_highest_value;
  logic peer_drain_missing_value;
  logic base_moved;
  logic [31:0] base_upper;
  logic [63:0] drain_upper;
  logic [63:0] drain_window;
  logic nak_valid;
  logic [5:0] nak_block;
  logic [63:0] nak_bits;
  logic timer_valid;
  logic [10:0] timer_entry;
  logic timer_ack;
  logic [LANES-1:0] numbered;

  // LINK CONTROL
  wm_link_control #(
    .LANES(LANES)
  ) u_link_control (
    .clk(clk),
    .rst_n(rst_n),
    .flit_valid(flit_valid),
    .flit_good(flit_good),
    .flit_type(flit_type),
    .flit_fields(flit_fields),
    .tx_base(tx_base),
    .tx_next(tx_next),
    .incarnation(incarnation),
    .life_mark(life_mark),
    .incarnation_unsure(incarnation_unsure),
    .numbered(|numbered),
    .incarnation_step(incarnation_step),
    .peer_heard(peer_heard),
    .peer_incarnation(peer_incarnation),
    .peer_mark(peer_mark),
    .peer_known(peer_known),
    .lane_open(lane_open),
    .lane_confirmed(lane_confirmed),
    .window_empty(window_empty),
    .window_clear(window_clear),
    .base_load(base_load),
    .base_value(base_value),
    .peer_highest_load(peer_highest_load),
    .peer_highest_value(peer_highest_value),
    .peer_drain_missing_value(peer_drain_missing_value),
    .nak_valid(nak_valid),
    .nak_block(nak_block),
    .nak_bits(nak_bits)
  );

  assign flush = window_clear;
  assign init_owed = ~lane_confirmed;
  assign running = peer_known && &lane_confirmed;

  // SEND WINDOW
  wm_sender u_sender (
    .clk(clk),
    .rst_n(rst_n),
    .window_empty(window_empty),
    .window_clear(window_clear),
    .running(running),
    .number_take(number_take),
    .base_load(base_load),
    .base_value(base_value),
    .peer_highest_load(peer_highest_load),
    .peer_highest_value(peer_highest_value),
    .peer_drain_missing_value(peer_drain_missing_value),
    .replay_timeout(replay_timeout),
    .timer_ack(timer_ack),
    .tx_next(tx_next),
    .tx_base(tx_base),
    .base_upper(base_upper),
    .tx_open(tx_open),
    .base_moved(base_moved),
    .timer_valid(timer_valid),
    .timer_entry(timer_entry),
    .init_drop_event(init_drop_event),
    .init_drop_amount(init_drop_amount)
  );

  // RECEIVE LANES
  logic [LANES-1:0] occupied_hit;
  logic [LANES-1:0] loss_event_lane;
  logic [64*LANES-1:0] loss_blocks_lane;
  logic [12*LANES-1:0] accept_seq;
  logic [LANES-1:0] lost_valid;
  logic [LANES-1:0] lost_wrapped;
  logic [12*LANES-1:0] lost_end;
  logic [LANES-1:0] pending_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11*LANES-1:0] pending_entry;     // the bank bits are wiring at LANES = 8
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] lookup_hit [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx
    wm_rx_lane #(
      .LANES(LANES),
      .LANE_INDEX(lane)
    ) u_rx_lane (
      .clk(clk),
      .rst_n(rst_n),
      .window_clear(window_clear),
      .lane_open(lane_open[lane]),
      .drain(drain_ptr),
      .flit_valid(flit_valid[lane]),
      .flit_good(flit_good[lane]),
      .flit_type(flit_type[4*lane +: 4]),
      .flit_seq(flit_seq[12*lane +: 12]),
      .occupied_hit(occupied_hit[lane]),
      .write_landed(write_landed),
      .landed_addr(landed_addr),
      .pending_valid(pending_valid[lane]),
      .pending_entry(pending_entry[11*lane +: 11]),
      .accept(rx_accept[lane]),
      .accept_seq(accept_seq[12*lane +: 12]),
      .dup_event(dup_event[lane]),
      .numbered(numbered[lane]),
      .loss_event(loss_event_lane[lane]),
      .loss_blocks(loss_blocks_lane[64*lane +: 64]),
      .lost_valid(lost_valid[lane]),
      .lost_wrapped(lost_wrapped[lane]),
      .lost_end(lost_end[12*lane +: 12])
    );

    // lane-to-bank select of the occupied lookup; at LANES = 8 lane i only meets bank i
    if (LANES == 8) begin : g_wired
      assign occupied_hit[lane] = lookup_hit[lane][lane];
    end else begin : g_select
      always_comb begin
        occupied_hit[lane] = 1'b0;
        for (int bank = 0; bank < 8; bank++) begin
          if (flit_seq[12*lane +: 3] == 3'(bank)) begin
            occupied_hit[lane] = occupied_hit[lane] | lookup_hit[bank][lane];
          end
        end
      end
    end
  end

  logic loss_event;
  logic [63:0] loss_blocks;

  always_comb begin
    loss_blocks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      loss_blocks = loss_blocks | loss_blocks_lane[64*lane +: 64];
    end
  end

  assign loss_event = |loss_event_lane;

  wm_highest #(
    .LANES(LANES)
  ) u_highest (
    .clk(clk),
    .rst_n(rst_n),
    .window_clear(window_clear),
    .accept(rx_accept),
    .accept_seq(accept_seq),
    .drain(drain_ptr),
    .highest(highest)
  );

  // DRAIN
  logic [7:0] head_ready;
  logic [7:0] drain_take;
  logic drain_missing;

  wm_drain #(
    .LANES(LANES)
  ) u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .window_clear(window_clear),
    .head_ready(head_ready),
    .pending_valid(pending_valid),
    .pending_entry(pending_entry),
    .link_out_credit(link_out_credit),
    .drain_take(drain_take),
    .drain_valid(drain_valid),
    .drain_seq(drain_seq),
    .drain_ptr(drain_ptr),
    .drain_upper(drain_upper),
    .drain_window(drain_window),
    .drain_missing(drain_missing),
    .credit_overflow(credit_overflow)
  );

  // CONTROL BUILD
  logic [4:0] occupied_group;
  logic [63:0] occupied_bits;

  wm_control_build #(
    .LANES(LANES)
  ) u_control_build (
    .clk(clk),
    .rst_n(rst_n),
    .window_empty(window_empty),
    .window_clear(window_clear),
    .incarnation(incarnation),
    .peer_incarnation(peer_incarnation),
    .peer_known(peer_known),
    .lane_open(lane_open),
    .drain(drain_ptr),
    .drain_upper(drain_upper),
    .drain_window(drain_window),
    .drain_missing(drain_missing),
    .highest(highest),
    .loss_event(loss_event),
    .loss_blocks(loss_blocks),
    .lost_valid(lost_valid),
    .lost_wrapped(lost_wrapped),
    .lost_end(lost_end),
    .occupied_group(occupied_group),
    .occupied_bits(occupied_bits),
    .control_taken(control_taken),
    .ack_step(ack_step),
    .control_period(control_period),
    .control_valid(control_valid),
    .control_payload(control_payload),
    .nak_event(nak_event)
  );

  // REPLAY
  logic [255:0] replay_any;
  logic [63:0] replay_bits;
  logic [4:0] read_group;
  logic group_valid;
  logic [4:0] group;
  logic [63:0] group_set;
  logic picker_clear;
  logic [10:0] picker_entry;

  wm_replay_picker #(
    .LANES(LANES)
  ) u_replay_picker (
    .clk(clk),
    .rst_n(rst_n),
    .window_empty(window_empty),
    .window_clear(window_clear),
    .tx_base(tx_base),
    .base_upper(base_upper),
    .tx_next(tx_next),
    .base_moved(base_moved),
    .number_take(number_take),
    .nak_valid(nak_valid),
    .nak_block(nak_block),
    .nak_bits(nak_bits),
    .timer_valid(timer_valid),
    .timer_entry(timer_entry),
    .timer_ack(timer_ack),
    .replay_hold_full(replay_hold_full),
    .replay_any(replay_any),
    .replay_bits(replay_bits),
    .read_group(read_group),
    .group_valid(group_valid),
    .group(group),
    .group_set(group_set),
    .picker_clear(picker_clear),
    .picker_entry(picker_entry),
    .replay_valid(replay_valid),
    .replay_seq(replay_seq)
  );

  assign replay_event = replay_valid;

  // FLAG BANKS
  // Within a 64-number block, offset 8 * slot + bank sits in that bank at slot of the group.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [LANES-1:0] occupy_valid;
    logic [8*LANES-1:0] occupy_addr;
    logic [8*LANES-1:0] lookup_addr;
    logic [LANES-1:0] bank_pending;
    logic [8*LANES-1:0] pending_addr;
    logic [7:0] bank_occupied;
    logic [7:0] bank_replay;
    logic [7:0] bank_set;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_port
      if (LANES == 8) begin : g_wired
        assign occupy_valid[lane] = (lane == bank) && rx_accept[lane];
        assign bank_pending[lane] = (lane == bank) && pending_valid[lane];
      end else begin : g_select
        assign occupy_valid[lane] = rx_accept[lane] && accept_seq[12*lane +: 3] == 3'(bank);
        assign bank_pending[lane] = pending_valid[lane] && pending_entry[11*lane +: 3] == 3'(bank);
      end
      assign occupy_addr[8*lane +: 8] = accept_seq[12*lane + 3 +: 8];
      assign lookup_addr[8*lane +: 8] = flit_seq[12*lane + 3 +: 8];
      assign pending_addr[8*lane +: 8] = pending_entry[11*lane + 3 +: 8];
    end

    // REPLAY FLAG CLEAR
    // Numbering meets a bank at most once in eight cycles and the picker clears at most once in
    // four, so a picker clear that meets numbering waits one cycle.
    logic number_here;
    logic picker_here;
    logic late_valid_q;
    logic [7:0] late_addr_q;
    logic clear_valid;
    logic [7:0] clear_addr;

    assign number_here = number_take && tx_next[2:0] == 3'(bank);
    assign picker_here = picker_clear && picker_entry[2:0] == 3'(bank);

    always_comb begin
      clear_valid = 1'b1;
      clear_addr = tx_next[10:3];
      if (!number_here) begin
        if (late_valid_q) begin
          clear_addr = late_addr_q;
        end else if (picker_here) begin
          clear_addr = picker_entry[10:3];
        end else begin
          clear_valid = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || window_clear) begin
        late_valid_q <= 1'b0;
      end else begin
        late_valid_q <= picker_here && number_here;
      end
    end

    always_ff @(posedge clk) begin
      if (picker_here) begin
        late_addr_q <= picker_entry[10:3];
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign occupied_bits[8*slot + bank] = bank_occupied[slot];
      assign replay_bits[8*slot + bank] = bank_replay[slot];
      assign bank_set[slot] = group_set[8*slot + bank];
    end

    window_bank #(
      .LANES(LANES),
      .BANK_INDEX(bank)
    ) u_window_bank (
      .clk(clk),
      .rst_n(rst_n),
      .window_clear(window_clear),
      .occupy_valid(occupy_valid),
      .occupy_addr(occupy_addr),
      .lookup_addr(lookup_addr),
      .lookup_hit(lookup_hit[bank]),
      .pending_valid(bank_pending),
      .pending_addr(pending_addr),
      .drain_take(drain_take[bank]),
      .head_ready(head_ready[bank]),
      .occupied_group(occupied_group),
      .occupied_bits(bank_occupied),
      .group_valid(group_valid),
      .group(group),
      .group_set(bank_set),
      .clear_valid(clear_valid),
      .clear_addr(clear_addr),
      .replay_group(read_group),
      .replay_bits(bank_replay),
      .replay_any(replay_any[32*bank +: 32])
    );
  end

endmodule
