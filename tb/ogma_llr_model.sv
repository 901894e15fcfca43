`timescale 1ns/1fs
module ogma_llr_model #(
  parameter int LANES = 8
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic [LANES-1:0] rx_clk,
  input logic [LANES-1:0] rx_rst_n,
  input logic [32*LANES-1:0] rx_data,
  output logic [32*LANES-1:0] tx_data,
  input logic [223:0] link_in_data,
  input logic link_in_valid,
  output logic link_in_credit,
  output logic [223:0] link_out_data,
  output logic link_out_valid,
  input logic link_out_credit,
  input logic pclk,
  input logic presetn,
  input logic [11:0] paddr,
  input logic psel,
  input logic penable,
  input logic pwrite,
  input logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic [16+LANES:0] scan_in,
  output logic [16+LANES:0] scan_out
);

  import ogma_ref_pkg::*;

  localparam int CONTROL_SPACING = 3;

  OgmaEngine engine;
  bit [32:0] elastic [LANES][8];         // {first, word}
  int write_pointer [LANES];             // words written, modulo 16, in rx_clk
  int read_pointer [LANES];              // words read, modulo 16, in core_clk
  int write_seen [LANES][2];             // write pointer through two core_clk flops
  int read_seen [LANES][2];              // read pointer through two rx_clk flops
  bit [1:0] lane_release [LANES];        // reset_sync of rx_rst_n in rx_clk
  bit [1:0] lane_reset_seen [LANES];     // rx_rst_n through two core_clk flops, active low
  bit lane_reset_counted [LANES];
  longint overflows [LANES];
  int credit_count;
  int credits_owed;
  int freed_seen;
  bit credit_overflow;
  bit [11:0] ack_step;
  bit [15:0] replay_timeout;
  bit [15:0] control_period;
  int control_hold;                      // cycles before the next CONTROL may leave
  bit control_free;
  bit request;
  bit in_core_reset;
  bit [1:0] preset_seen;                 // presetn through two core_clk flops, active low
  bit full_reset_seen;
  bit framing_hunt [LANES];
  int framing_position [LANES];

  assign scan_out = '0;

  initial begin
    engine = new("model", LANES);
    engine.life_mark = $urandom;
    engine.control_rotation = 1;
    if ($test$plusargs("model_fixes")) engine.confirm_monotonic = 1;
    if ($test$plusargs("model_without_drain_bit")) engine.drain_missing_rule = 0;
    for (int i = 0; i < LANES; i++) begin
      buffer_clear(i);
      lane_release[i] = 0;
      lane_reset_seen[i] = 0;
      lane_reset_counted[i] = 1;
      overflows[i] = 0;
    end
  end

  function automatic void buffer_clear(int lane);
    write_pointer[lane] = 0;
    read_pointer[lane] = 0;
    write_seen[lane] = '{0, 0};
    read_seen[lane] = '{0, 0};
  endfunction

  // RECEIVE LANES
  // The lane's own reset releases two rx_clk edges after rx_rst_n rises, so the words of those edges are
  // dropped. The write side sees the read pointer two edges late and the read side the write pointer two core
  // edges late, so a full buffer drops words that the core side may already have read.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always @(posedge rx_clk[i] or negedge rx_rst_n[i]) begin
      bit first;
      bit [31:0] w;
      bit released;
      w = rx_data[32*i +: 32];
      released = lane_release[i][1];
      lane_release[i] = rx_rst_n[i] ? {lane_release[i][0], 1'b1} : 2'b00;
      if (!rx_rst_n[i] || !released) begin
        engine.lane_reset(i);
        buffer_clear(i);
      end else if (!core_rst_n) begin
        void'(engine.aligner[i].take(w, first));
        buffer_clear(i);
      end else begin
        read_seen[i] = '{read_pointer[i], read_seen[i][0]};
        if (engine.aligner[i].take(w, first)) begin
          if ((write_pointer[i] - read_seen[i][1] + 16) % 16 >= 8) begin
            overflows[i]++;
          end else begin
            elastic[i][write_pointer[i] % 8] = {first, w};
            write_pointer[i] = (write_pointer[i] + 1) % 16;
          end
        end
      end
    end
  end

  // CORE
  always @(posedge core_clk) begin
    bit [32:0] entry;
    flit_t f;
    bit good;
    bit [15:0] crc_field;
    lane_word_t lw;
    // The incarnation and life mark step once at the start of a core reset, and the incarnation clears while
    // presetn is asserted too. The mark steps again in the first cycle of each such overlap, unless that is the
    // core reset's first cycle, where the engine's reset has stepped it.
    preset_seen = {preset_seen[0], presetn};
    if (!core_rst_n && !preset_seen[1] && !full_reset_seen && in_core_reset) engine.life_mark++;
    full_reset_seen = !core_rst_n && !preset_seen[1];
    if (!core_rst_n) begin
      // The engine's reset puts every lane in HUNT, but a core reset leaves the framing in rx_clk as it is.
      for (int i = 0; i < LANES; i++) begin
        framing_hunt[i] = engine.aligner[i].hunt;
        framing_position[i] = engine.aligner[i].position;
      end
      if (!in_core_reset) engine.reset();
      else engine.reset_state();
      for (int i = 0; i < LANES; i++) begin
        engine.aligner[i].hunt = framing_hunt[i];
        engine.aligner[i].position = framing_position[i];
      end
      if (!preset_seen[1]) begin
        engine.incarnation = 0;
        engine.unheard = 16;
      end
      in_core_reset = 1;
      for (int i = 0; i < LANES; i++) begin
        buffer_clear(i);
        overflows[i] = 0;
        lane_reset_seen[i] = {lane_reset_seen[i][0], rx_rst_n[i]};
        lane_reset_counted[i] = !lane_reset_seen[i][1];
      end
      credit_count = 0;
      credits_owed = 16;
      freed_seen = 0;
      credit_overflow = 0;
      control_hold = 0;
      ack_step = 256;
      replay_timeout = 1024;
      control_period = 768;
      tx_data <= {LANES{SKIP_WORD}};
      link_in_credit <= 0;
      link_out_valid <= 0;
      link_out_data <= '0;
    end else begin
      in_core_reset = 0;
      engine.ack_step = ack_step;
      engine.replay_timeout = replay_timeout;
      engine.control_period = control_period;
      for (int i = 0; i < LANES; i++) begin
        // lane reset seen by the core side
        lane_reset_seen[i] = {lane_reset_seen[i][0], rx_rst_n[i]};
        if (!lane_reset_seen[i][1]) begin
          if (!lane_reset_counted[i]) begin
            engine.realigns[i]++;
            engine.assembler[i].clear();
          end
          lane_reset_counted[i] = 1;
          buffer_clear(i);
          continue;
        end
        lane_reset_counted[i] = 0;

        if (read_pointer[i] != write_seen[i][1]) begin
          entry = elastic[i][read_pointer[i] % 8];
          read_pointer[i] = (read_pointer[i] + 1) % 16;
          if (engine.assembler[i].push(entry[31:0], entry[32], $realtime, f, good, crc_field)) begin
            engine.receive_flit(i, f, good);
          end
        end
        write_seen[i] = '{write_pointer[i], write_seen[i][0]};
      end
      if (link_in_valid) engine.link_in_push(link_in_data);
      if (link_out_credit) begin
        if (credit_count >= 63) credit_overflow = 1;
        else credit_count++;
      end
      engine.out_credits = credit_count;
      engine.tick();
      credit_count = engine.out_credits;
      if (engine.out_queue.size() > 0) begin
        link_out_valid <= 1;
        link_out_data <= engine.out_queue.pop_front();
      end else begin
        link_out_valid <= 0;
      end
      credits_owed += engine.link_in_freed - freed_seen;
      freed_seen = engine.link_in_freed;
      if (credits_owed > 0) begin
        link_in_credit <= 1;
        credits_owed--;
      end else begin
        link_in_credit <= 0;
      end
      // At most one CONTROL leaves per cycle, on the lanes in turn, and the build's three stages (block and
      // fields, bitmap, offer) let one out every third cycle. The engine alone would start one on every lane
      // at a boundary while NAK-pending blocks remain.
      control_free = control_hold == 0;
      if (control_hold > 0) control_hold--;
      for (int i = 0; i < LANES; i++) begin
        request = engine.control_request;
        if (!control_free) engine.control_request = 0;
        lw = engine.transmit_word(i);
        if (!control_free) engine.control_request = request;
        else if (lw.in_flit && lw.position == 0 && lw.flit.ftype == TYPE_CONTROL) begin
          control_free = 0;
          control_hold = CONTROL_SPACING - 1;
        end
        tx_data[32*i +: 32] <= lw.word;
      end
    end
  end

  // REGISTERS
  function automatic bit [31:0] saturate(longint value);
    return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(value);
  endfunction

  function automatic bit register_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] value);
    int lane;
    value = 0;
    if (address >= 12'h100) begin
      lane = (int'(address) - 'h100) / 16;
      if (lane >= LANES || address[3:2] == 2'b11) return 1;
      case (address[3:2])
        2'b00: begin
          value = saturate(engine.crc_errors[lane]);
          if (write) engine.crc_errors[lane] = 0;
        end
        2'b01: begin
          value = saturate(engine.realigns[lane]);
          if (write) engine.realigns[lane] = 0;
        end
        default: begin
          value = saturate(overflows[lane]);
          if (write) overflows[lane] = 0;
        end
      endcase
      return 0;
    end
    case ({address[11:2], 2'b00})
      12'h000: begin
        value = {24'h4F474D, 8'(LANES)};
        return write;
      end
      12'h004: begin
        if (write) ack_step = data[11:0];
        value = {20'h0, ack_step};
      end
      12'h008: begin
        if (write) replay_timeout = data[15:0];
        value = {16'h0, replay_timeout};
      end
      12'h00C: begin
        if (write) control_period = data[15:0];
        value = {16'h0, control_period};
      end
      12'h010: begin
        value = {3'h0, engine.peer_known, engine.peer_incarnation, engine.lane_confirmed_vector(),
                 engine.lane_open_vector(), 3'h0, engine.running(), engine.incarnation};
        return write;
      end
      12'h014: begin
        value = {4'h0, engine.base, 4'h0, engine.tx_next};
        return write;
      end
      12'h018: begin
        value = {4'h0, engine.highest, 4'h0, engine.drain};
        return write;
      end
      12'h01C: begin
        value = saturate(engine.init_drops);
        if (write) engine.init_drops = 0;
      end
      12'h020: begin
        value = {31'h0, credit_overflow};
        if (write && data[0]) credit_overflow = 0;
      end
      12'h024: begin
        value = saturate(engine.replays_sent);
        if (write) engine.replays_sent = 0;
      end
      12'h028: begin
        value = saturate(engine.naks_sent);
        if (write) engine.naks_sent = 0;
      end
      12'h02C: begin
        value = saturate(engine.duplicates);
        if (write) engine.duplicates = 0;
      end
      default: return 1;
    endcase
    return 0;
  endfunction

  int apb_wait;
  always @(posedge pclk) begin
    bit [31:0] value;
    bit error;
    if (!presetn || !core_rst_n) begin
      pready <= 0;
      prdata <= 0;
      pslverr <= 0;
      apb_wait = 0;
    end else if (psel && penable && !pready) begin
      apb_wait++;
      if (apb_wait >= 3) begin
        error = register_access(pwrite, paddr, pwdata, value);
        pready <= 1;
        prdata <= (pwrite || error) ? 32'h0 : value;
        pslverr <= error;
        apb_wait = 0;
      end
    end else begin
      pready <= 0;
      pslverr <= 0;
      prdata <= 0;
    end
  end

endmodule
