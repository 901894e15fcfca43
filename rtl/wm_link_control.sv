// INIT and CONTROL flits from the lanes, one per cycle: incarnation records, lanes, acks and NAKs.
module wm_link_control
  import ogma_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES-1:0] flit_valid,
  input  logic [LANES-1:0] flit_good,
  input  logic [4*LANES-1:0] flit_type,
  input  logic [117*LANES-1:0] flit_fields,
  input  logic [11:0] tx_base,
  input  logic [11:0] tx_next,
  input  logic [3:0] incarnation,
  input  logic [MARK_W-1:0] life_mark,
  input  logic incarnation_unsure,     // the far end may hold our incarnation from an earlier life
  input  logic numbered,               // a good DATA or REPLAY flit on an open lane
  output logic incarnation_step,       // RESTART, our incarnation steps at the end of this cycle
  output logic peer_heard,             // peer_stage rises from 0
  output logic [3:0] peer_incarnation,
  output logic [MARK_W-1:0] peer_mark,
  output logic peer_known,
  output logic [LANES-1:0] lane_open,
  output logic [LANES-1:0] lane_confirmed,
  output logic window_empty,           // EMPTY decided in this cycle
  output logic window_clear,           // EMPTY applied to the windows, one cycle later
  output logic base_load,
  output logic [11:0] base_value,
  output logic peer_highest_load,
  output logic [11:0] peer_highest_value,
  output logic peer_drain_missing_value,
  output logic nak_valid,
  output logic [5:0] nak_block,
  output logic [63:0] nak_bits
);

  typedef struct packed {
    logic init;
    logic [3:0] incarnation;     // the sender's
    logic [MARK_W-1:0] mark;     // INIT: the sender's life mark
    logic init_heard;            // the INIT fields echo our incarnation and life mark
    logic control_heard;         // the CONTROL fields echo our incarnation
    logic [11:0] ack_next;       // cum_ack + 1
    logic [11:0] highest;
    logic [5:0] block;           // nak_base / 64
    logic [63:0] bitmap;
    logic [LANES-1:0] lanes;
    logic drain_missing;
  } link_flit_t;

  // INPUT CAPTURE
  // A lane delivers at most one flit in eight cycles and held flits are served in turn, one per
  // cycle, so one held flit per lane is enough.
  link_flit_t incoming [LANES];
  link_flit_t candidate [LANES];
  link_flit_t held_q [LANES];
  logic [LANES-1:0] incoming_valid;
  logic [LANES-1:0] held_valid_q;
  logic held_any;
  link_flit_t service_q;

  // Each candidate is compared with the record and with the incarnation and life mark that the flit
  // in service may record in this cycle, so the INIT rules only select registered compare bits. An
  // INIT matches a record by its incarnation and life mark, a CONTROL by its incarnation alone.
  logic [LANES-1:0] same_record;
  logic [LANES-1:0] same_recording;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    /* verilator lint_off UNUSEDSIGNAL */
    logic [116:0] fields;             // nak_base[5:0] is zero by format
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] flit_kind;

    assign fields = flit_fields[117*lane +: 117];
    assign flit_kind = flit_type[4*lane +: 4];
    assign incoming_valid[lane] = flit_valid[lane] && flit_good[lane] &&
                                  (flit_kind == TYPE_INIT || flit_kind == TYPE_CONTROL);

    always_comb begin
      incoming[lane].init = flit_kind == TYPE_INIT;
      incoming[lane].incarnation = (flit_kind == TYPE_INIT) ? fields[INIT_INCARNATION +: 4] :
                                                              fields[CTL_INCARNATION +: 4];
      incoming[lane].mark = fields[INIT_MARK +: MARK_W];
      incoming[lane].init_heard = fields[INIT_ECHO_VALID] && fields[INIT_ECHO +: 4] == incarnation &&
                                  fields[INIT_ECHO_MARK +: MARK_W] == life_mark;
      incoming[lane].control_heard = fields[CTL_ECHO +: 4] == incarnation;
      incoming[lane].ack_next = fields[CTL_CUM_ACK +: 12] + 12'd1;
      incoming[lane].highest = fields[CTL_HIGHEST +: 12];
      incoming[lane].block = fields[CTL_NAK_BASE + 6 +: 6];
      incoming[lane].bitmap = fields[CTL_NAK_MAP +: 64];
      incoming[lane].lanes = fields[CTL_LANE_OPEN +: LANES];
      incoming[lane].drain_missing = fields[CTL_DRAIN_MISSING];
    end

    assign candidate[lane] = held_any ? held_q[lane] : incoming[lane];

    assign same_record[lane] = candidate[lane].incarnation == peer_incarnation &&
                               (!candidate[lane].init || candidate[lane].mark == peer_mark);
    assign same_recording[lane] = candidate[lane].incarnation == service_q.incarnation &&
                                  (!candidate[lane].init || candidate[lane].mark == service_q.mark);
  end

  // ARBITRATION
  // Held flits are served first, in turn; with none held the lowest incoming lane is served at
  // once and the others are held.
  logic [2:0] round_start_q;
  logic [LANES-1:0] round_mask;
  logic held_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic held_wrapped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] held_index;
  logic [LANES-1:0] held_grant;
  logic [LANES-1:0] incoming_first;
  logic [LANES-1:0] grant;
  logic grant_found;

  assign held_any = |held_valid_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      round_mask[lane] = 3'(lane) >= round_start_q;
    end
  end

  wm_ring_first #(
    .WIDTH(LANES),
    .INDEX_W(3)
  ) u_round_robin (
    .request(held_valid_q),
    .upper_mask(round_mask),
    .found(held_found),
    .wrapped(held_wrapped),
    .index(held_index),
    .onehot(held_grant)
  );

  always_comb begin
    incoming_first = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (incoming_valid[lane]) begin
        incoming_first = '0;
        incoming_first[lane] = 1'b1;
      end
    end
  end

  assign grant = held_any ? held_grant : incoming_first;
  assign grant_found = held_any || incoming_valid != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_start_q <= '0;
    end else if (held_found) begin
      round_start_q <= (held_index == 3'(LANES - 1)) ? 3'd0 : held_index + 3'd1;
    end
  end

  // The echo of a held flit, and of the flit that enters service, was compared with the
  // incarnation before a RESTART steps it, so both are dropped at the step.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n || incarnation_step) begin
        held_valid_q[lane] <= 1'b0;
      end else if (incoming_valid[lane] && !(incoming_first[lane] && !held_any)) begin
        held_valid_q[lane] <= 1'b1;
      end else if (held_grant[lane] && held_any) begin
        held_valid_q[lane] <= 1'b0;
      end
    end

    // the data is loaded on every arrival; only the valid flag follows the grant
    always_ff @(posedge clk) begin
      if (incoming_valid[lane]) begin
        held_q[lane] <= incoming[lane];
      end
    end
  end

  // SERVICE REGISTER
  logic service_valid_q;
  logic [LANES-1:0] service_lane_q;
  link_flit_t granted;
  logic same_record_q;
  logic same_recording_q;

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        granted = granted | candidate[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_valid_q <= 1'b0;
      service_lane_q <= '0;
    end else begin
      service_valid_q <= grant_found && !incarnation_step;
      service_lane_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    service_q <= granted;
    same_record_q <= |(grant & same_record);
    same_recording_q <= |(grant & same_recording);
  end

  // INIT RULES
  // Both echo tests are made at the capture and the flit type picks one here, which keeps the type
  // decode at the lanes as light as with one field.
  logic arrived_open;
  logic is_init;
  logic heard;
  logic recorded_q;            // the record was loaded in the last cycle
  logic same;
  logic [1:0] peer_stage;      // 1: the far end holds our incarnation, 2: its link runs
  logic [8:0] settle_q;
  logic settled;
  logic stage_run;
  logic rule_record;
  logic rule_restart;
  logic rule_open;
  logic rule_renew;
  logic record_load;

  assign arrived_open = |(service_lane_q & lane_open);
  assign is_init = service_valid_q && service_q.init;
  assign heard = service_q.init ? service_q.init_heard : service_q.control_heard;
  assign same = recorded_q ? same_recording_q : same_record_q;

  // the count stops at 256, where bit 8 sets
  assign settled = settle_q[8];
  assign stage_run = peer_stage[1] && settled;

  assign rule_record = is_init && !peer_known;
  assign rule_restart = is_init && ((heard && incarnation_unsure) ||
                                    (peer_known && same && settled &&
                                     (heard ? peer_stage[1] : peer_stage != 2'd0)));
  assign rule_open = is_init && peer_known && same && heard && !arrived_open && !stage_run;
  assign rule_renew = is_init && peer_known && !same && settled;
  assign record_load = rule_record || rule_restart || rule_renew;

  assign window_empty = rule_renew || rule_restart;
  assign incarnation_step = rule_restart;

  // CONTROL USE
  logic control_ok;

  assign control_ok = service_valid_q && !service_q.init && arrived_open && peer_known && same &&
                      heard;

  // SESSION STAGE
  logic stage_heard;
  logic stage_rise;

  assign stage_heard = control_ok || (is_init && peer_known && same && heard);
  assign stage_rise = (numbered && !peer_stage[1]) || (stage_heard && peer_stage == 2'd0);
  assign peer_heard = (numbered || stage_heard) && peer_stage == 2'd0 && !record_load;

  always_ff @(posedge clk) begin
    if (!rst_n || record_load) begin
      peer_stage <= 2'd0;
    end else if (numbered) begin
      peer_stage <= 2'd2;
    end else if (stage_heard && !peer_stage[1]) begin
      peer_stage <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_load || stage_rise) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 9'd1;
    end
  end

  // RECORD AND LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_known <= 1'b0;
      peer_incarnation <= '0;
      peer_mark <= '0;
      recorded_q <= 1'b0;
      lane_open <= '0;
      lane_confirmed <= '0;
      window_clear <= 1'b0;
    end else begin
      window_clear <= window_empty;
      recorded_q <= record_load;
      if (record_load) begin
        peer_known <= 1'b1;
        peer_incarnation <= service_q.incarnation;
        peer_mark <= service_q.mark;
      end
      if (rule_restart) begin
        lane_open <= '0;
      end else if (rule_renew) begin
        lane_open <= heard ? service_lane_q : '0;
      end else if ((rule_record && heard) || rule_open) begin
        lane_open <= lane_open | service_lane_q;
      end
      if (window_empty) begin
        lane_confirmed <= '0;
      end else if (control_ok) begin
        // A lane never closes within a session, and an older CONTROL can arrive last on a slow lane
        lane_confirmed <= lane_confirmed | service_q.lanes;
      end
    end
  end

  // ACK AND NAK DECODE
  // The NAK bitmap is masked to the send window that holds after this flit's ack, computed
  // for both possible bases and selected by the ack check.
  function automatic logic [63:0] block_range(input logic [5:0] block, input logic [11:0] first,
                                              input logic [11:0] limit);
    logic [5:0] offset;
    logic [5:0] last;
    logic above_first;
    logic below_limit;
    logic [63:0] mask;
    offset = block - first[11:6];
    last = limit[11:6] - first[11:6];
    for (int position = 0; position < 64; position++) begin
      above_first = offset != 6'd0 || 6'(position) >= first[5:0];
      below_limit = offset < last || (offset == last && 6'(position) < limit[5:0]);
      mask[position] = above_first && below_limit;
    end
    return mask;
  endfunction

  logic [11:0] span;
  logic [11:0] ack_offset;
  logic ack_valid;
  logic [63:0] range_base;
  logic [63:0] range_ack;

  assign span = tx_next - tx_base;
  assign ack_offset = service_q.ack_next - tx_base;
  assign ack_valid = ack_offset <= span;
  assign range_base = block_range(service_q.block, tx_base, tx_next);
  assign range_ack = block_range(service_q.block, service_q.ack_next, tx_next);

  assign base_load = control_ok && ack_valid;
  assign base_value = service_q.ack_next;
  assign peer_highest_load = control_ok;
  assign peer_highest_value = service_q.highest;
  assign peer_drain_missing_value = service_q.drain_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_valid <= 1'b0;
    end else begin
      nak_valid <= control_ok;
    end
  end

  always_ff @(posedge clk) begin
    nak_block <= service_q.block;
    nak_bits <= service_q.bitmap & (ack_valid ? range_ack : range_base);
  end

endmodule
