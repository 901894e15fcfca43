`timescale 1ns/1fs
module ogma_bench_env #(
  parameter int LANES = 8
) (
  output logic core_clk,
  output logic core_rst_n,
  output logic [LANES-1:0] rx_clk,
  output logic [LANES-1:0] rx_rst_n,
  output logic [32*LANES-1:0] rx_data,
  input logic [32*LANES-1:0] tx_data,
  output logic [223:0] link_in_data,
  output logic link_in_valid,
  input logic link_in_credit,
  input logic [223:0] link_out_data,
  input logic link_out_valid,
  output logic link_out_credit,
  output logic pclk,
  output logic presetn,
  output logic [11:0] paddr,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr,
  output logic scan_clk,
  output logic test_mode,
  output logic scan_en,
  output logic [16+LANES:0] scan_in,
  input logic [16+LANES:0] scan_out
);

  import ogma_ref_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_ACK_STEP = 12'h004;
  localparam bit [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam bit [11:0] REG_CONTROL_PERIOD = 12'h00C;
  localparam bit [11:0] REG_LINK_STATUS = 12'h010;
  localparam bit [11:0] REG_TX_POINTERS = 12'h014;
  localparam bit [11:0] REG_RX_POINTERS = 12'h018;
  localparam bit [11:0] REG_INIT_DROPS = 12'h01C;
  localparam bit [11:0] REG_ERROR_STATUS = 12'h020;
  localparam bit [11:0] REG_REPLAY_COUNT = 12'h024;
  localparam bit [11:0] REG_NAK_COUNT = 12'h028;
  localparam bit [11:0] REG_DUP_COUNT = 12'h02C;

  function automatic bit [11:0] reg_lane(int lane, int offset);
    return 12'(12'h100 + 16 * lane + offset);
  endfunction

  localparam int LINK_CAPACITY = 32;   // link-out buffer of each protocol layer model
  localparam int RING_SIZE = 512;      // skew lines, longer than the lifemark run's flight of 396 cycles
  localparam int RESET_FLIGHT = 128;   // more than any flight of the runs that reset both ends together
  localparam int RESET_MARK = 1000;
  localparam int ACK_WAIT = 60;        // cycles from a delivery at link_out to its CONTROL at ACK_STEP 1

  // RUN SETTINGS
  string test_name;
  int seed;
  real core_period;
  real pclk_period;
  Rng rng;
  Rng setup_rng;                       // lanes, skews and reset offsets chosen once the clocks run
  int errors;
  longint cycle;
  int watchdog_cycles;

  // CLOCKS
  real rx_period [LANES];
  real rx_phase [LANES];
  int rx_ppm [LANES];
  bit rx_clock_run [LANES];
  bit clocks_started;
  bit functional_clocks_run;           // cleared for the test-mode check, which clocks every domain from scan_clk
  bit core_clock_bit;
  bit pclk_bit;
  real pclk_stretch;                   // added once to a pclk half period, to move its phase to core_clk
  bit scan_clock_bit;
  bit scan_clock_run;
  bit test_mode_bit;
  bit scan_enable_bit;
  bit [16+LANES:0] scan_in_bits;

  // SKEW AND ERROR INJECTION
  int skew_to_far [LANES];
  int skew_to_dut [LANES];
  int injected_to_dut_bad [LANES];
  int injected_to_far_bad [LANES];
  int rate_to_dut_data;                // ppm of flits of each type corrupted
  int rate_to_dut_replay;
  int rate_to_dut_control;
  int rate_to_far_data;
  int rate_to_far_replay;
  int rate_to_far_control;
  int corrupt_in_row_to_dut [LANES];
  int corrupt_in_row_to_far [LANES];
  int target_to_dut_type;              // next flit of this type is corrupted (-1: none)
  bit target_to_dut_nak;               // CONTROL only: one with a nonzero NAK map
  int target_to_far_type;
  bit target_to_far_nak;
  int target_to_far_seq;               // -1: any
  int target_to_dut_seq;
  int replays_corrupted_to_dut;        // every REPLAY of this number toward the DUT is corrupted (-1: none)
  int last_target_seq;
  int skip_corrupt_to_dut [LANES];     // skip words still to be corrupted, per lane
  int skip_corrupt_to_far [LANES];
  bit lane_reset_on_target_to_dut;     // rx_rst_n of the target flit's lane while it is on the pins
  bit lane_reset_on_target_to_far;
  bit data_only_errors;
  bit corrupted_to_dut [RING];         // DATA numbers corrupted toward the DUT, for the NAK check
  bit nak_check_enable;
  int false_naks;

  // FAR END
  OgmaEngine far;
  bit far_held;                        // far end in reset
  bit [31:0] far_reset_word;
  bit far_out_stall;
  int far_lane_hold [LANES];           // far receive lane held in reset for this many cycles
  bit far_lanes_follow_dut_reset;      // far receive lanes held in reset from the DUT's reset to its first flit
  bit far_lane_following [LANES];

  // PROTOCOL LAYERS
  Scoreboard to_far;
  Scoreboard to_dut;
  bit traffic_to_far;
  bit traffic_to_dut;
  int rate_to_far;                     // ppm of cycles offering a flit
  int rate_to_dut;
  longint budget_to_far;               // flits still to send (-1: no limit)
  longint budget_to_dut;
  int far_outstanding_cap;             // flits numbered or queued at the far end's link_in (0: no limit)
  longint id_to_far;
  longint id_to_dut;
  int payload_mode;                    // 0 random, 1 skip-valued words
  int pattern_index_to_far;
  int pattern_index_to_dut;
  longint session_sent_to_far;         // flits accepted at link_in since the DUT's session began
  int link_in_credits;
  int link_in_loop;                    // cycles from a link_in_credit pulse to the flit it allows, at the pins
  longint link_in_credit_due [$];      // cycle at which each credit pulse may be used
  longint link_in_pulses;
  longint link_in_sent;
  bit junk_in_reset;
  int out_outstanding;
  int out_owed;
  bit dut_out_stall;
  int dut_out_credit_limit;            // credits released one at a time (-1: no limit)
  longint delivered_to_dut;
  longint extra_credit_pulses;

  // PIN MONITORS
  LaneAligner tx_aligner [LANES];
  FlitAssembler tx_assembler [LANES];
  int tx_run_length [LANES];
  bit tx_starting [LANES];             // after core reset, until the first word that is not the reset value
  LaneAligner rx_aligner [LANES];
  FlitAssembler rx_assembler [LANES];
  LaneAligner inject_aligner [LANES];
  bit [3:0] inject_type [LANES];
  bit [11:0] inject_seq [LANES];
  bit inject_now [LANES];
  bit inject_nak [LANES];
  int inject_position [LANES];
  bit [223:0] dut_data_sent [RING];
  bit dut_data_seen [RING];
  int dut_replays_of [RING];           // REPLAY flits from the DUT per number
  bit [8:0] dut_pair_seen;             // echo valid, echo and incarnation of the DUT's last INIT flit
  bit [8:0] dut_pair_sent;             // the same of the DUT's last INIT or CONTROL flit
  bit [31:0] dut_mark_sent;            // life mark of the DUT's last INIT flit
  control_t dut_control;               // the DUT's last CONTROL flit since its core reset
  bit dut_control_seen;
  bit [7:0] dut_control_lanes;
  bit [11:0] dut_control_ack;
  bit [11:0] dut_nak_base;             // nak_base of the DUT's last CONTROL flit with a NAK
  bit outputs_defined;
  int core_reset_cycles;
  bit [32*LANES-1:0] tx_data_in_reset;
  longint tx_data_flits;
  longint tx_replay_flits;
  longint tx_control_flits;
  longint tx_nak_flits;
  longint tx_init_flits;
  longint rx_bad_flits [LANES];
  longint rx_replay_flits;
  int rx_replay_seq;                   // last REPLAY flit captured by the DUT
  int watch_replay_seq;                // first REPLAY of this number captured by the DUT (-1: none)
  real watch_replay_time;
  real rx_control_time [LANES];        // last word of the last good CONTROL captured on each lane
  real dut_replay_time [RING];         // first word of the last REPLAY of each number on tx_data
  bit nak_base_watch;                  // judge nak_base and the NAK map of every DUT CONTROL, with no loss
  longint nak_base_checks;
  longint rx_skip_ones_flits;
  longint tx_skip_ones_flits;
  longint tx_crc_ones_flits;
  longint rx_crc_ones_flits;

  // DRAIN ENTRY WATCH
  // The last good DATA or REPLAY of each number captured at the DUT's pins, and the last time each lane
  // toward the DUT was disturbed (bad flit, lane or core reset, script), for the check of CONTROL bit 112.
  bit [223:0] rx_good_payload [RING];
  real rx_good_time [RING];
  real rx_lane_disturbed [LANES];
  real windows_cleared_time;           // last reset or session change at either end
  int far_empties_seen;
  bit [8:0] dut_pair_checked;
  longint tx_drain_missing_flits;      // DUT CONTROL flits with bit 112 set
  longint drain_bit_set_checks;        // DUT CONTROL flits whose bit 112 was judged, each way
  longint drain_bit_clear_checks;
  bit stall_watch;                     // count the CONTROL flits of the stalled end
  longint stall_controls;
  longint stall_drain_missing;

  // LOSS WATCH
  // A copy of each receive lane's framing and next_new at the DUT's pins, for the check that a CONTROL names
  // every number it must NAK. The copy follows the specification's HUNT rules, and a lane is judged only
  // while the copy is known to frame the words as the DUT does.
  localparam int LOSS_UNKNOWN = 0;
  localparam int LOSS_RESYNC = 1;      // the next good DATA flit sets next_new
  localparam int LOSS_EXACT = 2;
  localparam int HUNT_GUARD = 48;      // words after the fourth bad flit in which the DUT may still be aligned
  // The NAK turnaround of 14 cycles, a CONTROL's wait for a lane at a flit boundary and a margin
  localparam int LOSS_SETTLE = 32;     // cycles from a loss at rx_data to a CONTROL that must name it
  int loss_state [LANES];
  int loss_epoch [LANES];
  bit [11:0] loss_next_new [LANES];
  bit loss_aligned [LANES];
  int loss_position [LANES];
  bit loss_skip_seen [LANES];
  int loss_bad_run [LANES];
  int loss_hunt_words [LANES];         // words since the copy entered HUNT on bad flits (-1: not counting)
  int loss_idle_words [LANES];
  FlitAssembler loss_assembler [LANES];
  bit rx_have [RING];                  // a good copy reached the DUT's pins since the far end numbered it
  real loss_time [RING];               // when next_new passed the number without a good copy (-1: not lost)
  int loss_time_epoch [RING];
  bit [11:0] loss_numbered;            // far end's tx_next as last seen
  bit loss_forgotten;
  longint nak_complete_controls;       // DUT CONTROL flits with at least one number judged
  longint nak_complete_numbers;

  // NAK SOUNDNESS
  // The far end's flits as they leave its lanes, for the check that every number a CONTROL names is lost.
  bit far_sent [RING];                 // a DATA or REPLAY of the number left the far end since it was numbered
  bit far_data_sent [RING];
  longint nak_sound_numbers;           // NAK bits of the DUT judged

  // SKIP WATCH
  // Every number that a DUT CONTROL names must have been skipped by a good DATA flit of its lane, one numbered
  // after it by the far end, that reached the DUT's pins before the CONTROL left. Runs with no bad flit toward
  // the DUT only: a bad flit can stand for a DATA flit.
  bit skip_watch;
  longint number_order [RING];         // when the far end last numbered each number, counted in numbers
  longint numbers_given;
  longint lane_data_order [LANES];     // the latest of these among the lane's good DATA flits at the DUT's pins
  longint skip_watch_numbers;

  function automatic void check_skip_watch(control_t c);
    bit [11:0] s;
    int lane;
    if (!skip_watch || c.nak_map == 0 || far_held || !far_session_control(c)) return;
    for (int k = 0; k < 64; k++) begin
      if (!c.nak_map[k]) continue;
      s = seq_add(c.nak_base, k);
      lane = int'(s) % LANES;
      skip_watch_numbers++;
      if (rx_bad_flits[lane] == 0 && number_order[s] >= lane_data_order[lane]) begin
        fail($sformatf("DUT CONTROL with nak_base %0d and cum_ack %0d names %0d, which no DATA flit of lane %0d skipped",
                       c.nak_base, c.cum_ack, s, lane));
      end
    end
  endfunction

  // LOSS MARK WATCH
  // While the watch is on, a DUT CONTROL takes nak_base from the drain pointer's block or from a block that the
  // run expects to be marked. The log keeps the CONTROL flits for the runs' own messages.
  typedef struct {
    real first_time;
    control_t c;
  } control_seen_t;
  bit mark_watch;
  bit [11:0] mark_allowed [$];
  longint mark_watch_controls;
  bit control_log_on;
  control_seen_t control_log [$];

  // ACKNOWLEDGEMENT WATCH
  // Far-end CONTROL flits captured at the DUT, each with the first number its cum_ack covers that the
  // DUT has not sent since its reset (-1: none). A flit counts as taken when the DUT's last CONTROL before
  // it belonged to the same session and showed its lane open.
  typedef struct {
    longint cycle;
    int lane;
    bit [3:0] incarnation;
    bit [3:0] echo;
    bit [11:0] cum_ack;
    int unsent;
    bit taken;
  } ack_seen_t;
  bit ack_watch;
  ack_seen_t ack_seen [$];

  // lifemark run
  int life_switch_sent [LANES];        // cycle at which the far end's first INIT(1, echo 1) left each lane
  int life_tx_switch [LANES];          // the same of the DUT
  bit life_watch;
  bit far_keeps_framing;               // the far end's lanes keep their framing while it is held in reset
  bit dut_delivered_id [int];
  longint life_release_cycle;
  longint life_reach_cycle;            // first cycle at which a flit that heard the reset end's new life can arrive
  bit life_far_case;
  int life_restarts;

  // LATENCY PROBE
  bit probe_active;
  int probe_lane;
  int probe_seq;
  real probe_bad_time;
  real probe_nak_time;
  real probe_control_time;
  real probe_replay_time;

  // SCRIPTED LANE WORDS
  // A script replaces the far end's words on a lane, edge by edge, and can release the lane's reset,
  // speed up its clock and stop it at given steps.
  bit [31:0] script_word [LANES][$];
  bit script_start [LANES];
  bit script_running [LANES];
  int script_step [LANES];
  int script_release [LANES];          // -1: no reset; else asserted at step 0 and released after this step
  int script_fast_at [LANES];          // -1: normal clock; else 16 times as fast from this step
  int script_stop_at [LANES];          // -1: no stop; else the lane clock stops after this step
  bit [31:0] test_rx_word [LANES];     // rx_data in test mode

  // RESET CONTROL
  bit lane_reset_hold [LANES];
  bit core_reset_hold;
  bit preset_hold;
  int preset_cycles;

  // PIN DRIVERS
  assign core_clk = core_clock_bit;
  assign pclk = pclk_bit;
  assign scan_clk = scan_clock_bit;
  assign core_rst_n = !core_reset_hold;
  assign presetn = !preset_hold;
  assign test_mode = test_mode_bit;
  assign scan_en = scan_enable_bit;
  assign scan_in = scan_in_bits;

  // INCARNATION WATCH
  // The DUT's incarnation and record as its resets at the pins and the INIT rules on the good flits at its
  // receive pins give them (SessionShadow). A core reset steps the incarnation, presetn asserted in at least 6
  // core cycles of the core reset clears it (a full reset), and a shorter overlap is taken either way. Every INIT
  // and CONTROL flit of the DUT must show values that one of the shadow's branches holds, or held within its lag.
  // dut_incarnation is known while every branch agrees on it. Test mode leaves the watch off until the next full
  // reset.
  SessionShadow shadow;
  LaneAligner shadow_aligner [LANES];
  FlitAssembler shadow_assembler [LANES];
  int shadow_bad_in_row [LANES];
  bit [3:0] dut_incarnation;
  bit dut_incarnation_known;
  bit incarnation_in_reset;
  int full_reset_cycles;
  int preset_low_cycles;               // core edges since presetn was last seen high
  bit full_once;                       // the full reset may share its first cycle with the core reset
  bit full_twice;                      // or may start later
  realtime preset_fall_time;
  realtime core_fall_time;
  realtime edge_time;
  realtime previous_edge_time;
  int dut_restarts;                    // incarnation steps of the DUT's flits outside its resets
  bit [3:0] dut_shown_incarnation;
  bit dut_shown_known;

  always @(negedge presetn) preset_fall_time = $realtime;
  always @(negedge core_rst_n) core_fall_time = $realtime;

  // The DUT sees core_rst_n one core cycle sooner than presetn, so the full reset's first cycle is also the core
  // reset's only where presetn was already low at the edge before. A pin that falls in the time step of a
  // core_clk edge may be taken at either side of it, so both step counts are kept there. The fall times are
  // written by blocks of their own, which may run after this one in that time step, so a fall is taken as clear
  // of the edges only when its time lies strictly between them.
  always @(posedge core_clk) begin
    bit on_edge;
    previous_edge_time = edge_time;
    edge_time = $realtime;
    if (test_mode_bit) begin
      shadow.lose();
    end else if (!core_rst_n) begin
      if (!incarnation_in_reset) begin
        incarnation_in_reset = 1;
        full_reset_cycles = 0;
        on_edge = !(core_fall_time > previous_edge_time && core_fall_time < edge_time) ||
                  (!presetn && (preset_fall_time == edge_time || preset_fall_time == previous_edge_time)) ||
                  (!presetn && preset_low_cycles == 0 &&
                   !(preset_fall_time > previous_edge_time && preset_fall_time < edge_time));
        full_once = !presetn && (preset_low_cycles >= 1 || on_edge);
        full_twice = presetn || preset_low_cycles == 0 || (on_edge && preset_low_cycles == 1);
        shadow.core_reset(cycle);
        dut_shown_known = 0;
      end
      if (!presetn) full_reset_cycles++;
      if (full_reset_cycles == 6) shadow.full_reset(cycle, full_once, full_twice);
    end else begin
      if (incarnation_in_reset && full_reset_cycles > 0 && full_reset_cycles < 6) begin
        shadow.maybe_full_reset(cycle, full_once, full_twice);
      end
      incarnation_in_reset = 0;
    end
    preset_low_cycles = presetn ? 0 : preset_low_cycles + 1;
    dut_incarnation_known = shadow.incarnation_known(dut_incarnation);
  end

  // The DUT keeps its lane framing through a core reset and drops the flits meanwhile.
  function automatic void shadow_word(int lane, bit [31:0] w, real now);
    bit first;
    flit_t f;
    bit good;
    bit [15:0] crc_field;
    if (!shadow_aligner[lane].take(w, first)) return;
    if (!core_rst_n) begin
      shadow_assembler[lane].clear();
      return;
    end
    if (!shadow_assembler[lane].push(w, first, now, f, good, crc_field)) return;
    if (good) begin
      shadow_bad_in_row[lane] = 0;
      shadow.receive(lane, f, cycle);
    end else if (++shadow_bad_in_row[lane] >= 4) begin
      shadow_bad_in_row[lane] = 0;
      shadow_aligner[lane].enter_hunt();
    end
  endfunction

  // LINK START WATCH
  // Since the DUT's core reset: the receive lanes on which an INIT echoing its incarnation (and its life mark,
  // once the shadow has learned it) reached its pins,
  // and the lanes that a far-end CONTROL echoing it reported open. The DUT may show a lane open only after
  // the first, and send DATA only once the second covers every lane. Flits are taken as the far end sent
  // them, whether or not the DUT was aligned or took them good, because the DUT keeps its framing through a
  // core reset and the bench's copy does not.
  bit rx_heard [LANES];
  bit [7:0] rx_confirmed;

  function automatic void link_start_flit(int lane, flit_t f);
    bit [31:0] mark;
    if (!dut_incarnation_known) return;
    if (f.ftype == TYPE_INIT && f.payload[8] && f.payload[7:4] == dut_incarnation &&
        (!shadow.marks_on || !shadow.mark_known(mark) || init_echo_mark(f.payload) == mark)) begin
      rx_heard[lane] = 1;
    end
    if (f.ftype == TYPE_CONTROL && f.payload[116:113] == dut_incarnation) rx_confirmed |= f.payload[107:100];
  endfunction

  // CHECKS
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, seed %0d, time %0.3f ns, cycle %0d)", message, test_name, seed,
             $realtime, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    core_clock_bit = 0;
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      if (functional_clocks_run || core_clock_bit) core_clock_bit = ~core_clock_bit;
    end
  end

  initial begin
    pclk_bit = 0;
    pclk_stretch = 0.0;
    wait (clocks_started);
    #(pclk_period * 0.37);
    forever begin
      #(pclk_period / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
      if (functional_clocks_run || pclk_bit) pclk_bit = ~pclk_bit;
    end
  end

  // only the test-mode check runs scan_clk, at the shift clock's 10 ns
  initial begin
    scan_clock_bit = 0;
    forever begin
      wait (scan_clock_run);
      #5.0;
      scan_clock_bit = 1;
      #5.0;
      scan_clock_bit = 0;
    end
  end

  // PAYLOADS
  // Words equal to the skip word in each position, and CRC fields solved to 16'hFFFF, for the
  // alignment rule of the specification's section Lane framing.
  function automatic bit [223:0] solve_crc(bit [11:0] seq, bit [223:0] payload, int free_lsb,
                                            bit [15:0] target);
    flit_t f;
    bit [15:0] column [16];
    bit [15:0] rows [16];
    bit [15:0] right;
    bit [15:0] base_crc;
    bit [15:0] solution;
    bit [15:0] pivot_row;
    bit pivot_bit;
    int pivot;
    int row;
    f = make_flit(TYPE_DATA, seq, payload);
    f.payload[free_lsb +: 16] = 16'h0;
    base_crc = flit_crc(f);
    for (int j = 0; j < 16; j++) begin
      flit_t g;
      g = f;
      g.payload[free_lsb + j] = 1'b1;
      column[j] = flit_crc(g) ^ base_crc;
    end
    // rows[r] holds the coefficients of CRC bit r, right[r] its wanted value
    for (int r = 0; r < 16; r++) begin
      for (int j = 0; j < 16; j++) rows[r][j] = column[j][r];
    end
    right = base_crc ^ target;
    row = 0;
    for (int j = 0; j < 16; j++) begin
      pivot = -1;
      for (int r = row; r < 16; r++) begin
        if (rows[r][j]) begin
          pivot = r;
          break;
        end
      end
      if (pivot < 0) continue;
      pivot_row = rows[pivot];
      rows[pivot] = rows[row];
      rows[row] = pivot_row;
      pivot_bit = right[pivot];
      right[pivot] = right[row];
      right[row] = pivot_bit;
      for (int r = 0; r < 16; r++) begin
        if (r != row && rows[r][j]) begin
          rows[r] ^= rows[row];
          right[r] ^= right[row];
        end
      end
      row++;
    end
    solution = 0;
    for (int r = 0; r < 16; r++) begin
      for (int j = 0; j < 16; j++) begin
        if (rows[r] == (16'h1 << j)) solution[j] = right[r];
      end
    end
    f.payload[free_lsb +: 16] = solution;
    if (flit_crc(f) != target) fail("CRC solver found no payload");
    return f.payload;
  endfunction

  function automatic bit [223:0] make_payload(bit to_far_end, longint id, int pattern, bit [11:0] seq);
    bit [223:0] p;
    p = rng.payload();
    p[47:16] = 32'(id);
    p[15:12] = to_far_end ? 4'hA : 4'h5;
    if (payload_mode == 0) return p;
    case (pattern % 11)
      0, 1, 2, 3, 4, 5: p[16 + 32 * (pattern % 11) +: 32] = 32'hFFFF_FFFF;
      6: p[15:0] = 16'hFFFF;
      7: p[223:208] = 16'hFFFF;
      8: p = solve_crc(seq, p, 32, 16'hFFFF);
      9: begin
        p[223:16] = '1;
        p = solve_crc(seq, p, 0, 16'hFFFF);
      end
      default: begin
        p[223:208] = 16'hFFFF;
        p = solve_crc(seq, p, 48, 16'hFFFF);
      end
    endcase
    return p;
  endfunction

  // A DUT CONTROL flit that the far end uses: sent by the incarnation it recorded, to its present one
  function automatic bit far_session_control(control_t c);
    return far.peer_known && c.incarnation == far.peer_incarnation && c.echo == far.incarnation;
  endfunction

  // A step of the incarnation outside a reset is a RESTART, which closes every receive lane. shown holds the
  // recorded mark above {record valid, record, incarnation}, and an INIT carries the DUT's own mark too.
  function automatic void check_incarnation(bit [40:0] shown, bit with_mark, bit [31:0] mark, string what);
    if (!shadow.observe(shown, with_mark, mark, cycle)) begin
      if (with_mark && shadow.marks_on) begin
        fail($sformatf("DUT %s flit shows incarnation %0d with record %0d (known %0d), mark %h and recorded mark %h, which the INIT rules on the flits at its pins and its resets do not give; the rules hold%s",
                       what, shown[3:0], shown[7:4], shown[8], mark, shown[40:9], shadow.last_error));
      end else begin
        fail($sformatf("DUT %s flit shows incarnation %0d with record %0d (known %0d), which the INIT rules on the flits at its pins do not give; the rules hold%s",
                       what, shown[3:0], shown[7:4], shown[8], shadow.last_error));
      end
      shadow.lose();
    end
    if (dut_shown_known && shown[3:0] != dut_shown_incarnation) begin
      note($sformatf("DUT RESTART: incarnation %0d to %0d", dut_shown_incarnation, shown[3:0]));
      dut_restarts++;
      rx_confirmed = 0;
      for (int i = 0; i < LANES; i++) rx_heard[i] = 0;
    end
    dut_shown_incarnation = shown[3:0];
    dut_shown_known = 1;
    dut_incarnation_known = shadow.incarnation_known(dut_incarnation);
  endfunction

  // CONTROL BIT 112
  // The bit must be set when the far end has not yet numbered the flit at the DUT's drain pointer, and clear
  // when a good copy of that flit reached an open, undisturbed lane at least 40 cycles before the CONTROL
  // went out. Other cases are not judged, nor is any CONTROL within 300 cycles of a reset or session change.
  function automatic void check_drain_bit(control_t c, real first_time);
    bit [11:0] drain;
    int lane;
    if (c.drain_missing) tx_drain_missing_flits++;
    if (far_held || !far_session_control(c)) return;
    if ((first_time - windows_cleared_time) / core_period < 300.0) return;
    drain = seq_add(c.cum_ack, 1);
    lane = int'(drain) % LANES;
    if (drain == far.tx_next) begin
      drain_bit_set_checks++;
      if (!c.drain_missing) begin
        fail($sformatf("DUT CONTROL with cum_ack %0d has bit 112 clear, but the far end has not yet numbered %0d",
                       c.cum_ack, drain));
      end
    end else if (far.in_send_window(drain) && c.lane_open[lane] && rx_good_time[drain] > windows_cleared_time &&
                 rx_good_payload[drain] == far.retry_store[drain[10:0]] &&
                 (rx_good_time[drain] - rx_lane_disturbed[lane]) / core_period > 1200.0 &&
                 (first_time - rx_good_time[drain]) / core_period >= 40.0) begin
      drain_bit_clear_checks++;
      if (c.drain_missing) begin
        fail($sformatf("DUT CONTROL with cum_ack %0d has bit 112 set, but flit %0d reached lane %0d %0d cycles before",
                       c.cum_ack, drain, lane, cycles_between(rx_good_time[drain], first_time)));
      end
    end
  endfunction

  // NAK COMPLETENESS
  function automatic void loss_lane_unknown(int lane);
    if (loss_state[lane] != LOSS_UNKNOWN) loss_epoch[lane]++;
    loss_state[lane] = LOSS_UNKNOWN;
  endfunction

  function automatic void loss_lane_reset(int lane);
    loss_lane_unknown(lane);
    loss_aligned[lane] = 0;
    loss_position[lane] = 0;
    loss_skip_seen[lane] = 0;
    loss_bad_run[lane] = 0;
    loss_hunt_words[lane] = -1;
    loss_idle_words[lane] = 0;
    loss_assembler[lane].clear();
  endfunction

  function automatic void loss_forget(int s);
    rx_have[s] = 0;
    loss_time[s] = -1.0;
    far_sent[s] = 0;
    far_data_sent[s] = 0;
  endfunction

  // The far end numbers from its tx_next on, so a number is new again once it is passed.
  function automatic void loss_follow_numbering();
    int guard;
    guard = 0;
    while (loss_numbered != far.tx_next && guard < RING) begin
      loss_forget(int'(loss_numbered));
      number_order[loss_numbered] = numbers_given;
      numbers_given++;
      loss_numbered = seq_add(loss_numbered, 1);
      guard++;
    end
  endfunction

  function automatic bit [11:0] loss_step(bit [11:0] s, int lane);
    if (int'(s) + LANES > RING - 1) return 12'(lane);
    return 12'(int'(s) + LANES);
  endfunction

  function automatic void loss_take_data(int lane, bit [11:0] s, real capture_time);
    bit [11:0] n;
    int guard;
    if (loss_state[lane] == LOSS_RESYNC) begin
      loss_next_new[lane] = loss_step(s, lane);
      loss_state[lane] = LOSS_EXACT;
      return;
    end
    if (loss_state[lane] != LOSS_EXACT || seq_diff(s, loss_next_new[lane]) >= WINDOW) return;
    n = loss_next_new[lane];
    guard = 0;
    while (n != s && guard < RING) begin
      if (!rx_have[n] && loss_time[n] < 0) begin
        loss_time[n] = capture_time;
        loss_time_epoch[n] = loss_epoch[lane];
      end
      n = loss_step(n, lane);
      guard++;
    end
    loss_next_new[lane] = loss_step(s, lane);
  endfunction

  // A lane that has carried only skip words for a while is aligned at the DUT, or in HUNT waiting for the
  // next word 0, so the copy can start again with the next flit.
  function automatic bit loss_can_resync(int lane);
    return !far_held && dut_control_seen && far_session_control(dut_control) && dut_control_lanes[lane] &&
           ($realtime - windows_cleared_time) / core_period >= 300.0 && rx_period[lane] > 0.99 * core_period;
  endfunction

  function automatic void loss_watch_word(int lane, bit [31:0] w, real capture_time);
    bit first;
    bit take;
    flit_t f;
    bit good;
    bit [15:0] crc_field;
    first = 0;
    take = 0;
    if (rx_period[lane] < 0.99 * core_period) loss_lane_unknown(lane);
    if (loss_hunt_words[lane] >= 0) begin
      loss_hunt_words[lane]++;
      if (loss_hunt_words[lane] >= HUNT_GUARD) loss_hunt_words[lane] = -1;
    end
    if (w == SKIP_WORD) loss_idle_words[lane]++;
    else loss_idle_words[lane] = 0;
    if (loss_idle_words[lane] >= 32 && loss_state[lane] == LOSS_UNKNOWN && loss_can_resync(lane)) begin
      loss_state[lane] = LOSS_RESYNC;
      loss_aligned[lane] = 1;
      loss_position[lane] = 0;
      loss_assembler[lane].clear();
    end

    // framing
    if (!loss_aligned[lane]) begin
      if (w == SKIP_WORD) begin
        // the DUT may still be aligned and drop or keep this skip
        if (loss_hunt_words[lane] >= 0) loss_lane_unknown(lane);
        loss_skip_seen[lane] = 1;
      end else if (loss_skip_seen[lane] && type_valid(w[31:28])) begin
        loss_aligned[lane] = 1;
        loss_position[lane] = 1;
        loss_skip_seen[lane] = 0;
        first = 1;
        take = 1;
      end else begin
        loss_skip_seen[lane] = 0;
      end
    end else if (loss_position[lane] == 0) begin
      if (w != SKIP_WORD) begin
        loss_position[lane] = 1;
        first = 1;
        take = 1;
      end
    end else begin
      loss_position[lane] = (loss_position[lane] + 1) % 8;
      take = 1;
    end
    if (!take || !loss_assembler[lane].push(w, first, capture_time, f, good, crc_field)) return;

    // four bad flits in a row
    if (!good) begin
      if (loss_state[lane] == LOSS_RESYNC) loss_lane_unknown(lane);
      loss_bad_run[lane]++;
      if (loss_bad_run[lane] == 4) begin
        loss_bad_run[lane] = 0;
        loss_aligned[lane] = 0;
        loss_skip_seen[lane] = 0;
        loss_hunt_words[lane] = 0;
      end
      return;
    end
    loss_bad_run[lane] = 0;
    if (f.ftype != TYPE_DATA && f.ftype != TYPE_REPLAY) return;
    rx_have[f.seq] = 1;
    if (f.ftype == TYPE_DATA && int'(f.seq) % LANES == lane) loss_take_data(lane, f.seq, capture_time);
  endfunction

  // Every number that the DUT's window holds, that no good copy has reached and that its lane's next_new
  // has passed at least LOSS_SETTLE cycles before, must be named when its block is the CONTROL's.
  // The bad_mark case (next_new itself) is not judged.
  function automatic void check_nak_complete(control_t c, real first_time);
    bit [11:0] drain;
    bit [11:0] s;
    int lane;
    int judged;
    if (far_held || !far_session_control(c)) return;
    if ((first_time - windows_cleared_time) / core_period < 300.0) return;
    drain = seq_add(c.cum_ack, 1);
    judged = 0;
    for (int k = 0; k < 64; k++) begin
      s = seq_add(c.nak_base, k);
      lane = int'(s) % LANES;
      if (loss_state[lane] != LOSS_EXACT || loss_time[s] < 0 || loss_time_epoch[s] != loss_epoch[lane]) continue;
      if (rx_have[s] || !c.lane_open[lane] || seq_diff(s, drain) >= WINDOW) continue;
      if (seq_diff(loss_next_new[lane], drain) >= WINDOW + LANES ||
          seq_diff(s, drain) >= seq_diff(loss_next_new[lane], drain)) continue;
      if ((first_time - loss_time[s]) / core_period < real'(LOSS_SETTLE)) continue;
      judged++;
      if (!c.nak_map[k]) begin
        fail($sformatf("DUT CONTROL with nak_base %0d and cum_ack %0d does not name %0d, lost on lane %0d %0d cycles before",
                       c.nak_base, c.cum_ack, s, lane, cycles_between(loss_time[s], first_time)));
      end
    end
    nak_complete_numbers += judged;
    if (judged > 0) nak_complete_controls++;
  endfunction

  // NAK SOUNDNESS
  function automatic void far_flit_sent(flit_t f);
    if (f.ftype != TYPE_DATA && f.ftype != TYPE_REPLAY) return;
    far_sent[f.seq] = 1;
    if (f.ftype == TYPE_DATA) far_data_sent[f.seq] = 1;
  endfunction

  // the number before s on its lane, where numbering wraps from a lane's last number to the lane's index
  function automatic bit [11:0] lane_before(bit [11:0] s);
    if (int'(s) >= LANES) return 12'(int'(s) - LANES);
    return 12'(int'(s) + LANES * ((RING - 1 - int'(s)) / LANES));
  endfunction

  // Every number that a DUT CONTROL names must lie in its window, must have left the far end, and must have no
  // good copy that reached an open, undisturbed lane 40 cycles or more before the CONTROL. A bad flit may stand
  // for the next DATA flit of its lane, so that number may be named before it is sent. Numbers are judged
  // against the far end's numbering of the current pass only.
  function automatic void check_nak_sound(control_t c, real first_time);
    bit [11:0] drain;
    bit [11:0] s;
    bit [11:0] previous;
    int lane;
    int numbered;
    bit sent;
    bit next_on_lane;
    if (c.nak_map == 0 || far_held || !far_session_control(c)) return;
    if ((first_time - windows_cleared_time) / core_period < 300.0) return;
    drain = seq_add(c.cum_ack, 1);
    numbered = seq_diff(far.tx_next, drain);
    for (int k = 0; k < 64; k++) begin
      if (!c.nak_map[k]) continue;
      s = seq_add(c.nak_base, k);
      lane = int'(s) % LANES;
      previous = lane_before(s);
      nak_sound_numbers++;
      sent = seq_diff(s, drain) < numbered && far_sent[s];
      next_on_lane = int'(s) < LANES ||
                     ((seq_diff(previous, drain) < numbered || seq_diff(drain, previous) <= LANES) &&
                      far_data_sent[previous]);
      if (seq_diff(s, drain) >= WINDOW) begin
        fail($sformatf("DUT CONTROL with nak_base %0d and cum_ack %0d names %0d, outside its window", c.nak_base,
                       c.cum_ack, s));
      end else if (!sent && !next_on_lane) begin
        fail($sformatf("DUT CONTROL with nak_base %0d and cum_ack %0d names %0d, which the far end has not sent",
                       c.nak_base, c.cum_ack, s));
      end else if (rx_good_time[s] > windows_cleared_time && rx_good_payload[s] == far.retry_store[s[10:0]] &&
                   c.lane_open[lane] && (rx_good_time[s] - rx_lane_disturbed[lane]) / core_period > 1200.0 &&
                   (first_time - rx_good_time[s]) / core_period >= 40.0) begin
        fail($sformatf("DUT CONTROL with nak_base %0d and cum_ack %0d names %0d, received on lane %0d %0d cycles before",
                       c.nak_base, c.cum_ack, s, lane, cycles_between(rx_good_time[s], first_time)));
      end
    end
  endfunction

  // LOSS MARK WATCH
  function automatic void check_mark_watch(control_t c, real first_time);
    bit [11:0] drain;
    control_seen_t seen;
    if (control_log_on) begin
      seen.first_time = first_time;
      seen.c = c;
      control_log.push_back(seen);
    end
    if (!mark_watch) return;
    mark_watch_controls++;
    drain = seq_add(c.cum_ack, 1);
    if (c.nak_base == {drain[11:6], 6'd0}) return;
    foreach (mark_allowed[k]) begin
      if (c.nak_base == mark_allowed[k]) return;
    end
    fail($sformatf("DUT CONTROL with cum_ack %0d takes nak_base %0d (bitmap %h), a block that holds no number skipped in the window",
                   c.cum_ack, c.nak_base, c.nak_map));
  endfunction

  // DUT TRANSMIT MONITOR
  function automatic void check_dut_flit(int lane, flit_t f, bit good, bit [15:0] crc_field, real first_time);
    control_t c;
    if (!good) begin
      fail($sformatf("DUT lane %0d sent a flit with a bad CRC or type (type %0h seq %0d crc %h)", lane, f.ftype,
                     f.seq, crc_field));
      return;
    end
    if (crc_field == 16'hFFFF) tx_crc_ones_flits++;
    if (f.payload[223:16] == '1 && crc_field == 16'hFFFF) tx_skip_ones_flits++;
    case (f.ftype)
      TYPE_DATA, TYPE_REPLAY: begin
        if (int'(f.seq) % LANES != lane) fail($sformatf("DUT sent number %0d on lane %0d", f.seq, lane));
        if (f.ftype == TYPE_DATA) begin
          tx_data_flits++;
          dut_data_sent[f.seq] = f.payload;
          dut_data_seen[f.seq] = 1;
          if (dut_incarnation_known && rx_confirmed != 8'((1 << LANES) - 1)) begin
            fail($sformatf("DUT sent DATA %0d before a far-end CONTROL echoing its incarnation %0d showed every lane open (%b)",
                           f.seq, dut_incarnation, rx_confirmed));
            rx_confirmed = 8'((1 << LANES) - 1);
          end
        end else begin
          tx_replay_flits++;
          dut_replays_of[f.seq]++;
          dut_replay_time[f.seq] = first_time;
          // a REPLAY can go out before its DATA flit when the timer flags a number still held on its lane
          if (dut_data_seen[f.seq] && dut_data_sent[f.seq] != f.payload) begin
            fail($sformatf("DUT REPLAY %0d does not carry the payload of its DATA flit", f.seq));
          end
          if (probe_active && int'(f.seq) == probe_seq && probe_replay_time < 0) probe_replay_time = first_time;
        end
      end
      TYPE_CONTROL: begin
        tx_control_flits++;

        c = control_unpack(f.payload);
        dut_pair_sent = {1'b1, c.echo, c.incarnation};
        dut_control = c;
        dut_control_seen = 1;
        dut_control_lanes = c.lane_open;
        dut_control_ack = c.cum_ack;
        if (f.seq != 0 || f.payload[223:117] != 0 || c.nak_base[5:0] != 0 || (c.lane_open >> LANES) != 0) begin
          fail($sformatf("DUT CONTROL flit with reserved fields set: seq %0d payload %h", f.seq, f.payload));
        end
        check_incarnation({32'd0, 1'b1, c.echo, c.incarnation}, 0, 32'd0, "CONTROL");
        for (int i = 0; i < LANES; i++) begin
          if (c.lane_open[i] && dut_incarnation_known && c.incarnation == dut_incarnation && !rx_heard[i]) begin
            fail($sformatf("DUT CONTROL shows receive lane %0d open, but no INIT echoing its incarnation %0d reached the lane since its reset",
                           i, dut_incarnation));
            rx_heard[i] = 1;
          end
        end
        check_drain_bit(c, first_time);
        check_nak_complete(c, first_time);
        check_nak_sound(c, first_time);
        check_skip_watch(c);
        check_mark_watch(c, first_time);
        if (nak_base_watch) check_nak_base(c);
        if (stall_watch && dut_out_stall) begin
          stall_controls++;
          if (c.drain_missing) stall_drain_missing++;
        end
        if (c.nak_map != 0) begin
          tx_nak_flits++;
          dut_nak_base = c.nak_base;
          if (probe_active && probe_nak_time < 0 && probe_seq >= 0 && seq_diff(12'(probe_seq), c.nak_base) < 64 &&
              c.nak_map[seq_diff(12'(probe_seq), c.nak_base)]) begin
            probe_nak_time = first_time;
          end
          if (nak_check_enable) begin
            for (int k = 0; k < 64; k++) begin
              if (c.nak_map[k] && !corrupted_to_dut[seq_add(c.nak_base, k)]) begin
                false_naks++;
                fail($sformatf("DUT NAKed %0d, which was never corrupted", seq_add(c.nak_base, k)));
              end
            end
          end
        end
      end
      TYPE_INIT: begin
        tx_init_flits++;
        if (f.seq != 0 || f.payload[223:INIT_ECHO_MARK + MARK_W] != 0 || (!f.payload[8] && f.payload[7:4] != 0)) begin
          fail($sformatf("DUT INIT flit with reserved fields set: seq %0d payload %h", f.seq, f.payload));
        end
        check_incarnation({init_echo_mark(f.payload), f.payload[8:0]}, 1, init_mark(f.payload), "INIT");
        dut_pair_sent = f.payload[8:0];
        dut_mark_sent = init_mark(f.payload);
        if (life_watch && life_tx_switch[lane] < 0 && f.payload[8:0] == {1'b1, 4'd1, 4'd1}) begin
          life_tx_switch[lane] = int'(cycle) - 7;
        end
        if (f.payload[8:0] != dut_pair_seen) begin
          dut_pair_seen = f.payload[8:0];
          for (int s = 0; s < RING; s++) dut_data_seen[s] = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // The transmitter leaves reset at a flit boundary, so the monitor starts aligned at the first word
  // that differs from the value tx_data held in reset.
  function automatic void monitor_tx_word(int lane, bit [31:0] w, real launch_time);
    bit first;
    flit_t f;
    bit good;
    bit [15:0] crc_field;
    if (tx_starting[lane]) begin
      if (w == tx_data_in_reset[32*lane +: 32] && w != SKIP_WORD) return;
      tx_starting[lane] = 0;
      tx_aligner[lane].hunt = 0;
      tx_aligner[lane].position = 0;
    end
    if (w == SKIP_WORD) tx_run_length[lane] = 0;
    else tx_run_length[lane]++;
    if (tx_run_length[lane] > 1024) begin
      fail($sformatf("DUT lane %0d sent more than 1024 words without a skip", lane));
      tx_run_length[lane] = 0;
    end
    if (!tx_aligner[lane].take(w, first)) return;
    if (tx_assembler[lane].push(w, first, launch_time, f, good, crc_field)) begin
      check_dut_flit(lane, f, good, crc_field, tx_assembler[lane].first_time);
    end
  endfunction

  // DUT RECEIVE MONITOR
  function automatic void monitor_rx_word(int lane, bit [31:0] w, real capture_time);
    bit first;
    flit_t f;
    bit good;
    bit [15:0] crc_field;
    control_t c;
    if (!rx_aligner[lane].take(w, first)) return;
    if (!rx_assembler[lane].push(w, first, capture_time, f, good, crc_field)) return;
    if (!good) begin
      rx_bad_flits[lane]++;
      rx_lane_disturbed[lane] = capture_time;
      if (probe_active && lane == probe_lane && probe_bad_time < 0) probe_bad_time = capture_time;
      return;
    end
    if (crc_field == 16'hFFFF) rx_crc_ones_flits++;
    if (f.payload[223:16] == '1 && crc_field == 16'hFFFF) rx_skip_ones_flits++;
    if (f.ftype == TYPE_DATA || f.ftype == TYPE_REPLAY) begin
      rx_good_payload[f.seq] = f.payload;
      rx_good_time[f.seq] = capture_time;
      rx_have[f.seq] = 1;
    end
    if (f.ftype == TYPE_DATA && int'(f.seq) % LANES == lane && number_order[f.seq] > lane_data_order[lane]) begin
      lane_data_order[lane] = number_order[f.seq];
    end
    // a good flit while the DUT may not yet have entered HUNT can move its next_new
    if (loss_hunt_words[lane] >= 0) loss_lane_unknown(lane);
    if (f.ftype == TYPE_CONTROL && stall_watch && far_out_stall) begin
      c = control_unpack(f.payload);
      stall_controls++;
      if (c.drain_missing) stall_drain_missing++;
    end
    if (f.ftype == TYPE_CONTROL) rx_control_time[lane] = capture_time;
    if (f.ftype == TYPE_REPLAY) begin
      rx_replay_flits++;
      rx_replay_seq = int'(f.seq);
      if (int'(f.seq) == watch_replay_seq && watch_replay_time < 0) watch_replay_time = capture_time;
    end
    if (f.ftype == TYPE_CONTROL && ack_watch) begin
      ack_seen_t seen;
      int covered;
      c = control_unpack(f.payload);
      seen.cycle = cycle;
      seen.lane = lane;
      seen.incarnation = c.incarnation;
      seen.echo = c.echo;
      seen.cum_ack = c.cum_ack;
      seen.unsent = -1;
      seen.taken = dut_control_seen && c.incarnation == dut_control.echo && c.echo == dut_control.incarnation &&
                   dut_control_lanes[lane];
      covered = seq_diff(seq_add(c.cum_ack, 1), 12'd0);
      if (covered <= WINDOW) begin
        for (int k = 0; k < covered; k++) begin
          if (!dut_data_seen[k]) begin
            seen.unsent = k;
            break;
          end
        end
      end
      ack_seen.push_back(seen);
    end
    if (f.ftype == TYPE_CONTROL && probe_active && probe_control_time < 0 && probe_seq >= 0) begin
      c = control_unpack(f.payload);
      if (seq_diff(12'(probe_seq), c.nak_base) < 64 && c.nak_map[seq_diff(12'(probe_seq), c.nak_base)]) begin
        probe_control_time = capture_time;
      end
    end
  endfunction

  // INIT BURST TOWARD THE FAR END
  // While armed, every INIT flit whose word 0 equals that of the first INIT to arrive is corrupted, so the
  // far end misses the DUT's INIT flits until their payload changes.
  bit init_burst_armed;
  bit init_burst_known;
  bit [31:0] init_burst_word;
  bit [31:0] inject_first_word [LANES];
  longint init_burst_flits;

  // BAD INIT ON A CLOSED LANE
  // The first INIT to reach each far-end lane arrives bad while the lane is closed, as the word that the DUT
  // sends from an all-ones power-up state does. The far end must not take it as a loss.
  bit closed_lane_error;
  bit closed_lane_armed [LANES];
  int closed_lane_hits;

  // ERROR INJECTION TOWARD THE FAR END
  function automatic bit [31:0] inject_to_far(int lane, bit [31:0] w);
    bit first;
    bit keep;
    bit [3:0] t;
    bit [31:0] noise;
    keep = inject_aligner[lane].take(w, first);
    if (!keep) begin
      if (w == SKIP_WORD && skip_corrupt_to_far[lane] > 0 && !inject_aligner[lane].hunt) begin
        skip_corrupt_to_far[lane]--;
        noise = rng.word();
        return {16'h0BAD, noise[15:0]};
      end
      return w;
    end
    if (first) begin
      inject_position[lane] = 0;
      inject_type[lane] = w[31:28];
      inject_seq[lane] = w[27:16];
      inject_first_word[lane] = w;
      inject_now[lane] = 0;
      inject_nak[lane] = 0;
      if (init_burst_armed && !init_burst_known && w[31:28] == TYPE_INIT) begin
        init_burst_known = 1;
        init_burst_word = w;
      end
      return w;
    end
    inject_position[lane]++;
    // the NAK map of a CONTROL flit lies in words 1 to 3, so the decision is taken at word 3
    if (inject_position[lane] == 1) inject_nak[lane] = (w[31:20] != 0);
    if (inject_position[lane] == 2) inject_nak[lane] |= (w != 0);
    if (inject_position[lane] != 3) return w;
    inject_nak[lane] |= (w[19:0] != 0);
    t = inject_type[lane];
    if (t != TYPE_CONTROL) inject_nak[lane] = 0;
    if (target_to_far_type == int'(t) && (!target_to_far_nak || inject_nak[lane]) &&
        (target_to_far_seq < 0 || target_to_far_seq == int'(inject_seq[lane]))) begin
      target_to_far_type = -1;
      last_target_seq = int'(inject_seq[lane]);
      if (probe_active && probe_seq < 0) probe_seq = last_target_seq;
      if (lane_reset_on_target_to_far) begin
        lane_reset_on_target_to_far = 0;
        far_lane_hold[lane] = 16;
        far.lane_reset(lane);
        return w;
      end
      inject_now[lane] = 1;
    end else if (corrupt_in_row_to_far[lane] < 2 &&
                 ((t == TYPE_DATA && rng.chance(rate_to_far_data)) ||
                  (!data_only_errors && t == TYPE_REPLAY && rng.chance(rate_to_far_replay)) ||
                  (!data_only_errors && t == TYPE_CONTROL && rng.chance(rate_to_far_control)))) begin
      inject_now[lane] = 1;
    end
    if (init_burst_armed && init_burst_known && t == TYPE_INIT && inject_first_word[lane] == init_burst_word) begin
      inject_now[lane] = 1;
      init_burst_flits++;
    end
    if (closed_lane_armed[lane] && t == TYPE_INIT && !far_held && !far.lane_open[lane]) begin
      closed_lane_armed[lane] = 0;
      closed_lane_hits++;
      inject_now[lane] = 1;
    end
    if (inject_now[lane]) begin
      corrupt_in_row_to_far[lane]++;
      injected_to_far_bad[lane]++;
      return w ^ 32'h0000_0400;
    end
    corrupt_in_row_to_far[lane] = 0;
    return w;
  endfunction

  // ERASURE TOWARD THE DUT
  // Every DATA flit of one lane numbered from erase_first for erase_count numbers is replaced by skip words on
  // the fiber, in the far end's first pass over those numbers only. REPLAY flits pass.
  bit erase_armed;
  int erase_lane;
  bit [11:0] erase_first;
  int erase_count;
  longint erased_flits;

  function automatic lane_word_t erase_word(lane_word_t lw);
    int offset;
    offset = seq_diff(lw.flit.seq, erase_first);
    if (offset >= erase_count && offset < WINDOW) begin
      erase_armed = 0;
      return lw;
    end
    if (offset >= erase_count) return lw;
    if (lw.position == 0) erased_flits++;
    lw.word = SKIP_WORD;
    lw.in_flit = 0;
    lw.position = 0;
    return lw;
  endfunction

  // ERROR INJECTION TOWARD THE DUT (the far end's words, position known)
  function automatic lane_word_t inject_to_dut(int lane, lane_word_t lw);
    control_t c;
    bit hit;
    bit [31:0] noise;
    if (!lw.in_flit) begin
      if (skip_corrupt_to_dut[lane] > 0) begin
        skip_corrupt_to_dut[lane]--;
        noise = rng.word();
        lw.word = {16'h0BAD, noise[15:0]};
      end
      return lw;
    end
    if (lw.position != 3) return lw;
    hit = 0;
    c = control_unpack(lw.flit.payload);
    if (target_to_dut_type == int'(lw.flit.ftype) && (!target_to_dut_nak || c.nak_map != 0) &&
        (target_to_dut_seq < 0 || target_to_dut_seq == int'(lw.flit.seq))) begin
      target_to_dut_type = -1;
      last_target_seq = int'(lw.flit.seq);
      if (lane_reset_on_target_to_dut) begin
        lane_reset_on_target_to_dut = 0;
        lw.position = RESET_MARK;         // rx_rst_n is asserted when this word reaches the pins
        return lw;
      end
      hit = 1;
    end else if (lw.flit.ftype == TYPE_REPLAY && int'(lw.flit.seq) == replays_corrupted_to_dut) begin
      hit = 1;
    end else if (corrupt_in_row_to_dut[lane] < 2 &&
                 ((lw.flit.ftype == TYPE_DATA && rng.chance(rate_to_dut_data)) ||
                  (!data_only_errors && lw.flit.ftype == TYPE_REPLAY && rng.chance(rate_to_dut_replay)) ||
                  (!data_only_errors && lw.flit.ftype == TYPE_CONTROL && rng.chance(rate_to_dut_control)))) begin
      hit = 1;
    end
    if (lw.flit.ftype == TYPE_DATA) corrupted_to_dut[lw.flit.seq] = hit;
    if (hit) begin
      corrupt_in_row_to_dut[lane]++;
      injected_to_dut_bad[lane]++;
      lw.word ^= 32'h0000_0400;
    end else begin
      corrupt_in_row_to_dut[lane] = 0;
    end
    return lw;
  endfunction

  // CORE CLOCK: DUT PINS, CHANNEL TO THE FAR END, PROTOCOL LAYERS, FAR END
  bit [31:0] to_far_ring [LANES][RING_SIZE];
  bit to_far_in_reset [LANES][RING_SIZE];  // word sampled while core_rst_n was asserted
  int to_far_write [LANES];

  always @(posedge core_clk) begin
    bit [31:0] w;
    bit [31:0] delayed;
    bit delayed_in_reset;
    int read_index;
    bit [223:0] p;
    bit [11:0] predicted;
    bit framing_first;
    cycle++;

    // outputs during and after core reset
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles == 4) begin
        outputs_defined = 1;
        tx_data_in_reset = tx_data;
      end
      if (core_reset_cycles > 4) begin
        if ($isunknown({tx_data, link_in_credit, link_out_valid, link_out_data})) fail("DUT output unknown in reset");
        if (link_in_credit || link_out_valid) fail("link_in_credit or link_out_valid high during core reset");
        if (tx_data != tx_data_in_reset) fail("tx_data changed during core reset");
      end
    end else begin
      core_reset_cycles = 0;
      if (outputs_defined && $isunknown({tx_data, link_in_credit, link_out_valid})) fail("DUT output unknown");
    end

    // resets and session changes, for the check of CONTROL bit 112
    if (!core_rst_n) begin
      dut_control_seen = 0;
      rx_confirmed = 0;
      for (int i = 0; i < LANES; i++) rx_heard[i] = 0;
    end
    if (!core_rst_n || far_held || far.empties != far_empties_seen || dut_pair_sent != dut_pair_checked) begin
      windows_cleared_time = $realtime;
      far_empties_seen = far.empties;
      dut_pair_checked = dut_pair_sent;
      for (int i = 0; i < LANES; i++) loss_lane_unknown(i);
      if (!loss_forgotten) begin
        for (int s = 0; s < RING; s++) loss_forget(s);
        loss_forgotten = 1;
      end
      loss_numbered = far.tx_next;
    end else begin
      loss_forgotten = 0;
    end

    // transmit monitor and skew toward the far end
    for (int i = 0; i < LANES; i++) begin
      w = tx_data[32*i +: 32];
      if (outputs_defined && core_rst_n) monitor_tx_word(i, w, $realtime - core_period);
      else begin
        tx_aligner[i].enter_hunt();
        tx_assembler[i].clear();
        tx_run_length[i] = 0;
        tx_starting[i] = 1;
      end
      to_far_ring[i][to_far_write[i]] = w;
      to_far_in_reset[i][to_far_write[i]] = !core_rst_n;
      read_index = (to_far_write[i] - skew_to_far[i] + RING_SIZE) % RING_SIZE;
      delayed = to_far_ring[i][read_index];
      delayed_in_reset = to_far_in_reset[i][read_index];
      to_far_write[i] = (to_far_write[i] + 1) % RING_SIZE;
      // the injector frames the flits of the DUT's new life from its first skip
      if (delayed_in_reset) inject_aligner[i].enter_hunt();
      delayed = inject_to_far(i, delayed);
      // the lane is released at the first flit word, so it stays in hunt until the DUT's next skip
      if (far_lanes_follow_dut_reset && delayed_in_reset) far_lane_following[i] = 1;
      if (far_lane_following[i]) begin
        far.lane_reset(i);
        if (!delayed_in_reset && delayed != SKIP_WORD) far_lane_following[i] = 0;
      end else if (far_lane_hold[i] > 0) begin
        far_lane_hold[i]--;
        far.lane_reset(i);
      end else if (!far_held) begin
        far.receive_word(i, delayed, $realtime);
      end else if (far_keeps_framing) begin
        void'(far.aligner[i].take(delayed, framing_first));
      end
    end

    // protocol layer on the DUT's link_in and link_out, reset with the DUT's core
    if (!core_rst_n) begin
      link_in_credits = 0;
      link_in_credit_due.delete();
      link_in_pulses = 0;
      link_in_sent = 0;
      // junk stops before the release, since the first cycle after it is not in reset at the pin
      link_in_valid <= junk_in_reset && core_reset_cycles < 56;
      link_in_data <= {7{32'hDEAD_BEEF}};
      out_outstanding = 0;
      out_owed = LINK_CAPACITY;
      link_out_credit <= 0;
    end else begin
      if (link_in_credit) begin
        link_in_credit_due.push_back(cycle + link_in_loop - 1);
        link_in_pulses++;
        if (link_in_pulses > link_in_sent + 16) fail("DUT gave more than 16 link_in credits");
      end
      while (link_in_credit_due.size() > 0 && link_in_credit_due[0] <= cycle) begin
        void'(link_in_credit_due.pop_front());
        link_in_credits++;
      end
      if (traffic_to_far && link_in_credits > 0 && budget_to_far != 0 && rng.chance(rate_to_far)) begin
        predicted = 12'(session_sent_to_far);
        p = make_payload(1, id_to_far, pattern_index_to_far, predicted);
        id_to_far++;
        pattern_index_to_far++;
        link_in_valid <= 1;
        link_in_data <= p;
        to_far.push(p);
        link_in_credits--;
        link_in_sent++;
        session_sent_to_far++;
        if (budget_to_far > 0) budget_to_far--;
      end else begin
        link_in_valid <= 0;
      end
      if (link_out_valid) begin
        if (out_outstanding <= 0) fail("DUT sent on link_out without a credit");
        out_outstanding--;
        out_owed++;
        delivered_to_dut++;
        if (life_watch) dut_delivered_id[int'(link_out_data[47:16])] = 1;
        if (!to_dut.deliver(link_out_data)) fail(to_dut.last_error);
      end
      if (extra_credit_pulses > 0) begin
        extra_credit_pulses--;
        link_out_credit <= 1;
      end else if (!dut_out_stall && out_owed > 0 && dut_out_credit_limit != 0) begin
        link_out_credit <= 1;
        out_owed--;
        out_outstanding++;
        if (dut_out_credit_limit > 0) dut_out_credit_limit--;
      end else begin
        link_out_credit <= 0;
      end
    end

    // far end and its protocol layer
    if (!far_held) begin
      far.tick();
      if (traffic_to_dut && far.link_in_ready() && budget_to_dut != 0 && rng.chance(rate_to_dut) &&
          (far_outstanding_cap == 0 || far.outstanding() + far.link_in_queue.size() < far_outstanding_cap)) begin
        predicted = seq_add(far.tx_next, far.link_in_queue.size());
        p = make_payload(0, id_to_dut, pattern_index_to_dut, predicted);
        id_to_dut++;
        pattern_index_to_dut++;
        far.link_in_push(p);
        to_dut.push(p);
        if (budget_to_dut > 0) budget_to_dut--;
      end
      if (!far_out_stall) far.out_credits = LINK_CAPACITY;
      while (far.out_queue.size() > 0) begin
        if (!to_far.deliver(far.out_queue.pop_front())) fail(to_far.last_error);
      end
      while (far.dropped_queue.size() > 0) to_dut.mark_droppable(far.dropped_queue.pop_front());
      loss_follow_numbering();
      if (far.protocol_errors > 0) begin
        fail(far.last_protocol_error);
        far.protocol_errors = 0;
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      $finish;
    end
  end

  // RECEIVE LANES: CLOCK, FAR-END TRANSMIT, SKEW, RESET
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    bit clock_bit;
    logic [31:0] lane_data;
    bit [31:0] ring_word [RING_SIZE];
    int ring_position [RING_SIZE];
    flit_t ring_flit [RING_SIZE];      // the far end's flit that starts at this word
    bit ring_first [RING_SIZE];
    int write_index;
    bit auto_reset;
    int auto_count;
    bit script_reset;
    int idle_run;                      // words since the last flit word entered the skew line

    assign rx_clk[i] = clock_bit;
    assign rx_data[32*i +: 32] = test_mode_bit ? test_rx_word[i] : lane_data;
    assign rx_rst_n[i] = !(lane_reset_hold[i] || auto_reset || script_reset);

    initial begin
      clock_bit = 0;
      lane_data = SKIP_WORD;
      auto_reset = 0;
      auto_count = 0;
      script_reset = 0;
      idle_run = 0;
      write_index = 0;
      for (int k = 0; k < RING_SIZE; k++) begin
        ring_word[k] = SKIP_WORD;
        ring_position[k] = 0;
        ring_first[k] = 0;
      end
      wait (clocks_started);
      #(rx_phase[i]);
      forever begin
        #(rx_period[i] / 2.0);
        if ((rx_clock_run[i] && functional_clocks_run) || clock_bit) clock_bit = ~clock_bit;
      end
    end

    always @(posedge clock_bit) begin
      lane_word_t lw;
      int read_index;

      // the word the DUT captures at this edge
      if (rx_rst_n[i]) shadow_word(i, lane_data, $realtime);
      else begin
        shadow_aligner[i].enter_hunt();
        shadow_assembler[i].clear();
        shadow_bad_in_row[i] = 0;
      end
      if (core_rst_n && rx_rst_n[i] && !script_running[i]) begin
        monitor_rx_word(i, lane_data, $realtime);
        loss_watch_word(i, lane_data, $realtime);
      end else begin
        loss_lane_reset(i);
        rx_lane_disturbed[i] = $realtime;
        rx_aligner[i].enter_hunt();
        rx_assembler[i].clear();
      end

      // a script takes over once no flit word of the far end is left in the skew line
      if (script_start[i] && far.current_position[i] == 0 && idle_run > skew_to_dut[i]) begin
        script_start[i] = 0;
        script_running[i] = 1;
        script_step[i] = 0;
      end
      if (script_running[i]) begin
        if (script_word[i].size() == 0) begin
          script_running[i] = 0;
          lane_data <= SKIP_WORD;
        end else begin
          if (script_step[i] == 0 && script_release[i] >= 0) script_reset <= 1;
          if (script_step[i] == script_release[i]) script_reset <= 0;
          if (script_step[i] == script_fast_at[i]) rx_period[i] = core_period / 16.0;
          if (script_step[i] == script_stop_at[i]) rx_clock_run[i] = 0;
          lane_data <= script_word[i].pop_front();
          script_step[i]++;
        end
      end else begin
        // the far end's next word
        if (far_held) begin
          lw.word = far_reset_word;
          lw.in_flit = 0;
          lw.position = 0;
          lw.flit = '0;
        end else begin
          lw = far.transmit_word(i);
          lw = inject_to_dut(i, lw);
          if (lw.in_flit && lw.position == 0) begin
            far_flit_sent(lw.flit);
            life_flit_sent(i, lw.flit);
          end
          if (erase_armed && i == erase_lane && lw.in_flit && lw.flit.ftype == TYPE_DATA) lw = erase_word(lw);
        end
        idle_run = lw.in_flit ? 0 : idle_run + 1;
        ring_word[write_index] = lw.word;
        ring_position[write_index] = lw.position;
        ring_flit[write_index] = lw.flit;
        ring_first[write_index] = lw.in_flit && lw.position == 0;
        read_index = (write_index - skew_to_dut[i] + RING_SIZE) % RING_SIZE;
        write_index = (write_index + 1) % RING_SIZE;
        lane_data <= ring_word[read_index];
        if (ring_first[read_index] && core_rst_n && rx_rst_n[i]) link_start_flit(i, ring_flit[read_index]);

        // lane reset while the target flit is on the pins
        if (auto_count > 0) begin
          auto_count--;
          if (auto_count == 0) auto_reset <= 0;
        end
        if (ring_position[read_index] == RESET_MARK) begin
          auto_reset <= 1;
          auto_count = 17;
          ring_position[read_index] = 0;
        end
      end
    end
  end

  // APB MASTER
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_cycles++;
      if (preset_cycles >= 4 && pready) fail("pready high during presetn");
    end else begin
      preset_cycles = 0;
    end
  end

  // presetn is held inactive by its synchronizer in test mode
  function automatic bit apb_in_reset();
    return !presetn && !test_mode_bit;
  endfunction

  // An access that follows the previous one at once starts its setup phase in the cycle after that
  // one's pready, back to back.
  real apb_end_time = -1.0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            input bit start_now, output bit [31:0] rdata, output bit slave_error,
                            output bit done);
    int waited;
    done = 0;
    rdata = 0;
    slave_error = 0;
    if (!start_now && $realtime != apb_end_time) begin
      if (test_mode_bit) @(posedge scan_clk);
      else @(posedge pclk);
    end
    if (apb_in_reset()) return;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    if (test_mode_bit) @(posedge scan_clk);
    else @(posedge pclk);
    if (apb_in_reset()) begin
      psel = 0;
      return;
    end
    #0.01;
    penable = 1;
    waited = 0;
    forever begin
      if (test_mode_bit) @(posedge scan_clk);
      else @(posedge pclk);
      if (apb_in_reset()) begin
        #0.01;
        psel = 0;
        penable = 0;
        return;
      end
      if (pready) break;
      waited++;
      if (waited > (test_mode_bit ? 200 : 3000)) begin
        fail($sformatf("APB transfer at %h never completed", address));
        psel = 0;
        penable = 0;
        return;
      end
    end
    rdata = prdata;
    slave_error = pslverr;
    done = 1;
    #0.01;
    psel = 0;
    penable = 0;
    apb_end_time = $realtime;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit slave_error;
    bit done;
    apb_access(0, address, 0, 0, value, slave_error, done);
    if (!done) fail($sformatf("APB read of %h did not complete", address));
    if (slave_error) fail($sformatf("APB read of %h gave pslverr", address));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit slave_error;
    bit done;
    apb_access(1, address, value, 0, unused, slave_error, done);
    if (!done) fail($sformatf("APB write of %h did not complete", address));
    if (slave_error) fail($sformatf("APB write of %h gave pslverr", address));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // WAITING
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_delivered(input int timeout, input string what);
    int waited;
    waited = 0;
    while ((to_far.required > 0 || to_dut.required > 0 || budget_to_far > 0 || budget_to_dut > 0) &&
           waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("%s: flits not delivered after %0d cycles (to far end %0d, to DUT %0d pending)", what,
                     timeout, to_far.required, to_dut.required));
      show_state();
    end
  endtask

  task automatic show_state();
    bit [31:0] tx_pointers;
    bit [31:0] rx_pointers;
    bit [31:0] status;
    reg_read(REG_TX_POINTERS, tx_pointers);
    reg_read(REG_RX_POINTERS, rx_pointers);
    reg_read(REG_LINK_STATUS, status);
    note($sformatf("DUT: LINK_STATUS %h, tx_next %0d base %0d, drain %0d highest %0d", status, tx_pointers[11:0],
                   tx_pointers[27:16], rx_pointers[11:0], rx_pointers[27:16]));
    note($sformatf("far end: incarnation %0d, record %0d (known %0d), running %0d, tx_next %0d base %0d peer_highest %0d, drain %0d highest %0d",
                   far.incarnation, far.peer_incarnation, far.peer_known, far.running(), far.tx_next, far.base,
                   far.peer_highest, far.drain, far.highest));
  endtask

  // Both ends running, and the far end still running 150 cycles later: during link start a CONTROL
  // flit with an older lane_open vector can overtake a newer one on a lane with less skew.
  task automatic wait_link_up(input int timeout, input string what);
    int waited;
    int stable;
    bit [31:0] status;
    waited = 0;
    stable = 0;
    while (stable < 150 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
      stable = far.running() ? stable + 1 : 0;
    end
    if (stable < 150) begin
      fail($sformatf("%s: far end not running after %0d cycles (record %0d known %0d, open %b, confirmed %b)", what,
                     timeout, far.peer_incarnation, far.peer_known, far.lane_open_vector(), far.lane_confirmed_vector()));
      return;
    end
    status = 0;
    while (waited < timeout) begin
      reg_read(REG_LINK_STATUS, status);
      if (status[4]) break;
      cycles(50);
      waited += 80;
    end
    if (!status[4]) begin
      fail($sformatf("%s: DUT not running (LINK_STATUS %h)", what, status));
      return;
    end
    // incarnation and record against the far end's, which can differ only while a reset is under way
    if (status[15:8] != 8'((1 << LANES) - 1) || status[23:16] != 8'((1 << LANES) - 1) || !status[28] ||
        status[27:24] != far.incarnation || status[3:0] != far.peer_incarnation ||
        (dut_incarnation_known && status[3:0] != dut_incarnation)) begin
      fail($sformatf("%s: LINK_STATUS %h, far end at incarnation %0d with record %0d, DUT at %0d from its resets",
                     what, status, far.incarnation, far.peer_incarnation, dut_incarnation));
    end
  endtask

  task automatic traffic(input bit to_far_end, input bit to_dut_end, input int rate_ppm);
    traffic_to_far = to_far_end;
    traffic_to_dut = to_dut_end;
    rate_to_far = rate_ppm;
    rate_to_dut = rate_ppm;
    budget_to_far = -1;
    budget_to_dut = -1;
  endtask

  task automatic traffic_stop();
    traffic_to_far = 0;
    traffic_to_dut = 0;
  endtask

  // RESETS
  task automatic dut_core_reset(input int length_cycles);
    #(core_period * (0.05 + 0.9 * setup_rng.below(1000) / 1000.0));
    core_reset_hold = 1;
    session_sent_to_far = 0;
    dut_pair_seen = 0;
    to_far.mark_all_droppable();
    for (int s = 0; s < RING; s++) dut_data_seen[s] = 0;
    repeat (length_cycles) @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * setup_rng.below(1000) / 1000.0));
    core_reset_hold = 0;
  endtask

  // resets > 1 stands for that many core resets in a row of which the DUT hears none. A full reset returns the
  // far end's incarnation to 0. Without gap the DUT must drop nothing more than at the reset before.
  task automatic far_reset(input int length_cycles, input bit [31:0] reset_word, input int resets = 1,
                           input bit full = 0, input bit gap = 1);
    far_reset_word = reset_word;
    far_held = 1;
    if (full) far.full_reset();
    else repeat (resets) far.reset();
    to_dut.mark_all_droppable();
    if (gap) to_far.allow_gap();
    repeat (length_cycles) @(posedge core_clk);
    far.reset_state();
    far_held = 0;
  endtask

  // All resets asserted together, each held for its minimum length. The far end's core reset must outlast the
  // longest flight of the DUT's flits, since the DUT's full reset returns its incarnation to 0.
  task automatic reset_all(input bit far_too);
    fork
      dut_core_reset(64);
      begin
        #(pclk_period * setup_rng.below(100) / 100.0);
        preset_hold = 1;
        repeat (4) @(posedge pclk);
        #(pclk_period * 0.3);
        preset_hold = 0;
        #0.000001;
      end
      begin
        for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 1;
        #(rx_period[0] * 16.5 + core_period);
        for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 0;
      end
      begin
        if (far_too) far_reset(64 + RESET_FLIGHT, 32'h0);
      end
    join
  endtask

  // LANE SCRIPTS
  // An INIT of the far end's present life, its echo mark the DUT's mark as the shadow learned it.
  function automatic bit [223:0] far_life_init(bit [3:0] x, bit [3:0] echo, bit echo_valid);
    bit [31:0] mark;
    if (far.marks_off) return init_pack(x, echo, echo_valid);
    mark = 0;
    if (echo_valid && !shadow.mark_known(mark)) fail("scripted INIT: the DUT's life mark is not known to the shadow");
    return init_pack(x, echo, echo_valid, far.life_mark, mark);
  endfunction

  function automatic void script_flit(int lane, flit_t f, bit bad_crc, int words);
    bit [15:0] crc;
    crc = flit_crc(f) ^ (bad_crc ? 16'h0001 : 16'h0000);
    for (int k = 0; k < words; k++) script_word[lane].push_back(flit_word(f, crc, k));
  endfunction

  function automatic void script_skips(int lane, int count);
    for (int k = 0; k < count; k++) script_word[lane].push_back(SKIP_WORD);
  endfunction

  task automatic scripts_finish(input int timeout, input string what);
    int waited;
    int busy;
    waited = 0;
    do begin
      busy = 0;
      for (int i = 0; i < LANES; i++) busy += script_start[i] || script_running[i];
      if (busy > 0) cycles(1);
      waited++;
    end while (busy > 0 && waited < timeout);
    if (busy > 0) fail($sformatf("%s: %0d lane scripts still running after %0d cycles", what, busy, timeout));
    for (int i = 0; i < LANES; i++) begin
      script_release[i] = -1;
      script_fast_at[i] = -1;
      script_stop_at[i] = -1;
    end
  endtask

  // The word sampled at the first rx_clk edge after rx_rst_n rises is a skip, and flits with a bad CRC
  // follow back to back from the second edge. The skip was sampled before the reset synchronizer
  // released, so the lane must stay in HUNT until the skip after the flits and count none of them. The
  // bench's monitor leaves them out, so the exact LANE_CRC_ERRORS check that follows sees any count.
  task automatic lane_release_skip();
    note("rx_rst_n released with a skip at the first edge and bad flits back to back after it, on every lane");
    for (int i = 0; i < LANES; i++) begin
      script_word[i].delete();
      script_skips(i, 21);
      for (int k = 0; k < 3; k++) script_flit(i, make_flit(TYPE_DATA, 12'(i + LANES * k), rng.payload()), 1, 8);
      script_skips(i, 8);
      script_release[i] = 20;
      script_start[i] = 1;
    end
    scripts_finish(400, "lane release");
    cycles(100);
  endtask

  // Eleven words arrive within one core cycle, an INIT flit of the current session and three words of
  // another, so the eight-entry buffer takes the INIT flit and drops three words. The lane clock then
  // stops while the core side reads the buffer. After it restarts the write side still sees the old
  // read pointer for up to two edges, through its two-flop synchronizer, so up to two more words are
  // dropped: the count is 3 to 5 on every lane.
  task automatic lane_overflow_count();
    real saved_period [LANES];
    int stopped_for [LANES];
    int restarted;
    int waited;
    bit [31:0] value;
    bit [31:0] status;
    note("eleven words within one core cycle on every lane, then the lane clock stopped");
    reg_read(REG_LINK_STATUS, status);
    for (int i = 0; i < LANES; i++) begin
      saved_period[i] = rx_period[i];
      script_word[i].delete();
      script_skips(i, 4);
      script_flit(i, make_flit(TYPE_INIT, 12'd0, far_life_init(status[27:24], status[3:0], 1)), 0, 8);
      script_flit(i, make_flit(TYPE_INIT, 12'd0, far_life_init(status[27:24], status[3:0], 1)), 0, 3);
      script_skips(i, 12);
      script_fast_at[i] = 3;
      script_stop_at[i] = 15;
      script_start[i] = 1;
    end
    // each lane clock restarts 30 cycles after its script stopped it
    for (int i = 0; i < LANES; i++) stopped_for[i] = -1;
    restarted = 0;
    waited = 0;
    while (restarted < LANES && waited < 600) begin
      cycles(1);
      waited++;
      for (int i = 0; i < LANES; i++) begin
        if (stopped_for[i] < 0 && script_running[i] && !rx_clock_run[i]) stopped_for[i] = 0;
        else if (stopped_for[i] >= 0 && stopped_for[i] < 30) stopped_for[i]++;
        else if (stopped_for[i] == 30) begin
          rx_period[i] = saved_period[i];
          rx_clock_run[i] = 1;
          stopped_for[i] = 31;
          restarted++;
        end
      end
    end
    scripts_finish(600, "overflow count");
    cycles(50);
    for (int i = 0; i < LANES; i++) begin
      reg_read(reg_lane(i, 8), value);
      if (value < 3 || value > 5) fail($sformatf("LANE_OVERFLOWS[%0d] reads %0d after 3 to 5 dropped words", i, value));
    end
  endtask

  // REVIEW CASE M1
  // A corrupted skip word in each direction with only 1,500 cycles of traffic behind it. The lane in hunt
  // loses its later numbers, and no later flit on that lane marks them lost (design review case M1). Each
  // receiver's CONTROL then carries bit 112, since its drain waits for a flit that has not arrived, and the
  // sender's replay timer replays base, one number per timeout. The timers are short at both ends, as in the
  // errors run, because the run's length grows with them. At the default timers the reference engine in place
  // of the design took 132,615 cycles after the traffic to deliver everything (seed 1).
  task automatic run_lost_last();
    int lane_a;
    int lane_b;
    longint stop_cycle;
    longint far_replays;
    longint dut_replays;
    watchdog_cycles = 60000;
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, "lost-last start");
    reg_write(REG_CONTROL_PERIOD, 128);
    reg_write(REG_REPLAY_TIMEOUT, 200);
    far.control_period = 128;
    far.replay_timeout = 200;
    // These lanes still come from the traffic generator, as when the case was written. Without bit 112, whether
    // the loss is recovered depends on where the corrupted skip falls on its lane against the end of the traffic,
    // and for seed 1 the lanes from the set-up generator (0 and 6) recover where lanes 4 and 6 do not.
    lane_a = rng.below(LANES);
    lane_b = rng.below(LANES);
    traffic(1, 1, 1000000);
    cycles(200);
    skip_corrupt_to_dut[lane_a] = 1;
    skip_corrupt_to_far[lane_b] = 1;
    cycles(1500);
    traffic_stop();
    stop_cycle = cycle;
    far_replays = far.replays_sent;
    dut_replays = tx_replay_flits;
    note($sformatf("traffic stopped with %0d flits toward the far end and %0d toward the DUT not delivered",
                   to_far.required, to_dut.required));
    wait_delivered(40000, "flits behind a corrupted skip word");
    note($sformatf("after the traffic: %0d REPLAY flits from the DUT, %0d from the far end", tx_replay_flits - dut_replays,
                   far.replays_sent - far_replays));
    $display("FIGURE lost_last_recovery_cycles %0d", cycle - stop_cycle);
  endtask

  // REVIEW CASE M2
  // The far end still sends INIT on lane 0, which it has not seen confirmed, when the DUT is reset with its
  // flit 0 on the lane toward the far end. If the DUT then took that INIT and joined the far end's old session
  // with empty windows, the far end would keep its window: it would deliver the old flit 0, acknowledge number
  // 0 before the DUT has sent it again, and drop the DUT's next flit 0 as a duplicate (design review case M2).
  // The DUT would open only lane 0 in that session, so the far end's flits on the other lanes would be dropped
  // too. The far end's INIT echoes the DUT's old incarnation, so the DUT must keep lane 0 closed.
  longint old_reset_cycle;
  longint old_release_cycle;
  longint old_flit_cycle;              // the far end delivered the DUT's flit 0 from before the reset
  longint adopted_cycle;               // first INIT or CONTROL from the DUT after the reset with a record
  bit [8:0] adopted_pair;
  int far_empties_at_reset;
  int acks_unsent;
  longint first_id;                    // the first flit given to the DUT after the reset

  // A captured CONTROL is judged 32 cycles later, once the DUT's own flits show which session it took.
  task automatic watch_old_session();
    ack_seen_t seen;
    while (ack_watch) begin
      @(posedge core_clk);
      if (old_flit_cycle < 0 && far.drain != 0 && far.empties == far_empties_at_reset) old_flit_cycle = cycle;
      if (adopted_cycle < 0 && cycle > old_release_cycle && dut_pair_sent[8]) begin
        adopted_cycle = cycle;
        adopted_pair = dut_pair_sent;
      end
      while (ack_seen.size() > 0 && cycle - ack_seen[0].cycle >= 32) begin
        seen = ack_seen.pop_front();
        if (!seen.taken || seen.unsent < 0 || {1'b1, seen.incarnation, seen.echo} != dut_pair_sent) continue;
        acks_unsent++;
        if (acks_unsent > 1) continue;
        fail({$sformatf("far-end CONTROL of incarnation %0d to %0d on lane %0d at cycle %0d acknowledges number %0d ",
                        seen.incarnation, seen.echo, seen.lane, seen.cycle, seen.unsent),
              $sformatf("(cum_ack %0d), which the DUT has not sent since its reset; the DUT recorded incarnation %0d ",
                        seen.cum_ack, adopted_pair[7:4]),
              $sformatf("from cycle %0d, and ", adopted_cycle),
              $sformatf("the far end delivered the DUT's flit 0 from before the reset at cycle %0d ", old_flit_cycle),
              $sformatf("(reset asserted at cycle %0d, released at cycle %0d)", old_reset_cycle, old_release_cycle)});
      end
    end
  endtask

  task automatic run_old_session();
    bit [31:0] status;
    bit [31:0] pointers;
    int waited;
    int target;
    longint sent;
    longint far_duplicates;
    int lost;
    bit aligned;
    watchdog_cycles = 20000;
    far.control_period = 64;
    skew_to_far[0] = 64;
    show_settings();
    traffic(0, 0, 0);

    // link start with the DUT's receive lane 0 held in reset, so the far end's lane 0 stays unconfirmed
    lane_reset_hold[0] = 1;
    waited = 0;
    while (waited < 4000 && !(far.peer_known && far.lane_confirmed_vector() == 8'((1 << LANES) - 2))) begin
      cycles(1);
      waited++;
    end
    cycles(150);
    reg_read(REG_LINK_STATUS, status);
    if (!status[4] || status[27:24] != far.incarnation || status[15:8] != 8'((1 << LANES) - 2) || far.lane_confirmed[0]) begin
      fail($sformatf("setup: DUT LINK_STATUS %h, far end at incarnation %0d with lanes confirmed %b", status,
                     far.incarnation, far.lane_confirmed_vector()));
      return;
    end
    note($sformatf("DUT running at incarnation %0d with receive lane 0 closed; far end lanes confirmed %b", status[3:0],
                   far.lane_confirmed_vector()));

    // The DUT's receive lane leaves reset in hunt and takes the far end's INIT only after the far end's
    // next skip on lane 0, which comes every 1016 words. The flit is offered about 85 cycles before the
    // DUT's reset ends, so that this skip arrives some 150 cycles after it.
    target = SKIP_SPACING + skew_to_dut[0] - 240;
    waited = 0;
    while (far.words_since_skip[0] >= target && waited < 1100) begin
      cycles(1);
      waited++;
    end
    while (far.words_since_skip[0] < target && waited < 2200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2200) begin
      fail($sformatf("setup: the far end's lane 0 sent no skip in %0d cycles", waited));
      return;
    end
    sent = tx_data_flits;
    budget_to_far = 1;
    rate_to_far = 1000000;
    traffic_to_far = 1;
    waited = 0;
    while (tx_data_flits == sent && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (!dut_data_seen[0] || far.received[0] || far.drain != 0) begin
      fail($sformatf("setup: flit 0 not on its way to the far end (sent %0d, far end received %0d, drain %0d)",
                     dut_data_seen[0], far.received[0], far.drain));
      return;
    end

    // core reset at its minimum length while flit 0 is on the lane; the far end's receive lanes are held
    // in reset from the DUT's reset words to its first flit word, so it never sees the DUT's INIT(0)
    far_empties_at_reset = far.empties;
    old_flit_cycle = -1;
    adopted_cycle = -1;
    old_release_cycle = 64'h7FFF_FFFF_FFFF;
    acks_unsent = 0;
    ack_seen.delete();
    ack_watch = 1;
    far_lanes_follow_dut_reset = 1;
    first_id = id_to_far;
    fork
      watch_old_session();
    join_none
    old_reset_cycle = cycle;
    dut_pair_sent = 0;
    dut_control_seen = 0;
    dut_control_lanes = 0;
    fork
      dut_core_reset(64);
      begin
        cycles(8);
        lane_reset_hold[0] = 0;
      end
    join
    old_release_cycle = cycle;
    note($sformatf("core reset from cycle %0d to %0d with flit 0 on lane 0 toward the far end", old_reset_cycle,
                   old_release_cycle));

    // the DUT running again and every far-end lane aligned
    aligned = 0;
    status = 0;
    while (cycle - old_release_cycle < 6000) begin
      reg_read(REG_LINK_STATUS, status);
      aligned = 1;
      for (int i = 0; i < LANES; i++) if (far.aligner[i].hunt) aligned = 0;
      if (status[4] && aligned) break;
      cycles(20);
    end
    if (!status[4] || !aligned) begin
      fail($sformatf("link not up again 6000 cycles after the reset (LINK_STATUS %h, far-end lanes aligned %0d)",
                     status, aligned));
      show_state();
    end
    note($sformatf("after the reset: DUT LINK_STATUS %h, far end with record %0d and %0d window clears since the reset",
                   status, far.peer_incarnation, far.empties - far_empties_at_reset));

    // traffic both ways
    far_duplicates = far.duplicates;
    to_far.allow_gap();
    budget_to_far = 400;
    budget_to_dut = 400;
    rate_to_dut = 1000000;
    traffic_to_far = 1;
    traffic_to_dut = 1;
    waited = 0;
    while ((to_far.required > 0 || to_dut.required > 0 || budget_to_far > 0 || budget_to_dut > 0) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    traffic_stop();
    cycles(100);
    ack_watch = 0;
    far_lanes_follow_dut_reset = 0;
    note($sformatf("old flit 0 delivered by the far end at cycle %0d; %0d far-end CONTROL flits acknowledged numbers not sent",
                   old_flit_cycle, acks_unsent));
    reg_read(REG_TX_POINTERS, pointers);
    if (to_far.last_gap > 0) begin
      lost = int'(to_far.last_gap_first[47:16] - 32'(first_id));
      fail({$sformatf("%0d flits given to the DUT after its reset never reached the far end's link_out (numbers %0d ",
                      to_far.last_gap, lost),
            $sformatf("to %0d since the reset); the far end counted %0d duplicates, and the DUT's base passed them ",
                      lost + to_far.last_gap - 1, far.duplicates - far_duplicates),
            $sformatf("(tx_next %0d, base %0d)", pointers[11:0], pointers[27:16])});
    end
    if (to_far.required > 0) begin
      fail($sformatf("%0d flits given to the DUT after its reset still not delivered by the far end after %0d cycles",
                     to_far.required, waited));
    end
    if (to_dut.required > 0) begin
      reg_read(REG_LINK_STATUS, status);
      reg_read(REG_RX_POINTERS, pointers);
      fail({$sformatf("%0d flits from the far end still not delivered by the DUT after %0d cycles: ", to_dut.required,
                      waited),
            $sformatf("the DUT has lanes %b open, the far end has lanes %b confirmed, the DUT's drain is at %0d",
                      status[15:8], far.lane_confirmed_vector(), pointers[11:0])});
    end
  endtask

  // REVIEW CASE M3
  // The drain waits at a lost flit in the middle of its block while the far end withholds its replay, and
  // the flit 2,040 numbers ahead, whose block index is the drain's, arrives bad. The next CONTROL build
  // takes that NAK event for the drain's own block (design review case M3), so the late flit is named only
  // once the drain has reached its block. It must still be replayed and delivered. The far end's window ends
  // 7 numbers after it, so no later flit on its lane shows the loss, and the far end's replay timer stays
  // stopped since its newest flit has arrived.
  task automatic run_late_block();
    bit [31:0] pointers;
    int first;
    int drain_flit;
    int late_flit;
    int late_lane;
    int waited;
    longint naks;
    longint delivered_start;
    real release_time;
    real reach_time;
    watchdog_cycles = 30000;
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, "late-block start");
    reg_read(REG_RX_POINTERS, pointers);
    delivered_start = delivered_to_dut;

    // the drain flit at number 40 of its block, at least 64 numbers after the first flit sent
    first = int'(seq_add(far.tx_next, far.link_in_queue.size()));
    drain_flit = int'(seq_add(12'(first), 64 + (40 - (first + 64) % 64 + 64) % 64));
    late_flit = int'(seq_add(12'(drain_flit), WINDOW - 8));
    late_lane = late_flit % LANES;
    if (late_flit / 64 % 32 != drain_flit / 64 % 32) begin
      fail($sformatf("flits %0d and %0d are in blocks of different index", drain_flit, late_flit));
    end
    note($sformatf("flit %0d lost with its replay withheld, then flit %0d on lane %0d bad", drain_flit, late_flit,
                   late_lane));
    clear_injection();
    far.replay_withheld = drain_flit;
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = drain_flit;
    traffic(0, 1, 1000000);
    budget_to_dut = seq_diff(12'(drain_flit), 12'(first)) + WINDOW;
    waited = 0;
    while (target_to_dut_type >= 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (target_to_dut_type >= 0) begin
      fail($sformatf("flit %0d never reached the injector", drain_flit));
      far.replay_withheld = -1;
      return;
    end
    cycles(skew_to_dut[drain_flit % LANES] + 40);

    // the late flit, timed at the DUT's pins
    probe_seq = late_flit;
    probe_lane = late_lane;
    probe_bad_time = -1;
    probe_nak_time = -1;
    probe_control_time = -1;
    probe_replay_time = -1;
    probe_active = 1;
    watch_replay_seq = late_flit;
    watch_replay_time = -1;
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = late_flit;
    waited = 0;
    while (probe_bad_time < 0 && waited < 6000) begin
      cycles(1);
      waited++;
    end
    if (probe_bad_time < 0) begin
      fail($sformatf("no bad copy of flit %0d at the DUT", late_flit));
      far.replay_withheld = -1;
      probe_active = 0;
      return;
    end
    naks = tx_nak_flits;
    waited = 0;
    while (tx_nak_flits == naks && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (tx_nak_flits == naks) fail($sformatf("no NAK from the DUT within 1000 cycles of the bad flit %0d", late_flit));
    else note($sformatf("first NAK after the bad flit: block from %0d, flit %0d %s", dut_nak_base, late_flit,
                        (probe_nak_time < 0) ? "not named" : "named"));

    // the drain flit's replay, then the drain runs up to the late flit
    far.replay_withheld = -1;
    release_time = $realtime;
    reach_time = -1;
    waited = 0;
    while (watch_replay_time < 0 && waited < 8000) begin
      cycles(1);
      waited++;
      if (reach_time < 0 && delivered_to_dut - delivered_start >= seq_diff(12'(late_flit), pointers[11:0])) begin
        reach_time = $realtime;
      end
    end
    probe_active = 0;
    watch_replay_seq = -1;
    if (watch_replay_time < 0) begin
      fail($sformatf("flit %0d not replayed within %0d cycles of the drain flit's release", late_flit, waited));
    end else begin
      note({$sformatf("flit %0d, cycles after its bad copy: drain flit's replay released at %0d, ", late_flit,
                      cycles_between(probe_bad_time, release_time)),
            $sformatf("drain at the flit at %0d, its REPLAY at %0d",
                      (reach_time < 0) ? -1 : cycles_between(probe_bad_time, reach_time),
                      cycles_between(probe_bad_time, watch_replay_time))});
      $display("FIGURE late_flit_replay_cycles %0d", cycles_between(probe_bad_time, watch_replay_time));
      if (reach_time >= 0) begin
        $display("FIGURE late_flit_wait_at_drain_cycles %0d", cycles_between(reach_time, watch_replay_time));
      end
    end
    wait_delivered(6000, "flits up to the late flit");
    if (delivered_to_dut - delivered_start <= seq_diff(12'(late_flit), pointers[11:0])) begin
      fail($sformatf("flit %0d not delivered", late_flit));
    end
  endtask

  // CORE RESET WHOSE INIT FLITS THE FAR END MISSES
  // The DUT's receive lane is held in reset from a full reset on, so the DUT opens every other lane and runs
  // while the far end keeps that lane unconfirmed and sends INIT on it. After about 3,000 cycles of DATA
  // toward the far end the DUT's core is reset, and every INIT flit it sends arrives bad at the far end until
  // the DUT has taken an INIT of the far end and its own INIT payload changes. The lane leaves reset 60 cycles
  // after the core. Every flit given to either link in must then be delivered once and in order, and the link
  // must run again. An end that joins the far end's old session with empty windows fails here (design review,
  // case M2).
  task automatic missed_init_case(input int lane, input int reset_cycles, input int run_cycles);
    bit [31:0] status;
    bit [7:0] all_lanes;
    bit [7:0] other_lanes;
    int waited;
    longint far_start;
    longint reset_cycle;
    longint release_cycle;
    longint recovered_cycle;
    all_lanes = 8'((1 << LANES) - 1);
    other_lanes = all_lanes & ~(8'd1 << lane);
    note($sformatf("receive lane %0d held in reset, core reset of %0d cycles after %0d cycles of DATA", lane,
                   reset_cycles, run_cycles));

    // full reset of the DUT and core reset of the far end, both longer than the longest flight
    traffic_stop();
    lane_reset_hold[lane] = 1;
    fork
      dut_core_reset(200);
      far_reset(200, SKIP_WORD);
      begin
        cycles(4);
        preset_hold = 1;
        repeat (8) @(posedge pclk);
        preset_hold = 0;
      end
    join
    to_far.gap_allowance = 0;

    // the DUT runs on every lane but one, the far end has that lane unconfirmed
    reset_cycle = cycle;
    status = 0;
    while (cycle - reset_cycle < 6000) begin
      cycles(50);
      reg_read(REG_LINK_STATUS, status);
      if (status[4] && status[15:8] == other_lanes && far.lane_open_vector() == all_lanes &&
          far.lane_confirmed_vector() == other_lanes) break;
    end
    if (!(status[4] && status[15:8] == other_lanes && far.lane_confirmed_vector() == other_lanes) || far.running()) begin
      fail($sformatf("setup: DUT LINK_STATUS %h, far end lanes open %b and confirmed %b (lane %0d held)", status,
                     far.lane_open_vector(), far.lane_confirmed_vector(), lane));
      show_state();
      lane_reset_hold[lane] = 0;
      return;
    end

    // DATA toward the far end, then the core reset
    far_start = to_far.delivered;
    traffic(1, 1, 1000000);
    cycles(run_cycles);
    if (to_far.delivered - far_start < run_cycles * LANES / 16) begin
      fail($sformatf("setup: the far end delivered %0d flits in %0d cycles", to_far.delivered - far_start, run_cycles));
    end
    init_burst_known = 0;
    init_burst_flits = 0;
    init_burst_armed = 1;
    reset_cycle = cycle;
    dut_core_reset(reset_cycles);
    release_cycle = cycle;
    cycles(60);
    lane_reset_hold[lane] = 0;

    // both ends running on every lane
    recovered_cycle = -1;
    while (cycle - release_cycle < 8000) begin
      reg_read(REG_LINK_STATUS, status);
      if (status[4] && status[15:8] == all_lanes && status[23:16] == all_lanes && far.running() &&
          far.lane_open_vector() == all_lanes) begin
        recovered_cycle = cycle;
        break;
      end
      cycles(20);
    end
    if (recovered_cycle < 0) begin
      fail($sformatf("link not running %0d cycles after the core reset: DUT LINK_STATUS %h, far end lanes open %b and confirmed %b",
                     cycle - release_cycle, status, far.lane_open_vector(), far.lane_confirmed_vector()));
      show_state();
    end else begin
      note($sformatf("link running %0d cycles after the core reset, %0d INIT flits of the DUT corrupted",
                     recovered_cycle - release_cycle, init_burst_flits));
    end
    if (!init_burst_known || init_burst_flits == 0) fail("setup: no INIT flit of the DUT reached the far end after the reset");

    // traffic on, then every flit delivered
    cycles(600);
    traffic_stop();
    waited = 0;
    while ((to_far.required > 0 || to_dut.required > 0) && waited < 8000) begin
      cycles(1);
      waited++;
    end
    init_burst_armed = 0;
    if (to_far.required > 0) begin
      fail($sformatf("%0d flits given to the DUT's link_in after its reset (cycle %0d to %0d) not delivered by the far end",
                     to_far.required, reset_cycle, release_cycle));
    end
    if (to_dut.required > 0) begin
      fail($sformatf("%0d flits given to the far end's link_in not delivered by the DUT", to_dut.required));
    end
    if (to_far.required > 0 || to_dut.required > 0) show_state();
  endtask

  task automatic run_missed_init();
    watchdog_cycles = 80000;
    show_settings();
    traffic(0, 0, 0);
    missed_init_case(0, 64, 3000);
    missed_init_case(LANES - 1, 104, 3000);
    for (int k = 0; k < 2; k++) begin
      missed_init_case(setup_rng.below(LANES), setup_rng.range(64, 104), setup_rng.range(2800, 3200));
    end
  endtask

  // LOSS MARKS AND LOST NUMBERS
  // Each run starts on a fresh link, so the far end numbers from 0 and the numbers below are absolute. Both
  // ends' timers are stopped while a run watches, so that only the stimulus makes CONTROL and REPLAY flits.
  bit [31:0] marks_saved_registers [3];
  int marks_saved_far [3];

  task automatic marks_start(input string what, input int ack_step);
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, what);
    clear_injection();
    if (far.tx_next != 0 || delivered_to_dut != 0) begin
      fail($sformatf("%s: far end at %0d and %0d flits delivered, not a fresh link", what, far.tx_next,
                     delivered_to_dut));
    end
    reg_read(REG_ACK_STEP, marks_saved_registers[0]);
    reg_read(REG_REPLAY_TIMEOUT, marks_saved_registers[1]);
    reg_read(REG_CONTROL_PERIOD, marks_saved_registers[2]);
    marks_saved_far = '{far.control_period, far.replay_timeout, far.hold_depth};
    if (ack_step > 0) reg_write(REG_ACK_STEP, 32'(ack_step));
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    reg_write(REG_CONTROL_PERIOD, 32'hFFFF);
    far.control_period = 65535;
    far.replay_timeout = 65535;
  endtask

  task automatic marks_finish(input int timeout, input string what);
    mark_watch = 0;
    mark_allowed.delete();
    control_log_on = 0;
    control_log.delete();
    probe_active = 0;
    clear_injection();
    far.replay_withheld = -1;
    for (int i = 0; i < LANES; i++) far.data_paused[i] = 0;
    far.control_period = marks_saved_far[0];
    far.replay_timeout = marks_saved_far[1];
    far.hold_depth = marks_saved_far[2];
    reg_write(REG_ACK_STEP, marks_saved_registers[0]);
    reg_write(REG_REPLAY_TIMEOUT, marks_saved_registers[1]);
    reg_write(REG_CONTROL_PERIOD, marks_saved_registers[2]);
    wait_delivered(timeout, what);
    traffic_stop();
  endtask

  function automatic void probe_number(bit [11:0] s);
    probe_seq = int'(s);
    probe_lane = int'(s) % LANES;
    probe_bad_time = -1;
    probe_nak_time = -1;
    probe_control_time = -1;
    probe_replay_time = -1;
    probe_active = 1;
  endfunction

  // delivered flits count the DUT's drain pointer on a fresh link
  task automatic wait_drain_at(input bit [11:0] s, input int timeout, input string what);
    int waited;
    waited = 0;
    while (12'(delivered_to_dut) != s && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (12'(delivered_to_dut) != s) begin
      fail($sformatf("%s: the DUT's drain is at %0d after %0d cycles, not at %0d", what, 12'(delivered_to_dut),
                     timeout, s));
    end
  endtask

  task automatic wait_good_copy(input bit [11:0] s, input real since, input int timeout, input string what);
    int waited;
    waited = 0;
    while (rx_good_time[s] <= since && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (rx_good_time[s] <= since) fail($sformatf("%s: no good copy of %0d at the DUT within %0d cycles", what, s, timeout));
  endtask

  task automatic wait_probe_bad(input int timeout, input string what);
    int waited;
    waited = 0;
    while (probe_bad_time < 0 && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (probe_bad_time < 0) fail($sformatf("%s: no bad copy of %0d at the DUT within %0d cycles", what, probe_seq, timeout));
  endtask

  task automatic wait_probe_nak(input int timeout, input string what);
    int waited;
    waited = 0;
    while (probe_nak_time < 0 && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (probe_nak_time < 0) fail($sformatf("%s: no DUT CONTROL named %0d within %0d cycles", what, probe_seq, timeout));
  endtask

  task automatic wait_numbered(input bit [11:0] s, input int timeout, input string what);
    int waited;
    waited = 0;
    while (far.tx_next != s && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (far.tx_next != s) fail($sformatf("%s: far end numbered up to %0d, not %0d", what, far.tx_next, s));
  endtask

  function automatic string logged_controls(real after, int limit);
    string text;
    int count;
    text = "";
    count = 0;
    foreach (control_log[k]) begin
      if (control_log[k].first_time <= after || count >= limit) continue;
      text = {text, $sformatf(" nak_base %0d bitmap %h cum_ack %0d at %0d cycles;", control_log[k].c.nak_base,
                              control_log[k].c.nak_map, control_log[k].c.cum_ack,
                              cycles_between(after, control_log[k].first_time))};
      count++;
    end
    return (count == 0) ? " none" : text;
  endfunction

  // WINDOW TOP
  // The DUT's drain waits at 1982, since every REPLAY of 1982 arrives bad, while the far end fills its window up
  // to 4029 = 1982 + 2047. DATA 4029 then arrives bad on a quiet link, with its lane's next_new at 4029, and a
  // CONTROL must name it within the NAK turnaround of 14 cycles. Its block 3968 lies 2048 numbers after the
  // drain's block 1920 and has the same block index.
  task automatic run_window_top();
    bit [11:0] held;
    bit [11:0] top;
    bit [31:0] pointers;
    longint flits;
    int quiet;
    int waited;
    int turnaround;
    held = 12'd1982;
    top = seq_add(held, WINDOW - 1);
    watchdog_cycles = 40000;
    // every drained flit is acknowledged, so that the far end's base follows the drain to 1982
    marks_start("window top start", 1);
    note($sformatf("DATA %0d and every REPLAY of it bad, the far end filling its window up to %0d", held, top));
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = held;
    replays_corrupted_to_dut = int'(held);
    traffic(0, 1, 1000000);
    budget_to_dut = int'(top);
    wait_numbered(top, 8000, "window top");

    // quiet: no CONTROL or REPLAY from either end for 300 cycles
    quiet = 0;
    waited = 0;
    flits = tx_control_flits + tx_replay_flits + far.replays_sent + far.controls_sent;
    while (quiet < 300 && waited < 4000) begin
      cycles(1);
      waited++;
      quiet++;
      if (tx_control_flits + tx_replay_flits + far.replays_sent + far.controls_sent != flits) begin
        flits = tx_control_flits + tx_replay_flits + far.replays_sent + far.controls_sent;
        quiet = 0;
      end
    end
    reg_read(REG_RX_POINTERS, pointers);
    if (quiet < 300 || pointers[11:0] != held || pointers[27:16] != seq_add(top, -1) || far.base != held) begin
      fail($sformatf("window top: set-up not reached (quiet for %0d cycles, DUT drain %0d highest %0d, far base %0d)",
                     quiet, pointers[11:0], pointers[27:16], far.base));
    end

    note($sformatf("DATA %0d bad on lane %0d", top, top % LANES));
    probe_number(top);
    control_log.delete();
    control_log_on = 1;
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = top;
    budget_to_dut = 1;
    wait_probe_bad(1000, "window top");
    if (probe_bad_time >= 0) begin
      while (probe_nak_time < 0 && cycles_between(probe_bad_time, $realtime) < 600) cycles(1);
      turnaround = (probe_nak_time < 0) ? -1 : cycles_between(probe_bad_time, probe_nak_time);
      $display("FIGURE window_top_nak_cycles %0d", turnaround);
      if (turnaround < 0 || turnaround > 14) begin
        fail({$sformatf("DATA %0d arrived bad with the drain at %0d and was %s; DUT CONTROL flits after it:", top, held,
                        (turnaround < 0) ? "not named in 600 cycles" :
                        $sformatf("named after %0d cycles, limit 14", turnaround)),
              logged_controls(probe_bad_time, 6)});
      end else begin
        note($sformatf("DATA %0d named %0d cycles after its bad copy", top, turnaround));
      end
    end
    marks_finish(10000, "window top end");
  endtask

  // SKIP MARKS
  // DATA 1080 (lane 0, number 56 of block 1024) arrives bad and is NAKed while the far end withholds its replay,
  // then DATA 1088, the first of block 1088, arrives good. Only block 1024 holds a skipped number. Then lanes 0
  // and 1 fall behind the drain: the far end holds their DATA flits from 1200 and 1201 and brings 1200 to 1217 in
  // as REPLAY flits, so the drain passes both lanes' next_new. A bad REPLAY on lane 0, and later DATA 1232 on lane
  // 0, which skips only numbers behind the drain, must mark no block, and no CONTROL may name a number of the top
  // of the window, where neither lane has sent anything.
  task automatic run_skip_marks();
    bit [11:0] lost;
    bit [11:0] next;
    bit [11:0] lag;
    bit [31:0] pointers;
    real since;
    int replays [6];
    bit named;
    watchdog_cycles = 40000;
    lost = 12'd1080;
    next = 12'd1088;
    lag = 12'd1200;
    marks_start("skip marks start", 0);

    note($sformatf("DATA %0d bad with its replay withheld, then DATA %0d good", lost, next));
    far.replay_withheld = lost;
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = lost;
    probe_number(lost);
    control_log.delete();
    control_log_on = 1;
    traffic(0, 1, 1000000);
    budget_to_dut = int'(lost) + 1;
    wait_probe_nak(3000, "skip marks");
    mark_allowed = '{12'(lost & 12'hFC0)};
    mark_watch = 1;
    since = $realtime;
    budget_to_dut = seq_diff(next, lost);
    wait_good_copy(next, since, 2000, "skip marks");
    cycles(200);
    reg_read(REG_RX_POINTERS, pointers);
    if (pointers[11:0] != lost) fail($sformatf("skip marks: the DUT's drain is at %0d, not at %0d", pointers[11:0], lost));
    named = 0;
    foreach (control_log[k]) begin
      if (control_log[k].first_time > rx_good_time[next] && control_log[k].c.nak_base == {lost[11:6], 6'd0} &&
          control_log[k].c.nak_map[lost[5:0]]) named = 1;
    end
    if (!named) fail($sformatf("DATA %0d skipped the lost %0d, and no DUT CONTROL named %0d after it", next, lost, lost));
    mark_watch = 0;
    mark_allowed.delete();
    far.replay_withheld = -1;
    budget_to_dut = seq_diff(lag, next) - 1;
    wait_drain_at(lag, 4000, "skip marks");

    note($sformatf("DATA of lanes 0 and 1 held from %0d, REPLAY flits %0d to %0d, then a bad REPLAY of %0d", lag,
                   lag, seq_add(lag, 17), seq_add(lag, 24)));
    far.data_paused[0] = 1;
    far.data_paused[1] = 1;
    budget_to_dut = 26;
    wait_numbered(seq_add(lag, 26), 500, "skip marks");
    replays = '{0, 8, 16, 1, 9, 17};
    foreach (replays[k]) begin
      if (!far.force_replay(seq_add(lag, replays[k]))) fail($sformatf("skip marks: %0d not in the far end's window",
                                                                     seq_add(lag, replays[k])));
    end
    wait_drain_at(seq_add(lag, 24), 2000, "skip marks");
    mark_watch = 1;
    probe_number(seq_add(lag, 24));
    target_to_dut_type = TYPE_REPLAY;
    target_to_dut_seq = seq_add(lag, 24);
    void'(far.force_replay(seq_add(lag, 24)));
    wait_probe_bad(1000, "skip marks");
    cycles(200);

    note($sformatf("REPLAY of %0d good, then DATA of lane 0 up to %0d", seq_add(lag, 24), seq_add(lag, 32)));
    void'(far.force_replay(seq_add(lag, 24)));
    wait_drain_at(seq_add(lag, 25), 1000, "skip marks");
    far.data_paused[0] = 0;
    since = $realtime;
    budget_to_dut = 7;
    wait_good_copy(seq_add(lag, 32), since, 1000, "skip marks");
    cycles(200);
    mark_watch = 0;
    note($sformatf("skip marks: %0d DUT CONTROL flits watched", mark_watch_controls));
    marks_finish(6000, "skip marks end");
  endtask

  // LOST RANGE
  // DATA 1072 (lane 0) arrives bad and is NAKed, and its REPLAY is drained. The far end then holds lane 0's DATA
  // flits and sends 1080 and 1088 as REPLAY flits, so the drain moves to 1096 while lane 0's next_new stays at
  // 1072. The far end fills its window on the other lanes, and DATA 3073 (lane 1, block 3072) arrives bad. The
  // CONTROL that names 3073 must name nothing else: lane 0 has sent no DATA after 1072, and the numbers of lane
  // 0 in block 3072, such as 3128, are held at the far end.
  task automatic run_lost_range();
    bit [11:0] first;
    bit [11:0] loss;
    bit named;
    watchdog_cycles = 40000;
    first = 12'd1072;
    loss = 12'd3073;
    marks_start("lost range start", 1);

    note($sformatf("DATA %0d bad, NAKed and replayed", first));
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = first;
    probe_number(first);
    traffic(0, 1, 1000000);
    budget_to_dut = int'(first) + 1;
    wait_probe_nak(3000, "lost range");
    wait_drain_at(seq_add(first, 1), 3000, "lost range");

    note($sformatf("DATA of lane 0 held from %0d, REPLAY flits %0d and %0d, then DATA %0d bad", seq_add(first, 8),
                   seq_add(first, 8), seq_add(first, 16), loss));
    far.data_paused[0] = 1;
    far.hold_depth = WINDOW;
    budget_to_dut = 24;
    wait_numbered(seq_add(first, 25), 500, "lost range");
    if (!far.force_replay(seq_add(first, 8)) || !far.force_replay(seq_add(first, 16))) begin
      fail("lost range: REPLAY flits outside the far end's window");
    end
    wait_drain_at(seq_add(first, 24), 2000, "lost range");
    probe_number(loss);
    control_log.delete();
    control_log_on = 1;
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = loss;
    budget_to_dut = seq_diff(loss, far.tx_next) + 8;
    wait_probe_nak(6000, "lost range");
    named = 0;
    foreach (control_log[k]) begin
      if (control_log[k].first_time < probe_bad_time || control_log[k].c.nak_base != {loss[11:6], 6'd0}) continue;
      if (!control_log[k].c.nak_map[loss[5:0]]) continue;
      named = 1;
      for (int b = 0; b < 64; b++) begin
        if (control_log[k].c.nak_map[b] && b != int'(loss[5:0])) begin
          fail($sformatf("DUT CONTROL that names %0d (cum_ack %0d) also names %0d, which is not lost", loss,
                         control_log[k].c.cum_ack, seq_add(control_log[k].c.nak_base, b)));
        end
      end
      break;
    end
    if (probe_nak_time >= 0 && !named) fail($sformatf("lost range: the CONTROL naming %0d is not in the log", loss));
    marks_finish(10000, "lost range end");
  endtask

  // SESSIONS AFTER A RESET OF ONE END
  // One end is reset in mid-traffic while the other runs on, and the link must come up again in a new session
  // with every flit given after it delivered once and in order. The incarnation watch holds the DUT to the INIT
  // rules, and it may RESTART at most once for each far-end reset. INIT_DROPS counts the DUT's unacknowledged
  // flits, at least those the far end never delivered and at most 700 more, acknowledged late.
  task automatic far_reset_in_traffic(input bit full, input string what);
    bit [3:0] record;
    int restarts;
    bit [31:0] drops;
    record = far.incarnation;
    restarts = dut_restarts;
    reg_write(REG_INIT_DROPS, 0);
    to_far.last_gap = 0;
    note($sformatf("%s: far end at incarnation %0d, DUT at %0d", what, far.incarnation, dut_incarnation));
    far_reset(full ? 66 : 64, 32'h0, 1, full);
    wait_link_up(6000, what);
    expect_progress(300, what);
    reg_read(REG_INIT_DROPS, drops);
    note($sformatf("%s: far end at incarnation %0d, DUT at %0d, INIT_DROPS %0d, flits lost toward the far end %0d",
                   what, far.incarnation, dut_incarnation, drops, to_far.last_gap));
    if (drops == 0 || drops < to_far.last_gap || drops > to_far.last_gap + 700) begin
      fail($sformatf("%s: INIT_DROPS %0d after a far-end reset in mid-traffic that lost %0d flits", what, drops,
                     to_far.last_gap));
    end
    if (dut_restarts > restarts + 1) begin
      fail($sformatf("%s: far end from incarnation %0d to %0d, DUT RESTART %0d times", what, record,
                     far.incarnation, dut_restarts - restarts));
    end
  endtask

  // case 1, the far end reset
  task automatic run_far_full();
    watchdog_cycles = 30000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "far full reset start");
    cycles(1000);
    far_reset_in_traffic(1, "far-end full reset at record 0");
    traffic_stop();
    wait_delivered(8000, "far full reset end");
  endtask

  task automatic run_far_cores();
    int counts [3] = '{1, 2, 4};
    watchdog_cycles = 80000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "far core resets start");
    cycles(600);
    foreach (counts[k]) begin
      for (int r = 0; r < counts[k]; r++) begin
        far_reset_in_traffic(0, $sformatf("far-end core reset %0d of %0d", r + 1, counts[k]));
        cycles(300);
      end
      far_reset_in_traffic(1, $sformatf("far-end full reset after %0d core resets", counts[k]));
      cycles(300);
    end
    traffic_stop();
    wait_delivered(8000, "far core resets end");
  endtask

  // presetn, core_rst_n and every rx_rst_n together, released in any order within 20 core cycles
  task automatic dut_full_reset(input int length_cycles);
    // Asserted clear of the clock edge, where the shadow expects exactly two steps of the life mark.
    #(core_period * 0.3);
    session_sent_to_far = 0;
    dut_pair_seen = 0;
    to_far.mark_all_droppable();
    for (int s = 0; s < RING; s++) dut_data_seen[s] = 0;
    core_reset_hold = 1;
    preset_hold = 1;
    for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 1;
    repeat (length_cycles) @(posedge core_clk);
    fork
      begin
        #(core_period * setup_rng.below(2000) / 100.0);
        core_reset_hold = 0;
      end
      begin
        #(core_period * setup_rng.below(2000) / 100.0);
        preset_hold = 0;
      end
      begin
        #(core_period * setup_rng.below(2000) / 100.0);
        for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 0;
      end
    join
  endtask

  // case 1, the DUT reset. The DUT's first INIT, unheard, carries a new life mark and makes the far end RENEW
  // at any record. The DUT then takes the far end's heard INIT by rule 1 and RESTARTs, and the far end must
  // RENEW once more for the DUT's next incarnation. Without the marks the first INIT at record 0 matches the
  // record and makes the far end RESTART instead.
  task automatic dut_full_reset_in_traffic(input string what);
    bit [3:0] record;
    int restarts;
    int renewals;
    int block_restarts;
    longint drops;
    record = far.peer_incarnation;
    restarts = far.restarts;
    renewals = far.renewals;
    block_restarts = dut_restarts;
    drops = far.init_drops;
    note($sformatf("%s: DUT at incarnation %0d, far end at %0d with record %0d", what, dut_incarnation,
                   far.incarnation, record));
    dut_full_reset(66);
    wait_link_up(6000, what);
    expect_progress(300, what);
    note($sformatf("%s: far end at incarnation %0d with record %0d, %0d flits dropped", what, far.incarnation,
                   far.peer_incarnation, far.init_drops - drops));
    if (far.marks_off && record == 0 && (far.restarts != restarts + 1 || far.renewals != renewals + 1)) begin
      fail($sformatf("%s: far end with record 0 made %0d RESTART and %0d RENEW, expected one of each", what,
                     far.restarts - restarts, far.renewals - renewals));
    end
    if ((!far.marks_off || record != 0) && (far.restarts != restarts || far.renewals != renewals + 2)) begin
      fail($sformatf("%s: far end with record %0d made %0d RESTART and %0d RENEW, expected two RENEW", what,
                     record, far.restarts - restarts, far.renewals - renewals));
    end
    if (dut_restarts != block_restarts + 1) begin
      fail($sformatf("%s: DUT made %0d RESTART after its full reset, expected one", what, dut_restarts - block_restarts));
    end
    if (far.init_drops == drops) fail($sformatf("%s: the far end dropped no flit in mid-traffic", what));
  endtask

  task automatic run_block_full();
    watchdog_cycles = 60000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "DUT full reset start");
    cycles(1000);
    dut_full_reset_in_traffic($sformatf("DUT full reset at incarnation %0d", dut_incarnation));
    note("DUT core resets up to incarnation 0");
    while (dut_incarnation != 4'd0) begin
      dut_core_reset(64);
      wait_record(0, $sformatf("DUT incarnation %0d", dut_incarnation));
    end
    wait_link_up(6000, "DUT at incarnation 0");
    cycles(1000);
    dut_full_reset_in_traffic("DUT full reset at incarnation 0");
    traffic_stop();
    wait_delivered(8000, "DUT full reset end");
  endtask

  // case 2: every rx_rst_n of the DUT held, so its lanes stay open and confirmed, while the far end takes eight
  // core resets at the minimum length, 300 to 600 cycles apart; the DUT must take the far end's eighth
  // incarnation once its lanes are released
  task automatic run_lanes_held();
    bit [31:0] drops;
    watchdog_cycles = 40000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "held lanes start");
    cycles(800);
    reg_write(REG_INIT_DROPS, 0);
    to_far.last_gap = 0;
    note("every DUT receive lane held in reset, eight far-end core resets");
    for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 1;
    for (int k = 0; k < 8; k++) begin
      far_reset(64, 32'h0, 1, 0, k == 0);
      cycles(setup_rng.range(300, 600));
    end
    note($sformatf("DUT receive lanes released, far end at incarnation %0d", far.incarnation));
    for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 0;
    wait_link_up(8000, "held lanes released");
    expect_progress(300, "held lanes released");
    reg_read(REG_INIT_DROPS, drops);
    note($sformatf("held lanes: INIT_DROPS %0d, flits lost toward the far end %0d", drops, to_far.last_gap));
    if (drops == 0 || drops < to_far.last_gap || drops > to_far.last_gap + 700) begin
      fail($sformatf("held lanes: INIT_DROPS %0d, flits lost toward the far end %0d", drops, to_far.last_gap));
    end
    traffic_stop();
    wait_delivered(8000, "held lanes end");
  endtask

  // LIFE MARK
  // An end's full reset while flits of both its lives are in flight, over lanes of 360 cycles' flight, longer than
  // the settle time, with lane 1 and up 36 cycles behind lane 0 in both directions. Both ends start from a full
  // reset, the end that stays up one flight ahead, so that the other records its INIT(0) by rule 2 and it restarts
  // by rule 1 on the answer. The other end restarts by rule 1 on its INIT(1, echo 0) and sends INIT(1, echo 1).
  // Once that INIT has been taken by rule 8, the other end takes a full reset at its minimum length, released two
  // cycles before the first INIT(1, echo 1) reaches its lane 0, while lanes 1 and up still carry INIT(1, echo 0)
  // for its earlier life. The 36 cycles put the flit boundaries of those lanes half a flit after lane 0's, so the
  // new life meets the new INIT first. Case 1 resets the DUT, case 2 the far end.
  function automatic void life_flit_sent(int lane, flit_t f);
    if (!life_watch || life_switch_sent[lane] >= 0) return;
    if (f.ftype == TYPE_INIT && f.payload[8:0] == {1'b1, 4'd1, 4'd1}) life_switch_sent[lane] = int'(cycle);
  endfunction

  // Until a flit sent after the reset can reach the end that took it, that end may neither RESTART nor open a
  // receive lane, since only a flit of its earlier life can have been heard. Every number that the far end takes
  // as acknowledged must have been delivered at the DUT's link_out.
  task automatic watch_life_mark();
    bit [11:0] s;
    bit [223:0] p;
    bit [8:0] first_pair;
    bit lanes_seen;
    longint watched;
    watched = 0;
    while (life_watch) begin
      @(posedge core_clk);
      while (far.acked_numbers.size() > 0) begin
        s = far.acked_numbers.pop_front();
        p = far.acked_payloads.pop_front();
        if (!dut_delivered_id.exists(int'(p[47:16]))) begin
          fail($sformatf("far end at incarnation %0d with record %0d took an acknowledgement of its number %0d, whose flit (id %0d) the DUT has not delivered",
                         far.incarnation, far.peer_incarnation, s, p[47:16]));
        end
      end
      if (life_reach_cycle == 0) continue;
      if (watched != life_reach_cycle) begin
        watched = life_reach_cycle;
        first_pair = 0;
        lanes_seen = 0;
      end
      if (cycle >= life_reach_cycle) continue;
      if (life_far_case) begin
        if (far.restarts != 0) begin
          fail($sformatf("far end RESTART at cycle %0d, %0d cycles after its full reset, to incarnation %0d: no DUT flit sent after the reset reaches it before cycle %0d, so it took an INIT of its earlier life as heard",
                         cycle, cycle - life_release_cycle, far.incarnation, life_reach_cycle));
          life_reach_cycle = cycle;
          watched = cycle;
        end else if (!lanes_seen && far.lane_open_vector() != 0) begin
          lanes_seen = 1;
          fail($sformatf("far end opened receive lanes %b at cycle %0d, %0d cycles after its full reset and before cycle %0d, when a DUT flit that heard its new life can first arrive",
                         far.lane_open_vector(), cycle, cycle - life_release_cycle, life_reach_cycle));
        end
        continue;
      end
      if (!core_rst_n) continue;
      if (first_pair == 0 && dut_pair_sent[8]) begin
        first_pair = dut_pair_sent;
        note($sformatf("DUT's first record after its full reset: incarnation %0d with record %0d", first_pair[3:0],
                       first_pair[7:4]));
      end
      if (dut_restarts != life_restarts) begin
        fail($sformatf("DUT RESTART at cycle %0d, %0d cycles after its full reset, to incarnation %0d: no far-end flit sent after the reset reaches it before cycle %0d, so it took an INIT of its earlier life as heard",
                       cycle, cycle - life_release_cycle, dut_shown_incarnation, life_reach_cycle));
        life_restarts = dut_restarts;
      end
      if (!lanes_seen && dut_control_seen && dut_control_lanes != 0) begin
        lanes_seen = 1;
        fail($sformatf("DUT CONTROL at cycle %0d shows receive lanes %b open, %0d cycles after its full reset and before cycle %0d, when a far-end flit that heard its new life can first arrive",
                       cycle, dut_control_lanes, cycle - life_release_cycle, life_reach_cycle));
      end
    end
  endtask

  // presetn with core_rst_n, the receive lanes left running so that they keep their framing
  task automatic life_block_reset(input int length_cycles);
    #(core_period * 0.3);
    session_sent_to_far = 0;
    dut_pair_seen = 0;
    dut_pair_sent = 0;
    to_far.mark_all_droppable();
    for (int s = 0; s < RING; s++) dut_data_seen[s] = 0;
    core_reset_hold = 1;
    preset_hold = 1;
    repeat (length_cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_hold = 0;
    preset_hold = 0;
  endtask

  // The far end's full reset with its lanes framed throughout, as the DUT's are.
  task automatic life_far_reset(input int length_cycles);
    bit hunt [LANES];
    int position [LANES];
    for (int i = 0; i < LANES; i++) begin
      hunt[i] = far.aligner[i].hunt;
      position[i] = far.aligner[i].position;
    end
    far_reset_word = SKIP_WORD;
    far_held = 1;
    far.full_reset();
    for (int i = 0; i < LANES; i++) begin
      far.aligner[i].hunt = hunt[i];
      far.aligner[i].position = position[i];
    end
    far_keeps_framing = 1;
    to_dut.mark_all_droppable();
    repeat (length_cycles) @(posedge core_clk);
    for (int i = 0; i < LANES; i++) begin
      hunt[i] = far.aligner[i].hunt;
      position[i] = far.aligner[i].position;
    end
    far.reset_state();
    for (int i = 0; i < LANES; i++) begin
      far.aligner[i].hunt = hunt[i];
      far.aligner[i].position = position[i];
    end
    far_keeps_framing = 0;
    far_held = 0;
  endtask

  task automatic wait_life(input bit done, input longint since, input int timeout, input string what,
                           inout bit failed);
    if (failed) return;
    if (!done && cycle - since >= timeout) begin
      fail($sformatf("lifemark setup: %s not within %0d cycles", what, timeout));
      show_state();
      failed = 1;
    end
  endtask

  task automatic life_case(input bit far_resets);
    localparam int FLIGHT = 360;
    localparam int LEAD = 2;
    string who;
    longint start;
    longint arrival;
    longint switch_sent;
    bit failed;
    failed = 0;
    who = far_resets ? "far end" : "DUT";
    for (int i = 0; i < LANES; i++) begin
      life_switch_sent[i] = -1;
      life_tx_switch[i] = -1;
    end
    life_reach_cycle = 0;
    life_far_case = far_resets;
    traffic(1, 1, 300000);

    // both ends from a full reset, the end that stays up released one flight earlier
    if (far_resets) begin
      fork
        life_block_reset(FLIGHT + 120);
        life_far_reset(2 * FLIGHT + 160);
      join
    end else begin
      fork
        life_far_reset(FLIGHT + 120);
        life_block_reset(2 * FLIGHT + 160);
      join
    end
    note($sformatf("case %0d, the %s's full reset: far end's life mark %h, both ends released", int'(far_resets) + 1,
                   who, far.life_mark));

    // steps 1 to 3: each end's RESTART by rule 1, and the INIT(1, echo 1) taken by rule 8
    start = cycle;
    while (!(far.restarts > 0 && far.incarnation == 4'd1) && cycle - start < 4 * FLIGHT) cycles(1);
    wait_life(far.restarts > 0 && far.incarnation == 4'd1, start, 4 * FLIGHT, "far-end RESTART by rule 1", failed);
    start = cycle;
    while (!failed && !(dut_incarnation_known && dut_incarnation == 4'd1) && cycle - start < 4 * FLIGHT) cycles(1);
    wait_life(dut_incarnation_known && dut_incarnation == 4'd1, start, 4 * FLIGHT, "DUT RESTART by rule 1", failed);
    start = cycle;
    if (far_resets) begin
      while (!failed && life_tx_switch[0] < 0 && cycle - start < 4 * FLIGHT) cycles(1);
      wait_life(life_tx_switch[0] >= 0, start, 4 * FLIGHT, "DUT's INIT(1, echo 1) on lane 0", failed);
      switch_sent = life_tx_switch[0];
      arrival = switch_sent + skew_to_far[0];
    end else begin
      while (!failed && !(far.renewals > 0 && far.peer_incarnation == 4'd1) && cycle - start < 4 * FLIGHT) cycles(1);
      wait_life(far.renewals > 0 && far.peer_incarnation == 4'd1, start, 4 * FLIGHT,
                "far end's RENEW on the DUT's INIT(1, echo 1)", failed);
      start = cycle;
      while (!failed && life_switch_sent[0] < 0 && cycle - start < 100) cycles(1);
      wait_life(life_switch_sent[0] >= 0, start, 100, "far end's INIT(1, echo 1) on lane 0", failed);
      switch_sent = life_switch_sent[0];
      arrival = switch_sent + skew_to_dut[0];
    end
    if (failed) return;
    note($sformatf("INIT(1, echo 1) taken by rule 8; the answer left lane 0 at cycle %0d", switch_sent));

    // step 4: the full reset, released as the new INIT reaches lane 0
    if (cycle + 70 > arrival - LEAD) begin
      fail($sformatf("lifemark setup: cycle %0d leaves no room for the reset before cycle %0d", cycle, arrival));
      return;
    end
    cycles(int'(arrival - LEAD - 66 - cycle));
    if (far_resets) life_far_reset(66);
    else life_block_reset(66);
    life_release_cycle = cycle;
    life_restarts = dut_restarts;
    life_reach_cycle = cycle + skew_to_far[0] + skew_to_dut[0];
    note($sformatf("%s's full reset released at cycle %0d; the INIT(1, echo 1) reaches its lane 0 at cycle %0d", who,
                   cycle, arrival));

    // steps 5 to 7 and the link running again
    wait_link_up(12000, $sformatf("after the %s's full reset with flits of both lives in flight", who));
    expect_progress(300, $sformatf("after the %s's full reset with flits of both lives in flight", who));
    cycles(3000);
    traffic_stop();
    wait_delivered(8000, $sformatf("after the %s's full reset with flits of both lives in flight", who));
    if (far.acks_beyond > 0) begin
      fail($sformatf("far end took %0d CONTROL flits that acknowledge numbers it has not sent in its session, the last with cum_ack %0d",
                     far.acks_beyond, far.last_ack_beyond));
    end
    note($sformatf("far end made %0d RESTART and %0d RENEW, dropped %0d flits; DUT made %0d RESTART", far.restarts,
                   far.renewals, far.init_drops, dut_restarts));
    life_reach_cycle = 0;
  endtask

  // +life_case=1 or 2 runs one case alone
  task automatic run_life_mark();
    localparam int LAG = 36;
    int only;
    if (!$value$plusargs("life_case=%d", only)) only = 0;
    watchdog_cycles = 80000;
    for (int i = 0; i < LANES; i++) begin
      skew_to_dut[i] = 360 + ((i == 0) ? 0 : LAG);
      skew_to_far[i] = 360 + ((i == 0) ? 0 : LAG);
    end
    show_settings();
    far.ack_log = 1;
    life_watch = 1;
    fork
      watch_life_mark();
    join_none
    if (only != 2) life_case(0);
    if (only != 1) life_case(1);
    life_watch = 0;
    far.ack_log = 0;
  endtask

  // LIFE MARK STEPS
  // The DUT's mark at each of its core resets and at a RESTART. The DUT takes a full reset while the far end is
  // held, so that the shadow learns the mark from INIT flits that no rule has acted on, and an earlier miss cannot
  // leave the watch off for the steps. Each step is also checked on the last INIT the DUT sent.
  task automatic mark_step_check(input bit [31:0] expected, input longint inits_before, input string what);
    bit [31:0] learned;
    if (tx_init_flits == inits_before) begin
      fail($sformatf("%s: no DUT INIT flit", what));
    end else if (dut_mark_sent != expected) begin
      fail($sformatf("%s: DUT INIT carries life mark %h, expected %h", what, dut_mark_sent, expected));
    end
    if (!shadow.mark_known(learned)) fail($sformatf("%s: the shadow holds no single life mark of the DUT", what));
  endtask

  task automatic run_mark_steps();
    bit [31:0] earlier_mark;
    bit [31:0] first_mark;
    bit [31:0] mark;
    longint inits;
    int restarts;
    int waited;
    watchdog_cycles = 30000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "mark steps start");
    cycles(300);
    traffic_stop();
    wait_delivered(8000, "before the DUT's full reset");

    // full reset and two core resets with the far end held
    note("DUT full reset and two core resets with the far end held");
    restarts = dut_restarts;
    earlier_mark = dut_mark_sent;
    fork
      far_reset(1300, SKIP_WORD);
      begin
        inits = tx_init_flits;
        dut_full_reset(66);
        waited = 0;
        while ((tx_init_flits == inits || !shadow.mark_known(mark)) && waited < 300) begin
          cycles(1);
          waited++;
        end
        mark_step_check(earlier_mark + 32'd2, inits, "full reset with the far end held");
        first_mark = dut_mark_sent;
        cycles(100);
        note($sformatf("mark steps: DUT life mark %h after its full reset", first_mark));
        for (int k = 1; k <= 2; k++) begin
          inits = tx_init_flits;
          dut_core_reset(64);
          cycles(200);
          mark_step_check(first_mark + 32'(k), inits, $sformatf("core reset %0d with the far end held", k));
        end
      end
    join

    // the far end's heard INIT makes the DUT RESTART by rule 1
    inits = tx_init_flits;
    wait_link_up(6000, "far end released");
    if (dut_restarts != restarts + 1) begin
      fail($sformatf("mark steps: DUT made %0d RESTART, expected one", dut_restarts - restarts));
    end
    mark_step_check(first_mark + 32'd3, inits, "RESTART by rule 1");

    // a core reset in mid-traffic
    traffic(1, 1, 1000000);
    cycles(500);
    inits = tx_init_flits;
    dut_core_reset(64);
    wait_link_up(6000, "core reset in mid-traffic");
    expect_progress(300, "core reset in mid-traffic");
    mark_step_check(first_mark + 32'd4, inits, "core reset in mid-traffic");
    traffic_stop();
    wait_delivered(8000, "mark steps end");
  endtask

  // NEXT_NEW BEHIND THE DRAIN
  // Full rate both ways, CONTROL_PERIOD 40 at the DUT and a replay timeout of 48 at the far end. Every DATA flit
  // of one lane from 1781 (1537 at LANES 7) is erased on the fiber for 2,100 numbers, so the lane's next_new
  // stays there while REPLAY flits carry the drain over 2,048 numbers past it. No CONTROL may name a number
  // that no DATA flit skipped. The far end's link_in stops while 40 flits are outstanding, so that no DATA
  // flit of the lane after the erased ones reaches the DUT before the drain has run 2,048 numbers past next_new.
  task automatic run_lane_behind();
    watchdog_cycles = 120000;
    show_settings();
    erase_first = (LANES == 7) ? 12'd1537 : 12'd1781;
    erase_count = 2100;
    erase_lane = int'(erase_first) % LANES;
    traffic(0, 0, 1000000);
    wait_link_up(4000, "lane behind start");
    reg_write(REG_CONTROL_PERIOD, 40);
    far.replay_timeout = 48;
    skip_watch = 1;
    erase_armed = 1;
    note($sformatf("DATA of lane %0d erased from %0d for %0d numbers", erase_lane, erase_first, erase_count));
    traffic(1, 1, 1000000);
    far_outstanding_cap = 40;
    budget_to_dut = int'(erase_first) + erase_count + 400;
    budget_to_far = budget_to_dut;
    wait_delivered(100000, "lane behind");
    far_outstanding_cap = 0;
    note($sformatf("lane behind: %0d DATA flits erased, %0d named numbers judged, far end at %0d", erased_flits,
                   skip_watch_numbers, far.tx_next));
    if (erased_flits < erase_count / LANES - 1) fail($sformatf("lane behind: only %0d DATA flits erased", erased_flits));
    skip_watch = 0;
    traffic_stop();
  endtask

  // TEST MODE
  // Every domain runs on scan_clk with the functional clocks stopped and every reset pin asserted, which
  // the reset synchronizers must hold inactive. One bad flit on each lane must be counted, and the APB
  // slave must answer.
  task automatic check_test_mode();
    bit [31:0] crc_start [LANES];
    bit [31:0] value;
    flit_t f [LANES];
    bit [15:0] crc [LANES];
    note("test mode: every domain on scan_clk, functional clocks stopped, every reset pin asserted");
    functional_clocks_run = 0;
    #(pclk_period);
    test_mode_bit = 1;
    core_reset_hold = 1;
    preset_hold = 1;
    for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 1;
    scan_clock_run = 1;
    repeat (4) @(posedge scan_clk);
    for (int i = 0; i < LANES; i++) reg_read(reg_lane(i, 0), crc_start[i]);
    for (int i = 0; i < LANES; i++) begin
      f[i] = make_flit(TYPE_DATA, 12'(i), rng.payload());
      crc[i] = flit_crc(f[i]) ^ 16'h0001;
    end
    for (int k = 0; k < 12; k++) begin
      @(negedge scan_clk);
      for (int i = 0; i < LANES; i++) test_rx_word[i] = (k >= 2 && k < 10) ? flit_word(f[i], crc[i], k - 2) : SKIP_WORD;
    end
    repeat (10) @(posedge scan_clk);
    for (int i = 0; i < LANES; i++) begin
      reg_read(reg_lane(i, 0), value);
      if (value != crc_start[i] + 1) fail($sformatf("test mode: LANE_CRC_ERRORS[%0d] went from %0d to %0d for one bad flit", i,
                                                 crc_start[i], value));
    end
    scan_clock_run = 0;
  endtask

  // SETTINGS
  task automatic pick_clocks();
    for (int i = 0; i < LANES; i++) begin
      rx_ppm[i] = rng.range(-100, 100);
      rx_phase[i] = core_period * rng.below(1000) / 1000.0;
      rx_clock_run[i] = 1;
    end
    rx_ppm[rng.below(LANES)] = -100;
    rx_ppm[rng.below(LANES)] = 100;
    for (int i = 0; i < LANES; i++) begin
      // 1.5 GHz +/- 100 ppm; the core clock's period is the 1.5 GHz reference
      rx_period[i] = core_period * (1.0 + rx_ppm[i] * 1.0e-6);
    end
  endtask

  task automatic pick_skews(input int max_skew, input bit spread);
    for (int i = 0; i < LANES; i++) begin
      skew_to_far[i] = spread ? rng.range(0, max_skew) : 0;
      skew_to_dut[i] = spread ? rng.range(0, max_skew) : 0;
    end
    if (max_skew > 0) begin
      skew_to_far[rng.below(LANES)] = max_skew;
      skew_to_dut[rng.below(LANES)] = max_skew;
      if (spread) begin
        skew_to_far[rng.below(LANES)] = 0;
        skew_to_dut[rng.below(LANES)] = 0;
      end
    end
  endtask

  function automatic void show_settings();
    string s;
    s = "";
    for (int i = 0; i < LANES; i++) s = {s, $sformatf(" %0d/%0d/%0d", rx_ppm[i], skew_to_far[i], skew_to_dut[i])};
    note($sformatf("lane ppm/skew to far end/skew to DUT:%s", s));
  endfunction

  task automatic clear_injection();
    rate_to_dut_data = 0;
    rate_to_dut_replay = 0;
    rate_to_dut_control = 0;
    rate_to_far_data = 0;
    rate_to_far_replay = 0;
    rate_to_far_control = 0;
    target_to_dut_type = -1;
    target_to_far_type = -1;
    target_to_dut_nak = 0;
    target_to_far_nak = 0;
    target_to_dut_seq = -1;
    target_to_far_seq = -1;
    replays_corrupted_to_dut = -1;
    lane_reset_on_target_to_dut = 0;
    lane_reset_on_target_to_far = 0;
    data_only_errors = 0;
    for (int i = 0; i < LANES; i++) begin
      skip_corrupt_to_dut[i] = 0;
      skip_corrupt_to_far[i] = 0;
    end
  endtask

  // CYCLE COUNTS BETWEEN PIN EVENTS
  // From the edge that captures the last word at rx_data to the edge that loads the first word into
  // the tx_data register, rounded up to whole core cycles.
  function automatic int cycles_between(real from_time, real to_time);
    real span;
    int whole;
    span = (to_time - from_time) / core_period;
    whole = int'($floor(span + 0.999));
    return whole;
  endfunction

  function automatic int due_at_dut();
    bit [11:0] s;
    if (to_dut.pending() == 0) return -1;
    s = far.base;
    for (int k = 0; k < far.outstanding(); k++) begin
      if (far.retry_store[s[10:0]] == to_dut.expected[0]) return int'(s);
      s = seq_add(s, 1);
    end
    return -1;
  endfunction

  task automatic wait_condition_far_full(input int timeout);
    int waited;
    waited = 0;
    while (far.outstanding() < WINDOW && waited < timeout) begin
      @(posedge core_clk);
      waited++;
      if (far.outstanding() > WINDOW) fail("far end numbered past its window");
    end
    if (far.outstanding() != WINDOW) fail($sformatf("far-end send window not full (%0d)", far.outstanding()));
  endtask

  // WORKLOAD: full rate both ways, skew and ppm offsets
  task automatic run_workload();
    int window;
    longint far_start;
    longint dut_start;
    longint far_count;
    longint dut_count;
    longint far_replays;
    longint dut_replays;
    real rate;
    watchdog_cycles = 60000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "workload start");
    cycles(500);
    window = 6144;
    far_start = to_far.delivered;
    dut_start = to_dut.delivered;
    far_replays = far.replays_sent;
    dut_replays = tx_replay_flits;
    cycles(window);
    far_count = to_far.delivered - far_start;
    dut_count = to_dut.delivered - dut_start;
    rate = ((far_count < dut_count) ? far_count : dut_count) / real'(window);
    note($sformatf("DATA flits per cycle: %0.4f toward the far end, %0.4f toward the DUT", far_count / real'(window),
                   dut_count / real'(window)));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE flits_per_cycle %0.4f", rate);
    if (far.replays_sent != far_replays || tx_replay_flits != dut_replays) fail("REPLAY flits in an error-free workload");
    reg_expect(REG_REPLAY_COUNT, 0, "workload");
    reg_expect(REG_DUP_COUNT, 0, "workload");
    reg_expect(REG_ERROR_STATUS, 0, "workload");
    for (int i = 0; i < LANES; i++) begin
      reg_expect(reg_lane(i, 0), 0, "workload CRC errors");
      reg_expect(reg_lane(i, 4), 0, "workload realignments");
      reg_expect(reg_lane(i, 8), 0, "workload overflows");
    end
    traffic_stop();
    wait_delivered(8000, "workload drain");
  endtask

  // LATENCY: NAK turnaround and replay start, uncontended
  task automatic run_latency();
    int nak_max;
    int replay_max;
    int n;
    int waited;
    watchdog_cycles = 40000;
    show_settings();
    traffic(0, 0, 1000000);
    wait_link_up(4000, "latency start");
    if (closed_lane_error) begin
      note($sformatf("bad INIT on a closed far-end lane: %0d of %0d lanes hit", closed_lane_hits, LANES));
      if (closed_lane_hits != LANES) fail($sformatf("closed lane error: %0d of %0d far-end lanes took a bad INIT", closed_lane_hits, LANES));
      for (int i = 0; i < LANES; i++) begin
        if (far.crc_errors[i] == 0) fail($sformatf("closed lane error: far-end lane %0d counted no bad flit", i));
      end
    end
    reg_write(REG_CONTROL_PERIOD, 32'hFFFF);
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF);
    far.control_period = 65535;
    far.replay_timeout = 65535;
    cycles(200);

    // a bad DATA flit from the far end on each lane in turn
    nak_max = 0;
    for (int k = 0; k < LANES; k++) begin
      probe_seq = int'(seq_add(far.tx_next, far.link_in_queue.size()));
      probe_lane = probe_seq % LANES;
      probe_bad_time = -1;
      probe_nak_time = -1;
      probe_control_time = -1;
      probe_replay_time = -1;
      probe_active = 1;
      target_to_dut_type = TYPE_DATA;
      target_to_dut_seq = probe_seq;
      budget_to_dut = 1;
      traffic_to_dut = 1;
      waited = 0;
      while (probe_nak_time < 0 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (probe_nak_time < 0 || probe_bad_time < 0) begin
        fail($sformatf("no NAK for the bad flit %0d on lane %0d", probe_seq, probe_lane));
      end else begin
        n = cycles_between(probe_bad_time, probe_nak_time);
        note($sformatf("NAK turnaround, flit %0d on lane %0d: %0d cycles", probe_seq, probe_lane, n));
        if (n > nak_max) nak_max = n;
      end
      wait_delivered(3000, "NAK probe");
      probe_active = 0;
      traffic_to_dut = 0;
      cycles(100);
    end

    // a bad DATA flit from the DUT, NAKed by the far end
    replay_max = 0;
    for (int k = 0; k < LANES; k++) begin
      probe_seq = -1;
      probe_lane = -1;
      probe_bad_time = -1;
      probe_nak_time = -1;
      probe_control_time = -1;
      probe_replay_time = -1;
      probe_active = 1;
      target_to_far_type = TYPE_DATA;
      target_to_far_seq = -1;
      budget_to_far = 1;
      traffic_to_far = 1;
      waited = 0;
      while (probe_replay_time < 0 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (probe_replay_time < 0 || probe_control_time < 0) begin
        fail($sformatf("no REPLAY of %0d after the far end's NAK", probe_seq));
      end else begin
        n = cycles_between(probe_control_time, probe_replay_time);
        note($sformatf("replay start, flit %0d on lane %0d: %0d cycles", probe_seq, probe_seq % LANES, n));
        if (n > replay_max) replay_max = n;
      end
      wait_delivered(3000, "replay probe");
      probe_active = 0;
      traffic_to_far = 0;
      cycles(100);
    end

    $display("FIGURE nak_turnaround_cycles %0d", nak_max);
    $display("FIGURE replay_start_cycles %0d", replay_max);
    if (nak_max > 14) fail($sformatf("NAK turnaround %0d cycles, limit 14", nak_max));
    if (replay_max > 18) fail($sformatf("replay start %0d cycles, limit 18", replay_max));
    reg_expect(REG_NAK_COUNT, 32'(tx_nak_flits), "NAK CONTROL flits seen at tx_data");
    reg_expect(REG_REPLAY_COUNT, 32'(tx_replay_flits), "REPLAY flits seen at tx_data");
    late_nak_at_picker();
  endtask

  // ERRORS: CRC errors of every flit type, skip-valued words, hunt, idle noise, lost newest flit
  task automatic r3_case(input bit toward_dut, input int kind);
    int burst;
    int last;
    int waited;
    burst = 24;
    clear_injection();
    if (toward_dut) begin
      last = int'(seq_add(far.tx_next, far.link_in_queue.size() + burst - 1));
      target_to_dut_type = TYPE_DATA;
      target_to_dut_seq = last;
      if (kind == 1) begin
        target_to_far_type = TYPE_CONTROL;
        target_to_far_nak = 1;
      end
      if (kind == 3) lane_reset_on_target_to_dut = 1;
      budget_to_dut = burst;
      traffic_to_dut = 1;
    end else begin
      last = int'(seq_add(12'(session_sent_to_far), burst - 1));
      target_to_far_type = TYPE_DATA;
      target_to_far_seq = last;
      if (kind == 1) begin
        target_to_dut_type = TYPE_CONTROL;
        target_to_dut_nak = 1;
      end
      if (kind == 3) lane_reset_on_target_to_far = 1;
      budget_to_far = burst;
      traffic_to_far = 1;
    end
    if (kind == 2) begin
      waited = 0;
      while ((toward_dut ? target_to_dut_type : target_to_far_type) >= 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (toward_dut) begin
        target_to_dut_type = TYPE_REPLAY;
        target_to_dut_seq = last;
      end else begin
        target_to_far_type = TYPE_REPLAY;
        target_to_far_seq = last;
      end
    end
    wait_delivered(6000, $sformatf("newest flit %0d %s, case %0d", last, toward_dut ? "toward the DUT" :
                                   "toward the far end", kind));
    if ((toward_dut ? target_to_dut_type : target_to_far_type) >= 0) begin
      fail($sformatf("case %0d: the injection target was never seen", kind));
    end
    traffic_stop();
    clear_injection();
    cycles(100);
  endtask

  // A bad flit at number 52 of its block, on lane 4, with flits behind it, and the first NAK that names it
  // lost. The next NAK comes when lane 4's next flit shows the gap, and by then the lane's next number has
  // left the block, so the number must be found in the middle of the lane's lost range.
  task automatic lost_nak_mid_burst();
    int first;
    int offset;
    int target;
    clear_injection();
    first = int'(seq_add(far.tx_next, far.link_in_queue.size()));
    offset = (52 - first % 64 + 64) % 64;
    target = int'(seq_add(12'(first), offset));
    target_to_dut_type = TYPE_DATA;
    target_to_dut_seq = target;
    target_to_far_type = TYPE_CONTROL;
    target_to_far_nak = 1;
    budget_to_dut = offset + 4 * LANES;
    traffic_to_dut = 1;
    wait_delivered(4000, $sformatf("flit %0d in mid-burst, its first NAK lost", target));
    if (target_to_dut_type >= 0 || target_to_far_type >= 0) fail("mid-burst loss: an injection target was never seen");
    traffic_stop();
    clear_injection();
    cycles(150);
  endtask

  task automatic run_errors();
    longint bad_base [LANES];
    longint replay_base;
    longint nak_base_count;
    longint far_replays;
    longint dut_replays;
    bit [31:0] value;
    bit [31:0] realign_base [LANES];
    int lane_a;
    int lane_b;
    longint judged_base;
    watchdog_cycles = 160000;
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, "errors start");
    for (int i = 0; i < LANES; i++) bad_base[i] = rx_bad_flits[i];
    replay_base = tx_replay_flits;
    nak_base_count = tx_nak_flits;

    // random CRC errors on DATA, REPLAY and CONTROL flits, with skip-valued payload words and CRC fields
    payload_mode = 1;
    rate_to_dut_data = 5000;
    rate_to_dut_replay = 150000;
    rate_to_dut_control = 150000;
    rate_to_far_data = 5000;
    rate_to_far_replay = 150000;
    rate_to_far_control = 150000;
    traffic(1, 1, 1000000);
    cycles(1500);
    clear_injection();
    traffic_stop();
    wait_delivered(10000, "random CRC errors");
    payload_mode = 0;
    cycles(300);
    note($sformatf("corrupted flits: %0d toward the DUT, %0d toward the far end; REPLAY flits: %0d from the DUT",
                   injected_to_dut_bad.sum(), injected_to_far_bad.sum(), tx_replay_flits - replay_base));
    for (int i = 0; i < LANES; i++) reg_expect(reg_lane(i, 0), 32'(rx_bad_flits[i] - bad_base[i]), "LANE_CRC_ERRORS");
    reg_expect(REG_REPLAY_COUNT, 32'(tx_replay_flits - replay_base), "REPLAY_COUNT against REPLAY flits at tx_data");
    reg_expect(REG_NAK_COUNT, 32'(tx_nak_flits - nak_base_count), "NAK_COUNT against NAK CONTROL flits at tx_data");
    if (tx_skip_ones_flits == 0 || rx_skip_ones_flits == 0 || tx_crc_ones_flits == 0 || rx_crc_ones_flits == 0) begin
      fail($sformatf("skip-valued flits not seen (%0d %0d %0d %0d)", tx_skip_ones_flits, rx_skip_ones_flits,
                     tx_crc_ones_flits, rx_crc_ones_flits));
    end

    // a corrupted skip word at full rate: four bad flits, hunt, realignment
    note("a corrupted skip word at full rate");
    lane_a = setup_rng.below(LANES);
    lane_b = setup_rng.below(LANES);
    for (int i = 0; i < LANES; i++) reg_read(reg_lane(i, 4), realign_base[i]);
    far_replays = far.realigns[lane_b];
    judged_base = nak_complete_numbers;
    traffic(1, 1, 1000000);
    cycles(200);
    skip_corrupt_to_dut[lane_a] = 1;
    skip_corrupt_to_far[lane_b] = 1;
    cycles(3000);
    traffic_stop();
    wait_delivered(12000, "corrupted skip word");
    reg_read(reg_lane(lane_a, 4), value);
    if (value == realign_base[lane_a]) fail($sformatf("lane %0d did not enter hunt after a corrupted skip word", lane_a));
    if (far.realigns[lane_b] == far_replays) fail("far end did not realign after a corrupted skip word");
    // the lane in HUNT loses whole NAK blocks, and the CONTROL flits after its realignment must name them
    note($sformatf("lane %0d in hunt: %0d lost numbers judged in the DUT's CONTROL flits", lane_a,
                   nak_complete_numbers - judged_base));
    if (nak_complete_numbers == judged_base) fail("no number lost on the lane in hunt was judged for NAK completeness");
    for (int i = 0; i < LANES; i++) begin
      if (i != lane_a) reg_expect(reg_lane(i, 4), realign_base[i], "LANE_REALIGNS of an undisturbed lane");
    end

    // noise on idle lanes, then traffic with no false loss
    note("noise on idle lanes");
    cycles(1200);
    far_replays = far.replays_sent;
    dut_replays = tx_replay_flits;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < LANES; i++) begin
        skip_corrupt_to_dut[i] = 1;
        skip_corrupt_to_far[i] = 1;
      end
      cycles(200);
    end
    cycles(400);
    traffic(1, 1, 300000);
    cycles(800);
    traffic_stop();
    wait_delivered(6000, "idle-lane noise");
    if (far.replays_sent - far_replays > LANES || tx_replay_flits - dut_replays > LANES) begin
      fail($sformatf("idle-lane noise led to %0d and %0d REPLAY flits", far.replays_sent - far_replays,
                     tx_replay_flits - dut_replays));
    end
    cycles(500);

    // the newest flit lost: corrupted, its NAK lost, its REPLAY lost, a lane reset while on the lane
    note("the newest flit lost, four ways in each direction");
    // short timers at both ends, since these cases end on the replay timer or the periodic CONTROL
    reg_write(REG_CONTROL_PERIOD, 128);
    reg_write(REG_REPLAY_TIMEOUT, 200);
    far.control_period = 128;
    far.replay_timeout = 200;
    for (int kind = 0; kind < 4; kind++) begin
      r3_case(1, kind);
      r3_case(0, kind);
    end
    lost_nak_mid_burst();
  endtask

  // STALL: credit stalls until the send window is full, wrap, maximum skew on one lane
  // 64 numbers that the far end has all received beyond its drain block
  function automatic bit whole_block_received(bit [11:0] start);
    return seq_diff(start, far.drain) >= 64 && seq_diff(start, far.drain) + 63 <= seq_diff(far.highest, far.drain);
  endfunction

  // The first preferred block that the far end has received whole, else the received block nearest its
  // drain. Where the window lies depends on the lane skews and the start state, so the preferred blocks
  // are not always in it. The blocks from taken_a and taken_b are passed over (-1: none).
  function automatic int received_block(int preferred [$], int taken_a, int taken_b);
    bit [11:0] start;
    foreach (preferred[k]) begin
      for (int upper = 0; upper < 2; upper++) begin
        start = 12'(2048 * upper + 64 * preferred[k]);
        if (int'(start) != taken_a && int'(start) != taken_b && whole_block_received(start)) return int'(start);
      end
    end
    start = {far.drain[11:6], 6'd0};
    for (int k = 0; k < RING / 64; k++) begin
      start = seq_add(start, 64);
      if (int'(start) != taken_a && int'(start) != taken_b && whole_block_received(start)) return int'(start);
    end
    return -1;
  endfunction

  // Lane 0 carries the newest number N, and eight cycles later a REPLAY of N - 8, which the far end held
  // back until then. With the drain stalled the highest received number must stay N.
  task automatic highest_after_older(input int trials);
    int count;
    int waited;
    bit [11:0] newest;
    flit_t older;
    flit_t latest;
    bit [31:0] value;
    for (int t = 0; t < trials; t++) begin
      far.data_paused[0] = 1;
      count = (LANES - int'(far.tx_next) % LANES) % LANES + LANES + 1;
      newest = seq_add(far.tx_next, count - 1);
      budget_to_dut = count;
      rate_to_dut = 1000000;
      traffic_to_dut = 1;
      waited = 0;
      while ((budget_to_dut > 0 || far.link_in_queue.size() > 0 || far.data_hold[0].size() < 2) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      traffic_to_dut = 0;
      if (far.data_hold[0].size() != 2 || far.data_hold[0][1].seq != newest) begin
        fail($sformatf("far lane 0 holds %0d flits, expected %0d and %0d", far.data_hold[0].size(), newest - LANES, newest));
        far.data_paused[0] = 0;
        return;
      end
      older = far.data_hold[0].pop_front();
      latest = far.data_hold[0].pop_front();
      far.data_hold[0].push_back(latest);
      far.data_hold[0].push_back(make_flit(TYPE_REPLAY, older.seq, older.payload));
      far.data_paused[0] = 0;
      cycles(skew_to_dut[0] + 60);
      reg_read(REG_RX_POINTERS, value);
      if (value[27:16] != newest) begin
        fail($sformatf("RX_POINTERS %h: highest is not %0d after an older number arrived behind it on its lane", value,
                       newest));
      end
    end
    budget_to_dut = -1;
  endtask

  // CONTROL flits on every lane at once, one lane two cycles late so that it waits behind the others, each
  // NAKing one number of its own. The lowest lane of the first cycle is served at once and every other lane
  // from its held flit, so lane 0 is checked as a held flit only when it is the late one.
  task automatic controls_on_every_lane(input bit [11:0] base, input int late_lane, input int first_offset,
                                        ref int naked [RING]);
    int waited;
    int queued;
    int latest;
    bit [11:0] number [LANES];
    waited = 0;
    do begin
      queued = far.link_in_queue.size();
      for (int i = 0; i < LANES; i++) queued += far.data_hold[i].size();
      if (queued > 0) cycles(1);
      waited++;
    end while (queued > 0 && waited < 500);
    latest = 0;
    for (int i = 0; i < LANES; i++) begin
      if (skew_to_dut[i] > latest) latest = skew_to_dut[i];
      number[i] = seq_add(base, first_offset + 9 * i);
      naked[number[i]]++;
    end
    // lane by lane, each delayed so that all arrive together
    for (int step = 0; step <= latest + 2; step++) begin
      for (int i = 0; i < LANES; i++) begin
        if (step == latest - skew_to_dut[i] + ((i == late_lane) ? 2 : 0)) begin
          control_t c;
          c.cum_ack = seq_add(far.drain, -1);
          c.highest = far.highest;
          c.nak_base = {number[i][11:6], 6'd0};
          c.nak_map = 64'd1 << number[i][5:0];
          c.lane_open = far.lane_open_vector();
          c.incarnation = far.incarnation;
          c.echo = far.peer_incarnation;
          c.drain_missing = !far.received[far.drain];
          far.data_hold[i].push_back(make_flit(TYPE_CONTROL, 12'd0, control_pack(c)));
        end
      end
      cycles(1);
    end
    cycles(latest + 200);
  endtask

  task automatic run_stall();
    longint far_replays;
    bit [31:0] value;
    int waited;
    int nak_start [3];
    int naked [RING];
    int wrong;
    watchdog_cycles = 90000;
    pick_skews(0, 0);
    skew_to_far[setup_rng.below(LANES)] = 64;
    skew_to_dut[setup_rng.below(LANES)] = 64;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "stall start");
    cycles(400);

    // The DUT's protocol layer withholds link_out credits. With the reorder window part full, 1024 or
    // more past the drain pointer, the highest number must be the newest sent.
    dut_out_stall = 1;
    waited = 0;
    while (far.outstanding() < 1536 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    traffic_to_dut = 0;
    while (far.link_in_queue.size() > 0 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(100);

    // Every flit sent has arrived, so the entry at the DUT's drain pointer is received and each CONTROL
    // from the DUT must carry bit 112 clear until the stall ends
    stall_controls = 0;
    stall_drain_missing = 0;
    stall_watch = 1;

    // The trials NAK the number that lane 0 skipped, so the replays they cause are counted out
    highest_after_older(5);
    cycles(150);
    far_replays = far.replays_sent;
    reg_read(REG_RX_POINTERS, value);
    if (value[27:16] != seq_add(far.tx_next, -1) || seq_diff(value[27:16], value[11:0]) < 1024) begin
      fail($sformatf("RX_POINTERS %h with the reorder window part full, newest number sent %0d", value,
                     seq_add(far.tx_next, -1)));
    end
    traffic_to_dut = 1;
    wait_condition_far_full(6000);
    cycles(200);
    reg_read(REG_RX_POINTERS, value);
    if (seq_diff(value[27:16], value[11:0]) != WINDOW - 1) begin
      fail($sformatf("RX_POINTERS %h with the reorder window full", value));
    end
    stall_watch = 0;
    note($sformatf("DUT's credit stall: %0d CONTROL flits from the DUT, %0d with bit 112 set", stall_controls,
                   stall_drain_missing));
    if (stall_controls == 0 || stall_drain_missing > 0) begin
      fail($sformatf("%0d of %0d CONTROL flits from the DUT during its credit stall carry bit 112", stall_drain_missing,
                     stall_controls));
    end
    dut_out_stall = 0;
    cycles(1000);
    if (far.replays_sent != far_replays) fail($sformatf("%0d REPLAY flits from the far end during the DUT's credit stall",
                                                        far.replays_sent - far_replays));

    // The far end's protocol layer withholds credits. While the DUT still numbers new flits, the far end
    // NAKs two whole blocks that it has received (29 and 13 where the window allows), and later two numbers
    // of the first block again. Each number must be replayed as often as it was NAKed, and nothing else,
    // since the stall itself replays nothing.
    note("the far end's credit stall, with NAKs of whole blocks");
    far_out_stall = 1;
    for (int n = 0; n < RING; n++) begin
      dut_replays_of[n] = 0;
      naked[n] = 0;
    end
    waited = 0;
    while (seq_diff(far.highest, far.drain) < 1700 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    nak_start[0] = received_block('{29, 27, 25}, -1, -1);
    nak_start[1] = received_block('{13, 11, 9}, nak_start[0], -1);
    for (int k = 0; k < 2; k++) begin
      if (nak_start[k] < 0) begin
        fail("no whole received block to NAK during the far end's credit stall");
        continue;
      end
      far.force_nak(12'(nak_start[k]), '1);
      for (int j = 0; j < 64; j++) naked[seq_add(12'(nak_start[k]), j)] = 1;
    end
    while (seq_diff(far.highest, far.drain) != WINDOW - 1 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(600);
    stall_controls = 0;
    stall_drain_missing = 0;
    stall_watch = 1;

    // a third whole block once the window is full, so that the replay flags of one more group are set and cleared
    nak_start[2] = received_block('{11, 13}, nak_start[0], nak_start[1]);
    note($sformatf("NAKs of the blocks from %0d, %0d and %0d", nak_start[0], nak_start[1], nak_start[2]));
    if (nak_start[2] < 0) begin
      fail("no third whole received block to NAK during the far end's credit stall");
    end else begin
      far.force_nak(12'(nak_start[2]), '1);
      for (int j = 0; j < 64; j++) naked[seq_add(12'(nak_start[2]), j)]++;
    end

    // two more numbers of the first block, so that the picker searches it again and finds any flag left set
    if (nak_start[0] >= 0) begin
      far.force_nak(12'(nak_start[0]), 64'h3);
      naked[nak_start[0]]++;
      naked[seq_add(12'(nak_start[0]), 1)]++;
      cycles(400);
    end
    reg_read(REG_TX_POINTERS, value);
    if (seq_diff(value[11:0], value[27:16]) != WINDOW) fail($sformatf("TX_POINTERS %h with the send window full", value));

    // one NAK on each lane in the same cycle, twice
    traffic_to_dut = 0;
    controls_on_every_lane(value[27:16], 6, 400, naked);
    controls_on_every_lane(value[27:16], 0, 500, naked);
    stall_watch = 0;
    note($sformatf("far end's credit stall: %0d CONTROL flits from the far end, %0d with bit 112 set", stall_controls,
                   stall_drain_missing));
    if (stall_controls == 0 || stall_drain_missing > 0) begin
      fail($sformatf("%0d of %0d CONTROL flits from the far end during its credit stall carry bit 112",
                     stall_drain_missing, stall_controls));
    end
    traffic_to_dut = 1;
    far_out_stall = 0;
    cycles(1000);
    wrong = 0;
    for (int n = 0; n < RING; n++) begin
      if (dut_replays_of[n] != naked[n]) begin
        if (wrong == 0) fail($sformatf("number %0d replayed %0d times during the far end's credit stall, NAKed %0d times",
                                       n, dut_replays_of[n], naked[n]));
        wrong++;
      end
    end
    if (wrong > 0) note($sformatf("%0d numbers replayed other than NAKed in the credit stall (blocks from %0d and %0d)",
                                  wrong, nak_start[0], nak_start[1]));
    reg_expect(REG_REPLAY_COUNT, 32'(tx_replay_flits), "REPLAY_COUNT after the credit stalls");

    // a sequence wrap in each direction
    note("sequence wraps");
    waited = 0;
    while ((to_far.delivered < RING + 500 || to_dut.delivered < RING + 500) && waited < 30000) begin
      cycles(100);
      waited += 100;
    end
    traffic_stop();
    wait_delivered(8000, "stall end");
    if (to_far.delivered < RING || to_dut.delivered < RING) fail("sequence numbers did not wrap");
  endtask

  // RESETS
  task automatic check_defaults(input string what);
    reg_expect(REG_ACK_STEP, 256, what);
    reg_expect(REG_REPLAY_TIMEOUT, 1024, what);
    reg_expect(REG_CONTROL_PERIOD, 768, what);
    reg_expect(REG_INIT_DROPS, 0, what);
    reg_expect(REG_ERROR_STATUS, 0, what);
  endtask

  task automatic expect_progress(input int length, input string what);
    longint far_start;
    longint dut_start;
    far_start = to_far.delivered;
    dut_start = to_dut.delivered;
    cycles(length);
    if ((traffic_to_far && to_far.delivered == far_start) || (traffic_to_dut && to_dut.delivered == dut_start)) begin
      fail($sformatf("%s: no flits delivered in %0d cycles", what, length));
    end
  endtask

  task automatic presetn_pulse(input real offset);
    #(offset);
    preset_hold = 1;
    repeat (4) @(posedge pclk);
    #(pclk_period * 0.2);
    preset_hold = 0;
    #0.000001;
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [31:0] previous;
    bit slave_error;
    bit done;
    real reset_time;
    real done_time;
    int lane;
    int number;
    int waited;
    longint delivered;
    longint replay_base;
    longint start_controls;
    bit [3:0] far_incarnation;
    bit [7:0] open_lanes;
    bit [31:0] realigns [LANES];
    int lane_resets [LANES];
    watchdog_cycles = 200000;
    show_settings();
    traffic(1, 1, 600000);
    wait_link_up(4000, "resets start");
    cycles(500);

    // core reset of the DUT alone in mid-traffic, junk on link_in during it, an APB read right after it
    note("core reset of the DUT alone in mid-traffic, junk on link_in during it, an APB read right after it");
    reg_write(REG_ACK_STEP, 100);
    reg_write(REG_REPLAY_TIMEOUT, 3000);
    junk_in_reset = 1;
    dut_core_reset(64);
    junk_in_reset = 0;
    apb_access(0, REG_ACK_STEP, 0, 1, value, slave_error, done);
    if (!done || slave_error || value != 256) fail($sformatf("APB read after core reset: %h (error %0d)", value, slave_error));
    wait_link_up(6000, "after core reset");
    check_defaults("after core reset");
    expect_progress(300, "after core reset");

    // The far end's own reset in mid-traffic, with the DUT's lane 1 held in reset across the new session.
    // While that lane stays closed the DUT's lane_open vector does not change, so its CONTROL flits come
    // only from the period, at most two in 800 cycles of 768.
    note("the far end's own reset in mid-traffic, the DUT's lane 1 held closed after it");
    to_far.last_gap = 0;
    open_lanes = 8'((1 << LANES) - 1) & ~8'h02;
    lane_reset_hold[1] = 1;
    far_reset(64, 32'h0);
    far_incarnation = far.incarnation;

    // The reset words put the DUT's lanes in HUNT, and the far end's INIT flits follow back to back with a
    // skip only every 1016 to 1024 words, so the new session and the lane openings can take over 1000 cycles.
    // The count starts once a CONTROL echoes the far end's new incarnation with every lane but lane 1 open.
    waited = 0;
    while ((!dut_control_seen || dut_control.echo != far_incarnation || dut_control_lanes != open_lanes) &&
           waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("far-end reset: no CONTROL echoing incarnation %0d with lane_open %b (last: echo %0d, %b)",
                     far_incarnation, open_lanes, dut_control.echo, dut_control_lanes));
    end
    note($sformatf("far-end reset: incarnation %0d echoed, lane_open %b, %0d cycles after the release",
                   dut_control.echo, dut_control_lanes, waited));
    cycles(100);
    start_controls = tx_control_flits;
    cycles(800);
    if (tx_control_flits - start_controls > 2) begin
      fail($sformatf("%0d CONTROL flits in 800 cycles with lane 1 closed and no lane_open change",
                     tx_control_flits - start_controls));
    end
    if (dut_control.echo != far_incarnation || dut_control_lanes != open_lanes) begin
      fail($sformatf("CONTROL echoing %0d with lane_open %b while lane 1 was held closed", dut_control.echo,
                     dut_control_lanes));
    end
    lane_reset_hold[1] = 0;
    wait_link_up(6000, "after far-end reset");
    expect_progress(300, "after far-end reset");
    reg_read(REG_INIT_DROPS, value);
    if (value < to_far.last_gap || value > to_far.last_gap + 700) begin
      fail($sformatf("INIT_DROPS %0d after a far-end reset that lost %0d flits", value, to_far.last_gap));
    end
    note($sformatf("far-end reset: INIT_DROPS %0d, flits lost toward the far end %0d", value, to_far.last_gap));

    // exact INIT_DROPS: the far end never drains in its session
    note("exact INIT_DROPS: the far end never drains in its session");
    traffic_stop();
    wait_delivered(8000, "before the exact drop count");
    far_out_stall = 1;
    far_reset(64, SKIP_WORD);
    wait_link_up(6000, "stalled far end");
    reg_write(REG_INIT_DROPS, 0);
    budget_to_far = 300;
    rate_to_far = 1000000;
    traffic_to_far = 1;
    cycles(800);
    to_far.last_gap = 0;
    far_reset(64, SKIP_WORD);
    far_out_stall = 0;
    wait_link_up(6000, "after the stalled far end's reset");
    reg_expect(REG_INIT_DROPS, 300, "INIT_DROPS after dropping 300 unacknowledged flits");
    traffic(1, 1, 600000);
    expect_progress(300, "after the exact drop count");
    if (to_far.last_gap != 300) fail($sformatf("%0d flits lost at the far-end reset, expected 300", to_far.last_gap));

    // rx_rst_n of one lane alone, stepped over the elastic-buffer crossing, at 16 rx_clk cycles; each
    // reset enters HUNT once
    note("rx_rst_n of one lane alone, stepped over the elastic-buffer crossing, at 16 rx_clk cycles");
    for (int i = 0; i < LANES; i++) begin
      reg_read(reg_lane(i, 4), realigns[i]);
      lane_resets[i] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      lane = k % LANES;
      @(posedge core_clk);
      #(rx_period[lane] * (0.1 + 0.37 * k));
      lane_reset_hold[lane] = 1;
      #(rx_period[lane] * 16.3);
      lane_reset_hold[lane] = 0;
      lane_resets[lane]++;
      cycles(120);
    end
    expect_progress(300, "after lane resets");

    // A lane reset of 250 rx_clk cycles loses about 19 flits of that lane, more than a whole NAK block
    note("rx_rst_n of one lane for 250 cycles, losing more than a NAK block");
    lane = 2;
    lane_reset_hold[lane] = 1;
    #(rx_period[lane] * 250.3);
    lane_reset_hold[lane] = 0;
    lane_resets[lane]++;
    cycles(150);

    // rx_rst_n while the lane clock is stopped
    note("rx_rst_n while the lane clock is stopped");
    for (int k = 0; k < 2; k++) begin
      lane = setup_rng.below(LANES);
      rx_clock_run[lane] = 0;
      #(rx_period[lane] * 2);
      lane_reset_hold[lane] = 1;
      #(40.0);
      rx_clock_run[lane] = 1;
      #(rx_period[lane] * 16.3);
      lane_reset_hold[lane] = 0;
      lane_resets[lane]++;
      cycles(150);
    end
    traffic_stop();
    wait_delivered(12000, "after lane resets");
    for (int i = 0; i < LANES; i++) begin
      reg_read(reg_lane(i, 4), value);
      if (value - realigns[i] < lane_resets[i] || value - realigns[i] > lane_resets[i] + 1) begin
        fail($sformatf("LANE_REALIGNS[%0d] rose by %0d over %0d resets of the lane", i, value - realigns[i],
                       lane_resets[i]));
      end
    end
    traffic(1, 1, 600000);

    // presetn during an APB write, stepped over the handshake; an access in the first cycle after it
    note("presetn during an APB write, stepped over the handshake; an access in the first cycle after it");
    reg_write(REG_ACK_STEP, 150);
    previous = 150;
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(1, REG_ACK_STEP, 32'(200 + k), 0, value, slave_error, done);
        begin
          @(posedge pclk);
          presetn_pulse(pclk_period * (0.3 + 0.6 * k));
        end
      join
      apb_access(0, REG_ACK_STEP, 0, 1, value, slave_error, done);
      if (!done || slave_error || (value != previous && value != 200 + k)) begin
        fail($sformatf("presetn step %0d: ACK_STEP reads %0d, expected %0d or %0d", k, value, previous, 200 + k));
      end
      previous = value;
    end
    reg_write(REG_ACK_STEP, 32'(300));
    reg_expect(REG_ACK_STEP, 32'(300), "write after presetn");
    expect_progress(300, "after presetn steps");

    // core reset during an APB write, stepped over the handshake
    note("core reset during an APB write, stepped over the handshake");
    for (int k = 0; k < 3; k++) begin
      reset_time = -1;
      done_time = -1;
      fork
        begin
          apb_access(1, REG_REPLAY_TIMEOUT, 32'(2000 + k), 0, value, slave_error, done);
          done_time = $realtime;
        end
        begin
          @(posedge pclk);
          #(pclk_period * (0.2 + 1.1 * k));
          reset_time = $realtime;
          dut_core_reset(64);
        end
      join
      if (!done) fail($sformatf("core reset step %0d: APB write did not complete", k));
      reg_read(REG_REPLAY_TIMEOUT, value);
      if (done_time > reset_time && value != 2000 + k) begin
        fail($sformatf("core reset step %0d: write completed after the reset but REPLAY_TIMEOUT is %0d", k, value));
      end
      if (done_time <= reset_time && value != 1024) begin
        fail($sformatf("core reset step %0d: write completed before the reset but REPLAY_TIMEOUT is %0d", k, value));
      end
      wait_link_up(6000, "after core reset during APB");
    end
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    expect_progress(300, "after core resets during APB");

    // every reset together in mid-traffic, at minimum lengths, with accesses right after
    note("every reset together in mid-traffic, at minimum lengths, with accesses right after");
    junk_in_reset = 1;
    reset_all(1);
    junk_in_reset = 0;
    apb_access(0, REG_CONTROL_PERIOD, 0, 1, value, slave_error, done);
    if (!done || slave_error || value != 768) fail($sformatf("APB read after all resets: %h", value));
    wait_link_up(6000, "after all resets");
    check_defaults("after all resets");
    expect_progress(300, "after all resets");

    // A duplicate REPLAY of the flit that waits at the drain with no link_out credit, and one credit given
    // 0 to 12 cycles after the duplicate's last word, so that the drop meets the drain read. The slots
    // come round again 2048 numbers later and must then hold the new flits.
    note("a duplicate REPLAY of the flit at the drain, a credit stepped over its arrival, then 2048 more flits");
    traffic_stop();
    wait_delivered(8000, "before duplicate replays");
    reg_read(REG_DUP_COUNT, previous);
    replay_base = rx_replay_flits;
    dut_out_stall = 1;
    budget_to_dut = LINK_CAPACITY + 24;
    rate_to_dut = 1000000;
    traffic_to_dut = 1;
    waited = 0;
    while ((out_outstanding > 0 || budget_to_dut > 0 || far.link_in_queue.size() > 0) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(150);
    for (int k = 0; k < 13; k++) begin
      number = due_at_dut();
      if (number < 0) begin
        fail("duplicate at the drain: no flit waits at the DUT's drain");
        break;
      end
      rx_replay_seq = -1;
      if (!far.force_replay(12'(number))) fail($sformatf("duplicate at the drain: %0d not in the far end's window", number));
      waited = 0;
      while (rx_replay_seq != number && waited < 600) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 600) fail($sformatf("duplicate at the drain: REPLAY %0d never reached the DUT", number));
      cycles(k);
      delivered = delivered_to_dut;
      dut_out_credit_limit = 1;
      dut_out_stall = 0;
      waited = 0;
      while (delivered_to_dut == delivered && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      dut_out_stall = 1;
      dut_out_credit_limit = -1;
      if (delivered_to_dut != delivered + 1) begin
        fail($sformatf("duplicate at the drain: %0d flits for one credit", delivered_to_dut - delivered));
      end
      cycles(10);
    end
    dut_out_stall = 0;
    budget_to_dut = WINDOW + 100;
    wait_delivered(10000, "after duplicates at the drain");
    traffic_stop();
    reg_read(REG_DUP_COUNT, value);
    if (value - previous < 13 || value - previous > rx_replay_flits - replay_base) begin
      fail($sformatf("DUP_COUNT rose by %0d for 13 duplicate REPLAY flits (%0d REPLAY flits in all)", value - previous,
                     rx_replay_flits - replay_base));
    end

    // Old DATA still on a slow lane when the new session starts: the lane is closed until its own INIT
    // arrives behind them, so none of them may be taken as a flit of the new session.
    note("old flits on a slow lane after a far-end reset and after a core reset");
    cycles(300);
    pick_skews(0, 0);
    skew_to_dut[LANES - 1] = 64;
    skew_to_far[LANES - 1] = 64;
    cycles(300);
    traffic(1, 1, 1000000);
    cycles(300);
    far_reset(64, SKIP_WORD);
    wait_link_up(6000, "far-end reset with a slow lane");
    expect_progress(300, "after far-end reset with a slow lane");
    dut_core_reset(64);
    wait_link_up(6000, "core reset with a slow lane");
    expect_progress(300, "after core reset with a slow lane");
    traffic_stop();
    wait_delivered(8000, "resets end");
    apb_read_core_reset();
  endtask

  // The clear starts 160 cycles after a pclk edge, and the bad flit reaches the pins about offset cycles
  // after that edge, so a small offset increments before the clear and a large one after it. What the
  // counter held before does not matter, since the clear comes between.
  task automatic clear_trial(input int offset, output bit [31:0] value);
    @(posedge pclk);
    fork
      begin
        cycles(160);
        reg_write(reg_lane(0, 0), 0);
      end
      begin
        if (offset > skew_to_dut[0]) cycles(offset - skew_to_dut[0]);
        skip_corrupt_to_dut[0] = 1;
      end
    join
    cycles(skew_to_dut[0] + 40);
    reg_read(reg_lane(0, 0), value);
    if (value > 1) fail($sformatf("clear against an increment: LANE_CRC_ERRORS reads %0d", value));
  endtask

  // APB: every register
  task automatic run_apb();
    bit [31:0] value;
    bit [31:0] saved;
    bit slave_error;
    bit done;
    longint replay_base;
    longint rx_replay_base;
    longint start;
    longint flit_controls;
    longint delivered;
    int waited;
    bit [11:0] drain;
    int results [2];
    int low;
    int high;
    bit [11:0] unmapped [$];
    watchdog_cycles = 150000;
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, "apb start");

    // identity and reset values
    reg_expect(REG_ID, {24'h4F474D, 8'(LANES)}, "ID");
    check_defaults("reset values");
    reg_expect(REG_REPLAY_COUNT, 0, "reset value");
    reg_expect(REG_NAK_COUNT, 0, "reset value");
    reg_expect(REG_DUP_COUNT, 0, "reset value");
    reg_expect(REG_TX_POINTERS, 0, "TX_POINTERS before traffic");
    reg_expect(REG_RX_POINTERS, {4'h0, 12'd4095, 16'h0}, "RX_POINTERS before traffic");
    for (int i = 0; i < LANES; i++) begin
      reg_expect(reg_lane(i, 0), 0, "LANE_CRC_ERRORS reset value");
      reg_expect(reg_lane(i, 8), 0, "LANE_OVERFLOWS reset value");
    end

    // read-write registers and their widths
    note("read-write and read-only registers, unmapped addresses");
    reg_write(REG_ACK_STEP, 32'hFFFF_FFFF);
    reg_expect(REG_ACK_STEP, 32'h0000_0FFF, "ACK_STEP width");
    reg_write(REG_ACK_STEP, 32'h0000_0123);
    reg_expect(REG_ACK_STEP, 32'h0000_0123, "ACK_STEP");
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT width");
    reg_write(REG_CONTROL_PERIOD, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL_PERIOD, 32'h0000_FFFF, "CONTROL_PERIOD width");
    reg_write(REG_CONTROL_PERIOD, 32'h0000_0ABC);
    reg_expect(REG_CONTROL_PERIOD, 32'h0000_0ABC, "CONTROL_PERIOD");

    // paddr[1:0] is ignored
    for (int k = 1; k < 4; k++) reg_expect(12'(REG_ACK_STEP + k), 32'h0000_0123, "ACK_STEP with paddr[1:0] set");

    // read-only registers: pslverr and no effect
    unmapped = '{REG_ID, REG_LINK_STATUS, REG_TX_POINTERS, REG_RX_POINTERS};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], saved);
      apb_access(1, unmapped[k], 32'hFFFF_FFFF, 0, value, slave_error, done);
      if (!done || !slave_error) fail($sformatf("write to read-only %h gave no pslverr", unmapped[k]));
      reg_expect(unmapped[k], saved, "read-only register after a write");
    end

    // unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h0F0, 12'h10C, 12'h11C, 12'h200, 12'h7FC, 12'hFFC,
                 12'(12'h100 + 16 * LANES), 12'(12'h104 + 16 * LANES), 12'(12'h108 + 16 * LANES)};
    foreach (unmapped[k]) begin
      apb_access(0, unmapped[k], 0, 0, value, slave_error, done);
      if (!done || !slave_error || value != 0) fail($sformatf("read of unmapped %h: data %h, pslverr %0d", unmapped[k],
                                                              value, slave_error));
      apb_access(1, unmapped[k], 32'h0000_0001, 0, value, slave_error, done);
      if (!done || !slave_error) fail($sformatf("write to unmapped %h gave no pslverr", unmapped[k]));
    end
    reg_expect(REG_ACK_STEP, 32'h0000_0123, "ACK_STEP after unmapped writes");
    reg_expect(REG_CONTROL_PERIOD, 32'h0000_0ABC, "CONTROL_PERIOD after unmapped writes");
    reg_write(REG_ACK_STEP, 256);
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    reg_write(REG_CONTROL_PERIOD, 768);

    // pointers after traffic
    note("pointers after 1000 flits each way");
    budget_to_far = 1000;
    budget_to_dut = 1000;
    rate_to_far = 1000000;
    rate_to_dut = 1000000;
    traffic_to_far = 1;
    traffic_to_dut = 1;
    wait_delivered(6000, "pointer traffic");
    traffic_stop();
    // a short period at the far end, so that its last ack reaches the DUT soon
    far.control_period = 100;
    cycles(300);
    far.control_period = 768;
    reg_expect(REG_TX_POINTERS, {4'h0, 12'd1000, 4'h0, 12'd1000}, "TX_POINTERS after 1000 flits");
    reg_expect(REG_RX_POINTERS, {4'h0, 12'd999, 4'h0, 12'd1000}, "RX_POINTERS after 1000 flits");

    // ACK_STEP: 0 acts as 1, so every drained flit asks for a CONTROL. Flits drained close together may share
    // one, so each flit is sent only once the CONTROL for the one before is on the pins, and must then be
    // acknowledged by exactly one CONTROL of its own. The specification gives no latency for that CONTROL,
    // and the bench allows ACK_WAIT cycles after the delivery at link_out.
    note("ACK_STEP 0, 1 and 256");
    for (int step = 0; step < 3; step++) begin
      reg_write(REG_ACK_STEP, (step == 2) ? 256 : step);
      reg_write(REG_CONTROL_PERIOD, 32'hFFFF);
      cycles(100);
      reg_read(REG_RX_POINTERS, value);
      drain = value[11:0];
      start = tx_control_flits;
      for (int k = 0; k < 20; k++) begin
        flit_controls = tx_control_flits;
        delivered = delivered_to_dut;
        budget_to_dut = 1;
        traffic_to_dut = 1;
        waited = 0;
        while (delivered_to_dut == delivered && waited < 1000) begin
          cycles(1);
          waited++;
        end
        if (delivered_to_dut != delivered + 1) fail($sformatf("ACK_STEP %0d: flit %0d not delivered", step, k));
        if (step == 2) continue;
        waited = 0;
        while (!(tx_control_flits > flit_controls && dut_control_ack == seq_add(drain, k)) && waited < ACK_WAIT) begin
          cycles(1);
          waited++;
        end
        if (tx_control_flits - flit_controls != 1 || dut_control_ack != seq_add(drain, k)) begin
          fail($sformatf("ACK_STEP %0d: %0d CONTROL flits for drained number %0d, last cum_ack %0d", step,
                         tx_control_flits - flit_controls, seq_add(drain, k), dut_control_ack));
        end
      end
      traffic_stop();
      cycles(200);
      if (tx_control_flits - start != ((step == 2) ? 0 : 20)) begin
        fail($sformatf("ACK_STEP %0d: %0d CONTROL flits for 20 flits", (step == 2) ? 256 : step,
                       tx_control_flits - start));
      end
    end

    // CONTROL_PERIOD
    note("CONTROL_PERIOD 100 and 1024");
    reg_write(REG_CONTROL_PERIOD, 100);
    cycles(300);
    start = tx_control_flits;
    cycles(1000);
    if (tx_control_flits - start < 8 || tx_control_flits - start > 12) begin
      fail($sformatf("CONTROL_PERIOD 100: %0d CONTROL flits in 1000 cycles", tx_control_flits - start));
    end
    reg_write(REG_CONTROL_PERIOD, 1024);
    start = tx_control_flits;
    cycles(1100);
    if (tx_control_flits - start < 1 || tx_control_flits - start > 2) begin
      fail($sformatf("CONTROL_PERIOD 1024: %0d CONTROL flits in 1100 cycles", tx_control_flits - start));
    end
    reg_write(REG_CONTROL_PERIOD, 768);

    // REPLAY_TIMEOUT: the newest flit lost on a lane reset, so the timer replays
    note("REPLAY_TIMEOUT 64");
    reg_write(REG_REPLAY_TIMEOUT, 64);
    clear_injection();
    lane_reset_on_target_to_far = 1;
    target_to_far_type = TYPE_DATA;
    target_to_far_seq = int'(seq_add(12'(session_sent_to_far), 9));
    replay_base = tx_replay_flits;
    budget_to_far = 10;
    rate_to_far = 1000000;
    traffic_to_far = 1;
    start = cycle;
    while (tx_replay_flits == replay_base && cycle - start < 2000) cycles(1);
    if (cycle - start > 300) fail($sformatf("REPLAY_TIMEOUT 64: first REPLAY flit %0d cycles after the burst", cycle - start));
    wait_delivered(4000, "REPLAY_TIMEOUT 64");
    traffic_stop();
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    clear_injection();
    cycles(500);

    lane_release_skip();

    // counters: exact counts since the core reset, any write clears
    note("counters after random CRC errors");
    rate_to_dut_data = 40000;
    rate_to_far_data = 40000;
    traffic(1, 1, 500000);
    cycles(1500);
    traffic_stop();
    clear_injection();
    wait_delivered(8000, "counter traffic");
    cycles(500);
    for (int i = 0; i < LANES; i++) reg_expect(reg_lane(i, 0), 32'(rx_bad_flits[i]), "LANE_CRC_ERRORS");
    reg_expect(REG_REPLAY_COUNT, 32'(tx_replay_flits), "REPLAY_COUNT");
    reg_expect(REG_NAK_COUNT, 32'(tx_nak_flits), "NAK_COUNT");

    // DUP_COUNT: REPLAY copies of flits that wait at the drain
    note("DUP_COUNT");
    reg_write(REG_DUP_COUNT, 32'h1234);
    reg_expect(REG_DUP_COUNT, 0, "DUP_COUNT after a write");
    rx_replay_base = rx_replay_flits;
    // the DUT still holds up to LINK_CAPACITY credits, so the copies are of the last 20 of 80 flits
    dut_out_stall = 1;
    budget_to_dut = 80;
    rate_to_dut = 1000000;
    traffic_to_dut = 1;
    cycles(400);
    for (int k = 0; k < 20; k++) void'(far.force_replay(seq_add(far.tx_next, k - 20)));
    cycles(400);
    dut_out_stall = 0;
    wait_delivered(3000, "duplicate count");
    reg_read(REG_DUP_COUNT, value);
    if (value < 20 || value > rx_replay_flits - rx_replay_base) begin
      fail($sformatf("DUP_COUNT %0d after 20 duplicate REPLAY flits (%0d REPLAY flits in all)", value,
                     rx_replay_flits - rx_replay_base));
    end

    // any write clears a counter, and only its own
    reg_write(reg_lane(0, 0), 32'hFFFF_FFFF);
    reg_expect(reg_lane(0, 0), 0, "LANE_CRC_ERRORS after a write");
    reg_expect(reg_lane(LANES - 1, 0), 32'(rx_bad_flits[LANES - 1]), "LANE_CRC_ERRORS of another lane after a write");
    reg_write(reg_lane(LANES - 1, 0), 32'h0);
    reg_expect(reg_lane(LANES - 1, 0), 0, "LANE_CRC_ERRORS after a write");
    reg_write(REG_REPLAY_COUNT, 32'h5);
    reg_expect(REG_REPLAY_COUNT, 0, "REPLAY_COUNT after a write");
    reg_write(REG_NAK_COUNT, 32'h0);
    reg_expect(REG_NAK_COUNT, 0, "NAK_COUNT after a write");

    // A clear meeting an increment. The counter must read 0 when the bad flit comes well before the clear,
    // 1 well after it, and never more than 1 in any trial. A bisection finds where the reading switches and
    // two more trials sit on the switch. Whether one of them met the clear in the same core cycle, and so
    // whether the increment was kept, cannot be told at the pins: the clear and the bad flit each land a
    // cycle or two later in some trials than in others, and a 0 there also fits an increment that came first.
    note("a counter clear against an increment");
    clear_trial(64, value);
    if (value != 0) fail($sformatf("clear against an increment: %0d with the bad flit well before the clear", value));
    clear_trial(400, value);
    if (value != 1) fail($sformatf("clear against an increment: %0d with the bad flit well after the clear", value));
    low = 176;
    high = 208;
    while (high - low > 1) begin
      clear_trial((low + high) / 2, value);
      if (value == 0) low = (low + high) / 2;
      else high = (low + high) / 2;
    end
    clear_trial(low, value);
    results[0] = int'(value);
    clear_trial(high, value);
    results[1] = int'(value);
    note($sformatf("clear against an increment: switch between offsets %0d and %0d, then %0d and %0d there", low,
                   high, results[0], results[1]));

    // link_out credit overflow: sticky, write 1 to clear
    note("link_out credit overflow");
    reg_expect(REG_ERROR_STATUS, 0, "ERROR_STATUS before overflow");
    extra_credit_pulses = 40;
    cycles(100);
    reg_expect(REG_ERROR_STATUS, 1, "ERROR_STATUS after more than 63 credits");
    reg_write(REG_ERROR_STATUS, 0);
    reg_expect(REG_ERROR_STATUS, 1, "ERROR_STATUS after writing 0");
    reg_write(REG_ERROR_STATUS, 1);
    reg_expect(REG_ERROR_STATUS, 0, "ERROR_STATUS after writing 1");

    // the DUT now holds more credits than the bench gave, so the core is reset before more traffic
    dut_core_reset(64);
    wait_link_up(6000, "after the overflow");
    check_defaults("after core reset");
    traffic(1, 1, 1000000);
    cycles(200);
    traffic_stop();
    wait_delivered(6000, "apb end");
  endtask

  // LANES 6: sequence wraps with errors, no false NAK
  task automatic run_lanes6();
    longint far_start;
    longint dut_start;
    longint start_cycle;
    watchdog_cycles = 200000;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "lanes start");
    data_only_errors = 1;
    rate_to_dut_data = 4000;
    rate_to_far_data = 4000;
    nak_check_enable = 1;
    far_start = to_far.delivered;
    dut_start = to_dut.delivered;
    start_cycle = cycle;
    while ((to_far.delivered - far_start < 3 * RING + 300 || to_dut.delivered - dut_start < 3 * RING + 300) &&
           cycle - start_cycle < 60000) begin
      cycles(100);
    end
    note($sformatf("%0d and %0d flits in %0d cycles, %0d NAK CONTROL flits from the DUT, %0d false", to_far.delivered -
                   far_start, to_dut.delivered - dut_start, cycle - start_cycle, tx_nak_flits, false_naks));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE false_naks %0d", false_naks);
    if (to_dut.delivered - dut_start < 3 * RING) fail("fewer than three sequence wraps toward the DUT");
    if (tx_nak_flits == 0) fail("no NAK from the DUT in the wrap run");
    nak_check_enable = 0;
    clear_injection();
    rate_to_dut_data = 4000;
    rate_to_dut_replay = 100000;
    rate_to_dut_control = 100000;
    rate_to_far_data = 4000;
    rate_to_far_replay = 100000;
    rate_to_far_control = 100000;
    cycles(3000);
    clear_injection();
    traffic_stop();
    wait_delivered(10000, "lanes end");
  endtask

  // CORNERS: INVALID TYPES, OVERFLOW, SESSIONS, TIMER SETTINGS

  // Flits of any type, with a correct CRC, queued on a far-end lane as if they were DATA
  function automatic void far_queue_raw(int lane, bit [3:0] flit_type, int count);
    for (int k = 0; k < count; k++) far.data_hold[lane].push_back(make_flit(flit_type, 12'd0, rng.payload()));
  endfunction

  task automatic far_queues_empty(input int timeout, input string what);
    int waited;
    int queued;
    waited = 0;
    do begin
      queued = 0;
      for (int i = 0; i < LANES; i++) queued += far.data_hold[i].size();
      if (queued > 0) cycles(1);
      waited++;
    end while (queued > 0 && waited < timeout);
    if (queued > 0) fail($sformatf("%s: %0d far-end flits still queued after %0d cycles", what, queued, timeout));
  endtask

  // Good CRC and an invalid type: counted bad and otherwise ignored. Four in a row send the lane to HUNT.
  // The lane counters still hold their reset values when this starts.
  task automatic corner_invalid_types(input int hunt_lane);
    bit [3:0] kinds [8];
    bit [31:0] before_status;
    kinds = '{4'h0, 4'h5, 4'h6, 4'h8, 4'h9, 4'hB, 4'hE, 4'hF};
    note("good CRC with an invalid type, three on every lane, then a fourth on one lane");
    reg_read(REG_LINK_STATUS, before_status);
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 3; k++) far_queue_raw(i, kinds[(i + 3 * k) % 8], 1);
    end
    far_queues_empty(400, "invalid types");
    cycles(150);
    for (int i = 0; i < LANES; i++) reg_expect(reg_lane(i, 0), 3, $sformatf("three invalid types, LANE_CRC_ERRORS[%0d]", i));
    reg_expect(REG_DUP_COUNT, 0, "invalid types are not duplicates");
    reg_expect(REG_LINK_STATUS, before_status, "LINK_STATUS after invalid types");

    far_queue_raw(hunt_lane, 4'hD, 1);
    far_queues_empty(400, "fourth invalid type");
    cycles(150);
    reg_expect(reg_lane(hunt_lane, 0), 4, "fourth invalid type in a row, LANE_CRC_ERRORS");
    reg_expect(reg_lane(hunt_lane, 4), 1, "fourth invalid type in a row, LANE_REALIGNS");
    reg_expect(REG_LINK_STATUS, before_status, "LINK_STATUS after a hunt");

    // an INIT of the current session realigns the lane and is ignored as a repeat
    far.data_hold[hunt_lane].push_back(make_flit(TYPE_INIT, 12'd0, far.init_payload()));
    far_queue_raw(hunt_lane, 4'h7, 1);
    far_queues_empty(400, "INIT after a hunt");
    cycles(150);
    reg_expect(reg_lane(hunt_lane, 0), 5, "invalid type after the realignment, LANE_CRC_ERRORS");
    reg_expect(reg_lane(hunt_lane, 4), 1, "invalid type after the realignment, LANE_REALIGNS");
    reg_expect(REG_LINK_STATUS, before_status, "LINK_STATUS after a repeated INIT");
  endtask

  // Every lane runs about 1.7 times as fast as the core clock with flits back to back, so its elastic
  // buffer fills and drops words. The ratio is not a whole number, so the drops move through the flit
  // words and cut flits. The flits are INIT flits of the current session, which are ignored as repeats,
  // so the lane stays aligned until cut flits send it to HUNT.
  task automatic corner_overflow(input int hunt_lane);
    real saved_period [LANES];
    bit [31:0] value;
    note("elastic-buffer overflow: every lane 1.7 times as fast as the core, flits back to back");
    reg_read(REG_LINK_STATUS, value);
    for (int i = 0; i < LANES; i++) begin
      saved_period[i] = rx_period[i];
      rx_period[i] = core_period * 0.6;
      for (int k = 0; k < 24; k++) far.data_hold[i].push_back(make_flit(TYPE_INIT, 12'd0, far.init_payload()));
    end
    far_queues_empty(1000, "overflow burst");
    for (int i = 0; i < LANES; i++) rx_period[i] = saved_period[i];
    cycles(200);
    for (int i = 0; i < LANES; i++) begin
      reg_read(reg_lane(i, 8), value);
      if (value == 0 || value > 24 * 8) fail($sformatf("LANE_OVERFLOWS[%0d] reads %0d after 192 words at 1.7 times the rate",
                                                      i, value));
      reg_read(reg_lane(i, 0), value);
      if (value <= ((i == hunt_lane) ? 5 : 3)) fail($sformatf("LANE_CRC_ERRORS[%0d] reads %0d: no cut flit counted", i, value));
    end
    reg_read(REG_LINK_STATUS, value);
    if (!value[4]) fail($sformatf("link stopped after the overflow burst (LINK_STATUS %h)", value));
    traffic(1, 1, 1000000);
    expect_progress(300, "after the overflow burst");
    traffic_stop();
    wait_delivered(6000, "after the overflow burst");
  endtask

  // INIT flits on an open lane once the DUT has settled, each trial with flits unacknowledged so that the
  // emptying of the windows shows in TX_POINTERS and INIT_DROPS. The recorded incarnation without the DUT's own
  // echo (no echo, another echo) must RESTART the session by rule 6, and another incarnation (8 ahead of the
  // record, 1 behind it) must RENEW it by rule 8. A second INIT follows on the same lane within the settle time
  // and must be ignored by rule 7 or 9. The far end's receive lanes are held meanwhile, so that LINK_STATUS shows
  // the DUT's new session alone, and released for the link to come up again.
  task automatic wait_shadow_settled(input string what);
    int waited;
    bit all;
    waited = 0;
    do begin
      all = shadow.valid;
      foreach (shadow.states[k]) all &= shadow.settled(shadow.states[k], cycle) == 1;
      if (!all) cycles(10);
      waited += 10;
    end while (!all && waited < 2000);
    if (!all) fail($sformatf("%s: the DUT's link control not settled after 2000 cycles", what));
  endtask

  task automatic corner_session_inits();
    string names [4] = '{"no echo", "another echo", "8 ahead of the record", "1 behind the record"};
    bit [31:0] status;
    bit [31:0] pointers;
    bit [31:0] expected;
    bit [3:0] x;
    bit [3:0] d;
    bit [3:0] record;
    bit [223:0] trigger;
    bit [223:0] follow;
    bit restart;
    int lane;
    int restarts;
    int outstanding;
    int waited;
    note("INIT flits on an open lane after settle: no echo, another echo, incarnations 8 ahead of the record and 1 behind it");
    for (int trial = 0; trial < 4; trial++) begin
      wait_link_up(6000, $sformatf("INIT with %s, start", names[trial]));
      wait_shadow_settled($sformatf("INIT with %s", names[trial]));
      far.control_request = 1;
      waited = 0;
      do begin
        cycles(20);
        waited += 20;
        reg_read(REG_TX_POINTERS, pointers);
      end while (pointers[11:0] != pointers[27:16] && waited < 2000);
      far_out_stall = 1;
      far.out_credits = 0;
      budget_to_far = 40;
      rate_to_far = 1000000;
      traffic_to_far = 1;
      cycles(300);
      traffic_to_far = 0;
      reg_read(REG_TX_POINTERS, pointers);
      reg_write(REG_INIT_DROPS, 0);
      outstanding = seq_diff(pointers[11:0], pointers[27:16]);
      if (outstanding != 40) fail($sformatf("TX_POINTERS %h, expected 40 unacknowledged", pointers));
      x = far.incarnation;
      d = dut_incarnation;
      restarts = dut_restarts;
      lane = setup_rng.below(LANES);
      restart = trial < 2;
      case (trial)
        0: begin
          trigger = far_life_init(x, 4'd0, 0);
          follow = far_life_init(x, 4'd0, 0);
          record = x;
        end
        1: begin
          trigger = far_life_init(x, d + 4'd1, 1);
          follow = far_life_init(x, d, 1);
          record = x;
        end
        2: begin
          trigger = far_life_init(x + 4'd8, d, 1);
          follow = far_life_init(x + 4'd3, d, 1);
          record = x + 4'd8;
        end
        default: begin
          trigger = far_life_init(x - 4'd1, d, 1);
          follow = far_life_init(x - 4'd1, 4'd0, 0);
          record = x - 4'd1;
        end
      endcase
      to_far.allow_gap();
      for (int i = 0; i < LANES; i++) far_lane_hold[i] = 800;
      far.data_hold[lane].push_back(make_flit(TYPE_INIT, 12'd0, trigger));
      far.data_hold[lane].push_back(make_flit(TYPE_INIT, 12'd0, follow));
      far_queues_empty(200, $sformatf("INIT with %s", names[trial]));
      cycles(skew_to_dut[lane] + 150);
      expected = {3'h0, 1'b1, record, 8'h0, restart ? 8'h0 : 8'(1 << lane), 3'h0, 1'b0, restart ? 4'(d + 1) : d};
      reg_expect(REG_LINK_STATUS, expected, $sformatf("LINK_STATUS after an INIT with %s on lane %0d", names[trial], lane));
      reg_expect(REG_INIT_DROPS, outstanding, $sformatf("INIT_DROPS after an INIT with %s", names[trial]));
      reg_expect(REG_TX_POINTERS, 0, $sformatf("TX_POINTERS after an INIT with %s", names[trial]));
      if (dut_restarts != restarts + int'(restart)) begin
        fail($sformatf("INIT with %s: the DUT made %0d RESTART, expected %0d", names[trial], dut_restarts - restarts,
                       int'(restart)));
      end
      waited = 0;
      while (far_lane_hold[0] > 0 && waited < 1000) begin
        cycles(1);
        waited++;
      end
      far_out_stall = 0;
      wait_link_up(6000, $sformatf("after an INIT with %s", names[trial]));
      traffic(1, 1, 1000000);
      expect_progress(300, $sformatf("after an INIT with %s", names[trial]));
      traffic_stop();
      wait_delivered(6000, $sformatf("after an INIT with %s", names[trial]));
    end
  endtask

  // A stale INIT judged against the incarnation that the DUT records in the cycle before. Each trial stands for
  // a far-end reset that the DUT hears first: an INIT of the next incarnation on one lane, and a stale INIT, 8
  // ahead of that, on another lane. The new INIT leaves at its lane's first edge after a core edge and the
  // stale one at its lane's first edge after the next core edge, so the skews being equal, the stale one
  // reaches the link control one cycle after the new one. Only the new INIT's lane may open. Every lane takes
  // the stale INIT once, and the far end then makes as many resets in one to take up the session again.
  task automatic corner_stale_after_record();
    bit [3:0] x;
    bit [3:0] echo;
    bit [31:0] status;
    bit [31:0] pointers;
    int far_control_period;
    int new_lane;
    int stale_lane;
    int waited;
    note("INIT flits of a new incarnation, each followed one cycle later by a stale INIT on another lane");

    // Both windows acknowledged first: each new record empties the DUT's, while the far end keeps its own
    // until its reset and must have nothing left to replay.
    far_control_period = far.control_period;
    far.control_period = 65535;
    far.control_request = 1;
    waited = 0;
    do begin
      cycles(20);
      waited += 20;
      reg_read(REG_TX_POINTERS, pointers);
    end while ((far.outstanding() > 0 || pointers[11:0] != pointers[27:16]) && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("stale INIT at a new record: windows not acknowledged (TX_POINTERS %h, %0d outstanding at the far end)",
                     pointers, far.outstanding()));
    end

    // The far end keeps its record through the trials, so it must not take the DUT's INIT flits of each new
    // session as a reset of the DUT. Each trial waits for the DUT's record to settle, since the DUT takes no
    // other incarnation within SETTLE cycles of a record.
    x = far.incarnation;
    echo = far.peer_incarnation;
    far.old_session_rules = 1;
    for (int k = 1; k <= LANES; k++) begin
      cycles(SETTLE);
      stale_lane = k % LANES;
      new_lane = (stale_lane + 1 + setup_rng.below(LANES - 1)) % LANES;
      waited = 0;
      while ((far.control_request || far.current_position[new_lane] != 0 || far.current_position[stale_lane] != 0) &&
             waited < 100) begin
        cycles(1);
        waited++;
      end
      @(posedge core_clk);
      far.data_hold[new_lane].push_back(make_flit(TYPE_INIT, 12'd0, far_life_init(4'(x + k), echo, 1)));
      wait (!rx_clk[new_lane]);
      wait (rx_clk[new_lane]);
      @(posedge core_clk);
      far.data_hold[stale_lane].push_back(make_flit(TYPE_INIT, 12'd0, far_life_init(4'(x + k + 8), echo, 1)));
      cycles(60);
      reg_read(REG_LINK_STATUS, status);
      if (status[15:8] != 8'(1 << new_lane) || status[27:24] != 4'(x + k)) begin
        fail($sformatf("LINK_STATUS %h after INIT %0d on lane %0d and stale INIT %0d on lane %0d a cycle later; only lane %0d may open with record %0d",
                       status, 4'(x + k), new_lane, 4'(x + k + 8), stale_lane, new_lane, 4'(x + k)));
      end
    end

    far.old_session_rules = $test$plusargs("far_old_rules");
    far_reset(64, SKIP_WORD, LANES);
    far.control_period = far_control_period;
    wait_link_up(6000, "far end at the DUT's record after stale INIT flits");
    traffic(1, 1, 1000000);
    expect_progress(300, "after stale INIT flits at a new record");
    traffic_stop();
    wait_delivered(6000, "after stale INIT flits at a new record");
  endtask

  // Both incarnations wrap. The far end steps to 15 by seven unheard resets at a time, the most that the DUT
  // must take as new, and is reset once more with 200 flits unacknowledged at the DUT, which must take 0 as the
  // next incarnation, empty its windows and count the 200 in INIT_DROPS. The DUT's core is then reset until its
  // INIT flits carry 15 and once more, and the far end must take 0 from it.
  task automatic wait_record(input bit dut_records, input string what);
    int waited;
    waited = 0;
    while (waited < 3000 && (dut_records ? !(dut_pair_sent[8] && dut_pair_sent[7:4] == far.incarnation)
                                         : !(far.peer_known && far.peer_incarnation == dut_incarnation))) begin
      cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      fail($sformatf("%s: no record after 3000 cycles (far end at %0d with record %0d, DUT at %0d echoing %0d)", what,
                     far.incarnation, far.peer_incarnation, dut_incarnation, dut_pair_sent[7:4]));
    end
  endtask

  task automatic corner_wraps();
    bit [31:0] value;
    int steps;
    note("far-end core resets up to incarnation 15, up to seven at a time");
    while (far.incarnation != 4'd15) begin
      steps = 4'(4'd15 - far.incarnation);
      far_reset(64, SKIP_WORD, (steps > 7) ? 7 : steps);
      wait_record(1, $sformatf("far-end incarnation %0d", far.incarnation));
    end
    wait_link_up(6000, "far end at incarnation 15");

    note("far-end reset from incarnation 15 to 0 with 200 flits unacknowledged at the DUT");
    far_out_stall = 1;
    far.out_credits = 0;
    reg_write(REG_INIT_DROPS, 0);
    budget_to_far = 200;
    rate_to_far = 1000000;
    traffic_to_far = 1;
    cycles(400);
    reg_read(REG_TX_POINTERS, value);
    if (seq_diff(value[11:0], value[27:16]) != 200) fail($sformatf("TX_POINTERS %h, expected 200 unacknowledged", value));
    to_far.last_gap = 0;
    far_reset(64, SKIP_WORD);
    far_out_stall = 0;
    if (far.incarnation != 4'd0) fail($sformatf("far end at incarnation %0d after 15", far.incarnation));
    wait_link_up(6000, "far end at incarnation 0 after 15");
    reg_expect(REG_INIT_DROPS, 200, "INIT_DROPS after the far end's reset");
    reg_expect(REG_TX_POINTERS, 0, "TX_POINTERS after the far end's reset");
    traffic(1, 1, 1000000);
    expect_progress(300, "far end at incarnation 0 after 15");
    if (to_far.last_gap != 200) fail($sformatf("%0d flits lost at the far end's reset, expected 200", to_far.last_gap));
    traffic_stop();
    wait_delivered(6000, "far end at incarnation 0 after 15");

    note("DUT core resets up to incarnation 15 and once more");
    while (dut_incarnation != 4'd15) begin
      dut_core_reset(64);
      wait_record(0, $sformatf("DUT incarnation %0d", dut_incarnation));
    end
    dut_core_reset(64);
    wait_link_up(6000, "DUT at incarnation 0 after 15");
    reg_read(REG_LINK_STATUS, value);
    if (value[3:0] != 4'd0) fail($sformatf("LINK_STATUS %h: incarnation %0d after 15, expected 0", value, value[3:0]));
    traffic(1, 1, 1000000);
    expect_progress(300, "DUT at incarnation 0 after 15");
    traffic_stop();
    wait_delivered(6000, "DUT at incarnation 0 after 15");
  endtask

  // CONTROL_PERIOD and REPLAY_TIMEOUT at 0, so a CONTROL is always due and the replay timer always expired
  task automatic corner_timers();
    longint controls;
    longint replay_base;
    longint far_duplicates;
    // A CONTROL is then due again as soon as one is built. The bound allows 16 cycles for each, more
    // than the NAK turnaround limit of 14.
    note("CONTROL_PERIOD 0 on an idle link");
    reg_write(REG_CONTROL_PERIOD, 0);
    reg_expect(REG_CONTROL_PERIOD, 0, "CONTROL_PERIOD 0");
    cycles(50);
    controls = tx_control_flits;
    cycles(400);
    controls = tx_control_flits - controls;
    note($sformatf("CONTROL_PERIOD 0: %0d CONTROL flits in 400 cycles", controls));
    if (controls < 25) fail($sformatf("CONTROL_PERIOD 0: %0d CONTROL flits in 400 cycles", controls));
    reg_write(REG_CONTROL_PERIOD, 768);

    note("REPLAY_TIMEOUT 0 with traffic toward the far end");
    reg_write(REG_REPLAY_COUNT, 0);
    replay_base = tx_replay_flits;
    far_duplicates = far.duplicates;
    reg_write(REG_REPLAY_TIMEOUT, 0);
    reg_expect(REG_REPLAY_TIMEOUT, 0, "REPLAY_TIMEOUT 0");
    traffic(1, 0, 1000000);
    expect_progress(300, "REPLAY_TIMEOUT 0");
    traffic_stop();
    wait_delivered(6000, "REPLAY_TIMEOUT 0");
    reg_write(REG_REPLAY_TIMEOUT, 1024);
    cycles(300);
    note($sformatf("REPLAY_TIMEOUT 0: %0d REPLAY flits, %0d duplicates at the far end", tx_replay_flits - replay_base,
                   far.duplicates - far_duplicates));
    if (tx_replay_flits == replay_base) fail("REPLAY_TIMEOUT 0: no REPLAY flit while flits were outstanding");
    reg_expect(REG_REPLAY_COUNT, 32'(tx_replay_flits - replay_base), "REPLAY_COUNT with REPLAY_TIMEOUT 0");
  endtask

  task automatic run_corners();
    int far_control_period;
    int hunt_lane;
    watchdog_cycles = 60000;
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, "corners start");
    // no periodic CONTROL from the far end between the queued flits, so a bad-flit run stays unbroken
    far_control_period = far.control_period;
    far.control_period = 65535;
    cycles(200);
    hunt_lane = setup_rng.below(LANES);
    corner_invalid_types(hunt_lane);
    lane_overflow_count();
    corner_overflow(hunt_lane);
    far.control_period = far_control_period;
    // equal skews, so the far end's INIT flits meet at the link control
    pick_skews(0, 0);
    cycles(200);
    corner_session_inits();
    corner_stale_after_record();
    corner_wraps();
    corner_timers();
  endtask

  // APB READ ACROSS A CORE RESET
  task automatic core_reset_after(input real delay, input int length_cycles);
    #(delay);
    core_reset_hold = 1;
    session_sent_to_far = 0;
    dut_pair_seen = 0;
    to_far.mark_all_droppable();
    for (int s = 0; s < RING; s++) dut_data_seen[s] = 0;
    repeat (length_cycles) @(posedge core_clk);
    #(core_period * 0.5);
    core_reset_hold = 0;
  endtask

  // CONTROL_PERIOD holds 505 when a read of it starts, and core_rst_n falls a stepped fraction of a core cycle
  // after pclk edge S+2 to S+5, where S samples the setup phase, for 64 to 127 core cycles. The pclk phase to
  // core_clk moves by 0.37 core cycles from trial to trial. The read returns 505 or the reset value 768 with
  // pslverr low, and 505 only if it completes within 4 pclk cycles of the assertion.
  task automatic apb_read_core_reset();
    bit [31:0] value;
    bit slave_error;
    bit done;
    real fraction;
    real reset_time;
    real done_time;
    real after;
    int edges;
    int length;
    int old_value;
    int reset_value;
    note("APB reads of CONTROL_PERIOD at 505 with core_rst_n asserted after pclk edge S+2 to S+5");
    old_value = 0;
    reset_value = 0;
    for (int k = 0; k < 16; k++) begin
      edges = 2 + k % 4;
      fraction = 0.03 + 0.94 * (k / 4) / 3.0;
      length = setup_rng.range(64, 126);
      pclk_stretch = core_period * 0.37;
      reg_write(REG_CONTROL_PERIOD, 505);
      #(pclk_period * 0.5);
      done_time = -1.0;
      fork
        begin
          apb_access(0, REG_CONTROL_PERIOD, 0, 0, value, slave_error, done);
          done_time = $realtime - 0.01;
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          repeat (edges) @(posedge pclk);
          reset_time = $realtime + core_period * fraction;
          core_reset_after(core_period * fraction, length);
        end
      join
      after = (done_time - reset_time) / pclk_period;
      if (!done) begin
        fail($sformatf("APB read of CONTROL_PERIOD with core_rst_n asserted %0.2f core cycles after edge S+%0d did not complete",
                       fraction, edges));
      end else if (slave_error || (value != 505 && value != 768) || (value == 505 && after > 4.0)) begin
        fail({$sformatf("APB read of CONTROL_PERIOD at 505 with core_rst_n asserted %0.2f core cycles after edge S+%0d ",
                        fraction, edges),
              $sformatf("for %0d cycles: completed %0.2f pclk cycles after the assertion with prdata %0d and pslverr %0d, ",
                        length + 1, after, value, slave_error),
              "expected 505 within 4 pclk cycles or 768 at any time, with pslverr 0"});
      end else if (value == 505) begin
        old_value++;
      end else begin
        reset_value++;
      end
    end
    note($sformatf("APB reads across a core reset: %0d returned 505, %0d returned 768", old_value, reset_value));
    wait_link_up(6000, "after APB reads across core resets");
    check_defaults("after APB reads across core resets");
  endtask

  // NAK MEETING THE REPLAY PICKER
  // CONTROL C1 on one lane NAKs x and y = x + LANES, so x takes the direct path and y the picker. C2 on another
  // lane reaches the pins 8 to 13 cycles after C1, and so is decoded about when the picker issues y's read. C2 NAKs z = x + 1, which must leave as a REPLAY within LATE_NAK_LIMIT cycles of C2 at the pins, or x
  // and y again, which must then leave again. The far end acknowledges nothing from the burst to C2.
  localparam int LATE_NAK_LIMIT = 26;
  localparam int LATE_NAK_WAIT = 300;

  function automatic flit_t far_control(bit [11:0] cum_ack, bit [11:0] nak_base, bit [63:0] nak_map);
    control_t c;
    c.cum_ack = cum_ack;
    c.highest = far.highest;
    c.nak_base = nak_base;
    c.nak_map = nak_map;
    c.lane_open = far.lane_open_vector();
    c.incarnation = far.incarnation;
    c.echo = far.peer_incarnation;
    c.drain_missing = !far.received[far.drain];
    return make_flit(TYPE_CONTROL, 12'd0, control_pack(c));
  endfunction

  task automatic late_nak_trial(input int offset, input bit again, output int replay_cycles);
    bit [11:0] first;
    bit [11:0] x;
    bit [11:0] y;
    bit [11:0] z;
    bit [63:0] map_first;
    bit [63:0] map_second;
    int lane_first;
    int lane_second;
    int latest;
    int waited;
    real start_time;
    real first_time;
    real second_time;
    int trial_offset;
    replay_cycles = -1;

    // everything sent so far acknowledged, then a burst that holds x, y and z in one block
    far.control_request = 1;
    latest = 0;
    for (int i = 0; i < LANES; i++) if (skew_to_dut[i] > latest) latest = skew_to_dut[i];
    cycles(latest + 40);
    first = 12'(session_sent_to_far);
    x = (int'(first[5:0]) + LANES + 1 > 63) ? seq_add({first[11:6], 6'd0}, 64) : first;
    y = seq_add(x, LANES);
    z = seq_add(x, 1);
    budget_to_far = seq_diff(y, first) + 1;
    rate_to_far = 1000000;
    traffic_to_far = 1;
    wait_delivered(2000, "burst before a late NAK");
    traffic_to_far = 0;
    cycles(20);
    dut_replays_of[x] = 0;
    dut_replays_of[y] = 0;
    dut_replays_of[z] = 0;

    // C1 and C2 queued so that C2's last word follows C1's by offset cycles at the pins
    lane_first = setup_rng.below(LANES);
    lane_second = (lane_first + 1 + setup_rng.below(LANES - 1)) % LANES;
    map_first = (64'd1 << x[5:0]) | (64'd1 << y[5:0]);
    map_second = again ? map_first : (64'd1 << z[5:0]);
    latest = (skew_to_dut[lane_first] > skew_to_dut[lane_second]) ? skew_to_dut[lane_first] : skew_to_dut[lane_second];
    start_time = $realtime;
    for (int step = 0; step <= latest + offset; step++) begin
      if (step == latest - skew_to_dut[lane_first]) begin
        far.data_hold[lane_first].push_back(far_control(seq_add(first, -1), {x[11:6], 6'd0}, map_first));
      end
      if (step == latest - skew_to_dut[lane_second] + offset) begin
        far.data_hold[lane_second].push_back(far_control(seq_add(first, -1), {x[11:6], 6'd0}, map_second));
      end
      cycles(1);
    end
    waited = 0;
    while ((rx_control_time[lane_first] < start_time || rx_control_time[lane_second] < start_time) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("late NAK: C1 on lane %0d or C2 on lane %0d never reached the DUT", lane_first, lane_second));
      return;
    end
    first_time = rx_control_time[lane_first];
    second_time = rx_control_time[lane_second];
    trial_offset = cycles_between(first_time, second_time);

    // the REPLAY flits
    waited = 0;
    while (waited < LATE_NAK_WAIT && (again ? (dut_replays_of[x] < 2 || dut_replays_of[y] < 2) :
                                       (dut_replays_of[x] < 1 || dut_replays_of[y] < 1 || dut_replays_of[z] < 1))) begin
      cycles(1);
      waited++;
    end
    cycles(30);
    note($sformatf("late NAK: C1 on lane %0d NAKed %0d and %0d, C2 on lane %0d %0d cycles later NAKed %s; REPLAY flits %0d, %0d, %0d",
                   lane_first, x, y, lane_second, trial_offset, again ? "both again" : $sformatf("%0d", z),
                   dut_replays_of[x], dut_replays_of[y], dut_replays_of[z]));
    if (!again) begin
      if (dut_replays_of[z] == 0) begin
        fail({$sformatf("late NAK: C2 on lane %0d, %0d cycles after C1 on lane %0d at the pins, NAKed %0d, ", lane_second,
                        trial_offset, lane_first, z),
              $sformatf("and it was not replayed within %0d cycles; C1's %0d and %0d were replayed %0d and %0d times",
                        LATE_NAK_WAIT, x, y, dut_replays_of[x], dut_replays_of[y])});
      end else begin
        replay_cycles = cycles_between(second_time, dut_replay_time[z]);
        if (replay_cycles > LATE_NAK_LIMIT) begin
          fail($sformatf("late NAK: %0d replayed %0d cycles after C2 at the pins (C2 %0d cycles after C1), limit %0d", z,
                         replay_cycles, trial_offset, LATE_NAK_LIMIT));
        end
      end
      if (dut_replays_of[x] != 1 || dut_replays_of[y] != 1 || dut_replays_of[z] > 1) begin
        fail($sformatf("late NAK: %0d, %0d and %0d NAKed once each but replayed %0d, %0d and %0d times", x, y, z,
                       dut_replays_of[x], dut_replays_of[y], dut_replays_of[z]));
      end
    end else begin
      // y's first read may still be ahead of C2, and the two NAKs then share it
      if (dut_replays_of[x] != 2 || dut_replays_of[y] > 2 || dut_replays_of[y] == 0 ||
          (dut_replays_of[y] != 2 && second_time >= dut_replay_time[y])) begin
        fail($sformatf("late NAK: C1 and C2 (%0d cycles apart at the pins) each NAKed %0d and %0d, replayed %0d and %0d times",
                       trial_offset, x, y, dut_replays_of[x], dut_replays_of[y]));
      end
    end
  endtask

  task automatic late_nak_at_picker();
    int worst;
    int replay_cycles;
    int ack_step;
    note("late NAK: C2 NAKs x + 1, or x and y again, while the picker reads y from C1");
    watchdog_cycles = int'(cycle) + 40000;
    ack_step = far.ack_step;
    far.ack_step = 1 << 20;
    worst = 0;
    for (int k = 0; k < 15; k++) begin
      late_nak_trial(8 + k % 5, 0, replay_cycles);
      if (replay_cycles > worst) worst = replay_cycles;
    end
    for (int k = 0; k < 5; k++) late_nak_trial(8 + k, 1, replay_cycles);
    far.ack_step = ack_step;
    far.control_request = 1;
    cycles(200);
    $display("FIGURE late_nak_replay_cycles %0d", worst);
  endtask

  // ACK STEP 1
  // Clean traffic from the far end at 0.1 to 0.5 of full rate with ACK_STEP 1, so that a CONTROL is built at
  // almost every drained flit, then at 0.5 with the drain stopped and started again. With nothing lost, every
  // CONTROL must name the block of cum_ack + 1 with an empty NAK map.
  function automatic void check_nak_base(control_t c);
    bit [11:0] drain;
    bit [11:0] block;
    drain = seq_add(c.cum_ack, 1);
    block = {drain[11:6], 6'd0};
    nak_base_checks++;
    if (c.nak_base != block || c.nak_map != 0) begin
      fail($sformatf("DUT CONTROL with cum_ack %0d has nak_base %0d and NAK map %h, expected nak_base %0d with no flit lost",
                     c.cum_ack, c.nak_base, c.nak_map, block));
    end
  endfunction

  task automatic run_ack_step();
    watchdog_cycles = 40000;
    show_settings();
    traffic(0, 0, 0);
    wait_link_up(4000, "ack-step start");
    reg_write(REG_ACK_STEP, 1);
    cycles(100);
    nak_base_watch = 1;
    for (int step = 1; step <= 5; step++) begin
      traffic(0, 1, 100000 * step);
      cycles(600);
    end

    // link_out credits withheld and then given again, so that the drain runs through several block edges at
    // one flit per cycle
    for (int k = 0; k < 2; k++) begin
      dut_out_stall = 1;
      cycles(800);
      dut_out_stall = 0;
      cycles(400);
    end
    traffic_stop();
    wait_delivered(4000, "ack-step end");
    cycles(100);
    nak_base_watch = 0;
    note($sformatf("ACK_STEP 1: %0d DUT CONTROL flits judged for nak_base", nak_base_checks));
    if (nak_base_checks < 500) fail($sformatf("ACK_STEP 1: only %0d DUT CONTROL flits judged", nak_base_checks));
    reg_expect(REG_NAK_COUNT, 0, "NAK_COUNT after clean traffic");
  endtask

  // SHIFT MODE AFTER TRAFFIC
  // The block starts again from every reset and sends toward a far end that withholds its link_out credits,
  // until the send window is nearly full. The functional clocks stop after an edge that leaves link_in_valid
  // high, and the block then shifts random scan_in for 300 scan_clk cycles with the functional inputs left as
  // they were. No assertion of the design may fire.
  task automatic shift_after_traffic();
    int waited;
    note("functional start, then shift mode with random scan_in for 300 scan_clk cycles");
    scan_clock_run = 0;
    far_held = 1;
    #(pclk_period);
    test_mode_bit = 0;
    core_reset_cycles = 0;
    functional_clocks_run = 1;
    fork
      begin
        repeat (64) @(posedge core_clk);
        #(core_period * 0.4);
        core_reset_hold = 0;
        far.reset();
        far_held = 0;
      end
      begin
        repeat (4) @(posedge pclk);
        #(pclk_period * 0.2);
        preset_hold = 0;
        #0.000001;
      end
      begin
        #(core_period * 17.9);
        for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 0;
      end
    join
    wait_link_up(4000, "shift-mode start");

    far_out_stall = 1;
    traffic(1, 0, 1000000);
    waited = 0;
    while (seq_diff(seq_add(far.highest, 1), far.drain) < WINDOW - 160 && waited < 8000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 8000) fail($sformatf("shift mode: send window not near full (%0d received from the far end's drain on)",
                                      seq_diff(seq_add(far.highest, 1), far.drain)));
    waited = 0;
    do begin
      @(posedge core_clk);
      #(core_period * 0.25);
      waited++;
    end while (!link_in_valid && waited < 200);
    functional_clocks_run = 0;
    note($sformatf("functional clocks stopped with link_in_valid %0d, %0d received from the far end's drain on",
                   link_in_valid, seq_diff(seq_add(far.highest, 1), far.drain)));
    #(pclk_period);
    test_mode_bit = 1;
    scan_enable_bit = 1;
    scan_clock_run = 1;
    for (int k = 0; k < 300; k++) begin
      @(negedge scan_clk);
      for (int b = 0; b <= 16 + LANES; b++) scan_in_bits[b] = rng.chance(500000);
    end
    @(negedge scan_clk);
    scan_clock_run = 0;
    note("shift mode: 300 scan_clk cycles without an assertion failure");
  endtask

  // SUSTAINED WORKLOAD
  // Both directions at full rate with a link-in loop of 13 cycles and 48 link_out credits outstanding, the
  // registers at their defaults at both ends and no errors. The DATA flits delivered in the lower direction
  // over 24,000 cycles after 3,000 of warm-up must reach 0.99 of LANES/8 per cycle.
  task automatic run_sustained();
    int window;
    longint far_start;
    longint dut_start;
    longint far_replays;
    longint dut_replays;
    real far_share;
    real dut_share;
    real share;
    watchdog_cycles = 60000;
    link_in_loop = 13;
    out_owed += 16;
    show_settings();
    traffic(1, 1, 1000000);
    wait_link_up(4000, "sustained start");
    cycles(3000);
    window = 24000;
    far_start = to_far.delivered;
    dut_start = to_dut.delivered;
    far_replays = far.replays_sent;
    dut_replays = tx_replay_flits;
    cycles(window);
    far_share = (to_far.delivered - far_start) / (window * LANES / 8.0);
    dut_share = (to_dut.delivered - dut_start) / (window * LANES / 8.0);
    share = (far_share < dut_share) ? far_share : dut_share;
    note($sformatf("DATA flits per cycle over LANES/8: %0.4f toward the far end, %0.4f toward the DUT", far_share,
                   dut_share));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE throughput_share %0.4f", share);
    if (share < 0.99) fail($sformatf("sustained workload at LANES %0d: %0.4f of LANES/8 DATA flits per cycle, goal 0.99",
                                     LANES, share));
    if (far.replays_sent != far_replays || tx_replay_flits != dut_replays) fail("REPLAY flits in the sustained workload");
    traffic_stop();
    wait_delivered(8000, "sustained drain");
  endtask

  // COVERAGE RUNS END

  // MAIN SEQUENCE
  initial begin
    core_reset_hold = 1;
    preset_hold = 1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    link_in_valid = 0;
    link_in_data = 0;
    link_out_credit = 0;
    errors = 0;
    cycle = 0;
    clocks_started = 0;
    outputs_defined = 0;
    core_reset_cycles = 0;
    preset_cycles = 0;
    far_held = 1;
    far_reset_word = SKIP_WORD;
    far_out_stall = 0;
    far_lanes_follow_dut_reset = 0;
    init_burst_armed = 0;
    init_burst_known = 0;
    init_burst_flits = 0;
    closed_lane_error = $test$plusargs("closed_lane_error");
    closed_lane_hits = 0;
    dut_restarts = 0;
    dut_shown_known = 0;
    erase_armed = 0;
    erased_flits = 0;
    skip_watch = 0;
    skip_watch_numbers = 0;
    numbers_given = 0;
    ack_watch = 0;
    life_watch = 0;
    life_reach_cycle = 0;
    far_keeps_framing = 0;
    dut_pair_sent = 0;
    dut_control_seen = 0;
    dut_control_lanes = 0;
    dut_out_stall = 0;
    dut_out_credit_limit = -1;
    extra_credit_pulses = 0;
    junk_in_reset = 0;
    payload_mode = 0;
    traffic_to_far = 0;
    traffic_to_dut = 0;
    budget_to_far = -1;
    budget_to_dut = -1;
    far_outstanding_cap = 0;
    id_to_far = 0;
    id_to_dut = 0;
    pattern_index_to_far = 0;
    pattern_index_to_dut = 0;
    session_sent_to_far = 0;
    link_in_credits = 0;
    link_in_loop = 1;
    out_outstanding = 0;
    out_owed = 0;
    delivered_to_dut = 0;
    probe_active = 0;
    nak_check_enable = 0;
    false_naks = 0;
    tx_data_flits = 0;
    tx_replay_flits = 0;
    tx_control_flits = 0;
    tx_nak_flits = 0;
    tx_init_flits = 0;
    rx_replay_flits = 0;
    rx_replay_seq = -1;
    watch_replay_seq = -1;
    watch_replay_time = -1;
    dut_nak_base = 0;
    rx_skip_ones_flits = 0;
    tx_skip_ones_flits = 0;
    tx_crc_ones_flits = 0;
    rx_crc_ones_flits = 0;
    windows_cleared_time = 0.0;
    far_empties_seen = 0;
    dut_pair_checked = 0;
    tx_drain_missing_flits = 0;
    drain_bit_set_checks = 0;
    drain_bit_clear_checks = 0;
    stall_watch = 0;
    loss_numbered = 0;
    loss_forgotten = 0;
    nak_complete_controls = 0;
    nak_complete_numbers = 0;
    nak_sound_numbers = 0;
    mark_watch = 0;
    mark_watch_controls = 0;
    control_log_on = 0;
    nak_base_watch = 0;
    nak_base_checks = 0;
    for (int i = 0; i < LANES; i++) begin
      loss_state[i] = LOSS_UNKNOWN;
      loss_epoch[i] = 0;
      loss_next_new[i] = 12'(i);
      loss_assembler[i] = new();
      loss_lane_reset(i);
      rx_lane_disturbed[i] = 0.0;
      rx_control_time[i] = -1.0;
      lane_reset_hold[i] = 1;
      far_lane_hold[i] = 0;
      far_lane_following[i] = 0;
      to_far_write[i] = 0;
      for (int k = 0; k < RING_SIZE; k++) begin
        to_far_ring[i][k] = SKIP_WORD;
        to_far_in_reset[i][k] = 0;
      end
      tx_aligner[i] = new();
      tx_assembler[i] = new();
      rx_aligner[i] = new();
      rx_assembler[i] = new();
      shadow_aligner[i] = new();
      shadow_assembler[i] = new();
      shadow_bad_in_row[i] = 0;
      inject_aligner[i] = new();
      tx_run_length[i] = 0;
      tx_starting[i] = 1;
      rx_bad_flits[i] = 0;
      injected_to_dut_bad[i] = 0;
      injected_to_far_bad[i] = 0;
      corrupt_in_row_to_dut[i] = 0;
      corrupt_in_row_to_far[i] = 0;
      inject_position[i] = 0;
      inject_now[i] = 0;
      closed_lane_armed[i] = closed_lane_error;
      lane_data_order[i] = -1;
    end
    for (int s = 0; s < RING; s++) begin
      dut_data_seen[s] = 0;
      dut_replays_of[s] = 0;
      corrupted_to_dut[s] = 0;
      rx_good_time[s] = -1.0;
      loss_forget(s);
      loss_time_epoch[s] = 0;
      number_order[s] = longint'(1) << 40;
    end
    last_target_seq = -1;
    clear_injection();
    functional_clocks_run = 1;
    scan_clock_run = 0;
    test_mode_bit = 0;
    scan_enable_bit = 0;
    scan_in_bits = '0;
    for (int i = 0; i < LANES; i++) begin
      script_start[i] = 0;
      script_running[i] = 0;
      script_step[i] = 0;
      script_release[i] = -1;
      script_fast_at[i] = -1;
      script_stop_at[i] = -1;
      test_rx_word[i] = SKIP_WORD;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.66667;
    pclk_period = 10.0;
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    // Choices made once the clocks run come from a generator of their own. The traffic generator draws for
    // every flit that passes an injector, even at a zero error rate, and at power-up tx_data holds whatever
    // its registers started with, so its draws differ between the RTL and a netlist in a random start state.
    setup_rng = new(64'(seed) * 64'd7919 + 64'd29);
    far = new("far end", LANES);
    shadow = new(LANES);
    shadow.full_reset(0);
    // The far end must not set the throughput figure itself. Its lanes run on the rx clocks, in any phase,
    // so it has four data holding registers per lane, numbers up to one flit per lane a cycle, and puts
    // CONTROL flits on the lanes in turn (ack requests every 256 flits would otherwise always find the same
    // lane at a flit boundary).
    far.numbers_per_cycle = LANES;
    far.hold_depth = 4;
    far.control_rotation = 1;
    far.confirm_monotonic = 1;
    far.old_session_rules = $test$plusargs("far_old_rules");
    // The far end's flip-flops take a mark at power-up that its full reset at the start steps. With
    // +no_life_mark both the far end and the shadow follow the rules before the life mark.
    far.life_mark = $urandom(seed);
    while (far.life_mark == 0) far.life_mark = $urandom;
    far.marks_off = $test$plusargs("no_life_mark");
    shadow.marks_on = !far.marks_off;
    to_far = new("toward the far end");
    to_dut = new("toward the DUT");
    watchdog_cycles = 400000;

    begin
      flit_t f;
      for (int k = 0; k < 8; k++) begin
        f = make_flit(4'(rng.range(1, 4)), 12'(rng.word()), rng.payload());
        if (flit_crc(f) != flit_crc_serial(f)) fail("CRC table does not match the bit-serial CRC");
      end
    end

    pick_clocks();
    pick_skews(64, 1);
    note($sformatf("run %s seed %0d, core period %0.5f ns", test_name, seed, core_period));
    clocks_started = 1;

    // power-on: every reset together at its minimum length, from whatever state the design starts in
    fork
      begin
        repeat (64) @(posedge core_clk);
        #(core_period * 0.4);
        core_reset_hold = 0;
        far.full_reset();
        far_held = 0;
      end
      begin
        repeat (4) @(posedge pclk);
        #(pclk_period * 0.2);
        preset_hold = 0;
        #0.000001;
      end
      begin
        #(core_period * 17.9);
        for (int i = 0; i < LANES; i++) lane_reset_hold[i] = 0;
      end
    join

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "errors": run_errors();
      "stall": run_stall();
      "resets": run_resets();
      "apb": run_apb();
      "lanes6": run_lanes6();
      "corners": run_corners();
      "testmode": begin
        check_test_mode();
        shift_after_traffic();
      end
      "lostlast": run_lost_last();
      "oldsession": run_old_session();
      "lateblock": run_late_block();
      "missedinit": run_missed_init();
      "windowtop": run_window_top();
      "skipmarks": run_skip_marks();
      "lostrange": run_lost_range();
      "ackstep": run_ack_step();
      "farfull": run_far_full();
      "farcores": run_far_cores();
      "blockfull": run_block_full();
      "lanesheld": run_lanes_held();
      "lifemark": run_life_mark();
      "marksteps": run_mark_steps();
      "lanebehind": run_lane_behind();
      "sustained": run_sustained();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    note($sformatf("CONTROL bit 112 from the DUT: set in %0d flits; judged in %0d that must have it set, %0d clear",
                   tx_drain_missing_flits, drain_bit_set_checks, drain_bit_clear_checks));
    note($sformatf("NAK completeness: %0d lost numbers judged in %0d DUT CONTROL flits", nak_complete_numbers,
                   nak_complete_controls));
    note($sformatf("NAK soundness: %0d named numbers judged", nak_sound_numbers));
    note($sformatf("flits delivered: %0d to the far end, %0d to the DUT; errors %0d", to_far.delivered,
                   to_dut.delivered, errors));
    if (to_far.errors + to_dut.errors > 0 && errors == 0) fail("scoreboard errors");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
