// Transmit lane: holding registers, flit arbitration, serializer with CRC-16 and skip insertion.
module tx_lane
  import ogma_pkg::*;
#(
  parameter int LANE_INDEX = 0,
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,         // only enables the checks
  input  logic         flush,
  input  logic         data_offer,        // early: the striper points at this lane and has a flit
  input  logic         data_load,         // numbered DATA flit for this lane
  input  logic [11:0]  data_seq,
  input  logic [223:0] data_payload,
  output logic         data_ready,        // room in the data holding queue
  input  logic         replay_load,       // retry read datum for this lane
  input  logic [11:0]  replay_seq,
  input  logic [223:0] replay_payload,
  output logic         replay_hold_full,
  input  logic         control_valid,
  input  logic         control_turn,      // this lane has not sent a CONTROL in the current round
  input  logic         control_grant,     // this lane takes the pending CONTROL flit
  input  logic [223:0] control_payload,
  output logic         control_ready,     // at a flit boundary with no skip due, in its turn
  input  logic         init_owed,
  input  logic [INIT_FIELDS_W-1:0] init_fields,  // incarnation, echo, echo valid, mark, echo mark
  output logic [31:0]  tx_data
);

  // 127 flits of 8 words make the 1016-word skip threshold
  localparam logic [6:0] SKIP_DUE_FLITS = 7'd127;

  logic take_data;
  logic take_replay;

  // DATA HOLDING QUEUE
  // Two entries, so that a lane that sends a CONTROL or REPLAY flit does not stall the striper
  // for a round of the lanes. A free entry may load while the striper points at the lane;
  // only data_load makes it valid.
  logic         data_write_slot;
  logic         data_read_slot;
  logic [1:0]   data_count;
  logic         data_available;
  logic         slot0_clk;
  logic         slot1_clk;
  logic [11:0]  slot0_seq;
  logic [223:0] slot0_payload;
  logic [11:0]  slot1_seq;
  logic [223:0] slot1_payload;
  logic [11:0]  head_seq;
  logic [223:0] head_payload;

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (data_offer && data_ready && !data_write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (data_offer && data_ready && data_write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_seq <= data_seq;
    slot0_payload <= data_payload;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_seq <= data_seq;
    slot1_payload <= data_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      data_write_slot <= 1'b0;
      data_read_slot <= 1'b0;
      data_count <= 2'd0;
    end else begin
      if (data_load) begin
        data_write_slot <= !data_write_slot;
      end
      if (take_data) begin
        data_read_slot <= !data_read_slot;
      end
      data_count <= data_count + 2'(data_load) - 2'(take_data);
    end
  end

  assign data_ready = (data_count != 2'd2);
  assign data_available = (data_count != 2'd0) && !flush;
  assign head_seq = data_read_slot ? slot1_seq : slot0_seq;
  assign head_payload = data_read_slot ? slot1_payload : slot0_payload;

  // REPLAY HOLDING REGISTER
  // An arriving datum always loads: the register is either empty or being taken in that cycle.
  logic         replay_full;
  logic         replay_clk;
  logic [11:0]  replay_hold_seq;
  logic [223:0] replay_hold_payload;

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_hold_seq <= replay_seq;
    replay_hold_payload <= replay_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      replay_full <= 1'b0;
    end else begin
      replay_full <= replay_load || (replay_full && !take_replay);
    end
  end

  // An arriving datum counts as full, so that a read delayed at its bank by a write is not
  // followed by a second read for this lane before the first is seen.
  assign replay_hold_full = replay_full || replay_load;

  // ARBITRATION AT A FLIT BOUNDARY
  logic       busy;                           // words 1 to 7 of a flit are going out
  logic       boundary;
  logic [2:0] word_index;
  logic [6:0] flits_since_skip;
  logic       skip_due;                       // registered: flits_since_skip has reached 127
  logic       take_control;
  logic       take_init;
  logic       load_flit;

  assign boundary = !busy && !skip_due;
  assign control_ready = boundary && control_turn;

  assign take_control = control_ready && control_grant;
  assign take_init = boundary && !control_grant && init_owed;
  assign take_replay = boundary && !control_grant && !init_owed && replay_full && !flush;
  assign take_data = boundary && !control_grant && !init_owed && !replay_full && data_available;
  assign load_flit = take_control || take_init || take_replay || take_data;

  // NEXT FLIT
  // The CONTROL grant comes last through the lane priority chain, so it only drives the final select.
  logic [3:0]   queued_type;
  logic [11:0]  queued_seq;
  logic [223:0] queued_payload;
  logic [3:0]   next_type;
  logic [11:0]  next_seq;
  logic [223:0] next_payload;

  always_comb begin
    if (init_owed) begin
      queued_type = TYPE_INIT;
      queued_seq = 12'd0;
      queued_payload = {(224 - INIT_FIELDS_W)'(0), init_fields};
    end else if (replay_full) begin
      queued_type = TYPE_REPLAY;
      queued_seq = replay_hold_seq;
      queued_payload = replay_hold_payload;
    end else begin
      queued_type = TYPE_DATA;
      queued_seq = head_seq;
      queued_payload = head_payload;
    end
  end

  always_comb begin
    if (control_grant) begin
      next_type = TYPE_CONTROL;
      next_seq = 12'd0;
      next_payload = control_payload;
    end else begin
      next_type = queued_type;
      next_seq = queued_seq;
      next_payload = queued_payload;
    end
  end

  // SERIALIZER STATE
  // Word 0 leaves straight from the arbitration; the flit register serves words 1 to 7. Its
  // clock runs at a boundary where anything is offered, and its content counts only while busy.
  logic          flit_clk;
  logic          flit_enable;
  logic [223:16] flit_payload;                // payload[15:0] goes out in word 0

  assign flit_enable = !busy && (control_valid || init_owed || replay_full || (data_count != 2'd0));

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_enable),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_payload <= next_payload[223:16];
  end

  // A skip goes out in every boundary cycle that loads nothing, so the count restarts there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word_index <= 3'd0;
      flits_since_skip <= 7'd0;
      skip_due <= 1'b0;
    end else if (busy) begin
      word_index <= word_index + 3'd1;
      if (word_index == 3'd7) begin
        busy <= 1'b0;
      end
    end else if (load_flit) begin
      busy <= 1'b1;
      word_index <= 3'd1;
      flits_since_skip <= flits_since_skip + 7'd1;
      skip_due <= (flits_since_skip == SKIP_DUE_FLITS - 7'd1);
    end else begin
      flits_since_skip <= 7'd0;
      skip_due <= 1'b0;
    end
  end

  // WORD OUTPUT AND CRC
  // The CRC follows one word behind, taken from the output register, which keeps the word
  // select out of the XOR tree. The CRC is linear, so the share of word 6 and payload[223:208]
  // is built from the flit register in two registered steps (ready two cycles after the load,
  // needed after seven), and word 7 only adds it to the running value advanced over 48 zero bits.
  logic [15:0] crc;
  logic [15:0] crc_word6;
  logic [15:0] crc_tail;
  logic [15:0] crc_final;
  logic [31:0] first_word;
  logic [31:0] body_word;
  logic [31:0] next_tx_data;

  assign first_word = {next_type, next_seq, next_payload[15:0]};
  assign crc_final = crc16_next16(crc16_next32(crc, 32'd0), 16'd0) ^ crc_tail;

  always_ff @(posedge clk) begin
    crc_word6 <= crc16_next32(16'd0, flit_payload[207:176]);
    crc_tail <= crc16_next16(crc_word6, flit_payload[223:208]);
  end

  always_comb begin
    case (word_index)
      3'd1: body_word = flit_payload[47:16];
      3'd2: body_word = flit_payload[79:48];
      3'd3: body_word = flit_payload[111:80];
      3'd4: body_word = flit_payload[143:112];
      3'd5: body_word = flit_payload[175:144];
      3'd6: body_word = flit_payload[207:176];
      default: body_word = {flit_payload[223:208], crc_final};
    endcase
  end

  always_comb begin
    if (busy) begin
      next_tx_data = body_word;
    end else if (load_flit) begin
      next_tx_data = first_word;
    end else begin
      next_tx_data = SKIP_WORD;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      crc <= CRC_SEED;
    end else if (word_index != 3'd7) begin
      crc <= crc16_next32(crc, tx_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= SKIP_WORD;
    end else begin
      tx_data <= next_tx_data;
    end
  end

  // CHECKS
  // test_mode holds rst_n inactive while the flops shift, so the checks also wait for functional mode.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(data_load && (data_count == 2'd2)));
      assert (!(data_load && !data_offer));
      assert (!(replay_load && replay_full && !take_replay));
      assert (!data_load || (32'(data_seq) % LANES == LANE_INDEX));
      assert (!replay_load || (32'(replay_seq) % LANES == LANE_INDEX));
    end
  end

endmodule
