-- SIZES
const
  SEQ: 8;                 -- sequence numbers, as 4096
  WINDOW: 4;              -- half the ring, as 2048
  LANES: 2;
  SLOTS: 4;               -- retry and reorder slots, s mod WINDOW
  BLOCK: 2;               -- numbers per NAK bitmap, as 64
  BLOCKS: 2;              -- NAK-pending blocks over the WINDOW ring, as 32
  ORIGIN: 6;              -- number a session starts at, as 0
  DEPTH: 2;               -- flits in flight per lane, A to B
  DEPTH_BACK: 1;          -- flits in flight per lane, B to A
  CONTROLS: 1;            -- CONTROL flits in flight per direction
  GIVE_A: 3;              -- flits the protocol layer of A gives per session
  GIVE_B: 0;
  MAX_GIVE: 3;
  FAULTS: 2;              -- losses, corrupted flits and noise flits in all
  RESETS: 0;              -- core resets of either end
  RUNNING: 1;             -- 1: start with the link running in session 1
  DRAIN_MISSING: 0;       -- 1: proposed CONTROL bit and replay timer fallback
  INIT_ORDER: 0;          -- 1: proposed rules 3, 5 and 7, newer sessions win; 2: rule 5 only;
                          -- 3: incarnation handshake; 4: handshake with peer_stage, settle, RESTART,
                          -- unheard and the life mark
  INCARNATIONS: 16;       -- incarnation values, 16 as 4 bits
  LIVES: 6;               -- lives of one end the ghost session numbers hold
  SETTLE_CHECK: 1;        -- 0: the settle window is taken as always over (broken)
  RESTART_STEP: 1;        -- 0: RESTART leaves our own incarnation and life mark as they were (broken)
  UNHEARD_CHECK: 1;       -- 0: a heard INIT is taken whatever unheard holds (broken)
  B_RESETS: 1;            -- 0: only A takes core resets
  DEAF: 0;                -- 1: B's receive lanes may lose every flit of A for a while, once, and the
                          -- core resets fall in that while
  LIFE_CHECK: 1;          -- 0: leave out the check that open lanes belong to one life of the far end
  SESSION_CHECK: 1;       -- 0: leave out the session tests of accepted, delivered and finished flits
  COUNT_RESETS: 1;        -- 0: a core reset leaves the incarnation as it was (broken)
  FULL_RESETS: 0;         -- presetn with a core reset of one end, as at its power-up
  FAR_RESET: 1;           -- 1: the far end's core is reset with each full reset; 0: it runs on (broken)
  PRESETS: 0;             -- presetn alone
  PRESET_KEEPS: 1;        -- 0: presetn alone clears the incarnation that the next core reset steps (broken)
  ECHO_CHECK: 1;          -- 0: an INIT opens its lane whatever it echoes (broken)
  LANE_HOLD: 0;           -- 1: A's receive lane 0 starts in reset and drops what arrives until released
  BURST: 0;               -- 1: after a core reset of A every flit of A arrives bad at B until the burst ends
  DELIVERY: 1;            -- 0: leave out the delivery check
  LIFE_MARK: 1;           -- 0: INIT carries no life mark (finding 11)
  MARK_STEPS: 1;          -- 0: the life mark steps only at a full reset (broken)

type
  engine_t: 0..1;
  lane_t: 0..LANES-1;
  seq_t: 0..SEQ-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  bit_t: 0..BLOCK-1;
  session_t: 0..LIVES*LIVES;
  incarnation_t: 0..INCARNATIONS-1;
  epoch_t: 0..LIVES-1;
  mark_t: 0..LIVES-1;     -- steps no more often than epoch_t, so it never wraps
  count_t: 0..MAX_GIVE;
  index_t: 0..MAX_GIVE-1;
  kind_t: enum { DATA, REPLAY, CONTROL, INIT };

  -- what the protocol layer gave: its session and place in it (ghost)
  payload_t: record
    session: session_t;
    index: index_t;
  end;

  flit_t: record
    kind: kind_t;
    seq: seq_t;                           -- DATA, REPLAY
    payload: payload_t;                   -- DATA, REPLAY
    cum_ack: seq_t;                       -- CONTROL
    highest: seq_t;                       -- CONTROL
    nak_base: seq_t;                      -- CONTROL
    nak: array [bit_t] of boolean;        -- CONTROL
    lane_open: array [lane_t] of boolean; -- CONTROL
    session: session_t;                   -- CONTROL, INIT
    incarnation: incarnation_t;           -- INIT, the sender's own
    echo: incarnation_t;                  -- INIT, the receiver's as the sender recorded it
    echo_valid: boolean;                  -- INIT, the sender has recorded one
    mark: mark_t;                         -- INIT, the sender's own life mark
    echo_mark: mark_t;                    -- INIT, the receiver's as the sender recorded it
    epoch: epoch_t;                       -- INIT, CONTROL, ghost: the sender's resets so far
    drain_missing: boolean;               -- CONTROL, proposed
    drained: count_t;                     -- CONTROL, ghost: flits its builder delivered in the session
    overtaken: boolean;                   -- ghost: a later flit of another lane arrived first
    older: array [lane_t] of 0..DEPTH;    -- ghost: flits of each other lane sent before this one
    before_settle: boolean;               -- ghost: sent before the flit that restarted the settle window
  end;

  queue_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of flit_t;
  end;

  engine_state_t: record
    session: session_t;
    lane_open: array [lane_t] of boolean;
    lane_confirmed: array [lane_t] of boolean;

    -- incarnation handshake
    incarnation: incarnation_t;           -- kept through a core reset
    stored: incarnation_t;                -- the register that the next core reset steps
    peer_known: boolean;
    peer_incarnation: incarnation_t;
    mark: mark_t;                         -- kept through every reset, steps with each new life
    peer_mark: mark_t;
    epoch: epoch_t;                       -- ghost: resets and restarts of this end so far
    peer_epoch: epoch_t;                  -- ghost: the far end's, as recorded
    peer_stage: 0..2;
    settled: boolean;                     -- the settle window is over
    unheard: 0..INCARNATIONS;             -- kept through a core reset, INCARNATIONS as saturated

    -- sender
    tx_next: seq_t;
    base: seq_t;
    peer_highest: seq_t;
    peer_drain_missing: boolean;
    replay: array [slot_t] of boolean;
    retry: array [slot_t] of payload_t;

    -- receiver
    drain: seq_t;
    highest: seq_t;
    received: array [slot_t] of boolean;
    reorder: array [slot_t] of payload_t;
    next_new: array [lane_t] of seq_t;
    bad_mark: array [lane_t] of boolean;
    nak_pending: array [block_t] of boolean;


    -- ghost counts of the session
    given: count_t;
    delivered: count_t;
  end;

var
  engine: array [engine_t] of engine_state_t;
  channel: array [engine_t] of array [lane_t] of queue_t;  -- channel[e][l] is sent by e on lane l
  faults_left: 0..FAULTS;
  resets_left: 0..RESETS;
  full_resets_left: 0..FULL_RESETS;
  presets_left: 0..PRESETS;
  lane_held: boolean;
  burst: boolean;
  deaf_left: 0..DEAF;
  deaf: boolean;

-- The life mark belongs to the rules of INIT_ORDER 4 only.
function marked(): boolean;
begin
  return LIFE_MARK = 1 & INIT_ORDER = 4;
end;

-- ARITHMETIC
function wrap(value: -3*SEQ..3*SEQ): seq_t;
begin
  return (value + 3 * SEQ) % SEQ;
end;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return wrap(target - origin);
end;

function lane_of(s: seq_t): lane_t;
begin
  return s % LANES;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function block_of(s: seq_t): block_t;
begin
  return (s % SLOTS) / BLOCK;
end;

function give_limit(e: engine_t): count_t;
begin
  if e = 0 then return GIVE_A; else return GIVE_B; end;
end;

function depth_of(e: engine_t): 0..DEPTH;
begin
  if e = 0 then return DEPTH; else return DEPTH_BACK; end;
end;

function running(e: engine_t): boolean;
begin
  if engine[e].session = 0 then return false; end;
  for l: lane_t do
    if !engine[e].lane_confirmed[l] then return false; end;
  end;
  return true;
end;

function next_session(v: session_t): session_t;
begin
  if v = 15 then return 1; else return v + 1; end;
end;

-- RECEIVER
function in_window(e: engine_t; s: seq_t): boolean;
begin
  return distance(engine[e].drain, s) < WINDOW;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= WINDOW - 1;
end;

function lost(e: engine_t; s: seq_t): boolean;
var l: lane_t;
begin
  l := lane_of(s);
  if !in_window(e, s) then return false; end;
  if engine[e].received[slot_of(s)] then return false; end;
  return before(s, engine[e].next_new[l]) | (s = engine[e].next_new[l] & engine[e].bad_mark[l]);
end;

-- SENDER
-- s in [base, tx_next)
function outstanding(e: engine_t; s: seq_t): boolean;
begin
  return distance(engine[e].base, s) < distance(engine[e].base, engine[e].tx_next);
end;

-- LANES
function space(e: engine_t; l: lane_t): boolean;
begin
  return channel[e][l].count < depth_of(e);
end;

function controls_out(e: engine_t): 0..LANES*DEPTH;
var n: 0..LANES*DEPTH;
begin
  n := 0;
  for l: lane_t do
    for k: 0..DEPTH-1 do
      if k < channel[e][l].count then
        if channel[e][l].entry[k].kind = CONTROL then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- A lane repeats INIT at every flit boundary. Two copies of one INIT in a
-- lane act as one, so a lane holds at most one.
function init_queued(e: engine_t; l: lane_t): boolean;
begin
  for k: 0..DEPTH-1 do
    if k < channel[e][l].count then
      if channel[e][l].entry[k].kind = INIT & channel[e][l].entry[k].session = engine[e].session then
        if INIT_ORDER < 3 then
          return true;
        end;
        alias f: channel[e][l].entry[k] do
          if f.incarnation = engine[e].incarnation & f.epoch = engine[e].epoch
             & f.echo_valid = engine[e].peer_known & f.echo = engine[e].peer_incarnation
             & (!marked() | (f.mark = engine[e].mark & f.echo_mark = engine[e].peer_mark)) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function copy_out(e: engine_t; n: seq_t): boolean;
begin
  for l: lane_t do
    for k: 0..DEPTH-1 do
      if k < channel[e][l].count then
        if (channel[e][l].entry[k].kind = DATA | channel[e][l].entry[k].kind = REPLAY)
           & channel[e][l].entry[k].seq = n then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- No flit stays on a lane while its sender numbers a whole window beyond
-- it (in the block, 2048 numbers against 64 cycles of skew). Without this,
-- 3-bit numbers alias where 12-bit numbers cannot.
function fresh_enough(e: engine_t): boolean;
var p: engine_t;
begin
  p := 1 - e;
  for l: lane_t do
    for k: 0..DEPTH-1 do
      if k < channel[e][l].count then
        alias f: channel[e][l].entry[k] do
          if (f.kind = DATA | f.kind = REPLAY) & f.payload.session = engine[e].session
             & engine[e].given >= f.payload.index + WINDOW then
            return false;
          end;
        end;
      end;
      if k < channel[p][l].count then
        alias f: channel[p][l].entry[k] do
          if f.kind = CONTROL & f.session = engine[e].session & engine[e].given >= f.drained + WINDOW then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- Only a core reset looks at it, so it is kept only where one can happen.
procedure overtake(e: engine_t; l: lane_t);
begin
  if RESETS = 0 then return; end;
  for m: lane_t do
    if m != l then
      for k: 0..DEPTH-1 do
        if k < channel[e][m].count then
          channel[e][m].entry[k].overtaken := true;
        end;
      end;
    end;
  end;
end;

-- The send order across lanes is kept only where the settle window uses it.
procedure push(e: engine_t; l: lane_t; f: flit_t);
begin
  alias q: channel[e][l] do
    assert q.count < depth_of(e) "lane overflow";
    q.entry[q.count] := f;
    q.entry[q.count].overtaken := false;
    q.entry[q.count].before_settle := false;
    for m: lane_t do
      if INIT_ORDER = 4 & m != l then
        q.entry[q.count].older[m] := channel[e][m].count;
      else
        q.entry[q.count].older[m] := 0;
      end;
    end;
    q.count := q.count + 1;
  end;
end;

procedure drop(e: engine_t; l: lane_t; position: 0..DEPTH-1);
begin
  for m: lane_t do
    if m != l then
      for k: 0..DEPTH-1 do
        if k < channel[e][m].count then
          if position < channel[e][m].entry[k].older[l] then
            channel[e][m].entry[k].older[l] := channel[e][m].entry[k].older[l] - 1;
          end;
        end;
      end;
    end;
  end;
  alias q: channel[e][l] do
    for k: 0..DEPTH-1 do
      if k >= position & k + 1 < q.count then
        q.entry[k] := q.entry[k + 1];
      end;
    end;
    q.count := q.count - 1;
    undefine q.entry[q.count];
  end;
end;

procedure pop(e: engine_t; l: lane_t);
begin
  overtake(e, l);
  drop(e, l, 0);
end;

-- SESSIONS
procedure empty_windows(e: engine_t);
begin
  alias E: engine[e] do
    E.tx_next := ORIGIN;
    E.base := ORIGIN;
    E.peer_highest := wrap(ORIGIN - 1);
    E.peer_drain_missing := false;
    E.drain := ORIGIN;
    E.highest := wrap(ORIGIN - 1);
    for s: slot_t do
      E.replay[s] := false;
      E.received[s] := false;
      undefine E.retry[s];
      undefine E.reorder[s];
    end;
    for b: block_t do
      E.nak_pending[b] := false;
    end;
    for l: lane_t do
      E.next_new[l] := wrap(ORIGIN + l);
      E.bad_mark[l] := false;
      E.lane_confirmed[l] := false;
    end;
    E.given := 0;
    E.delivered := 0;
  end;
end;

procedure close_lanes(e: engine_t);
begin
  for l: lane_t do
    engine[e].lane_open[l] := false;
  end;
end;

procedure new_session(e: engine_t; v: session_t);
begin
  empty_windows(e);
  engine[e].session := v;
  close_lanes(e);
end;

procedure next_life(e: engine_t);
begin
  assert engine[e].epoch < LIVES - 1 "more lives than the model's session numbers hold";
  engine[e].epoch := engine[e].epoch + 1;
end;

-- The model's mark counts its steps from 0, so a value is never taken twice
-- in a run, as with the block's 32 bits.
procedure step_mark(e: engine_t);
begin
  if marked() then
    assert engine[e].mark < LIVES - 1 "the life mark would repeat";
    engine[e].mark := engine[e].mark + 1;
  end;
end;

procedure core_reset(e: engine_t);
begin
  empty_windows(e);
  engine[e].session := 0;
  close_lanes(e);
  engine[e].peer_known := false;
  engine[e].peer_incarnation := 0;
  engine[e].peer_mark := 0;
  engine[e].peer_epoch := 0;
  engine[e].peer_stage := 0;
  engine[e].settled := false;
  if INIT_ORDER >= 3 then
    next_life(e);
  end;
  if MARK_STEPS = 1 then
    step_mark(e);
  end;
  if INIT_ORDER >= 3 & COUNT_RESETS = 1 then
    engine[e].stored := (engine[e].stored + 1) % INCARNATIONS;
  end;
  engine[e].incarnation := engine[e].stored;
  if INIT_ORDER = 4 & engine[e].unheard < INCARNATIONS then
    engine[e].unheard := engine[e].unheard + 1;
  end;
end;

-- presetn with the core reset clears the register, to the value it has after
-- power-up. The core reset has stepped the mark once already.
procedure full_reset(e: engine_t);
begin
  core_reset(e);
  engine[e].stored := 0;
  engine[e].incarnation := 0;
  if MARK_STEPS = 0 then
    step_mark(e);
  end;
  if INIT_ORDER = 4 then
    engine[e].unheard := INCARNATIONS;
  end;
end;

-- Flits that a later flit of another lane has overtaken are dropped on the
-- way to an end that is reset.
procedure drop_overtaken(e: engine_t);
begin
  for l: lane_t do
    for k := DEPTH - 1 to 0 by -1 do
      if k < channel[1 - e][l].count then
        if channel[1 - e][l].entry[k].overtaken then
          drop(1 - e, l, k);
        end;
      end;
    end;
  end;
end;

-- x is one of the seven session numbers after v
function newer(x: session_t; v: session_t): boolean;
begin
  return (x - v + 16) % 16 >= 1 & (x - v + 16) % 16 <= 7;
end;

procedure adopt(e: engine_t; l: lane_t; x: session_t);
begin
  empty_windows(e);
  engine[e].session := x;
  close_lanes(e);
  engine[e].lane_open[l] := true;
end;

-- INIT RULES 1 TO 7
procedure take_init(e: engine_t; l: lane_t; x: session_t);
begin
  alias E: engine[e] do
    if E.lane_open[l] then
      if x = E.session then
        -- repeat
      elsif x = 0 then
        new_session(e, next_session(E.session));
      elsif INIT_ORDER != 1 | newer(x, E.session) then
        adopt(e, l, x);
      else
        -- older session, stale
      end;
    else
      if E.session = 0 then
        if x = 0 then
          new_session(e, 1);
        elsif INIT_ORDER = 0 then
          assert E.given = 0 & E.delivered = 0 "adopted a session with a window in use";
          E.session := x;
          E.lane_open[l] := true;
        else
          new_session(e, next_session(x));
        end;
      else
        if x = E.session then
          E.lane_open[l] := true;
        elsif INIT_ORDER = 1 & x != 0 & newer(x, E.session) then
          adopt(e, l, x);
        else
          -- stale
        end;
      end;
    end;
  end;
end;

-- INCARNATION HANDSHAKE
-- The ghost checks compare session numbers, so each pair of lives (the
-- resets of A and of B so far) is given a number of its own. The protocol
-- itself compares only incarnations, which a full reset can repeat.
function pair_code(e: engine_t; own: epoch_t; peer: epoch_t): session_t;
var a: epoch_t;
var b: epoch_t;
begin
  if e = 0 then
    a := own;
    b := peer;
  else
    a := peer;
    b := own;
  end;
  return 1 + a + LIVES * b;
end;

procedure record_peer(e: engine_t; x: incarnation_t; life: epoch_t);
begin
  alias E: engine[e] do
    E.peer_known := true;
    E.peer_incarnation := x;
    E.peer_epoch := life;
    E.session := pair_code(e, E.epoch, life);
  end;
end;

-- After a full reset an incarnation can come back, so the record may have been
-- taken from an INIT of an earlier life of the far end. While no lane is open
-- nothing has been taken under the record, and the lane opens in the life of
-- its INIT. Once a lane is open, a lane of another life would mix the two.
procedure open_lane(e: engine_t; l: lane_t; f: flit_t);
begin
  alias E: engine[e] do
    if f.epoch != E.peer_epoch then
      assert LIFE_CHECK = 0 | forall m: lane_t do !E.lane_open[m] end
        "opened a lane of another life of the far end";
      E.peer_epoch := f.epoch;
      E.session := pair_code(e, E.epoch, f.epoch);
    end;
    E.lane_open[l] := true;
  end;
end;

procedure take_init_handshake(e: engine_t; l: lane_t; f: flit_t);
var heard: boolean;
begin
  alias E: engine[e] do
    heard := ECHO_CHECK = 0 | (f.echo_valid & f.echo = E.incarnation);
    if !E.peer_known then
      assert E.given = 0 & E.delivered = 0 "recorded a peer with a window in use";
      record_peer(e, f.incarnation, f.epoch);
      if heard then open_lane(e, l, f); end;
    elsif f.incarnation = E.peer_incarnation then
      if heard & !E.lane_open[l] then open_lane(e, l, f); end;
    elsif newer(f.incarnation, E.peer_incarnation) then
      new_session(e, 0);
      record_peer(e, f.incarnation, f.epoch);
      if heard then open_lane(e, l, f); end;
    else
      -- older incarnation, stale
    end;
  end;
end;

-- SETTLE WINDOW AND PEER STAGE
-- A flit sent before another arrives at most 96 cycles after it, well inside
-- the 256 cycles of the settle window. So the window is over once every flit
-- that the far end sent before the flit that restarted it has arrived or been
-- lost, which the ghost marks below track.
procedure restart_settle(e: engine_t; l: lane_t; f: flit_t);
begin
  engine[e].settled := false;
  for m: lane_t do
    if m != l then
      assert f.older[m] <= channel[1 - e][m].count "send order lost";
      for k: 0..DEPTH-1 do
        if k < f.older[m] then
          channel[1 - e][m].entry[k].before_settle := true;
        end;
      end;
    end;
  end;
end;

function settle_over(e: engine_t): boolean;
begin
  return SETTLE_CHECK = 0 | engine[e].settled;
end;

function settle_blocked(e: engine_t): boolean;
begin
  for m: lane_t do
    for k: 0..DEPTH-1 do
      if k < channel[1 - e][m].count then
        if channel[1 - e][m].entry[k].before_settle then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure raise_stage(e: engine_t; l: lane_t; f: flit_t; stage: 0..2);
begin
  if INIT_ORDER = 4 & stage > engine[e].peer_stage then
    if engine[e].peer_stage = 0 then
      engine[e].unheard := 0;
    end;
    engine[e].peer_stage := stage;
    restart_settle(e, l, f);
  end;
end;

-- rules 1, 2, 3, 6 and 8
procedure load_record(e: engine_t; l: lane_t; f: flit_t);
begin
  record_peer(e, f.incarnation, f.epoch);
  if marked() then
    engine[e].peer_mark := f.mark;
  end;
  engine[e].peer_stage := 0;
  restart_settle(e, l, f);
end;

procedure restart(e: engine_t; l: lane_t; f: flit_t);
begin
  alias E: engine[e] do
    new_session(e, 0);
    if RESTART_STEP = 1 then
      E.stored := (E.stored + 1) % INCARNATIONS;
      E.incarnation := E.stored;
      if MARK_STEPS = 1 then
        step_mark(e);
      end;
    end;
    next_life(e);
    load_record(e, l, f);
    E.unheard := 1;
  end;
end;

function same_record(e: engine_t; f: flit_t): boolean;
begin
  return f.incarnation = engine[e].peer_incarnation & (!marked() | f.mark = engine[e].peer_mark);
end;

procedure take_init_settled(e: engine_t; l: lane_t; f: flit_t);
var heard: boolean;
begin
  alias E: engine[e] do
    heard := ECHO_CHECK = 0
      | (f.echo_valid & f.echo = E.incarnation & (!marked() | f.echo_mark = E.mark));
    if UNHEARD_CHECK = 1 & heard & E.unheard = INCARNATIONS then
      restart(e, l, f);
    elsif !E.peer_known then
      assert E.given = 0 & E.delivered = 0 "recorded a peer with a window in use";
      load_record(e, l, f);
      if heard then
        open_lane(e, l, f);
        raise_stage(e, l, f, 1);
      end;
    elsif same_record(e, f) then
      if heard & E.peer_stage = 2 & settle_over(e) then
        restart(e, l, f);
      elsif heard then
        if !E.lane_open[l] then open_lane(e, l, f); end;
        raise_stage(e, l, f, 1);
      elsif E.peer_stage >= 1 & settle_over(e) then
        restart(e, l, f);
      else
        -- the far end has not yet heard our incarnation
      end;
    elsif settle_over(e) then
      new_session(e, 0);
      load_record(e, l, f);
      if heard then
        open_lane(e, l, f);
        raise_stage(e, l, f, 1);
      end;
    else
      -- stale
    end;
  end;
end;

-- CONTROL RECEIVED
-- With the handshake a CONTROL carries both incarnations, and they are compared
-- with ours. The session number it carries is then only the ghost of its pair.
function control_fits(e: engine_t; f: flit_t): boolean;
begin
  if INIT_ORDER < 3 then
    return f.session = engine[e].session;
  end;
  return engine[e].peer_known & f.incarnation = engine[e].peer_incarnation & f.echo = engine[e].incarnation;
end;

procedure take_control(e: engine_t; l: lane_t; f: flit_t);
var acked: seq_t;
var n: seq_t;
begin
  alias E: engine[e] do
    if E.lane_open[l] & control_fits(e, f) then
      raise_stage(e, l, f, 1);
      acked := wrap(f.cum_ack + 1);
      if distance(E.base, acked) <= distance(E.base, E.tx_next) then
        assert E.given - distance(acked, E.tx_next) = f.drained "acknowledged a number the peer has not drained";
        while E.base != acked do
          E.replay[slot_of(E.base)] := false;
          undefine E.retry[slot_of(E.base)];
          E.base := wrap(E.base + 1);
        end;
      else
        assert distance(acked, E.base) <= WINDOW "acknowledged a number never sent";
      end;
      -- a CONTROL overtaken on another lane carries older fields
      if distance(E.peer_highest, f.highest) >= 1 & distance(E.peer_highest, f.highest) < WINDOW then
        E.peer_highest := f.highest;
      end;
      E.peer_drain_missing := f.drain_missing;
      for m: lane_t do
        E.lane_confirmed[m] := E.lane_confirmed[m] | f.lane_open[m];
      end;
      for k: bit_t do
        n := wrap(f.nak_base + k);
        if f.nak[k] & outstanding(e, n) then
          E.replay[slot_of(n)] := true;
        end;
      end;
    end;
  end;
end;

-- DATA AND REPLAY RECEIVED
procedure take_numbered(e: engine_t; l: lane_t; f: flit_t);
var n: seq_t;
begin
  alias E: engine[e] do
    if E.lane_open[l] then
      assert lane_of(f.seq) = l "flit on the wrong lane";
      raise_stage(e, l, f, 2);

      -- accept
      if in_window(e, f.seq) & !E.received[slot_of(f.seq)] then
        assert SESSION_CHECK = 0 | f.payload.session = E.session "accepted a flit of another session";
        assert f.payload.index >= E.delivered & f.payload.index < E.delivered + WINDOW
          "accepted a flit that does not own this slot";
        E.received[slot_of(f.seq)] := true;
        E.reorder[slot_of(f.seq)] := f.payload;
        if distance(wrap(E.drain - 1), f.seq) > distance(wrap(E.drain - 1), E.highest) then
          E.highest := f.seq;
        end;
      end;

      -- loss detection on new DATA
      if f.kind = DATA & in_window(e, f.seq) & distance(E.next_new[l], f.seq) < WINDOW then
        n := E.next_new[l];
        E.next_new[l] := wrap(f.seq + LANES);
        E.bad_mark[l] := false;
        while n != f.seq do
          if lost(e, n) then
            E.nak_pending[block_of(n)] := true;
          end;
          n := wrap(n + LANES);
        end;
      end;
    end;
  end;
end;

procedure take_bad(e: engine_t; l: lane_t);
begin
  alias E: engine[e] do
    if E.lane_open[l] & !E.bad_mark[l] then
      E.bad_mark[l] := true;
      if lost(e, E.next_new[l]) then
        E.nak_pending[block_of(E.next_new[l])] := true;
      end;
    end;
  end;
end;

-- CONTROL BUILD
procedure build_control(e: engine_t; var f: flit_t);
var first: seq_t;
var b0: block_t;
var found: boolean;
begin
  alias E: engine[e] do
    undefine f;
    first := wrap(E.drain - E.drain % BLOCK);
    b0 := block_of(E.drain);
    found := false;
    f.nak_base := first;
    for j: block_t do
      if !found & E.nak_pending[(b0 + j) % BLOCKS] then
        found := true;
        E.nak_pending[(b0 + j) % BLOCKS] := false;
        f.nak_base := wrap(first + BLOCK * j);
      end;
    end;
    for k: bit_t do
      f.nak[k] := lost(e, wrap(f.nak_base + k));
    end;
    f.kind := CONTROL;
    f.cum_ack := wrap(E.drain - 1);
    f.highest := E.highest;
    f.lane_open := E.lane_open;
    f.session := E.session;
    if INIT_ORDER >= 3 then
      f.incarnation := E.incarnation;
      f.echo := E.peer_incarnation;
      f.echo_valid := true;
      f.epoch := E.epoch;
    end;
    f.drain_missing := DRAIN_MISSING = 1 & !E.received[slot_of(E.drain)];
    f.drained := E.delivered;
  end;
end;

-- A CONTROL that would change nothing at the peer, were it taken now, is
-- left out. Sent later it can only be stale, as a CONTROL that was useful.
function informative(e: engine_t): boolean;
var p: engine_t;
var f: flit_t;
var saved: array [block_t] of boolean;
begin
  p := 1 - e;
  if engine[e].session = 0 then return false; end;
  saved := engine[e].nak_pending;
  build_control(e, f);
  engine[e].nak_pending := saved;
  if !control_fits(p, f) then return false; end;
  if engine[p].lane_confirmed != f.lane_open then return true; end;
  if engine[p].base != wrap(f.cum_ack + 1) then return true; end;
  if engine[p].peer_highest != f.highest then return true; end;
  if engine[p].peer_drain_missing != f.drain_missing then return true; end;
  for k: bit_t do
    if f.nak[k] & outstanding(p, wrap(f.nak_base + k)) & !engine[p].replay[slot_of(wrap(f.nak_base + k))] then
      return true;
    end;
  end;
  return false;
end;

-- The number the replay timer flags at its timeout, -1 for none.
function timer_target(e: engine_t): -1..SEQ-1;
var n: seq_t;
begin
  for l: lane_t do
    if channel[0][l].count > 0 | channel[1][l].count > 0 then return -1; end;
  end;
  alias E: engine[e] do
    n := wrap(E.peer_highest + 1);
    if !outstanding(e, n) then
      if DRAIN_MISSING = 1 & E.peer_drain_missing & E.base != E.tx_next then
        n := E.base;
      else
        return -1;
      end;
    end;
    if E.replay[slot_of(n)] | copy_out(e, n) then
      return -1;
    end;
    return n;
  end;
end;

-- With faults over, both ends are in one session in which every flit
-- given has been delivered.
function complete(): boolean;
begin
  return faults_left = 0 & resets_left = 0 & full_resets_left = 0 & presets_left = 0 & !lane_held & !burst
    & deaf_left = 0 & !deaf
    & engine[0].session != 0 & engine[1].session != 0
    & (SESSION_CHECK = 0 | engine[0].session = engine[1].session)
    & forall e: engine_t do
        engine[e].given = give_limit(e) & engine[1 - e].delivered = give_limit(e)
      end;
end;

-- REPLAY PICKER
function replay_candidate(e: engine_t): -1..SEQ-1;
var n: seq_t;
begin
  alias E: engine[e] do
    n := E.base;
    while n != E.tx_next do
      if E.replay[slot_of(n)] then
        return n;
      end;
      n := wrap(n + 1);
    end;
  end;
  return -1;
end;

startstate
begin
  for e: engine_t do
    -- the power-up reset counts nothing
    engine[e].stored := 0;
    engine[e].epoch := 0;
    engine[e].unheard := 0;
    engine[e].mark := 0;
    full_reset(e);
    engine[e].mark := 0;
    engine[e].epoch := 0;
    for l: lane_t do
      channel[e][l].count := 0;
      undefine channel[e][l].entry;
    end;
    if RUNNING = 1 then
      engine[e].session := 1;
      if INIT_ORDER >= 3 then
        record_peer(e, 0, 0);
        engine[e].peer_stage := 1;
        engine[e].settled := true;
        engine[e].unheard := 0;
      end;
      for l: lane_t do
        engine[e].lane_open[l] := true;
        engine[e].lane_confirmed[l] := true;
      end;
    end;
  end;
  faults_left := FAULTS;
  resets_left := RESETS;
  full_resets_left := FULL_RESETS;
  presets_left := PRESETS;
  lane_held := LANE_HOLD = 1;
  burst := false;
  deaf_left := DEAF;
  deaf := false;
end;

ruleset e: engine_t do

  -- NUMBERING
  -- The holding registers are folded into the lanes: a flit goes onto its
  -- lane when it is numbered or picked for replay.
  rule "number"
    running(e)
    & distance(engine[e].base, engine[e].tx_next) < WINDOW
    & engine[e].given < give_limit(e)
    & space(e, lane_of(engine[e].tx_next))
    & fresh_enough(e)
  ==>
  var f: flit_t;
  begin
    alias E: engine[e] do
      undefine f;
      f.kind := DATA;
      f.seq := E.tx_next;
      f.payload.session := E.session;
      f.payload.index := E.given;
      E.retry[slot_of(E.tx_next)] := f.payload;
      E.replay[slot_of(E.tx_next)] := false;
      push(e, lane_of(E.tx_next), f);
      E.tx_next := wrap(E.tx_next + 1);
      E.given := E.given + 1;
    end;
  end;

  -- REPLAY
  rule "replay"
    replay_candidate(e) != -1
    & engine[e].lane_confirmed[lane_of(replay_candidate(e))]
    & space(e, lane_of(replay_candidate(e)))
  ==>
  var n: seq_t;
  var f: flit_t;
  begin
    alias E: engine[e] do
      n := replay_candidate(e);
      undefine f;
      f.kind := REPLAY;
      f.seq := n;
      f.payload := E.retry[slot_of(n)];
      E.replay[slot_of(n)] := false;
      push(e, lane_of(n), f);
    end;
  end;

  -- The timeout is far longer than a flit takes to cross a lane, so it
  -- never fires while a copy of its flit is on the way. Flags are kept only
  -- inside [base, tx_next): one outside is never picked and is cleared when
  -- its slot is numbered again.
  rule "replay timer"
    timer_target(e) != -1
  ==>
  begin
    engine[e].replay[slot_of(timer_target(e))] := true;
  end;

  -- DRAIN
  -- Firing late stands for a link_out credit stall.
  rule "drain"
    engine[e].received[slot_of(engine[e].drain)]
  ==>
  begin
    alias E: engine[e] do
      assert SESSION_CHECK = 0 | E.reorder[slot_of(E.drain)].session = E.session
        "delivered a flit of another session";
      assert E.reorder[slot_of(E.drain)].index = E.delivered "delivered out of order";
      E.received[slot_of(E.drain)] := false;
      undefine E.reorder[slot_of(E.drain)];
      E.drain := wrap(E.drain + 1);
      E.delivered := E.delivered + 1;
    end;
  end;

  -- A flit that a later flit of another lane has overtaken arrives within
  -- the skew of that flit, so inside a core reset, which is longer than the
  -- skew. Such flits toward the reset end are dropped.
  rule "core reset"
    resets_left > 0 & (e = 0 | B_RESETS = 1) & (DEAF = 0 | deaf)
  ==>
  begin
    drop_overtaken(e);
    core_reset(e);
    resets_left := resets_left - 1;
    if BURST = 1 & e = 0 then
      burst := true;
    end;
  end;

  -- The far end's core reset is asserted while this end is in reset and
  -- released once every flit this end sent before its reset has arrived, so
  -- those flits are dropped. Both ends are released together here. A release
  -- of either end first acts as a loss of the INIT flits that the other end
  -- drops while it is still in reset.
  rule "full reset"
    full_resets_left > 0
  ==>
  begin
    drop_overtaken(e);
    if FAR_RESET = 1 then
      for l: lane_t do
        channel[e][l].count := 0;
        undefine channel[e][l].entry;
      end;
      core_reset(1 - e);
    end;
    full_reset(e);
    full_resets_left := full_resets_left - 1;
  end;

  rule "presetn alone"
    presets_left > 0
  ==>
  begin
    if PRESET_KEEPS = 0 then
      engine[e].stored := 0;
    end;
    presets_left := presets_left - 1;
  end;

  ruleset l: lane_t do

    -- CONTROL and INIT take a flit boundary ahead of REPLAY and DATA. A
    -- CONTROL may be built at any time while a session is set, which covers
    -- every reason to send one.
    rule "send control"
      engine[e].session != 0 & space(e, l) & controls_out(e) < CONTROLS & informative(e)
    ==>
    var f: flit_t;
    begin
      build_control(e, f);
      push(e, l, f);
    end;

    rule "send init"
      !engine[e].lane_confirmed[l] & space(e, l) & !init_queued(e, l)
    ==>
    var f: flit_t;
    begin
      undefine f;
      f.kind := INIT;
      f.session := engine[e].session;
      if INIT_ORDER >= 3 then
        f.incarnation := engine[e].incarnation;
        f.echo := engine[e].peer_incarnation;
        f.echo_valid := engine[e].peer_known;
        if marked() then
          f.mark := engine[e].mark;
          f.echo_mark := engine[e].peer_mark;
        end;
        f.epoch := engine[e].epoch;
      end;
      push(e, l, f);
    end;

    -- RECEIVE, channel[1-e][l] arrives at e
    rule "receive"
      channel[1 - e][l].count > 0
    ==>
    var f: flit_t;
    begin
      f := channel[1 - e][l].entry[0];
      pop(1 - e, l);
      if lane_held & e = 0 & l = 0 then
        -- dropped by the lane reset
      elsif deaf & e = 1 then
        -- lost on a deaf lane
      elsif burst & e = 1 then
        take_bad(e, l);
      else
        switch f.kind
          case INIT:
            if INIT_ORDER = 4 then
              take_init_settled(e, l, f);
            elsif INIT_ORDER = 3 then
              take_init_handshake(e, l, f);
            else
              take_init(e, l, f.session);
            end;
          case CONTROL: take_control(e, l, f);
          else take_numbered(e, l, f);
        end;
      end;
    end;

    -- FAULTS
    rule "lose"
      faults_left > 0 & channel[1 - e][l].count > 0
    ==>
    begin
      pop(1 - e, l);
      faults_left := faults_left - 1;
    end;

    -- With no DATA from B, a bad flit at A acts as a loss.
    rule "corrupt"
      faults_left > 0 & channel[1 - e][l].count > 0 & give_limit(1 - e) > 0
    ==>
    begin
      pop(1 - e, l);
      take_bad(e, l);
      faults_left := faults_left - 1;
    end;

    rule "noise"
      faults_left > 0 & give_limit(1 - e) > 0
    ==>
    begin
      take_bad(e, l);
      faults_left := faults_left - 1;
    end;

  end;
end;

rule "faults stop"
  faults_left > 0 | resets_left > 0 | full_resets_left > 0 | presets_left > 0 | lane_held | burst
  | deaf_left > 0 | deaf
==>
begin
  faults_left := 0;
  resets_left := 0;
  full_resets_left := 0;
  presets_left := 0;
  lane_held := false;
  burst := false;
  deaf_left := 0;
  deaf := false;
end;

rule "lanes go deaf"
  deaf_left > 0
==>
begin
  deaf_left := deaf_left - 1;
  deaf := true;
end;

rule "lanes hear again"
  deaf
==>
begin
  deaf := false;
  resets_left := 0;
end;

rule "release lane"
  lane_held
==>
begin
  lane_held := false;
end;

rule "burst ends"
  burst
==>
begin
  burst := false;
end;

ruleset e: engine_t do
  rule "settle"
    INIT_ORDER = 4 & SETTLE_CHECK = 1 & engine[e].peer_known & !engine[e].settled & !settle_blocked(e)
  ==>
  begin
    engine[e].settled := true;
  end;
end;

-- Keeps the finished state from counting as stuck.
rule "finished"
  complete()
==>
begin
end;

-- PROPERTIES
invariant "open lane without a session"
  forall e: engine_t do
    forall l: lane_t do
      engine[e].lane_open[l] -> engine[e].session != 0
    end
  end;

invariant "pointers out of step"
  forall e: engine_t do
    engine[e].tx_next = wrap(ORIGIN + engine[e].given)
    & engine[e].drain = wrap(ORIGIN + engine[e].delivered)
    & distance(engine[e].base, engine[e].tx_next) <= WINDOW
  end;

liveness "delivery" DELIVERY = 0 | complete();
