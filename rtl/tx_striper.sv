// Transmit striper: link-in buffer with credits, DATA numbering, retry write and the transmit lanes.
module tx_striper
  import ogma_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,      // only enables the checks
  input  logic                flush,
  input  logic                link_in_valid,
  input  logic [223:0]        link_in_data,
  input  logic                tx_open,
  input  logic [11:0]         tx_next,
  input  logic                control_valid,
  input  logic [223:0]        control_payload,
  input  logic [LANES-1:0]    init_owed,
  input  logic [INIT_FIELDS_W-1:0] init_fields,
  input  logic                rd_data_valid,
  input  logic [11:0]         rd_data_seq,
  input  logic [223:0]        rd_data_payload,
  input  logic [7:0]          bank_rd_valid,
  input  logic [1887:0]       bank_rd_data,
  output logic                link_in_credit,
  output logic                number_take,
  output logic                control_taken,
  output logic                wr_valid,
  output logic [11:0]         wr_seq,
  output logic [223:0]        wr_payload,
  output logic [LANES-1:0]    replay_hold_full,
  output logic [32*LANES-1:0] tx_data
);

  localparam int SLOTS = 16;
  localparam int QUEUE_ENTRIES = SLOTS - 1;

  function automatic logic [2:0] lane_of(input logic [11:0] seq);
    if (LANES == 8) begin
      return seq[2:0];
    end
    if (LANES == 4) begin
      return {1'b0, seq[1:0]};
    end
    return 3'(seq % 12'(LANES));
  endfunction

  // LINK-IN INPUT REGISTER
  logic         input_valid;
  logic         input_clk;
  logic [223:0] input_data;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (link_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= link_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= link_in_valid;
    end
  end

  // LINK-IN BUFFER
  // Fifteen entries behind a head register make the 16 slots. The head drives the lanes and the
  // retry banks straight from a flop, and the entry select sits in front of it.
  logic [QUEUE_ENTRIES-1:0]         write_select;    // one-hot
  logic [QUEUE_ENTRIES-1:0]         read_select;     // one-hot
  logic [3:0]                       queued;
  logic                             queue_push;
  logic                             queue_pop;
  logic [QUEUE_ENTRIES-1:0][223:0]  entry_term;
  logic [223:0]                     queue_out;

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [223:0] payload;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= input_data;
    end

    assign entry_term[entry] = read_select[entry] ? payload : 224'd0;
  end

  always_comb begin
    queue_out = 224'd0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      queue_out = queue_out | entry_term[entry];
    end
  end

  // HEAD REGISTER
  logic         head_valid;
  logic         head_free;
  logic         head_load;
  logic         head_enable;
  logic         head_clk;
  logic [223:0] head_payload;

  assign head_free = !head_valid || number_take;
  assign head_load = head_free && ((queued != 4'd0) || input_valid);
  assign queue_pop = head_free && (queued != 4'd0);
  assign queue_push = input_valid && !(head_free && (queued == 4'd0));

  // The clock enable leaves out number_take, which comes late; head_load selects inside
  assign head_enable = head_valid ? tx_open : ((queued != 4'd0) || input_valid);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_payload <= (queued != 4'd0) ? queue_out : input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_select <= QUEUE_ENTRIES'(1);
      read_select <= QUEUE_ENTRIES'(1);
      queued <= 4'd0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      if (queue_push) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      queued <= queued + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // CREDIT RETURN
  // Reset leaves all 16 credits owed; they go out one per cycle, then one per freed slot.
  logic [4:0] credits_owed;
  logic       credit_pulse;

  assign credit_pulse = (credits_owed != 5'd0) || number_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 5'(SLOTS);
      link_in_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 5'(number_take) - 5'(credit_pulse);
      link_in_credit <= credit_pulse;
    end
  end

  // NUMBERING
  // No number is taken in the flush cycle, so the head flit stays for the new session.
  logic [LANES-1:0] data_ready;
  logic [2:0]       next_lane;
  logic             next_lane_ready;
  logic             data_offer;

  assign next_lane = lane_of(tx_next);

  always_comb begin
    next_lane_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_lane == 3'(lane)) begin
        next_lane_ready = data_ready[lane];
      end
    end
  end

  // data_offer comes from registers alone and gates the clocks of the lanes' holding entries
  assign data_offer = tx_open && head_valid;
  assign number_take = data_offer && !flush && next_lane_ready;

  assign wr_valid = number_take;
  assign wr_seq = tx_next;
  assign wr_payload = head_payload;

  // CONTROL FLIT GRANT
  // The lanes take CONTROL flits in turn, so that no lane falls behind the others by more than one flit. Numbering
  // in order would otherwise stall on the full DATA queue of a lane that keeps drawing the CONTROL, since the
  // requests come at a fixed spacing and meet the same lane at its boundary. The lowest waiting lane at a boundary
  // takes it.
  logic [LANES-1:0] control_ready;
  logic [LANES-1:0] control_grant;
  logic [LANES-1:0] control_sent;     // lanes that have sent a CONTROL in this round
  logic [LANES-1:0] control_waiting;
  logic             control_last;     // one lane is left in this round

  assign control_waiting = ~control_sent;
  assign control_last = (control_waiting & (control_waiting - LANES'(1))) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_sent <= '0;
    end else if (control_taken) begin
      control_sent <= control_last ? '0 : (control_sent | control_grant);
    end
  end

  always_comb begin
    control_grant = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (control_ready[lane]) begin
        control_grant = '0;
        control_grant[lane] = control_valid;
      end
    end
  end

  assign control_taken = control_valid && (control_ready != '0);

  // REPLAY ROUTING
  logic [2:0] replay_lane;

  assign replay_lane = lane_of(rd_data_seq);

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         replay_load;
    logic [11:0]  replay_seq;
    logic [223:0] replay_payload;

    // At eight lanes bank i serves only lane i, so each lane takes its own bank's read register and no read data
    // crosses the die. Fewer lanes share the gathered read data.
    if (LANES == 8) begin : g_own_bank
      assign replay_load = bank_rd_valid[lane];
      assign replay_seq = bank_rd_data[236*lane+224 +: 12];
      assign replay_payload = bank_rd_data[236*lane +: 224];
    end else begin : g_shared
      assign replay_load = rd_data_valid && (replay_lane == 3'(lane));
      assign replay_seq = rd_data_seq;
      assign replay_payload = rd_data_payload;
    end

    tx_lane #(
      .LANE_INDEX (lane),
      .LANES      (LANES)
    ) u_tx_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .flush            (flush),
      .data_offer       (data_offer && (next_lane == 3'(lane))),
      .data_load        (number_take && (next_lane == 3'(lane))),
      .data_seq         (tx_next),
      .data_payload     (head_payload),
      .data_ready       (data_ready[lane]),
      .replay_load      (replay_load),
      .replay_seq       (replay_seq),
      .replay_payload   (replay_payload),
      .replay_hold_full (replay_hold_full[lane]),
      .control_valid    (control_valid),
      .control_turn     (control_waiting[lane]),
      .control_grant    (control_grant[lane]),
      .control_payload  (control_payload),
      .control_ready    (control_ready[lane]),
      .init_owed        (init_owed[lane]),
      .init_fields      (init_fields),
      .tx_data          (tx_data[32*lane +: 32])
    );
  end

  // CHECKS
  // test_mode holds rst_n inactive while the flops shift, so the checks also wait for functional mode.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(queue_push && (queued == 4'(QUEUE_ENTRIES)) && !queue_pop));
    end
  end

endmodule
