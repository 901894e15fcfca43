// Ogma-LLR link-layer retry engine, one per fiber.
module ogma_llr #(
  parameter int LANES = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [LANES-1:0]      rx_clk,
  input  logic [LANES-1:0]      rx_rst_n,
  input  logic [32*LANES-1:0]   rx_data,
  output logic [32*LANES-1:0]   tx_data,
  input  logic [223:0]          link_in_data,
  input  logic                  link_in_valid,
  output logic                  link_in_credit,
  output logic [223:0]          link_out_data,
  output logic                  link_out_valid,
  input  logic                  link_out_credit,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [16+LANES:0]     scan_in,
  output logic [16+LANES:0]     scan_out
);

  // CLOCKS AND RESET
  logic clk;
  logic clk_apb;
  logic rst_n;

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk)
  );

  clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_apb)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // CORE RESET FAN-OUT
  // Each unit and each lane's core side takes the synchronized reset from a register of its own, placed near
  // its loads, because one net to every core register misses the period. Every copy releases in the same cycle.
  localparam int RESET_STRIPER = 0;
  localparam int RESET_RETRY = 1;
  localparam int RESET_REORDER = 2;
  localparam int RESET_WINDOW = 3;
  localparam int RESET_CSR = 4;
  localparam int RESET_LANE = 5;
  localparam int RESET_COPIES = RESET_LANE + LANES;

  logic [RESET_COPIES-1:0] reset_copy_n;
  logic [RESET_COPIES-1:0] unit_rst_n;

  always_ff @(posedge clk) begin
    reset_copy_n <= {RESET_COPIES{rst_n}};
  end

  assign unit_rst_n = reset_copy_n | {RESET_COPIES{test_mode}};

  // RECEIVE LANES
  logic [LANES-1:0]     flit_valid;
  logic [LANES-1:0]     flit_good;
  logic [4*LANES-1:0]   flit_type;
  logic [12*LANES-1:0]  flit_seq;
  logic [224*LANES-1:0] flit_payload;
  logic [117*LANES-1:0] flit_fields;
  logic [LANES-1:0]     lane_crc_error;
  logic [LANES-1:0]     lane_realign;
  logic [LANES-1:0]     lane_overflow;
  logic [LANES-1:0]     lane_reset;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_mux u_rx_clock_mux (
      .clk_func (rx_clk[lane]),
      .clk_test (scan_clk),
      .select   (test_mode),
      .clk_out  (lane_clk)
    );

    rx_lane #(
      .LANE_INDEX (lane)
    ) u_rx_lane (
      .rx_clk          (lane_clk),
      .rx_rst_n        (rx_rst_n[lane]),
      .rx_data         (rx_data[32*lane +: 32]),
      .core_clk        (clk),
      .core_rst_n      (core_rst_n),
      .core_rst_sync_n (unit_rst_n[RESET_LANE + lane]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .flit_valid      (flit_valid[lane]),
      .flit_good       (flit_good[lane]),
      .flit_type       (flit_type[4*lane +: 4]),
      .flit_seq        (flit_seq[12*lane +: 12]),
      .flit_payload    (flit_payload[224*lane +: 224]),
      .crc_error       (lane_crc_error[lane]),
      .realign         (lane_realign[lane]),
      .overflow        (lane_overflow[lane]),
      .lane_reset      (lane_reset[lane])
    );

    assign flit_fields[117*lane +: 117] = flit_payload[224*lane +: 117];
  end

  // WINDOW MANAGER
  logic [7:0]        write_landed;
  logic [63:0]       landed_addr;
  logic              number_take;
  logic              control_taken;
  logic [LANES-1:0]  replay_hold_full;
  logic [11:0]       ack_step;
  logic [15:0]       replay_timeout;
  logic [15:0]       control_period;
  logic [LANES-1:0]  rx_accept;
  logic              drain_valid;
  logic [11:0]       drain_seq;
  logic              flush;
  logic              tx_open;
  logic [11:0]       tx_next;
  logic              control_valid;
  logic [223:0]      control_payload;
  logic [LANES-1:0]  init_owed;
  logic [3:0]        incarnation;
  logic              incarnation_step;
  logic              incarnation_unsure;
  logic              peer_heard;
  logic [3:0]        peer_incarnation;
  logic [31:0]       peer_mark;
  logic [31:0]       life_mark;
  logic              peer_known;
  logic              replay_valid;
  logic [11:0]       replay_seq;
  logic [LANES-1:0]  lane_open;
  logic [LANES-1:0]  lane_confirmed;
  logic              running;
  logic [11:0]       tx_base;
  logic [11:0]       drain_ptr;
  logic [11:0]       highest;
  logic              init_drop_event;
  logic [11:0]       init_drop_amount;
  logic [LANES-1:0]  dup_event;
  logic              replay_event;
  logic              nak_event;
  logic              credit_overflow;

  window_manager #(
    .LANES (LANES)
  ) u_window_manager (
    .clk              (clk),
    .rst_n            (unit_rst_n[RESET_WINDOW]),
    .scan_en          (scan_en),
    .flit_valid       (flit_valid),
    .flit_good        (flit_good),
    .flit_type        (flit_type),
    .flit_seq         (flit_seq),
    .flit_fields      (flit_fields),
    .write_landed     (write_landed),
    .landed_addr      (landed_addr),
    .link_out_credit  (link_out_credit),
    .number_take      (number_take),
    .control_taken    (control_taken),
    .replay_hold_full (replay_hold_full),
    .ack_step         (ack_step),
    .replay_timeout   (replay_timeout),
    .control_period   (control_period),
    .rx_accept        (rx_accept),
    .drain_valid      (drain_valid),
    .drain_seq        (drain_seq),
    .flush            (flush),
    .tx_open          (tx_open),
    .tx_next          (tx_next),
    .control_valid    (control_valid),
    .control_payload  (control_payload),
    .init_owed        (init_owed),
    .incarnation      (incarnation),
    .life_mark        (life_mark),
    .incarnation_step (incarnation_step),
    .incarnation_unsure (incarnation_unsure),
    .peer_heard       (peer_heard),
    .peer_incarnation (peer_incarnation),
    .peer_mark        (peer_mark),
    .peer_known       (peer_known),
    .replay_valid     (replay_valid),
    .replay_seq       (replay_seq),
    .lane_open        (lane_open),
    .lane_confirmed   (lane_confirmed),
    .running          (running),
    .tx_base          (tx_base),
    .drain_ptr        (drain_ptr),
    .highest          (highest),
    .init_drop_event  (init_drop_event),
    .init_drop_amount (init_drop_amount),
    .dup_event        (dup_event),
    .replay_event     (replay_event),
    .nak_event        (nak_event),
    .credit_overflow  (credit_overflow)
  );

  // TRANSMIT SIDE
  logic          retry_wr_valid;
  logic [11:0]   retry_wr_seq;
  logic [223:0]  retry_wr_payload;
  logic          retry_rd_data_valid;
  logic [11:0]   retry_rd_data_seq;
  logic [223:0]  retry_rd_data_payload;
  logic [7:0]    retry_bank_rd_valid;
  logic [1887:0] retry_bank_rd_data;

  tx_striper #(
    .LANES (LANES)
  ) u_tx_striper (
    .clk              (clk),
    .rst_n            (unit_rst_n[RESET_STRIPER]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .flush            (flush),
    .link_in_valid    (link_in_valid),
    .link_in_data     (link_in_data),
    .tx_open          (tx_open),
    .tx_next          (tx_next),
    .control_valid    (control_valid),
    .control_payload  (control_payload),
    .init_owed        (init_owed),
    .init_fields      ({peer_mark, life_mark, peer_known, peer_incarnation, incarnation}),
    .rd_data_valid    (retry_rd_data_valid),
    .rd_data_seq      (retry_rd_data_seq),
    .rd_data_payload  (retry_rd_data_payload),
    .bank_rd_valid    (retry_bank_rd_valid),
    .bank_rd_data     (retry_bank_rd_data),
    .link_in_credit   (link_in_credit),
    .number_take      (number_take),
    .control_taken    (control_taken),
    .wr_valid         (retry_wr_valid),
    .wr_seq           (retry_wr_seq),
    .wr_payload       (retry_wr_payload),
    .replay_hold_full (replay_hold_full),
    .tx_data          (tx_data)
  );

  retry_buffer u_retry_buffer (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_RETRY]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .flush           (flush),
    .wr_valid        (retry_wr_valid),
    .wr_seq          (retry_wr_seq),
    .wr_payload      (retry_wr_payload),
    .rd_valid        (replay_valid),
    .rd_seq          (replay_seq),
    .rd_data_valid   (retry_rd_data_valid),
    .rd_data_seq     (retry_rd_data_seq),
    .rd_data_payload (retry_rd_data_payload),
    .bank_rd_valid   (retry_bank_rd_valid),
    .bank_rd_data    (retry_bank_rd_data)
  );

  // RECEIVE WINDOW STORAGE
  reorder_buffer #(
    .LANES (LANES)
  ) u_reorder_buffer (
    .clk            (clk),
    .rst_n          (unit_rst_n[RESET_REORDER]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .flush          (flush),
    .lane_valid     (flit_valid),
    .lane_seq       (flit_seq),
    .lane_payload   (flit_payload),
    .lane_accept    (rx_accept),
    .drain_valid    (drain_valid),
    .drain_seq      (drain_seq),
    .write_landed   (write_landed),
    .landed_addr    (landed_addr),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data)
  );

  // CONFIGURATION AND COUNTERS
  csr_apb #(
    .LANES (LANES)
  ) u_csr_apb (
    .pclk             (clk_apb),
    .presetn          (presetn),
    .core_clk         (clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (unit_rst_n[RESET_CSR]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .ack_step         (ack_step),
    .replay_timeout   (replay_timeout),
    .control_period   (control_period),
    .incarnation      (incarnation),
    .life_mark        (life_mark),
    .incarnation_step (incarnation_step),
    .incarnation_unsure (incarnation_unsure),
    .peer_heard       (peer_heard),
    .peer_incarnation (peer_incarnation),
    .peer_known       (peer_known),
    .lane_open        (lane_open),
    .lane_confirmed   (lane_confirmed),
    .running          (running),
    .tx_next          (tx_next),
    .tx_base          (tx_base),
    .drain_ptr        (drain_ptr),
    .highest          (highest),
    .init_drop_event  (init_drop_event),
    .init_drop_amount (init_drop_amount),
    .dup_event        (dup_event),
    .replay_event     (replay_event),
    .nak_event        (nak_event),
    .credit_overflow  (credit_overflow),
    .crc_error        (lane_crc_error),
    .realign          (lane_realign),
    .overflow         (lane_overflow)
  );

  // SCAN
  // The chains are stitched in layout; the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
