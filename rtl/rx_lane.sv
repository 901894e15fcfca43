// Receive lane: word alignment and elastic buffer write on rx_clk, flit assembly and CRC check on core_clk.
module rx_lane
  import ogma_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE_INDEX = 0  // kept for instance naming; the lane logic does not depend on it
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         rx_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic         rx_rst_n,  // clears reset_sync and feeds a synchronizer into core_clk
  // verilator lint_on SYNCASYNCNET
  input  logic [31:0]  rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst_sync_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         flit_valid,
  output logic         flit_good,
  output logic [3:0]   flit_type,
  output logic [11:0]  flit_seq,
  output logic [223:0] flit_payload,
  output logic         crc_error,
  output logic         realign,
  output logic         overflow,
  output logic         lane_reset
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;  // one wrap bit above the entry index

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int index = PTR_W - 2; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  // RX_CLK DOMAIN

  // RESETS ON RX_CLK
  logic rx_rst_sync_n;
  logic core_reset_seen_rx;    // raw core reset after the synchronizer, active low
  logic core_reset_in_rx_n;
  logic write_clear;

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  sync_bit u_core_reset_in_rx (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_reset_seen_rx)
  );

  assign core_reset_in_rx_n = core_reset_seen_rx | test_mode;

  // The write side stays cleared while either side of the buffer is in reset
  assign write_clear = !rx_rst_sync_n || !core_reset_in_rx_n;

  // INPUT REGISTER
  logic [31:0] in_word;

  always_ff @(posedge rx_clk) begin
    in_word <= rx_data;
  end

  // HUNT REQUEST FROM CORE_CLK
  logic hunt_toggle;           // core_clk register, flips once per hunt request
  logic hunt_synced;
  logic hunt_seen;
  logic hunt_request;
  logic hunt_pending;
  logic hunt_due;

  sync_bit u_hunt_sync (
    .clk (rx_clk),
    .d   (hunt_toggle),
    .q   (hunt_synced)
  );

  // Track the toggle without acting on it while the core side is in reset
  always_ff @(posedge rx_clk) begin
    hunt_seen <= hunt_synced;
  end

  assign hunt_request = (hunt_synced != hunt_seen) && core_reset_in_rx_n;
  assign hunt_due = hunt_request || hunt_pending;

  // FRAMING
  logic       aligned;         // 0 = HUNT, 1 = ALIGNED
  logic [2:0] position;        // flit word position of in_word while aligned
  logic       skip_seen;       // HUNT only: the last word was a skip
  logic       is_skip;
  logic       starts_flit;
  logic       at_word_zero;
  logic       aligned_next;
  logic [2:0] position_next;
  logic       skip_seen_next;
  logic       pending_next;
  logic       word_accept;

  assign is_skip = in_word == SKIP_WORD;
  assign starts_flit = type_valid(in_word[31:28]);
  assign at_word_zero = position == 3'd0;

  // In HUNT a skip aligns the lane only when the next other word carries a valid type. A payload word of all
  // ones followed by the CRC word (top nibble F) then cannot align the lane inside a flit.
  // A hunt request lets the flit in progress finish, so that the core side never sees a cut flit.
  always_comb begin
    aligned_next = aligned;
    position_next = position;
    skip_seen_next = 1'b0;
    pending_next = hunt_due;
    word_accept = 1'b0;
    if (!aligned) begin
      pending_next = 1'b0;
      if (is_skip) begin
        skip_seen_next = 1'b1;
      end else if (skip_seen && starts_flit) begin
        aligned_next = 1'b1;
        word_accept = 1'b1;
        position_next = 3'd1;
      end
    end else if (at_word_zero && hunt_due) begin
      aligned_next = 1'b0;
      pending_next = 1'b0;
    end else if (at_word_zero && is_skip) begin
      position_next = 3'd0;
    end else begin
      word_accept = 1'b1;
      position_next = position + 3'd1;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      aligned <= 1'b0;
      position <= 3'd0;
      skip_seen <= 1'b0;
      hunt_pending <= 1'b0;
    end else begin
      aligned <= aligned_next;
      position <= position_next;
      skip_seen <= skip_seen_next;
      hunt_pending <= pending_next;
    end
  end

  // WRITE POINTER
  logic [PTR_W-1:0] rd_gray;          // core_clk register
  logic [PTR_W-1:0] rd_gray_synced;
  logic [PTR_W-2:0] wr_index;         // binary entry index; the wrap bit is wr_gray's top bit
  logic [PTR_W-1:0] wr_ptr_next;
  logic [PTR_W-1:0] wr_gray;
  logic             buffer_full;
  logic             word_write;
  logic             word_drop;

  sync_bit u_rd_gray_sync [PTR_W-1:0] (
    .clk (rx_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  assign buffer_full = wr_gray == {~rd_gray_synced[PTR_W-1:PTR_W-2], rd_gray_synced[PTR_W-3:0]};
  assign word_write = word_accept && !buffer_full && !write_clear;
  assign word_drop = word_accept && buffer_full && !write_clear;
  assign wr_ptr_next = {wr_gray[PTR_W-1], wr_index} + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      wr_index <= '0;
      wr_gray <= '0;
    end else if (word_write) begin
      wr_index <= wr_ptr_next[PTR_W-2:0];
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // DROPPED WORD COUNT
  logic [PTR_W-2:0] drop_low;         // binary low bits; the top bit is drop_gray's
  logic [PTR_W-1:0] drop_count_next;
  logic [PTR_W-1:0] drop_gray;

  assign drop_count_next = {drop_gray[PTR_W-1], drop_low} + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      drop_low <= '0;
      drop_gray <= '0;
    end else if (word_drop) begin
      drop_low <= drop_count_next[PTR_W-2:0];
      drop_gray <= to_gray(drop_count_next);
    end
  end

  // BUFFER ENTRIES
  logic [32:0] entry [DEPTH];  // {first, word}
  logic [DEPTH-1:0] entry_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        load;
    logic [32:0] data;

    assign load = word_write && (wr_index == slot[PTR_W-2:0]);

    clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      data <= {at_word_zero, in_word};
    end

    assign entry[slot] = data;
  end

  // CORE_CLK DOMAIN

  // RESETS ON CORE_CLK
  logic rx_reset_seen_core;    // raw lane reset after the synchronizer, active low
  logic rx_reset_in_core_n;
  logic read_clear;

  sync_bit u_rx_reset_in_core (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (rx_reset_seen_core)
  );

  assign rx_reset_in_core_n = rx_reset_seen_core | test_mode;
  assign read_clear = !core_rst_sync_n || !rx_reset_in_core_n;

  always_ff @(posedge core_clk) begin
    lane_reset <= read_clear;
  end

  // READ POINTER
  logic [PTR_W-1:0] wr_gray_synced;
  logic [PTR_W-2:0] rd_index;         // binary entry index; the wrap bit is rd_gray's top bit
  logic [PTR_W-1:0] rd_ptr_next;
  logic             buffer_empty;
  logic             word_read;

  sync_bit u_wr_gray_sync [PTR_W-1:0] (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  assign buffer_empty = rd_gray == wr_gray_synced;
  assign word_read = !buffer_empty && !read_clear;
  assign rd_ptr_next = {rd_gray[PTR_W-1], rd_index} + 1'b1;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      rd_index <= '0;
      rd_gray <= '0;
    end else if (word_read) begin
      rd_index <= rd_ptr_next[PTR_W-2:0];
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

  // READ REGISTER
  logic        word_valid;
  logic        word_first;
  logic [31:0] word_data;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_read) begin
      {word_first, word_data} <= entry[rd_index];
    end
  end

  // FLIT ASSEMBLY
  logic        in_flit;
  logic [2:0]  word_index;     // position of the next word of the flit
  logic        word_start;
  logic        word_continue;
  logic        word_last;
  logic        flit_cut;

  assign word_start = word_valid && word_first && !read_clear;
  assign word_continue = word_valid && !word_first && in_flit && !read_clear;
  assign word_last = word_continue && (word_index == 3'd7);

  // A new word 0 before word 7 means words were lost at a full buffer
  assign flit_cut = word_start && in_flit;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      in_flit <= 1'b0;
      word_index <= 3'd0;
    end else if (word_start) begin
      in_flit <= 1'b1;
      word_index <= 3'd1;
    end else if (word_continue) begin
      in_flit <= !word_last;
      word_index <= word_index + 3'd1;
    end
  end

  // WORD-SERIAL CRC
  logic [15:0] crc_state;
  logic [15:0] crc_from_seed;
  logic [15:0] crc_from_state;
  logic [15:0] crc_final;
  logic        crc_match;

  assign crc_from_seed = crc16_next32(CRC_SEED, word_data);
  assign crc_from_state = crc16_next32(crc_state, word_data);
  assign crc_final = crc16_next16(crc_state, word_data[31:16]);
  assign crc_match = crc_final == word_data[15:0];

  always_ff @(posedge core_clk) begin
    if (word_start) begin
      crc_state <= crc_from_seed;
    end else if (word_continue && !word_last) begin
      crc_state <= crc_from_state;
    end
  end

  // FLIT FIELD REGISTERS
  // Each word group has its own clock gate because it loads once per flit
  logic [7:0] group_load;
  logic [7:0] group_clk;
  logic       type_ok;

  assign group_load[0] = word_start;

  for (genvar group = 1; group < 8; group++) begin : g_group_load
    assign group_load[group] = word_continue && (word_index == group[2:0]);
  end

  for (genvar group = 0; group < 8; group++) begin : g_group_gate
    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (group_load[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );
  end

  logic [31:0] first_word;
  logic [15:0] last_half;

  always_ff @(posedge group_clk[0]) begin
    first_word <= word_data;
    type_ok <= type_valid(word_data[31:28]);
  end

  assign flit_type = first_word[31:28];
  assign flit_seq = first_word[27:16];
  assign flit_payload[15:0] = first_word[15:0];

  for (genvar group = 1; group < 7; group++) begin : g_payload_word
    logic [31:0] data;

    always_ff @(posedge group_clk[group]) begin
      data <= word_data;
    end

    assign flit_payload[16 + 32 * (group - 1) +: 32] = data;
  end

  always_ff @(posedge group_clk[7]) begin
    last_half <= word_data[31:16];
  end

  assign flit_payload[223:208] = last_half;

  // FLIT STATUS
  logic report;
  logic report_good;

  assign report = word_last || flit_cut;
  assign report_good = word_last && crc_match && type_ok;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      flit_valid <= 1'b0;
      flit_good <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      flit_valid <= report;
      flit_good <= report_good;
      crc_error <= report && !report_good;
    end
  end

  // FOUR BAD FLITS IN A ROW
  // Counted from the registered flit status, a cycle after the CRC compare, so that the compare
  // does not also drive the hunt toggle and the realign event.
  logic [1:0] bad_count;
  logic       hunt_issue;

  assign hunt_issue = flit_valid && !flit_good && (bad_count == 2'd3) && !read_clear;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      bad_count <= 2'd0;
    end else if (flit_valid && flit_good) begin
      bad_count <= 2'd0;
    end else if (flit_valid) begin
      bad_count <= bad_count + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      hunt_toggle <= 1'b0;
    end else if (hunt_issue) begin
      hunt_toggle <= !hunt_toggle;
    end
  end

  // REALIGN EVENTS
  // The lane also enters HUNT at the start of its own reset
  logic rx_reset_active_seen;
  logic rx_reset_entry;

  assign rx_reset_entry = !rx_reset_in_core_n && !rx_reset_active_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      rx_reset_active_seen <= 1'b1;
      realign <= 1'b0;
    end else begin
      rx_reset_active_seen <= !rx_reset_in_core_n;
      realign <= hunt_issue || rx_reset_entry;
    end
  end

  // OVERFLOW EVENTS
  logic [PTR_W-1:0] drop_gray_synced;
  logic [PTR_W-1:0] drops_reported;
  logic             drop_new;
  logic             drop_event;

  sync_bit u_drop_gray_sync [PTR_W-1:0] (
    .clk (core_clk),
    .d   (drop_gray),
    .q   (drop_gray_synced)
  );

  assign drop_new = from_gray(drop_gray_synced) != drops_reported;

  // One cycle of delay keeps a pointer jump at a lane reset from reaching the output
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      drops_reported <= '0;
      drop_event <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (drop_new) begin
        drops_reported <= drops_reported + 1'b1;
      end
      drop_event <= drop_new;
      overflow <= drop_event;
    end
  end

endmodule
