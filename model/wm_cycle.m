-- SIZES
const
  SEQ: 8;                 -- sequence numbers, as 4096
  TAGS: 16;               -- ghost numbering over two laps of SEQ
  WINDOW: 4;              -- as 2048
  LANES: 2;               -- lane b writes only bank b, as at LANES = 8
  ADDRESSES: 2;           -- per bank, as 256
  SLOTS: 4;               -- LANES * ADDRESSES
  BLOCK: 2;               -- numbers per NAK block, as 64
  BLOCKS: 4;              -- NAK-pending blocks over the whole ring, as 64
  GAP: 3;                 -- cycles between flits of one lane, 8 in the block
  LOSSES: 1;              -- 0: no bad flits, NAK-pending blocks or CONTROL builds
  OLDEST: 3;              -- duplicates come from up to this far below the drain
  QUIET_LANE: 0;          -- 1: lane 1 sends only DATA and no bad flit, 2: only its next DATA

  -- set to 0 to take out a rule of the specification
  PENDING_CHECK: 1;       -- accept waits for the lane's previous write to land
  OCCUPIED_CHECK: 1;      -- accept drops a flit whose entry is occupied
  HEAD_PENDING: 1;        -- the drain head waits for a pending write to its entry
  HEAD_LOOKUP: 1;         -- the head flag is read through its two lookup registers
  LATE_WRITE: 0;          -- 1: a lane write reaches its bank one cycle later
  HEAD_FLAG: 1;           -- the drain takes the head only when its flag is set
  SET_WINS: 1;            -- a NAK event beats the clear of the block being built
  BLOCK_NAMES: 1;         -- a mark names its block; 0: it holds the block's index in the window ring, as s[10:6]
  MARKS: BLOCKS / (2 - BLOCK_NAMES);

type
  seq_t: 0..SEQ-1;
  tag_t: 0..TAGS-1;
  lane_t: 0..LANES-1;
  address_t: 0..ADDRESSES-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  offset_t: -WINDOW..WINDOW;

  entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- window manager, receive side of one lane
  lane_state_t: record
    next_new: tag_t;
    bad_mark: boolean;
    accept: entry_t;                      -- rx_accept and accept_seq
    pending: entry_t;                     -- pending_valid and pending_entry
    gap: 0..GAP-1;                        -- ghost: cycles to the lane's next flit
  end;

  -- reorder buffer and flag bank of one lane's bank
  bank_state_t: record
    occupied: array [address_t] of boolean;
    head_sample: boolean;                 -- occupied flag of the head, one cycle old
    stale: boolean;                       -- the head moved last cycle
    head_ready: boolean;
    latch: entry_t;                       -- lane latch; valid = write still to be issued
    sram_ce: boolean;
    sram_we: boolean;
    sram_tag: tag_t;                      -- address register, with the ghost tag it stands for
    memory: array [address_t] of entry_t; -- ghost: written and not yet read by the drain
  end;

var
  lane: array [lane_t] of lane_state_t;
  bank: array [lane_t] of bank_state_t;
  drain: tag_t;                           -- ghost tag; the register holds drain mod SEQ
  drain_read: entry_t;                    -- drain_valid and drain_seq
  nak_pending: array [block_t] of boolean;  -- marks 0 to MARKS-1
  owed: array [slot_t] of boolean;        -- ghost: marked lost and not yet named in a CONTROL
  next_out: tag_t;                        -- ghost: next tag the drain must read

-- ARITHMETIC
function seq_of(t: tag_t): seq_t;
begin
  return t % SEQ;
end;

function lane_of(t: tag_t): lane_t;
begin
  return t % LANES;
end;

function address_of(t: tag_t): address_t;
begin
  return (t / LANES) % ADDRESSES;
end;

function slot_of(t: tag_t): slot_t;
begin
  return t % SLOTS;
end;

function block_of(t: tag_t): block_t;
begin
  return seq_of(t) / BLOCK;
end;

function add(t: tag_t; o: -TAGS..TAGS): tag_t;
begin
  return (t + o + 2 * TAGS) % TAGS;
end;

-- signed distance from origin to target, as the ghost tags see it
function offset(origin: tag_t; target: tag_t): -TAGS..TAGS;
var d: 0..TAGS-1;
begin
  d := (target - origin + TAGS) % TAGS;
  if d >= TAGS / 2 then return d - TAGS; else return d; end;
end;

-- what the window manager computes from its 12-bit registers
function in_window(t: tag_t): boolean;
begin
  return (seq_of(t) - seq_of(drain) + SEQ) % SEQ < WINDOW;
end;

function pending_at(t: tag_t): boolean;
begin
  return lane[lane_of(t)].pending.valid & seq_of(lane[lane_of(t)].pending.tag) = seq_of(t);
end;

-- in the window and neither received nor pending
function missing(t: tag_t): boolean;
begin
  return in_window(t) & !bank[lane_of(t)].occupied[address_of(t)] & !pending_at(t);
end;

-- A lane's lost range runs from the drain to next_new. DATA at the top of
-- the window leaves next_new up to LANES past it, and from WINDOW + LANES
-- ahead on next_new counts as behind the drain, with an empty range.
function lost(t: tag_t): boolean;
var l: lane_t;
    lead: 0..SEQ-1;
begin
  l := lane_of(t);
  lead := (seq_of(lane[l].next_new) - seq_of(drain) + SEQ) % SEQ;
  return missing(t)
         & ((lead < WINDOW + LANES & (seq_of(t) - seq_of(drain) + SEQ) % SEQ < lead)
            | (seq_of(t) = seq_of(lane[l].next_new) & lane[l].bad_mark));
end;

-- the mark that stands for the block of t
function mark_of(t: tag_t): block_t;
begin
  return block_of(t) % MARKS;
end;

-- blocks that hold a number of the window
function block_in_window(b: block_t): boolean;
var d: 0..BLOCKS-1;
begin
  d := (b - block_of(drain) + BLOCKS) % BLOCKS;
  return d < WINDOW / BLOCK | (d = WINDOW / BLOCK & drain % BLOCK != 0);
end;

-- the tag of window slot s
function window_tag(s: slot_t): tag_t;
begin
  return add(drain, (s - drain % SLOTS + SLOTS) % SLOTS);
end;

-- The next number the drain takes at bank b.
function head_tag(b: lane_t): tag_t;
begin
  return add(drain, (b - drain % LANES + LANES) % LANES);
end;

-- Input choice c of lane l (2 to 9) names a number of the lane from
-- WINDOW-1 below the drain to WINDOW-1 above it: flits already drained
-- come back as duplicates, and the sender's window ends WINDOW-1 above
-- the drain.
function choice_offset(l: lane_t; c: 2..9): offset_t;
var o: offset_t;
begin
  o := 1 - WINDOW;
  if lane_of(add(drain, o)) != l then o := o + 1; end;
  return o + LANES * ((c - 2) % 4);
end;

-- DATA comes in order on its lane, so never below next_new.
function choice_possible(l: lane_t; c: 0..9): boolean;
var t: tag_t;
begin
  if c = 0 then return true; end;
  if lane[l].gap != 0 then return false; end;
  if c = 1 then return LOSSES = 1 & !(QUIET_LANE != 0 & l = 1); end;
  if choice_offset(l, c) > WINDOW - 1 | choice_offset(l, c) < -OLDEST then return false; end;
  t := add(drain, choice_offset(l, c));
  if QUIET_LANE != 0 & l = 1 then
    return c <= 5 & (QUIET_LANE = 1 | t = lane[l].next_new);
  end;
  return c >= 6 | offset(lane[l].next_new, t) >= 0;
end;

-- Moving every tag by a multiple of SLOTS changes no bank, address, block
-- or comparison, so states are kept with next_out in the first SLOTS tags.
procedure shift_tag(var e: entry_t; k: tag_t);
begin
  if e.valid then
    e.tag := add(e.tag, -k);
  end;
end;

procedure normalise();
var k: tag_t;
    moved: array [block_t] of boolean;
begin
  k := next_out - next_out % SLOTS;
  if k != 0 then
    for b: block_t do
      moved[b] := b < MARKS & nak_pending[(b + k / BLOCK) % MARKS];
    end;
    nak_pending := moved;
    drain := add(drain, -k);
    next_out := add(next_out, -k);
    shift_tag(drain_read, k);
    for l: lane_t do
      lane[l].next_new := add(lane[l].next_new, -k);
      shift_tag(lane[l].accept, k);
      shift_tag(lane[l].pending, k);
      if !isundefined(bank[l].latch.tag) then
        bank[l].latch.tag := add(bank[l].latch.tag, -k);
      end;
      if bank[l].sram_ce then
        bank[l].sram_tag := add(bank[l].sram_tag, -k);
      end;
      for a: address_t do
        shift_tag(bank[l].memory[a], k);
      end;
    end;
  end;
end;

startstate
begin
  drain := 0;
  next_out := 0;
  drain_read.valid := false;
  undefine drain_read.tag;
  for l: lane_t do
    lane[l].next_new := l;
    lane[l].bad_mark := false;
    lane[l].accept.valid := false;
    undefine lane[l].accept.tag;
    lane[l].pending.valid := false;
    undefine lane[l].pending.tag;
    lane[l].gap := 0;
    bank[l].head_sample := false;
    bank[l].stale := true;
    bank[l].head_ready := false;
    bank[l].latch.valid := false;
    undefine bank[l].latch.tag;
    bank[l].sram_ce := false;
    bank[l].sram_we := false;
    undefine bank[l].sram_tag;
    for a: address_t do
      bank[l].occupied[a] := false;
      bank[l].memory[a].valid := false;
      undefine bank[l].memory[a].tag;
    end;
  end;
  for b: block_t do
    nak_pending[b] := false;
  end;
  for s: slot_t do
    owed[s] := false;
  end;
end;

-- ONE CORE CYCLE
-- Inputs: each lane's flit_valid this cycle (0 none, 1 a bad flit, 2 to 5
-- DATA and 6 to 9 REPLAY), a link_out credit, and the start of a CONTROL
-- build.
ruleset c0: 0..9; c1: 0..9; credit: boolean; build: boolean do
rule "cycle"
  choice_possible(0, c0) & choice_possible(1, c1)
  & (credit -> bank[lane_of(drain)].head_ready | HEAD_FLAG = 0)
  & (build -> LOSSES = 1 & exists b: block_t do nak_pending[b % MARKS] & block_in_window(b) end)
==>
var
  choice: array [lane_t] of 0..9;
  arrival: array [lane_t] of entry_t;
  next_lane: array [lane_t] of lane_state_t;
  next_bank: array [lane_t] of bank_state_t;
  next_nak: array [block_t] of boolean;
  nak_set: array [block_t] of boolean;
  next_owed: array [slot_t] of boolean;
  next_drain_read: entry_t;
  take: array [lane_t] of boolean;
  grant: array [lane_t] of boolean;
  landed: boolean;
  fresh: boolean;
  numbered: boolean;
  n: tag_t;
  t: tag_t;
  first: tag_t;
  chosen: -1..BLOCKS-1;
begin
  choice[0] := c0;
  choice[1] := c1;
  for l: lane_t do
    arrival[l].valid := choice[l] >= 2;
    undefine arrival[l].tag;
    if choice[l] >= 2 then
      arrival[l].tag := add(drain, choice_offset(l, choice[l]));
    end;
  end;
  next_lane := lane;
  next_bank := bank;
  next_nak := nak_pending;
  next_owed := owed;
  for b: block_t do
    nak_set[b] := false;
  end;

  -- SRAM: the write or read presented by the input registers
  for b: lane_t do
    alias B: bank[b] do
      if B.sram_ce & B.sram_we then
        -- the address was registered at the grant, the data comes from the latch now
        assert B.latch.tag = B.sram_tag "lane latch changed before its write landed";
        alias m: next_bank[b].memory[address_of(B.sram_tag)] do
          assert !m.valid "write landed on an entry that holds an undrained flit";
          assert offset(next_out, B.sram_tag) >= 0 "duplicate landed in a drained entry";
          m.valid := true;
          m.tag := B.sram_tag;
        end;
      elsif B.sram_ce then
        alias m: next_bank[b].memory[address_of(B.sram_tag)] do
          assert m.valid & m.tag = B.sram_tag "drain read an entry before its write landed";
          assert B.sram_tag = next_out "drain out of order";
          m.valid := false;
          undefine m.tag;
        end;
        next_out := add(next_out, 1);
      end;
    end;
  end;

  -- DRAIN ISSUE from the registered head flag
  for b: lane_t do
    take[b] := b = lane_of(drain) & (bank[b].head_ready | HEAD_FLAG = 0) & credit;
  end;
  undefine next_drain_read;
  next_drain_read.valid := false;
  if take[lane_of(drain)] then
    next_drain_read.valid := true;
    next_drain_read.tag := drain;
  end;

  -- REORDER BANK PORTS: the drain read goes first, a write waits in its latch
  for b: lane_t do
    alias B: bank[b] do
      grant[b] := (B.latch.valid | LATE_WRITE = 0 & lane[b].accept.valid)
                  & !(drain_read.valid & lane_of(drain_read.tag) = b);
      next_bank[b].sram_ce := false;
      next_bank[b].sram_we := false;
      undefine next_bank[b].sram_tag;
      if drain_read.valid & lane_of(drain_read.tag) = b then
        next_bank[b].sram_ce := true;
        next_bank[b].sram_tag := drain_read.tag;
      end;
      if grant[b] then
        next_bank[b].sram_ce := true;
        next_bank[b].sram_we := true;
        next_bank[b].sram_tag := B.latch.tag;
      end;
      next_bank[b].latch.valid := (B.latch.valid | lane[b].accept.valid) & !grant[b];
    end;
  end;

  -- FLAG BANK
  for b: lane_t do
    alias B: bank[b] do
      if lane[b].accept.valid then
        next_bank[b].occupied[address_of(lane[b].accept.tag)] := true;
      end;
      if take[b] then
        next_bank[b].occupied[address_of(drain)] := false;
      end;
      next_bank[b].stale := take[b];
      next_bank[b].head_sample := B.occupied[address_of(head_tag(b))];
      if HEAD_LOOKUP = 0 then
        -- the flag as it is set by this cycle's accept
        next_bank[b].head_sample := next_bank[b].occupied[address_of(head_tag(b))];
      end;
      next_bank[b].head_ready := (HEAD_LOOKUP = 1 & B.head_sample | HEAD_LOOKUP = 0 & next_bank[b].head_sample)
        & !take[b] & (HEAD_LOOKUP = 0 | !B.stale)
        & !(HEAD_PENDING = 1 & lane[b].pending.valid & address_of(lane[b].pending.tag) = address_of(head_tag(b)));
    end;
  end;

  -- RECEIVE LANES
  for l: lane_t do
    alias L: lane[l] do
      landed := bank[l].sram_ce & bank[l].sram_we & L.pending.valid
                & address_of(bank[l].sram_tag) = address_of(L.pending.tag);
      next_lane[l].accept.valid := false;
      undefine next_lane[l].accept.tag;
      fresh := false;
      if choice[l] = 1 then
        if !L.bad_mark then
          next_lane[l].bad_mark := true;
          if LOSSES = 1 & in_window(L.next_new) then
            next_nak[mark_of(L.next_new)] := true;
            nak_set[mark_of(L.next_new)] := true;
            if missing(L.next_new) then
              next_owed[slot_of(L.next_new)] := true;
            end;
          end;
        end;
      elsif arrival[l].valid then
        t := arrival[l].tag;
        fresh := in_window(t) & !(OCCUPIED_CHECK = 1 & bank[l].occupied[address_of(t)])
                 & !(PENDING_CHECK = 1 & L.pending.valid);
        if fresh then
          next_lane[l].accept.valid := true;
          next_lane[l].accept.tag := t;
        end;
        if choice[l] <= 5 & in_window(t) & (seq_of(t) - seq_of(L.next_new) + SEQ) % SEQ < WINDOW then
          n := L.next_new;
          while seq_of(n) != seq_of(t) do
            if LOSSES = 1 & in_window(n) then
              next_nak[mark_of(n)] := true;
              nak_set[mark_of(n)] := true;
              if missing(n) then
                next_owed[slot_of(n)] := true;
              end;
            end;
            n := add(n, LANES);
          end;
          next_lane[l].next_new := add(t, LANES);
          next_lane[l].bad_mark := false;
        end;
      end;

      -- pending write
      if arrival[l].valid & fresh then
        next_lane[l].pending.valid := true;
      elsif landed then
        next_lane[l].pending.valid := false;
      end;
      if arrival[l].valid & !L.pending.valid then
        next_lane[l].pending.tag := arrival[l].tag;
      end;

      -- the reorder latch takes every flit of the lane, bad ones too
      if choice[l] != 0 then
        assert !next_bank[l].latch.valid & !grant[l] "lane latch reloaded before its write landed";
        if arrival[l].valid then
          next_bank[l].latch.tag := arrival[l].tag;
        else
          undefine next_bank[l].latch.tag;
        end;
      end;

      if choice[l] != 0 then
        next_lane[l].gap := GAP - 1;
      elsif L.gap > 0 then
        next_lane[l].gap := L.gap - 1;
      end;
    end;
  end;

  -- CONTROL BUILD: the first NAK-pending block of the window from the drain's block
  if build then
    first := add(drain, -(drain % BLOCK));
    chosen := -1;
    for j: block_t do
      if chosen = -1 & nak_pending[(block_of(drain) + j) % MARKS]
         & block_in_window((block_of(drain) + j) % BLOCKS) then
        chosen := (block_of(drain) + j) % MARKS;
        first := add(first, BLOCK * j);
      end;
    end;
    for k: 0..BLOCK-1 do
      t := add(first, k);
      if lost(t) & !nak_set[mark_of(t)] then
        next_owed[slot_of(t)] := false;
      end;
    end;
    if chosen != -1 then
      if SET_WINS = 0 | !nak_set[chosen] then
        next_nak[chosen] := false;
      end;
    end;
  end;

  -- REGISTER UPDATE
  if take[lane_of(drain)] then
    drain := add(drain, 1);
  end;
  drain_read := next_drain_read;
  lane := next_lane;
  bank := next_bank;
  -- marks of blocks that the drain has left are dropped
  for b: block_t do
    nak_pending[b] := next_nak[b] & (block_in_window(b) | BLOCK_NAMES = 0);
  end;
  for b: lane_t do
    if !bank[b].sram_ce then
      undefine bank[b].sram_tag;
    end;
    if !bank[b].latch.valid & !lane[b].accept.valid & !bank[b].sram_we then
      undefine bank[b].latch.tag;
    end;
    if !lane[b].pending.valid then
      undefine lane[b].pending.tag;
    end;
  end;

  -- a number that is no longer lost is owed nothing
  for s: slot_t do
    owed[s] := next_owed[s] & lost(window_tag(s));
  end;

  normalise();
end;
end;

-- PROPERTIES
invariant "accepted number held twice"
  forall b: lane_t do
    forall a: address_t do
      bank[b].memory[a].valid -> offset(next_out, bank[b].memory[a].tag) >= 0
                                 & offset(next_out, bank[b].memory[a].tag) < WINDOW
    end
  end;

-- A number marked lost stays in a NAK-pending block until a CONTROL has
-- named it.
invariant "NAK event lost"
  forall s: slot_t do
    owed[s] -> nak_pending[mark_of(window_tag(s))]
  end;

-- The drain passes exactly the numbers it has read.
invariant "drain ahead of the data"
  offset(next_out, drain) >= 0 & offset(next_out, drain) <= 2;
