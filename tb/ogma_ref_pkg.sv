`timescale 1ns/1fs
package ogma_ref_pkg;

  // FLIT FORMAT
  localparam bit [31:0] SKIP_WORD = 32'hFFFF_FFFF;
  localparam bit [3:0] TYPE_DATA = 4'h1;
  localparam bit [3:0] TYPE_REPLAY = 4'h2;
  localparam bit [3:0] TYPE_CONTROL = 4'h3;
  localparam bit [3:0] TYPE_INIT = 4'h4;
  localparam int RING = 4096;
  localparam int WINDOW = 2048;
  localparam int MAX_LANES = 8;
  localparam int SKIP_SPACING = 1016;
  localparam int SETTLE = 256;           // cycles after a record load or a peer_stage rise
  localparam int INIT_MARK = 9;
  localparam int INIT_ECHO_MARK = 41;
  localparam int MARK_W = 32;

  typedef struct packed {
    bit [3:0] ftype;
    bit [11:0] seq;
    bit [223:0] payload;
  } flit_t;

  // one word leaving a transmit lane, with what it belongs to
  typedef struct {
    bit [31:0] word;
    bit in_flit;
    int position;
    flit_t flit;
  } lane_word_t;

  function automatic bit type_valid(bit [3:0] flit_type);
    return flit_type inside {TYPE_DATA, TYPE_REPLAY, TYPE_CONTROL, TYPE_INIT};
  endfunction

  function automatic bit [11:0] seq_add(bit [11:0] a, int b);
    return 12'(int'(a) + b);
  endfunction

  function automatic int seq_diff(bit [11:0] a, bit [11:0] b);
    return int'(12'(a - b));
  endfunction

  // (b - a) mod 4096 in 1..2047
  function automatic bit seq_before(bit [11:0] a, bit [11:0] b);
    int d;
    d = seq_diff(b, a);
    return d >= 1 && d < WINDOW;
  endfunction

  // CRC-16
  bit [15:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_table_build();
    bit [15:0] value;
    for (int b = 0; b < 256; b++) begin
      value = 16'(b) << 8;
      for (int k = 0; k < 8; k++) begin
        value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      end
      crc_table[b] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [239:0] crc_bits(flit_t f);
    return {f.ftype, f.seq, f.payload[15:0], f.payload[47:16], f.payload[79:48], f.payload[111:80],
            f.payload[143:112], f.payload[175:144], f.payload[207:176], f.payload[223:208]};
  endfunction

  function automatic bit [15:0] flit_crc(flit_t f);
    bit [239:0] bits;
    bit [15:0] crc;
    if (!crc_table_ready) crc_table_build();
    bits = crc_bits(f);
    crc = 16'hFFFF;
    for (int k = 29; k >= 0; k--) begin
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ bits[8*k +: 8]];
    end
    return crc;
  endfunction

  // bit-serial form, used once to check the table
  function automatic bit [15:0] flit_crc_serial(flit_t f);
    bit [239:0] bits;
    bit [15:0] crc;
    bit feedback;
    bits = crc_bits(f);
    crc = 16'hFFFF;
    for (int k = 239; k >= 0; k--) begin
      feedback = crc[15] ^ bits[k];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [31:0] flit_word(flit_t f, bit [15:0] crc, int index);
    if (index == 0) return {f.ftype, f.seq, f.payload[15:0]};
    if (index == 7) return {f.payload[223:208], crc};
    return f.payload[16 + 32 * (index - 1) +: 32];
  endfunction

  // INIT PAYLOAD
  function automatic bit [223:0] init_pack(bit [3:0] incarnation, bit [3:0] echo, bit echo_valid,
                                           bit [31:0] mark = 0, bit [31:0] echo_mark = 0);
    return {151'd0, echo_valid ? echo_mark : 32'd0, mark, echo_valid, echo_valid ? echo : 4'd0, incarnation};
  endfunction

  function automatic bit [31:0] init_mark(bit [223:0] p);
    return p[INIT_MARK +: MARK_W];
  endfunction

  function automatic bit [31:0] init_echo_mark(bit [223:0] p);
    return p[INIT_ECHO_MARK +: MARK_W];
  endfunction

  function automatic flit_t make_flit(bit [3:0] flit_type, bit [11:0] seq, bit [223:0] payload);
    flit_t f;
    f.ftype = flit_type;
    f.seq = seq;
    f.payload = payload;
    return f;
  endfunction

  // CONTROL PAYLOAD
  typedef struct {
    bit [11:0] cum_ack;
    bit [11:0] highest;
    bit [11:0] nak_base;
    bit [63:0] nak_map;
    bit [7:0] lane_open;
    bit [3:0] incarnation;
    bit drain_missing;
    bit [3:0] echo;
  } control_t;

  function automatic bit [223:0] control_pack(control_t c);
    bit [223:0] p;
    p = '0;
    p[11:0] = c.cum_ack;
    p[23:12] = c.highest;
    p[35:24] = c.nak_base;
    p[99:36] = c.nak_map;
    p[107:100] = c.lane_open;
    p[111:108] = c.incarnation;
    p[112] = c.drain_missing;
    p[116:113] = c.echo;
    return p;
  endfunction

  function automatic control_t control_unpack(bit [223:0] p);
    control_t c;
    c.cum_ack = p[11:0];
    c.highest = p[23:12];
    c.nak_base = p[35:24];
    c.nak_map = p[99:36];
    c.lane_open = p[107:100];
    c.incarnation = p[111:108];
    c.drain_missing = p[112];
    c.echo = p[116:113];
    return c;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // The bench draws from its own generator so that a seed gives the same run in every simulator.
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // 0 .. n-1
    function int below(int n);
      if (n <= 1) return 0;
      return int'(word() % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // true with probability ppm / 1e6
    function bit chance(int ppm);
      return below(1000000) < ppm;
    endfunction

    function bit [223:0] payload();
      bit [223:0] p;
      for (int k = 0; k < 7; k++) p[32*k +: 32] = word();
      return p;
    endfunction
  endclass

  // LANE RECEIVE FRONT END
  // Alignment as the specification states it: in hunt a skip word aligns the lane, and while aligned a
  // skip is looked for only where a word 0 is due.
  class LaneAligner;
    bit hunt;
    int position;

    function new();
      hunt = 1;
      position = 0;
    endfunction

    function void enter_hunt();
      hunt = 1;
      position = 0;
    endfunction

    // 1 when the word is a flit word; first marks word 0
    function bit take(bit [31:0] w, output bit first);
      first = 0;
      if (hunt) begin
        if (w == SKIP_WORD) begin
          hunt = 0;
          position = 0;
        end
        return 0;
      end
      if (position == 0) begin
        if (w == SKIP_WORD) return 0;
        first = 1;
        position = 1;
        return 1;
      end
      position = (position + 1) % 8;
      return 1;
    endfunction
  endclass

  class FlitAssembler;
    bit [31:0] words [8];
    int count;
    bit active;
    real first_time;
    real last_time;

    function new();
      count = 0;
      active = 0;
    endfunction

    function void clear();
      count = 0;
      active = 0;
    endfunction

    // 1 when a whole flit has been collected
    function bit push(bit [31:0] w, bit first, real now, output flit_t f, output bit good,
                      output bit [15:0] crc_field);
      good = 0;
      f = '0;
      crc_field = 0;
      if (first) begin
        active = 1;
        count = 0;
        first_time = now;
      end
      if (!active) return 0;
      words[count] = w;
      count++;
      if (count < 8) return 0;
      active = 0;
      count = 0;
      last_time = now;
      f.ftype = words[0][31:28];
      f.seq = words[0][27:16];
      f.payload = {words[7][31:16], words[6], words[5], words[4], words[3], words[2], words[1], words[0][15:0]};
      crc_field = words[7][15:0];
      good = type_valid(f.ftype) && (flit_crc(f) == crc_field);
      return 1;
    endfunction
  endclass

  // TRANSACTION-LEVEL ENGINE
  // A second Ogma-LLR engine following the specification's sections Lane framing, Protocol and Link start.
  // Flits land in the reorder store at once, so the received flag has no pending state.
  class OgmaEngine;
    string name;
    int lanes;

    // configuration (the engine's registers)
    int ack_step;
    int replay_timeout;
    int control_period;

    // link in and link out
    bit [223:0] link_in_queue [$];
    int link_in_depth;
    int link_in_freed;
    int numbers_per_cycle;               // 1 as the specification's striper
    int out_credits;
    bit [223:0] out_queue [$];
    bit [223:0] dropped_queue [$];

    // sender
    bit [11:0] tx_next;
    bit [11:0] base;
    bit [11:0] peer_highest;
    bit peer_drain_missing;              // bit 112 of the last CONTROL used
    bit replay_flag [RING];
    int replay_list [$];
    bit [223:0] retry_store [WINDOW];
    int replay_timer;
    bit base_moved;

    // link control
    bit [3:0] incarnation;               // steps at each core reset, 0 after a full reset
    bit [3:0] peer_incarnation;          // record of the far end's incarnation
    bit [31:0] life_mark;                // no reset clears it, steps at each core reset, full reset and restart
    bit [31:0] peer_mark;                // record of the far end's life mark
    bit peer_known;
    bit lane_open [MAX_LANES];
    bit lane_confirmed [MAX_LANES];
    int unheard;                         // our incarnations since the far end was seen to hold ours, up to 16
    bit [1:0] peer_stage;                // 1: the far end recorded us, 2: its link runs
    int settle;                          // stops at SETTLE
    int restarts;
    int renewals;

    // transmit lanes
    flit_t data_hold [MAX_LANES][$];
    int hold_depth;                      // 1 as the specification's data holding register
    bit data_paused [MAX_LANES];         // bench stimulus: the lane sends no DATA from its holding queue
    int replay_withheld;                 // bench stimulus: this number is never replayed (-1: none)
    bit control_rotation;                // CONTROL flits take the lanes in turn
    int control_lane;
    int control_wait;
    bit replay_hold_valid [MAX_LANES];
    flit_t replay_hold [MAX_LANES];
    flit_t current [MAX_LANES];
    bit [15:0] current_crc [MAX_LANES];
    int current_position [MAX_LANES];
    int words_since_skip [MAX_LANES];

    // receiver
    bit [11:0] drain;
    bit [11:0] highest;
    bit received [RING];
    bit [223:0] reorder_store [WINDOW];
    bit [11:0] next_new [MAX_LANES];
    bit next_behind [MAX_LANES];         // next_new has fallen behind the drain pointer
    bit bad_mark [MAX_LANES];
    bit [63:0] nak_pending;              // one mark for each block s[11:6]
    bit [11:0] forced_nak_base [$];      // bench stimulus: NAK maps sent in place of the built ones
    bit [63:0] forced_nak_map [$];
    bit control_request;
    bit [11:0] drain_at_last_control;
    int control_timer;
    LaneAligner aligner [MAX_LANES];
    FlitAssembler assembler [MAX_LANES];
    int bad_in_row [MAX_LANES];

    // counters (the engine's registers)
    longint init_drops;
    longint replays_sent;
    longint naks_sent;
    longint controls_sent;
    longint duplicates;
    longint crc_errors [MAX_LANES];
    longint realigns [MAX_LANES];
    longint data_sent;
    longint delivered;
    int sessions_started;
    int empties;

    // bench hooks
    bit confirm_monotonic;               // a variant of the specification's rules, off by default
    bit drain_missing_rule;              // 0: the rules before CONTROL bit 112, which is then neither sent nor used
    bit old_session_rules;               // 1: the INIT rules on incarnation distance and no next_behind flag
    bit marks_off;                       // 1: the rules before the life mark, marks sent as 0 and not compared
    bit ack_log;                         // numbers that CONTROL flits acknowledge go to acked_numbers
    bit [11:0] acked_numbers [$];
    bit [223:0] acked_payloads [$];
    int acks_beyond;                     // CONTROL flits taken whose cum_ack lies beyond tx_next
    bit [11:0] last_ack_beyond;
    int protocol_errors;
    string last_protocol_error;

    function new(string name, int lanes);
      this.name = name;
      this.lanes = lanes;
      ack_step = 256;
      replay_timeout = 1024;
      control_period = 768;
      link_in_depth = 16;
      numbers_per_cycle = 1;
      hold_depth = 1;
      control_rotation = 0;
      confirm_monotonic = 0;
      drain_missing_rule = 1;
      old_session_rules = 0;
      marks_off = 0;
      life_mark = 0;
      ack_log = 0;
      acks_beyond = 0;
      for (int i = 0; i < MAX_LANES; i++) begin
        aligner[i] = new();
        assembler[i] = new();
      end
      full_reset();
    endfunction

    // core reset: the engine and its protocol layer, with the incarnation and life mark stepped
    function void reset();
      incarnation++;
      life_mark++;
      if (unheard < 16) unheard++;
      reset_state();
    endfunction

    // full reset: core and APB reset together, as at power-up, both seen in the same first cycle
    function void full_reset();
      life_mark++;
      incarnation = 0;
      unheard = 16;
      reset_state();
    endfunction

    // the state that a core reset clears, the incarnation aside
    function void reset_state();
      link_in_queue.delete();
      link_in_freed = 0;
      out_credits = 0;
      out_queue.delete();
      dropped_queue.delete();
      peer_incarnation = 0;
      peer_mark = 0;
      peer_known = 0;
      peer_stage = 0;
      settle = 0;
      restarts = 0;
      renewals = 0;
      for (int i = 0; i < MAX_LANES; i++) begin
        lane_open[i] = 0;
        lane_confirmed[i] = 0;
        current_position[i] = 0;
        words_since_skip[i] = 0;
        aligner[i].enter_hunt();
        assembler[i].clear();
        bad_in_row[i] = 0;
        crc_errors[i] = 0;
        realigns[i] = 0;
      end
      clear_windows();
      init_drops = 0;
      replays_sent = 0;
      naks_sent = 0;
      controls_sent = 0;
      duplicates = 0;
      data_sent = 0;
      delivered = 0;
      sessions_started = 0;
      empties = 0;
      protocol_errors = 0;
    endfunction

    function void clear_windows();
      tx_next = 0;
      base = 0;
      peer_highest = 12'd4095;
      peer_drain_missing = 0;
      drain = 0;
      highest = 12'd4095;
      foreach (replay_flag[s]) replay_flag[s] = 0;
      foreach (received[s]) received[s] = 0;
      replay_list.delete();
      nak_pending = 0;
      replay_timer = 0;
      base_moved = 0;
      for (int i = 0; i < MAX_LANES; i++) begin
        next_new[i] = 12'(i);
        next_behind[i] = 0;
        bad_mark[i] = 0;
        data_hold[i].delete();
        data_paused[i] = 0;
        replay_hold_valid[i] = 0;
      end
      replay_withheld = -1;
      control_request = 0;
      forced_nak_base.delete();
      forced_nak_map.delete();
      drain_at_last_control = 0;
      control_timer = 0;
      control_lane = 0;
      control_wait = 0;
    endfunction

    function void note_error(string message);
      protocol_errors++;
      last_protocol_error = message;
    endfunction

    function bit running();
      if (!peer_known) return 0;
      for (int i = 0; i < lanes; i++) begin
        if (!lane_confirmed[i]) return 0;
      end
      return 1;
    endfunction

    function bit [7:0] lane_open_vector();
      bit [7:0] v;
      v = 0;
      for (int i = 0; i < lanes; i++) v[i] = lane_open[i];
      return v;
    endfunction

    function bit [7:0] lane_confirmed_vector();
      bit [7:0] v;
      v = 0;
      for (int i = 0; i < lanes; i++) v[i] = lane_confirmed[i];
      return v;
    endfunction

    function int outstanding();
      return seq_diff(tx_next, base);
    endfunction

    function bit in_send_window(bit [11:0] s);
      return seq_diff(s, base) < seq_diff(tx_next, base);
    endfunction

    function bit in_receive_window(bit [11:0] s);
      return seq_diff(s, drain) < WINDOW;
    endfunction

    function bit [11:0] lane_step(bit [11:0] s, int lane);
      if (int'(s) + lanes > RING - 1) return 12'(lane);
      return 12'(int'(s) + lanes);
    endfunction

    // A DATA flit at the top of the window leaves next_new up to LANES past it, so next_new counts as behind the
    // drain pointer from 2048 + LANES ahead on. The flag keeps it behind once the drain has run so far past it
    // that the distance reads as ahead again.
    function bit lane_behind(int lane);
      if (seq_diff(next_new[lane], drain) >= WINDOW + lanes) return 1;
      return !old_session_rules && next_behind[lane];
    endfunction

    function void follow_behind();
      for (int i = 0; i < lanes; i++) begin
        if (seq_diff(next_new[i], drain) >= WINDOW + lanes) next_behind[i] = 1;
      end
    endfunction

    // A lane's lost range runs from the drain pointer up to next_new, and takes next_new too while bad_mark is
    // set. It is empty while next_new is behind the drain pointer.
    function bit lost(bit [11:0] s);
      int lane;
      int span;
      lane = int'(s) % lanes;
      if (!in_receive_window(s) || received[s]) return 0;
      if (lane_behind(lane)) return 0;
      span = seq_diff(next_new[lane], drain);
      return seq_diff(s, drain) < span + int'(bad_mark[lane]);
    endfunction

    function void mark_nak_block(bit [11:0] s);
      nak_pending[s[11:6]] = 1;
    endfunction

    // the blocks that hold a number of the receive window, 33 with the drain pointer inside a block
    function bit [63:0] window_blocks();
      bit [63:0] blocks;
      bit [5:0] top;
      top = 6'(seq_add(drain, WINDOW - 1) >> 6);
      blocks = 0;
      for (bit [5:0] b = drain[11:6]; b != top; b++) blocks[b] = 1;
      blocks[top] = 1;
      return blocks;
    endfunction

    // EMPTY: drop both windows to number 0
    function void empty_windows();
      int dropped;
      bit [11:0] s;
      dropped = outstanding();
      init_drops += dropped;
      s = base;
      for (int k = 0; k < dropped; k++) begin
        dropped_queue.push_back(retry_store[s[10:0]]);
        s = seq_add(s, 1);
      end
      clear_windows();
      for (int i = 0; i < MAX_LANES; i++) lane_confirmed[i] = 0;
      empties++;
    endfunction

    function void close_all_lanes();
      for (int i = 0; i < MAX_LANES; i++) lane_open[i] = 0;
    endfunction

    function void lane_open_changed();
      if (peer_known) control_request = 1;
    endfunction

    function void open_lane(int lane);
      if (!lane_open[lane]) begin
        lane_open[lane] = 1;
        lane_open_changed();
      end
    endfunction

    function bit [223:0] init_payload();
      if (marks_off) return init_pack(incarnation, peer_incarnation, peer_known);
      return init_pack(incarnation, peer_incarnation, peer_known, life_mark, peer_mark);
    endfunction

    // the INIT echoes our incarnation and life mark
    function bit init_heard(bit [223:0] p);
      if (!p[8] || p[7:4] != incarnation) return 0;
      return marks_off || init_echo_mark(p) == life_mark;
    endfunction

    // the INIT comes from the life and incarnation we recorded
    function bit init_same(bit [223:0] p);
      if (!peer_known || p[3:0] != peer_incarnation) return 0;
      return marks_off || init_mark(p) == peer_mark;
    endfunction

    function void peer_stage_rise(bit [1:0] stage);
      if (stage > peer_stage) begin
        if (peer_stage == 0) unheard = 0;
        peer_stage = stage;
        settle = 0;
      end
    endfunction

    function bit settled();
      return settle >= SETTLE;
    endfunction

    function void record_peer(bit [3:0] x, bit [31:0] mark);
      peer_incarnation = x;
      peer_mark = marks_off ? 32'd0 : mark;
      peer_known = 1;
      peer_stage = 0;
      settle = 0;
      sessions_started++;
    endfunction

    // INIT RULES
    // A lane opens only on an INIT that echoes our present incarnation and life mark. Within SETTLE cycles of the
    // record only the recorded incarnation and mark are taken, since a flit sent before the far end's reset
    // arrives well within that time after the first flit sent after it. Later, another incarnation or mark is a
    // new life of the far end (RENEW), and the recorded one arriving unheard after the far end had recorded us,
    // or heard after its link ran, means that the far end was reset to the same incarnation (RESTART). While
    // unheard stands at 16 the echo may name an earlier incarnation of ours, so a heard INIT restarts too.
    function void receive_init(int lane, bit [223:0] p);
      bit [3:0] x;
      bit [31:0] mark;
      bit heard;
      bit same;
      bit [7:0] open_before;
      if (old_session_rules) begin
        receive_init_old(lane, p);
        return;
      end
      x = p[3:0];
      mark = init_mark(p);
      heard = init_heard(p);
      same = init_same(p);
      open_before = lane_open_vector();
      if (heard && unheard >= 16) begin
        restart(x, mark);
      end else if (!peer_known) begin
        record_peer(x, mark);
        if (heard) lane_open[lane] = 1;
      end else if (same && heard && peer_stage == 2 && settled()) begin
        restart(x, mark);
      end else if (same && heard) begin
        lane_open[lane] = 1;
        peer_stage_rise(1);
      end else if (same && peer_stage != 0 && settled()) begin
        restart(x, mark);
      end else if (!same && settled()) begin
        empty_windows();
        close_all_lanes();
        record_peer(x, mark);
        renewals++;
        if (heard) lane_open[lane] = 1;
      end
      if (lane_open_vector() != open_before) lane_open_changed();
    endfunction

    // The INIT that causes a RESTART echoes our incarnation before the step, so it opens no lane.
    function void restart(bit [3:0] x, bit [31:0] mark);
      empty_windows();
      close_all_lanes();
      record_peer(x, mark);
      incarnation++;
      life_mark++;
      unheard = 1;
      restarts++;
    endfunction

    // the rules before the settle time: an incarnation 1 to 7 ahead of the record is a new life of the far end,
    // and any other is from before its last core reset
    function void receive_init_old(int lane, bit [223:0] p);
      bit [3:0] x;
      bit heard;
      bit [7:0] open_before;
      x = p[3:0];
      heard = init_heard(p);
      if (!peer_known) begin
        peer_incarnation = x;
        peer_mark = marks_off ? 32'd0 : init_mark(p);
        peer_known = 1;
        sessions_started++;
        if (heard) open_lane(lane);
        return;
      end
      if (x == peer_incarnation) begin
        if (heard) open_lane(lane);
        return;
      end
      if (4'(x - peer_incarnation) >= 1 && 4'(x - peer_incarnation) <= 7) begin
        open_before = lane_open_vector();
        empty_windows();
        close_all_lanes();
        peer_incarnation = x;
        peer_mark = marks_off ? 32'd0 : init_mark(p);
        sessions_started++;
        renewals++;
        if (heard) lane_open[lane] = 1;
        if (lane_open_vector() != open_before) lane_open_changed();
      end
    endfunction

    // a CONTROL of our session: sent by the incarnation we recorded, to our present one
    function bit control_ours(bit [223:0] p);
      control_t c;
      c = control_unpack(p);
      return peer_known && c.incarnation == peer_incarnation && c.echo == incarnation;
    endfunction

    function void receive_control(bit [223:0] p);
      control_t c;
      bit [11:0] new_base;
      bit [11:0] s;
      c = control_unpack(p);
      new_base = seq_add(c.cum_ack, 1);
      if (ack_log && seq_before(tx_next, new_base)) begin
        acks_beyond++;
        last_ack_beyond = c.cum_ack;
      end
      if (seq_diff(new_base, base) <= seq_diff(tx_next, base)) begin
        if (new_base != base) begin
          if (ack_log) begin
            for (bit [11:0] s = base; s != new_base; s++) begin
              acked_numbers.push_back(s);
              acked_payloads.push_back(retry_store[s[10:0]]);
            end
          end
          base = new_base;
          base_moved = 1;
        end
      end
      if (seq_before(peer_highest, c.highest)) base_moved = 1;
      peer_highest = c.highest;
      peer_drain_missing = drain_missing_rule && c.drain_missing;
      // Lanes close only at EMPTY, so within a session an older CONTROL can only hold fewer lane_open bits.
      // With confirm_monotonic set such a CONTROL, overtaken on a lane with less skew, cannot take a
      // confirmation back.
      for (int i = 0; i < lanes; i++) begin
        lane_confirmed[i] = c.lane_open[i] || (confirm_monotonic && lane_confirmed[i]);
      end
      for (int k = 0; k < 64; k++) begin
        if (c.nak_map[k]) begin
          s = seq_add(c.nak_base, k);
          if (in_send_window(s)) set_replay_flag(s);
        end
      end
    endfunction

    function void set_replay_flag(bit [11:0] s);
      if (!replay_flag[s]) begin
        replay_flag[s] = 1;
        replay_list.push_back(int'(s));
      end
    endfunction

    function void receive_data(int lane, flit_t f);
      bit [11:0] s;
      bit [11:0] n;
      bit marked;
      int guard;
      s = f.seq;
      if (int'(s) % lanes != lane) note_error($sformatf("%s: flit %0d of type %0d on lane %0d", name, s, f.ftype, lane));
      peer_stage_rise(2);
      if (!old_session_rules && f.ftype == TYPE_DATA && in_receive_window(s) && lane_behind(lane)) begin
        // from behind the drain pointer the skipped numbers are the lane's own in [drain, s)
        marked = 0;
        for (int d = 0; d < seq_diff(s, drain); d++) begin
          n = seq_add(drain, d);
          if (int'(n) % lanes == lane && !received[n]) begin
            mark_nak_block(n);
            marked = 1;
          end
        end
        next_new[lane] = lane_step(s, lane);
        next_behind[lane] = 0;
        bad_mark[lane] = 0;
        if (marked) control_request = 1;
      end else if (f.ftype == TYPE_DATA && in_receive_window(s) && seq_diff(s, next_new[lane]) < WINDOW) begin
        // skipped numbers mark their blocks inside the window, received or not
        n = next_new[lane];
        marked = 0;
        guard = 0;
        while (n != s && guard < RING) begin
          if (in_receive_window(n)) begin
            mark_nak_block(n);
            marked = 1;
          end
          n = lane_step(n, lane);
          guard++;
        end
        next_new[lane] = lane_step(s, lane);
        bad_mark[lane] = 0;
        if (marked) control_request = 1;
      end
      if (in_receive_window(s) && !received[s]) begin
        received[s] = 1;
        reorder_store[s[10:0]] = f.payload;
        if (seq_before(highest, s)) highest = s;
      end else begin
        duplicates++;
      end
    endfunction

    function void receive_flit(int lane, flit_t f, bit good);
      if (!good) begin
        crc_errors[lane]++;
        bad_in_row[lane]++;
        if (bad_in_row[lane] >= 4) begin
          bad_in_row[lane] = 0;
          aligner[lane].enter_hunt();
          assembler[lane].clear();
          realigns[lane]++;
        end
        if (lane_open[lane] && !bad_mark[lane] && (old_session_rules || !lane_behind(lane))) begin
          bad_mark[lane] = 1;
          if (in_receive_window(next_new[lane])) begin
            mark_nak_block(next_new[lane]);
            control_request = 1;
          end
        end
        return;
      end
      bad_in_row[lane] = 0;
      case (f.ftype)
        TYPE_INIT: receive_init(lane, f.payload);
        TYPE_CONTROL: begin
          if (lane_open[lane] && control_ours(f.payload)) begin
            peer_stage_rise(1);
            receive_control(f.payload);
          end
        end
        default: begin
          if (lane_open[lane]) receive_data(lane, f);
          else duplicates++;
        end
      endcase
    endfunction

    // a word at the lane's receive pins
    function void receive_word(int lane, bit [31:0] w, real now);
      bit first;
      flit_t f;
      bit good;
      bit [15:0] crc_field;
      if (!aligner[lane].take(w, first)) return;
      if (assembler[lane].push(w, first, now, f, good, crc_field)) receive_flit(lane, f, good);
    endfunction

    function void lane_reset(int lane);
      aligner[lane].enter_hunt();
      assembler[lane].clear();
    endfunction

    function control_t build_control();
      control_t c;
      bit [5:0] block;
      bit found;
      bit [11:0] s;
      c.cum_ack = seq_add(drain, -1);
      c.highest = highest;
      c.lane_open = lane_open_vector();
      c.incarnation = incarnation;
      c.echo = peer_incarnation;
      c.drain_missing = drain_missing_rule && !received[drain];
      // marks of blocks that the drain pointer has left are dropped
      nak_pending &= window_blocks();
      found = 0;
      block = drain[11:6];
      for (int k = 0; k < 64; k++) begin
        if (nak_pending[block]) begin
          found = 1;
          nak_pending[block] = 0;
          break;
        end
        block++;
      end
      if (!found) block = drain[11:6];
      c.nak_base = {block, 6'b0};
      c.nak_map = 0;
      for (int k = 0; k < 64; k++) begin
        s = seq_add(c.nak_base, k);
        c.nak_map[k] = lost(s);
      end
      if (forced_nak_base.size() > 0) begin
        c.nak_base = forced_nak_base.pop_front();
        c.nak_map = forced_nak_map.pop_front();
      end
      drain_at_last_control = drain;
      control_timer = 0;
      control_request = (nak_pending != 0) || (forced_nak_base.size() > 0);
      controls_sent++;
      if (c.nak_map != 0) naks_sent++;
      return c;
    endfunction

    // the next word of a transmit lane
    function lane_word_t transmit_word(int lane);
      lane_word_t out;
      flit_t f;
      bit send_flit;
      if (current_position[lane] != 0) begin
        out.word = flit_word(current[lane], current_crc[lane], current_position[lane]);
        out.in_flit = 1;
        out.position = current_position[lane];
        out.flit = current[lane];
        current_position[lane] = (current_position[lane] + 1) % 8;
        words_since_skip[lane]++;
        return out;
      end
      send_flit = 1;
      if (words_since_skip[lane] >= SKIP_SPACING) begin
        send_flit = 0;
      end else if (control_request && peer_known &&
                   (!control_rotation || lane == control_lane || control_wait > 16)) begin
        f = make_flit(TYPE_CONTROL, 12'd0, control_pack(build_control()));
        control_lane = (lane + 1) % lanes;
        control_wait = 0;
      end else if (!lane_confirmed[lane]) begin
        f = make_flit(TYPE_INIT, 12'd0, init_payload());
      end else if (replay_hold_valid[lane]) begin
        f = replay_hold[lane];
        replay_hold_valid[lane] = 0;
      end else if (data_hold[lane].size() > 0 && !data_paused[lane]) begin
        f = data_hold[lane].pop_front();
        data_sent++;
      end else begin
        send_flit = 0;
      end
      if (!send_flit) begin
        words_since_skip[lane] = 0;
        out.word = SKIP_WORD;
        out.in_flit = 0;
        out.position = 0;
        out.flit = '0;
        return out;
      end
      current[lane] = f;
      current_crc[lane] = flit_crc(f);
      out.word = flit_word(f, current_crc[lane], 0);
      out.in_flit = 1;
      out.position = 0;
      out.flit = f;
      current_position[lane] = 1;
      words_since_skip[lane]++;
      return out;
    endfunction

    function void pick_replay();
      int best;
      int best_distance;
      int keep [$];
      int s;
      if (replay_list.size() == 0) return;
      best = -1;
      best_distance = RING;
      foreach (replay_list[k]) begin
        s = replay_list[k];
        if (!replay_flag[s]) continue;
        if (!in_send_window(12'(s))) begin
          continue;
        end
        keep.push_back(s);
        if (s == replay_withheld) continue;
        if (seq_diff(12'(s), base) < best_distance) begin
          best_distance = seq_diff(12'(s), base);
          best = s;
        end
      end
      // flags outside the window stay set until renumbering clears them
      replay_list = keep;
      if (best < 0) return;
      if (replay_hold_valid[best % lanes]) return;
      replay_flag[best] = 0;
      replay_hold[best % lanes] = make_flit(TYPE_REPLAY, 12'(best), retry_store[best % WINDOW]);
      replay_hold_valid[best % lanes] = 1;
      replays_sent++;
      foreach (replay_list[k]) begin
        if (replay_list[k] == best) begin
          replay_list.delete(k);
          break;
        end
      end
    endfunction

    // one core clock cycle
    function void tick();
      int lane;
      bit [223:0] p;
      bit above_outstanding;
      bit drain_waiting;

      // replay picker
      pick_replay();

      // numbering
      for (int k = 0; k < numbers_per_cycle; k++) begin
        lane = int'(tx_next) % lanes;
        if (!running() || outstanding() >= WINDOW || link_in_queue.size() == 0) break;
        if (data_hold[lane].size() >= hold_depth) break;
        p = link_in_queue.pop_front();
        link_in_freed++;
        retry_store[tx_next[10:0]] = p;
        replay_flag[tx_next] = 0;
        data_hold[lane].push_back(make_flit(TYPE_DATA, tx_next, p));
        tx_next = seq_add(tx_next, 1);
      end

      // replay timer
      // It runs while a flit above peer_highest is outstanding, or while the peer's drain waits for a flit
      // that has not arrived and something is unacknowledged. The second case replays base, since the lost
      // flit may be the last on its lane, where no later flit shows the loss.
      above_outstanding = tx_next != seq_add(peer_highest, 1);
      drain_waiting = peer_drain_missing && base != tx_next;
      if (base_moved || !peer_known || !(above_outstanding || drain_waiting)) begin
        replay_timer = 0;
        base_moved = 0;
      end else begin
        replay_timer++;
        if (replay_timer >= replay_timeout) begin
          replay_timer = 0;
          if (in_send_window(seq_add(peer_highest, 1))) set_replay_flag(seq_add(peer_highest, 1));
          else if (drain_waiting) set_replay_flag(base);
        end
      end

      // drain
      if (received[drain] && out_credits > 0) begin
        out_queue.push_back(reorder_store[drain[10:0]]);
        received[drain] = 0;
        drain = seq_add(drain, 1);
        out_credits--;
        delivered++;
      end
      if (!old_session_rules) follow_behind();
      if (settle < SETTLE) settle++;

      // CONTROL requests
      if (control_request) control_wait++;
      if (peer_known) begin
        control_timer++;
        if (control_timer >= control_period) control_request = 1;
        if (seq_diff(drain, drain_at_last_control) >= ((ack_step == 0) ? 1 : ack_step)) control_request = 1;
        if ((nak_pending & window_blocks()) != 0) control_request = 1;
      end
    endfunction

    function bit link_in_ready();
      return link_in_queue.size() < link_in_depth;
    endfunction

    function void link_in_push(bit [223:0] p);
      link_in_queue.push_back(p);
    endfunction

    // bench stimulus: a CONTROL with this NAK map, whether or not the numbers were lost
    function void force_nak(bit [11:0] nak_base, bit [63:0] nak_map);
      forced_nak_base.push_back(nak_base);
      forced_nak_map.push_back(nak_map);
      control_request = 1;
    endfunction

    // bench stimulus: replay a number that is still unacknowledged
    function bit force_replay(bit [11:0] s);
      if (!in_send_window(s)) return 0;
      set_replay_flag(s);
      return 1;
    endfunction
  endclass

  // SESSION SHADOW
  // The link control of one engine, run by the INIT rules on the good flits at its receive pins. The engine
  // serves a flit up to spread cycles after the pins show it, so the settle time is kept as a window of cycles
  // and a rule that turns on it inside the window is run both ways. Each branch keeps the {peer_mark,
  // peer_known, peer_incarnation, incarnation} values it has shown, and the engine's own INIT and CONTROL flits,
  // which may lag a change by up to lag cycles, drop the branches they contradict. A CONTROL carries no mark.
  // The engine's life mark cannot be read at the pins, so the shadow learns it from the first INIT that the
  // engine sends after the bench starts or after the watch was lost. From then on each branch holds it exactly,
  // stepped by one at each core reset and restart and once or twice at a full reset, and every INIT must carry the
  // mark of a branch it is kept in.
  class SessionState;
    bit [3:0] incarnation;
    int unheard;
    bit [3:0] peer_incarnation;
    bit [31:0] life_mark;
    bit [31:0] peer_mark;
    bit peer_known;
    bit [1:0] peer_stage;
    longint settle_first;                // earliest and latest cycle of the last record load or stage rise
    longint settle_last;
    bit [7:0] lane_open;
    int restarts;
    int renewals;
    bit [72:0] shown [$];                // earlier values, each with the cycle it was replaced
    longint shown_until [$];

    function SessionState copy();
      SessionState c;
      c = new();
      c.incarnation = incarnation;
      c.unheard = unheard;
      c.peer_incarnation = peer_incarnation;
      c.life_mark = life_mark;
      c.peer_mark = peer_mark;
      c.peer_known = peer_known;
      c.peer_stage = peer_stage;
      c.settle_first = settle_first;
      c.settle_last = settle_last;
      c.lane_open = lane_open;
      c.restarts = restarts;
      c.renewals = renewals;
      c.shown = shown;
      c.shown_until = shown_until;
      return c;
    endfunction

    function bit [72:0] showing();
      return {life_mark, peer_known ? peer_mark : 32'd0, peer_known, peer_known ? peer_incarnation : 4'd0,
              incarnation};
    endfunction

    function bit same_state(SessionState o);
      return incarnation == o.incarnation && unheard == o.unheard && peer_incarnation == o.peer_incarnation &&
             peer_known == o.peer_known && peer_stage == o.peer_stage && lane_open == o.lane_open &&
             life_mark == o.life_mark && peer_mark == o.peer_mark;
    endfunction

    function void merge(SessionState o);
      if (o.settle_first < settle_first) settle_first = o.settle_first;
      if (o.settle_last > settle_last) settle_last = o.settle_last;
      foreach (o.shown[k]) begin
        shown.push_back(o.shown[k]);
        shown_until.push_back(o.shown_until[k]);
      end
    endfunction

    function void remember(bit [72:0] earlier, longint now);
      if (earlier == showing()) return;
      shown.push_back(earlier);
      shown_until.push_back(now);
    endfunction

    // with_mark 0 compares the fields that a CONTROL carries
    function bit shows(bit [72:0] value, bit with_mark, longint now, int lag);
      bit [72:0] mask;
      mask = with_mark ? '1 : 73'h1FF;
      if ((value & mask) == (showing() & mask)) return 1;
      foreach (shown[k]) begin
        if ((shown[k] & mask) == (value & mask) && shown_until[k] + lag >= now) return 1;
      end
      return 0;
    endfunction

    function void forget(longint now, int lag);
      for (int k = shown.size() - 1; k >= 0; k--) begin
        if (shown_until[k] + lag < now) begin
          shown.delete(k);
          shown_until.delete(k);
        end
      end
    endfunction

    function void clear_session();
      peer_known = 0;
      peer_incarnation = 0;
      peer_mark = 0;
      peer_stage = 0;
      lane_open = 0;
    endfunction

    function void record(bit [3:0] x, bit [31:0] mark, longint now);
      peer_incarnation = x;
      peer_mark = mark;
      peer_known = 1;
      peer_stage = 0;
      settle_first = now;
      settle_last = now;
    endfunction

    function void stage_rise(bit [1:0] stage, longint now);
      if (stage <= peer_stage) return;
      if (peer_stage == 0) unheard = 0;
      peer_stage = stage;
      settle_first = now;
      settle_last = now;
    endfunction
  endclass

  class SessionShadow;
    int lanes;
    int spread;
    int lag;
    int limit;
    bit valid;
    bit marks_on;                        // 0: the rules before the life mark, marks neither compared nor checked
    bit mark_learned;
    SessionState states [$];
    int splits;
    int most_states;
    string last_error;

    function new(int lanes);
      this.lanes = lanes;
      spread = 40;
      lag = 120;
      limit = 64;
      valid = 0;
      marks_on = 1;
      mark_learned = 0;
      splits = 0;
      most_states = 0;
    endfunction

    function SessionState fresh(bit [3:0] incarnation, int unheard, bit [31:0] mark, longint now);
      SessionState s;
      s = new();
      s.incarnation = incarnation;
      s.life_mark = mark;
      s.unheard = unheard;
      s.clear_session();
      s.settle_first = now;
      s.settle_last = now;
      s.restarts = 0;
      s.renewals = 0;
      return s;
    endfunction

    // the life marks that the branches hold, each once
    function void marks_held(ref bit [31:0] marks [$]);
      bit seen;
      marks.delete();
      foreach (states[k]) begin
        seen = 0;
        foreach (marks[j]) seen |= marks[j] == states[k].life_mark;
        if (!seen) marks.push_back(states[k].life_mark);
      end
    endfunction

    // The core reset has already stepped the mark. The full reset steps it once more unless its first cycle is
    // the core reset's first (once 1), and where the pins leave that open both branches are kept.
    function void full_steps(ref bit [31:0] marks [$], input bit once, input bit twice, longint now,
                             ref SessionState made [$]);
      foreach (marks[j]) begin
        if (once) made.push_back(fresh(4'd0, 16, marks[j], now));
        if (twice) made.push_back(fresh(4'd0, 16, marks[j] + 32'd1, now));
      end
    endfunction

    // a full reset leaves a branch for each life mark that came before
    function void full_reset(longint now, bit once = 1, bit twice = 0);
      bit [31:0] marks [$];
      SessionState made [$];
      marks_held(marks);
      if (marks.size() == 0) marks.push_back(32'd0);
      full_steps(marks, once, twice, now, made);
      states = made;
      valid = 1;
      tidy(now);
    endfunction

    function void core_reset(longint now);
      bit [72:0] earlier;
      foreach (states[k]) begin
        earlier = states[k].showing();
        states[k].incarnation++;
        states[k].life_mark++;
        if (states[k].unheard < 16) states[k].unheard++;
        states[k].clear_session();
        states[k].remember(earlier, now);
      end
      tidy(now);
    endfunction

    // a core reset that may also have been a full one
    function void maybe_full_reset(longint now, bit once, bit twice);
      bit [31:0] marks [$];
      SessionState made [$];
      if (!valid) return;
      marks_held(marks);
      full_steps(marks, once, twice, now, made);
      foreach (made[j]) states.push_back(made[j]);
      tidy(now);
    endfunction

    function void lose();
      valid = 0;
      mark_learned = 0;
      states.delete();
    endfunction

    // 1, 0, or -1 where the engine's settle count may stand on either side of 256
    function int settled(SessionState s, longint now);
      if (now - s.settle_last >= SETTLE + spread) return 1;
      if (now - s.settle_first < SETTLE - spread) return 0;
      return -1;
    endfunction

    function void restart(SessionState s, bit [3:0] x, bit [31:0] mark, longint now);
      s.lane_open = 0;
      s.record(x, mark, now);
      s.incarnation++;
      s.life_mark++;
      s.unheard = 1;
      s.restarts++;
    endfunction

    // rules 1 to 9 with settle given
    // Before the engine's mark is learned, the echo mark of an INIT is taken as heard.
    function void init_rules(SessionState s, int lane, bit [223:0] p, bit is_settled, longint now);
      bit [3:0] x;
      bit [31:0] mark;
      bit heard;
      bit same;
      x = p[3:0];
      mark = marks_on ? init_mark(p) : 32'd0;
      heard = p[8] && p[7:4] == s.incarnation && (!marks_on || !mark_learned || init_echo_mark(p) == s.life_mark);
      same = s.peer_known && x == s.peer_incarnation && mark == s.peer_mark;
      if (heard && s.unheard >= 16) begin
        restart(s, x, mark, now);
      end else if (!s.peer_known) begin
        s.record(x, mark, now);
        if (heard) s.lane_open[lane] = 1;
      end else if (same && heard && s.peer_stage == 2 && is_settled) begin
        restart(s, x, mark, now);
      end else if (same && heard) begin
        s.lane_open[lane] = 1;
        s.stage_rise(1, now);
      end else if (same && s.peer_stage != 0 && is_settled) begin
        restart(s, x, mark, now);
      end else if (!same && is_settled) begin
        s.lane_open = 0;
        s.record(x, mark, now);
        s.renewals++;
        if (heard) s.lane_open[lane] = 1;
      end
    endfunction

    // a good flit at receive lane lane's pins
    function void receive(int lane, flit_t f, longint now);
      SessionState next [$];
      SessionState other;
      bit [72:0] earlier;
      control_t c;
      int decided;
      if (!valid) return;
      foreach (states[k]) begin
        earlier = states[k].showing();
        case (f.ftype)
          TYPE_INIT: begin
            decided = settled(states[k], now);
            if (decided < 0) begin
              other = states[k].copy();
              init_rules(other, lane, f.payload, 0, now);
              other.remember(earlier, now);
              next.push_back(other);
              splits++;
            end
            init_rules(states[k], lane, f.payload, decided != 0, now);
          end
          TYPE_CONTROL: begin
            c = control_unpack(f.payload);
            if (states[k].lane_open[lane] && states[k].peer_known && c.incarnation == states[k].peer_incarnation &&
                c.echo == states[k].incarnation) begin
              states[k].stage_rise(1, now);
            end
          end
          TYPE_DATA, TYPE_REPLAY: begin
            if (states[k].lane_open[lane]) states[k].stage_rise(2, now);
          end
          default: ;
        endcase
        states[k].remember(earlier, now);
        next.push_back(states[k]);
      end
      states = next;
      tidy(now);
    endfunction

    function void tidy(longint now);
      SessionState kept [$];
      bit merged;
      foreach (states[k]) begin
        states[k].forget(now, lag);
        merged = 0;
        foreach (kept[j]) begin
          if (kept[j].same_state(states[k])) begin
            kept[j].merge(states[k]);
            merged = 1;
            break;
          end
        end
        if (!merged && kept.size() < limit) kept.push_back(states[k]);
      end
      states = kept;
      if (states.size() > most_states) most_states = states.size();
    endfunction

    // The engine sent an INIT (with_mark 1, its own life mark in mark) or a CONTROL showing these values; 0 when
    // no branch allows them. The first INIT after the start or a loss of the watch gives every branch its mark.
    function bit observe(bit [40:0] value, bit with_mark, bit [31:0] mark, longint now);
      SessionState kept [$];
      bit marked;
      if (!valid) return 1;
      marked = with_mark && marks_on;
      if (marked && !mark_learned) begin
        foreach (states[k]) begin
          states[k].life_mark = mark;
          foreach (states[k].shown[j]) states[k].shown[j][72:41] = mark;
        end
        mark_learned = 1;
      end
      foreach (states[k]) begin
        if (states[k].shows({mark, value}, marked, now, lag)) kept.push_back(states[k]);
      end
      if (kept.size() == 0) begin
        last_error = "";
        foreach (states[k]) begin
          last_error = {last_error, $sformatf(" [incarnation %0d, record %0d known %0d, stage %0d, unheard %0d",
                                              states[k].incarnation, states[k].peer_incarnation,
                                              states[k].peer_known, states[k].peer_stage, states[k].unheard)};
          if (marks_on) begin
            last_error = {last_error, $sformatf(", mark %h, recorded mark %h", states[k].life_mark,
                                                states[k].peer_mark)};
          end
          last_error = {last_error, "]"};
        end
        return 0;
      end
      states = kept;
      return 1;
    endfunction

    // the engine's life mark once learned, if every branch agrees on it
    function bit mark_known(inout bit [31:0] mark);
      if (!valid || !mark_learned || states.size() == 0) return 0;
      mark = states[0].life_mark;
      foreach (states[k]) begin
        if (states[k].life_mark != mark) return 0;
      end
      return 1;
    endfunction

    // the incarnation if every branch agrees on it
    function bit incarnation_known(inout bit [3:0] x);
      if (!valid || states.size() == 0) return 0;
      x = states[0].incarnation;
      foreach (states[k]) begin
        if (states[k].incarnation != x) return 0;
      end
      return 1;
    endfunction

    function int fewest_restarts();
      int n;
      n = 1 << 30;
      foreach (states[k]) if (states[k].restarts < n) n = states[k].restarts;
      return n;
    endfunction
  endclass

  // SCOREBOARD
  // Flits handed to one end's protocol-layer port, in order, against what the other end delivers.
  // A flit marked droppable was lost to a session change and may be missing; a gap allowance lets one
  // run of unmarked flits go missing, for a drop the bench cannot see.
  class Scoreboard;
    string name;
    bit [223:0] expected [$];
    bit droppable [$];
    int required;
    int gap_allowance;
    int last_gap;
    bit [223:0] last_gap_first;        // first unmarked flit of the last gap
    longint pushed;
    longint delivered;
    longint skipped;
    int errors;
    string last_error;

    function new(string name);
      this.name = name;
      required = 0;
      gap_allowance = 0;
      last_gap = 0;
      pushed = 0;
      delivered = 0;
      skipped = 0;
      errors = 0;
    endfunction

    function void push(bit [223:0] p);
      expected.push_back(p);
      droppable.push_back(0);
      required++;
      pushed++;
    endfunction

    function int pending();
      return expected.size();
    endfunction

    function void mark_all_droppable();
      foreach (droppable[k]) droppable[k] = 1;
      required = 0;
    endfunction

    // the sending end dropped this numbered flit at EMPTY
    function void mark_droppable(bit [223:0] p);
      for (int k = expected.size() - 1; k >= 0; k--) begin
        if (expected[k] == p) begin
          if (!droppable[k]) required--;
          droppable[k] = 1;
          return;
        end
      end
    endfunction

    function void allow_gap();
      gap_allowance++;
    endfunction

    function void pop_head();
      if (!droppable[0]) required--;
      void'(expected.pop_front());
      void'(droppable.pop_front());
    endfunction

    // 1 when the flit was the one due
    function bit deliver(bit [223:0] p);
      int found;
      int unmarked;
      delivered++;
      if (expected.size() > 0 && expected[0] == p) begin
        pop_head();
        return 1;
      end
      found = -1;
      for (int k = 0; k < expected.size(); k++) begin
        if (expected[k] == p) begin
          found = k;
          break;
        end
        if (!droppable[k] && gap_allowance == 0) break;
      end
      if (found < 0) begin
        errors++;
        last_error = $sformatf("%s: delivered flit %h is not the one due (%h, %0d pending)", name,
                               p[47:0], (expected.size() > 0) ? expected[0][47:0] : 48'h0, expected.size());
        return 0;
      end
      unmarked = 0;
      for (int k = 0; k < found; k++) begin
        if (!droppable[0]) begin
          if (unmarked == 0) last_gap_first = expected[0];
          unmarked++;
        end
        skipped++;
        pop_head();
      end
      pop_head();
      if (unmarked > 0) begin
        gap_allowance--;
        last_gap = unmarked;
      end
      return 1;
    endfunction
  endclass

endpackage
