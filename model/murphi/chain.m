-- Partial-sum link: upstream node, combiner queue, local sums
--
-- Time is counted in pair slots. The local sum of slot s carries tag s mod
-- SEQ and reaches the combiner during slot s (or never, when the partitions
-- are off or reset). The upstream beat of slot s arrives during slots s to
-- s + LAG while the upstream node is up, and is lost while it is down. Sums
-- and beats carry their slot modulo 2*SEQ as data, which tells a sum of the
-- right block from a stale one with the same tag.

const
  SEQ : 16;         -- tag space
  HALF : 7;         -- "earlier" when (b - a) mod SEQ is 1 to HALF
  AMOD : 32;        -- slot numbers kept as data
  QMAX : 3;         -- queue entries
  LAG : 2;          -- latest upstream beat, in slots after its sum
  QUIET : 3;        -- silent slots before the flush
  RUN_MAX : 1;      -- unmatched beats allowed in a row

  -- case 1 fix of the second review
  FIX_DROP_SAME : true;     -- a miss also drops the sum with the beat's tag
  FIX_LATE_ARRIVAL : true;  -- a sum whose beat has left is dropped on arrival

  -- The flush comes again after every QUIET further silent slots, as in
  -- the RTL. Set to false, it shows the stale-sum trace of a single flush.
  FLUSH_REPEAT : true;

  -- The flush removes only the sums that were queued at the previous flush,
  -- as in the RTL. Set to false, every flush empties the queue.
  FLUSH_SPARES_NEW : true;

  NODE_RESET : true;        -- this node may be reset between beats
  BEAT_AFTER_SUM : false;   -- beats only after their slot's sum, as in spec

type
  tag_t : 0..SEQ-1;
  abs_t : 0..AMOD-1;
  slot_t : 0..QMAX-1;
  entry_t : record
    valid : boolean;
    tag : tag_t;
    data : abs_t;
    old : boolean;          -- queued at the last flush
  end;

var
  now : abs_t;
  sum_done : boolean;       -- local sum of this slot arrived or skipped
  beat_done : boolean;      -- one beat per slot

  -- upstream node
  up_alive : boolean;
  ub : abs_t;               -- slot of its next beat

  -- combiner
  q : array [slot_t] of entry_t;
  tail : slot_t;
  last_valid : boolean;
  last_tag : tag_t;
  quiet : 0..QUIET;

  -- beat in the combiner's input register
  in_valid : boolean;
  in_abs : abs_t;

  -- beat on psum_out
  out_valid : boolean;
  out_abs : abs_t;
  out_added : boolean;
  out_data : abs_t;

  -- downstream node and checks
  tx_open : boolean;        -- beat sent and not yet received
  tx_last : abs_t;
  run : 0..RUN_MAX+1;       -- unmatched beats in a row with own sum queued
  ledger : 0..QMAX+1;       -- sums in, less sums added, less counted drops

function tdist(a : tag_t; b : tag_t) : tag_t;
begin
  return (b + SEQ - a) % SEQ;
end;

function adist(a : abs_t; b : abs_t) : abs_t;
begin
  return (b + AMOD - a) % AMOD;
end;

-- the RTL's "not later": distance bit clear, so half the space and zero
function not_later(e : tag_t; t : tag_t) : boolean;
begin
  return tdist(e, t) < SEQ / 2;
end;

function queued() : 0..QMAX;
var n : 0..QMAX;
begin
  n := 0;
  for i : slot_t do
    if q[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_entry(i : slot_t);
begin
  q[i].valid := false;
  q[i].old := false;
  undefine q[i].tag;
  undefine q[i].data;
end;

procedure flush();
begin
  for i : slot_t do
    if q[i].valid then
      if !FLUSH_SPARES_NEW | q[i].old then
        assert adist(q[i].data, now) >= LAG "flush removes a sum whose beat is still due";
        clear_entry(i);
        ledger := ledger - 1;
      else
        q[i].old := true;
      end;
    end;
  end;
  last_valid := false;
  undefine last_tag;
end;

startstate
begin
  now := 0;
  sum_done := false;
  beat_done := false;
  up_alive := true;
  ub := 0;
  for i : slot_t do clear_entry(i); end;
  tail := 0;
  last_valid := false;
  undefine last_tag;
  quiet := 0;
  out_valid := false;
  undefine out_abs;
  out_added := false;
  undefine out_data;
  in_valid := false;
  undefine in_abs;
  tx_open := false;
  undefine tx_last;
  run := 0;
  ledger := 0;
end;

-- Local sums

rule "local sum arrives"
  !sum_done
==>
var t : tag_t;
begin
  sum_done := true;
  t := now % SEQ;
  ledger := ledger + 1;
  if FIX_LATE_ARRIVAL & last_valid & not_later(t, last_tag) then
    ledger := ledger - 1;
  else
    if q[tail].valid then
      -- full queue, the oldest goes
      ledger := ledger - 1;
    end;
    q[tail].valid := true;
    q[tail].tag := t;
    q[tail].data := now;
    q[tail].old := false;
    tail := (tail + 1) % QMAX;
  end;
end;

rule "no local sum"
  !sum_done
==>
begin
  sum_done := true;
end;

-- Upstream node

rule "upstream beat arrives"
  up_alive & !beat_done & adist(ub, now) <= LAG
  & (!BEAT_AFTER_SUM | sum_done | ub != now)
==>
begin
  assert !in_valid "beat arrives while the previous one is undecided";
  in_valid := true;
  in_abs := ub;
  tx_open := true;
  tx_last := ub;
  beat_done := true;
  ub := (ub + 1) % AMOD;
end;

rule "combiner decides"
  in_valid
==>
var
  t : tag_t;
  hit : boolean;
  earlier : boolean;
  same_count : 0..QMAX;
  own_queued : boolean;
  match : boolean;
  sel : abs_t;
  gapless : boolean;
  d : tag_t;
begin
  assert !out_valid "beat decided while the previous one has not left";
  t := in_abs % SEQ;
  hit := false;
  earlier := false;
  same_count := 0;
  own_queued := false;
  undefine sel;
  for i : slot_t do
    if q[i].valid then
      d := tdist(q[i].tag, t);
      if d = 0 then
        hit := true;
        same_count := same_count + 1;
        sel := q[i].data;
      elsif d < SEQ / 2 then
        earlier := true;
      end;
      if q[i].data = in_abs then own_queued := true; end;
    end;
  end;
  assert same_count <= 1 "two queued sums carry the beat's tag";
  match := hit & !earlier;

  for i : slot_t do
    if q[i].valid then
      d := tdist(q[i].tag, t);
      if d < SEQ / 2 & (FIX_DROP_SAME | match | d != 0) then
        clear_entry(i);
        if !(match & d = 0) then ledger := ledger - 1; end;
      end;
    end;
  end;

  out_valid := true;
  out_abs := in_abs;
  out_added := match;
  if match then
    out_data := sel;
    ledger := ledger - 1;
  else
    undefine out_data;
  end;

  gapless := last_valid & t = (last_tag + 1) % SEQ;
  if match then
    run := 0;
  elsif own_queued then
    if gapless then run := run + 1; else run := 1; end;
  elsif !gapless then
    run := 0;
  end;

  last_valid := true;
  last_tag := t;
  quiet := 0;
  in_valid := false;
  undefine in_abs;
end;

rule "upstream node reset"
  up_alive
==>
begin
  up_alive := false;
end;

rule "upstream node back"
  !up_alive
==>
begin
  up_alive := true;
end;

-- This node's own reset, between beats

rule "node reset"
  NODE_RESET & !in_valid & !out_valid & (last_valid | queued() > 0)
==>
begin
  for i : slot_t do
    if q[i].valid then
      clear_entry(i);
      ledger := ledger - 1;
    end;
  end;
  tail := 0;
  last_valid := false;
  undefine last_tag;
  quiet := 0;
  run := 0;
end;

-- Downstream node

rule "beat leaves"
  out_valid
==>
begin
  assert tx_open & out_abs = tx_last "beat duplicated or out of order";
  tx_open := false;
  if out_added then
    assert out_data = out_abs "sum of another slot added";
  end;
  out_valid := false;
  undefine out_abs;
  out_added := false;
  undefine out_data;
end;

-- End of slot

rule "slot ends"
  sum_done & !in_valid & !out_valid
  & (!up_alive | adist(ub, now) < LAG | ub = (now + 1) % AMOD)
==>
begin
  if !beat_done & quiet < QUIET then
    quiet := quiet + 1;
    if quiet = QUIET then
      flush();
      if FLUSH_REPEAT then quiet := 0; end;
    end;
  end;
  if !up_alive & adist(ub, now) = LAG then
    -- the beat passes while the upstream node is down
    ub := (ub + 1) % AMOD;
  end;
  now := (now + 1) % AMOD;
  sum_done := false;
  beat_done := false;
end;

invariant "no beat lost"
  tx_open -> (in_valid | out_valid);

invariant "drops counted once"
  ledger = queued();

invariant "queued sums within half the tag space"
  forall i : slot_t do forall j : slot_t do
    (q[i].valid & q[j].valid) ->
      (adist(q[i].data, q[j].data) <= HALF
       | adist(q[j].data, q[i].data) <= HALF)
  end end;

invariant "node contributes again after a gap"
  run <= RUN_MAX;

liveness "node can contribute again"
  out_valid & out_added;
