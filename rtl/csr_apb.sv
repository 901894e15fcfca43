// APB slave on pclk with configuration registers and event counters on core_clk.
module csr_apb #(
  parameter int LANES = 8
) (
  input  logic             pclk,
  // verilator lint_off SYNCASYNCNET
  input  logic             presetn,     // clears reset_sync and feeds a synchronizer into core_clk
  // verilator lint_on SYNCASYNCNET
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_rst_sync_n,
  input  logic             test_mode,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      paddr,       // bits 1:0 are ignored
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,      // no register has a writable bit above 15
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]       incarnation,
  output logic [31:0]      life_mark,
  input  logic             incarnation_step,
  output logic             incarnation_unsure,
  input  logic             peer_heard,
  input  logic [3:0]       peer_incarnation,
  input  logic             peer_known,
  input  logic             running,
  input  logic [LANES-1:0] lane_open,
  input  logic [LANES-1:0] lane_confirmed,
  input  logic [11:0]      tx_next,
  input  logic [11:0]      tx_base,
  input  logic [11:0]      drain_ptr,
  input  logic [11:0]      highest,
  input  logic             init_drop_event,
  input  logic [11:0]      init_drop_amount,
  input  logic [LANES-1:0] dup_event,
  input  logic             replay_event,
  input  logic             nak_event,
  input  logic             credit_overflow,
  input  logic [LANES-1:0] crc_error,
  input  logic [LANES-1:0] realign,
  input  logic [LANES-1:0] overflow,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic [11:0]      ack_step,
  output logic [15:0]      replay_timeout,
  output logic [15:0]      control_period
);

  localparam int COUNTERS = 4 + 3 * LANES;
  localparam int INIT_DROPS = 0;
  localparam int REPLAY_COUNT = 1;
  localparam int NAK_COUNT = 2;
  localparam int DUP_COUNT = 3;
  localparam int LANE_BASE = 4;  // lane i: CRC errors, realigns, overflows from 4 + 3 * i

  localparam logic [11:0] ACK_STEP_RESET = 12'd256;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;
  // Below the replay timeout by more than the lanes' skew, so a credit stall at the peer sends its
  // highest number before the sender's replay timer runs out
  localparam logic [15:0] CONTROL_PERIOD_RESET = 16'd768;

  // PCLK DOMAIN

  // RESETS ON PCLK
  logic pclk_rst_sync_n;
  logic core_reset_seen_pclk;  // raw core reset after the synchronizer, active low
  logic core_reset_in_pclk_n;
  logic pclk_clear;

  reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_sync_n)
  );

  sync_bit u_core_reset_in_pclk (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_reset_seen_pclk)
  );

  assign core_reset_in_pclk_n = core_reset_seen_pclk | test_mode;

  // The crossing stays idle, with pready low, while either side is in reset
  assign pclk_clear = !pclk_rst_sync_n || !core_reset_in_pclk_n;

  // REQUEST
  logic        request_toggle;
  logic        busy;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [15:0] hold_wdata;
  logic        transfer_start;
  logic        acknowledge_toggle;   // core_clk register
  logic        acknowledge_synced;
  logic        acknowledge_delayed;
  logic        transfer_done;
  logic [31:0] held_rdata;           // core_clk register
  logic        held_error;           // core_clk register

  // Transfers start in the access phase, so one left open by a core reset starts again after it
  assign transfer_start = psel && penable && !busy && !pready && !pclk_clear;

  sync_bit u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  // One extra stage so that the synchronized core reset always clears busy before an acknowledge
  // toggled by that reset could complete a transfer
  always_ff @(posedge pclk) begin
    acknowledge_delayed <= acknowledge_synced;
  end

  assign transfer_done = busy && (acknowledge_delayed == request_toggle) && !pclk_clear;

  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
      hold_addr <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
    end else if (transfer_start) begin
      request_toggle <= !request_toggle;
      busy <= 1'b1;
      hold_addr <= paddr[11:2];
      hold_write <= pwrite;
      hold_wdata <= pwdata[15:0];
    end else if (transfer_done) begin
      busy <= 1'b0;
    end
  end

  // APB OUTPUT REGISTERS
  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= transfer_done;
      if (transfer_done) begin
        pslverr <= held_error;
        prdata <= held_rdata;
      end
    end
  end

  // CORE_CLK DOMAIN

  // RESETS ON CORE_CLK
  logic preset_seen_core;      // raw APB reset after the synchronizer, active low
  logic preset_in_core_n;
  logic core_clear;

  sync_bit u_preset_in_core (
    .clk (core_clk),
    .d   (presetn),
    .q   (preset_seen_core)
  );

  assign preset_in_core_n = preset_seen_core | test_mode;
  assign core_clear = !core_rst_sync_n || !preset_in_core_n;

  // INCARNATION
  // Steps once at the start of each core reset and clears only while the APB reset is seen with it,
  // so neither reset alone repeats a value that the far end may hold as its record. A RESTART of the
  // link steps it too.
  logic core_running_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n && !preset_in_core_n) begin
      incarnation <= '0;
    end else if ((!core_rst_sync_n && core_running_q) || incarnation_step) begin
      incarnation <= incarnation + 4'd1;
    end
  end

  // LIFE MARK
  // Gives each life of this engine a mark of its own. A life begins at every core reset, full reset and
  // restart, and the mark steps by one in the first core cycle of each: where a full reset's first cycle is also
  // its core reset's, it steps once. The incarnation alone repeats, since a full reset returns it to 0 and 16
  // steps bring it round, while INIT flits of an earlier life may still be on a long lane. No reset clears the
  // mark; its value after power-up is whatever its flip-flops take.
  logic full_reset_seen_q;

  always_ff @(posedge core_clk) begin
    full_reset_seen_q <= !core_rst_sync_n && !preset_in_core_n;
  end

  always_ff @(posedge core_clk) begin
    if ((!core_rst_sync_n && core_running_q) || (!core_rst_sync_n && !preset_in_core_n && !full_reset_seen_q) ||
        incarnation_step) begin
      life_mark <= life_mark + 32'd1;
    end
  end

  // UNHEARD INCARNATIONS
  // Counts our incarnations since the far end last showed that it holds ours, up to 16. After a full
  // reset it may hold any earlier one, 0 included, so an INIT that echoes ours proves nothing.
  logic [4:0] unheard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n && !preset_in_core_n) begin
      unheard <= 5'd16;
    end else if (incarnation_step) begin
      unheard <= 5'd1;
    end else if (!core_rst_sync_n && core_running_q) begin
      unheard <= unheard[4] ? unheard : unheard + 5'd1;
    end else if (peer_heard) begin
      unheard <= '0;
    end
  end

  assign incarnation_unsure = unheard[4];

  // REQUEST DETECTION
  logic        request_synced;
  logic        request_delayed;
  logic        request_seen;
  logic        request_new;
  logic        access_valid;
  logic [11:2] access_addr;
  logic        access_write;
  logic [15:0] access_wdata;

  sync_bit u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  // One extra stage so that the synchronized APB reset always clears the core side before a
  // request toggled by that reset could be taken
  always_ff @(posedge core_clk) begin
    request_delayed <= request_synced;
  end

  assign request_new = (request_delayed != request_seen) && !core_clear;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_valid <= request_new;
      if (request_new) begin
        request_seen <= request_delayed;
        access_addr <= hold_addr;
        access_write <= hold_write;
        access_wdata <= hold_wdata;
      end
    end
  end

  // INPUT REGISTERS
  logic [3:0]       peer_incarnation_q;
  logic             peer_known_q;
  logic             running_q;
  logic [LANES-1:0] lane_open_q;
  logic [LANES-1:0] lane_confirmed_q;
  logic [11:0]      tx_next_q;
  logic [11:0]      tx_base_q;
  logic [11:0]      drain_ptr_q;
  logic [11:0]      highest_q;
  logic             init_drop_event_q;
  logic [11:0]      init_drop_amount_q;
  logic [LANES-1:0] dup_event_q;
  logic             replay_event_q;
  logic             nak_event_q;
  logic             credit_overflow_q;
  logic [LANES-1:0] crc_error_q;
  logic [LANES-1:0] realign_q;
  logic [LANES-1:0] overflow_q;

  always_ff @(posedge core_clk) begin
    peer_incarnation_q <= peer_incarnation;
    peer_known_q <= peer_known;
    running_q <= running;
    lane_open_q <= lane_open;
    lane_confirmed_q <= lane_confirmed;
    tx_next_q <= tx_next;
    tx_base_q <= tx_base;
    drain_ptr_q <= drain_ptr;
    highest_q <= highest;
    init_drop_amount_q <= init_drop_amount;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      init_drop_event_q <= 1'b0;
      dup_event_q <= '0;
      replay_event_q <= 1'b0;
      nak_event_q <= 1'b0;
      credit_overflow_q <= 1'b0;
      crc_error_q <= '0;
      realign_q <= '0;
      overflow_q <= '0;
    end else begin
      init_drop_event_q <= init_drop_event;
      dup_event_q <= dup_event;
      replay_event_q <= replay_event;
      nak_event_q <= nak_event;
      credit_overflow_q <= credit_overflow;
      crc_error_q <= crc_error;
      realign_q <= realign;
      overflow_q <= overflow;
    end
  end

  // ADDRESS DECODE
  logic       access_global;   // 0x000 to 0x03C
  logic       access_lane;     // 0x100 to 0x17C
  logic [3:0] global_index;
  logic [2:0] lane_index;
  logic [1:0] lane_register;
  logic       lane_present;
  logic       write_strobe;

  assign access_global = access_addr[11:6] == 6'b000000;
  assign access_lane = access_addr[11:7] == 5'b00010;
  assign global_index = access_addr[5:2];
  assign lane_index = access_addr[6:4];
  assign lane_register = access_addr[3:2];
  assign lane_present = 32'(lane_index) < LANES;
  assign write_strobe = access_valid && access_write;

  // COUNTERS
  logic [11:0] counter_amount [COUNTERS];
  logic        counter_clear [COUNTERS];
  logic [31:0] counter_value [COUNTERS];
  logic [3:0]  dup_total;

  always_comb begin
    dup_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dup_total = dup_total + {3'b000, dup_event_q[lane]};
    end
  end

  assign counter_amount[INIT_DROPS] = init_drop_event_q ? init_drop_amount_q : 12'd0;
  assign counter_amount[REPLAY_COUNT] = {11'd0, replay_event_q};
  assign counter_amount[NAK_COUNT] = {11'd0, nak_event_q};
  assign counter_amount[DUP_COUNT] = {8'd0, dup_total};
  assign counter_clear[INIT_DROPS] = write_strobe && access_global && (global_index == 4'h7);
  assign counter_clear[REPLAY_COUNT] = write_strobe && access_global && (global_index == 4'h9);
  assign counter_clear[NAK_COUNT] = write_strobe && access_global && (global_index == 4'hA);
  assign counter_clear[DUP_COUNT] = write_strobe && access_global && (global_index == 4'hB);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_events
    logic lane_write;

    assign lane_write = write_strobe && access_lane && (lane_index == lane[2:0]);
    assign counter_amount[LANE_BASE + 3 * lane] = {11'd0, crc_error_q[lane]};
    assign counter_amount[LANE_BASE + 3 * lane + 1] = {11'd0, realign_q[lane]};
    assign counter_amount[LANE_BASE + 3 * lane + 2] = {11'd0, overflow_q[lane]};
    assign counter_clear[LANE_BASE + 3 * lane] = lane_write && (lane_register == 2'd0);
    assign counter_clear[LANE_BASE + 3 * lane + 1] = lane_write && (lane_register == 2'd1);
    assign counter_clear[LANE_BASE + 3 * lane + 2] = lane_write && (lane_register == 2'd2);
  end

  // A clear that meets an increment keeps the increment; the sum saturates at all ones
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        load;
    logic        counter_clk;
    logic [31:0] value;
    logic [31:0] base;
    logic [32:0] sum;

    assign load = !core_rst_sync_n || counter_clear[index] || (counter_amount[index] != 12'd0);
    assign base = counter_clear[index] ? 32'd0 : value;
    assign sum = {1'b0, base} + {21'd0, counter_amount[index]};

    clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_sync_n) begin
        value <= '0;
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end

    assign counter_value[index] = value;
  end

  // CONFIGURATION AND ERROR STATUS
  logic [11:0] ack_step_value;
  logic        credit_overflow_sticky;
  logic        error_write;

  assign error_write = write_strobe && access_global && (global_index == 4'h8);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ack_step_value <= ACK_STEP_RESET;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      control_period <= CONTROL_PERIOD_RESET;
    end else if (write_strobe && access_global) begin
      if (global_index == 4'h1) begin
        ack_step_value <= access_wdata[11:0];
      end
      if (global_index == 4'h2) begin
        replay_timeout <= access_wdata[15:0];
      end
      if (global_index == 4'h3) begin
        control_period <= access_wdata[15:0];
      end
    end
  end

  // A step of 0 is used as 1
  assign ack_step = (ack_step_value == 12'd0) ? 12'd1 : ack_step_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      credit_overflow_sticky <= 1'b0;
    end else if (credit_overflow_q) begin
      credit_overflow_sticky <= 1'b1;
    end else if (error_write && access_wdata[0]) begin
      credit_overflow_sticky <= 1'b0;
    end
  end

  // READ DATA AND ERROR
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] lane_counter [4];

  always_comb begin
    lane_counter[3] = '0;
    for (int kind = 0; kind < 3; kind++) begin
      lane_counter[kind] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_index == lane[2:0]) begin
          lane_counter[kind] = counter_value[LANE_BASE + 3 * lane + kind];
        end
      end
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (access_global) begin
      case (global_index)
        4'h0: begin
          read_value = {24'h4F474D, 8'(LANES)};
          read_error = access_write;
        end
        4'h1: read_value = {20'd0, ack_step_value};
        4'h2: read_value = {16'd0, replay_timeout};
        4'h3: read_value = {16'd0, control_period};
        4'h4: begin
          read_value[3:0] = incarnation;
          read_value[4] = running_q;
          read_value[8 +: LANES] = lane_open_q;
          read_value[16 +: LANES] = lane_confirmed_q;
          read_value[27:24] = peer_incarnation_q;
          read_value[28] = peer_known_q;
          read_error = access_write;
        end
        4'h5: begin
          read_value = {4'd0, tx_base_q, 4'd0, tx_next_q};
          read_error = access_write;
        end
        4'h6: begin
          read_value = {4'd0, highest_q, 4'd0, drain_ptr_q};
          read_error = access_write;
        end
        4'h7: read_value = counter_value[INIT_DROPS];
        4'h8: read_value = {31'd0, credit_overflow_sticky};
        4'h9: read_value = counter_value[REPLAY_COUNT];
        4'hA: read_value = counter_value[NAK_COUNT];
        4'hB: read_value = counter_value[DUP_COUNT];
        default: read_error = 1'b1;
      endcase
    end else if (access_lane && lane_present && (lane_register != 2'd3)) begin
      read_value = lane_counter[lane_register];
    end else begin
      read_error = 1'b1;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_valid) begin
      acknowledge_toggle <= request_seen;
    end
  end

  // The pclk side sees a core reset only through its synchronizer, so it can still complete a
  // transfer on an acknowledge given before the reset. The read data and error therefore keep
  // their values through a core reset until the next access replaces them, and only the APB
  // reset clears them.
  always_ff @(posedge core_clk) begin
    if (!preset_in_core_n) begin
      held_rdata <= '0;
      held_error <= 1'b0;
    end else if (access_valid && !core_clear) begin
      held_rdata <= access_write ? 32'd0 : read_value;
      held_error <= read_error;
    end
  end

endmodule
