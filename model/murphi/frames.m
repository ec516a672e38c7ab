-- Error frames: both frame buffers against the pass sequence
--
-- Pass s starts with its first error read (T(s) + 6) and reads words 0 to
-- W-1 before the first read of pass s+1. The time between two first reads has
-- two phases: in A the header window belongs to pass s+1; in B, from
-- T(s+1) - 16, it belongs to pass s+2. Pass s may still read its last word in
-- B. A frame carries the number of the pass it is meant for (modulo PMOD) in
-- every word, so a pass can tell its own frame from another block's.

const
  W : 3;             -- words of a frame, pairs of a pass
  PMOD : 4;          -- pass numbers kept as data
  HEAD_LATE : 1;     -- passes by which the head may send a frame late
  SYNC_REPEAT : false;  -- a sync may give two passes in a row one parity
  WINDOW : true;     -- case 4 fix of the second review

type
  pid_t : 0..PMOD-1;
  word_t : 0..W-1;
  cnt_t : 0..W;
  par_t : 0..1;
  phase_t : enum { A, B };

var
  s : pid_t;                 -- pass with the last first read
  ph : phase_t;
  par_p : par_t;             -- parities of passes s-1, s, s+1 and s+2
  par_s : par_t;
  par_s1 : par_t;
  par_s2 : par_t;            -- known in B only

  -- pass s
  rd : cnt_t;                -- next word it reads, W when done
  pass_ok : boolean;
  frozen : boolean;
  limit : cnt_t;

  -- error store, by parity
  acc : array [par_t] of boolean;
  cnt : array [par_t] of cnt_t;
  store : array [par_t] of array [word_t] of pid_t;

  -- frame on the link
  lk_on : boolean;
  lk_par : par_t;
  lk_id : pid_t;
  lk_next : cnt_t;
  lk_in_b : boolean;         -- header came in B, before the next first read

  -- chain head
  hk : pid_t;                -- next frame it may send

function rel(a : pid_t) : pid_t;
begin
  return (a + PMOD - s) % PMOD;
end;

function pass_par(k : pid_t) : par_t;
begin
  if rel(k) = PMOD - 1 then return par_p;
  elsif rel(k) = 0 then return par_s;
  elsif rel(k) = 1 then return par_s1;
  else return par_s2;
  end;
end;

function window_par() : par_t;
begin
  if ph = A then return par_s1; else return par_s2; end;
end;

function pass_limit() : cnt_t;
begin
  if frozen then return limit; else return cnt[par_s]; end;
end;

startstate
begin
  s := 0;
  ph := A;
  par_p := 1;
  par_s := 0;
  par_s1 := 1;
  undefine par_s2;
  rd := W;
  pass_ok := false;
  frozen := false;
  undefine limit;
  for q : par_t do
    acc[q] := false;
    cnt[q] := 0;
    for w : word_t do undefine store[q][w]; end;
  end;
  lk_on := false;
  undefine lk_par;
  undefine lk_id;
  undefine lk_next;
  lk_in_b := false;
  hk := 1;
end;

-- Chain head

-- The frame of pass k needs the sums of block k-2, which are complete only
-- after the first read of pass k-1.
rule "frame header"
  (rel(hk) = 1 | (rel(hk) = 0 & ph = A & HEAD_LATE >= 1)
              | (rel(hk) = 0 & ph = B & HEAD_LATE >= 2)
              | (rel(hk) = PMOD - 1 & HEAD_LATE >= 2))
==>
var q : par_t;
begin
  q := pass_par(hk);
  lk_on := false;
  if q = window_par() | !WINDOW then
    if rd < W & par_s = q & !frozen then
      frozen := true;
      limit := cnt[q];
    end;
    acc[q] := true;
    cnt[q] := 0;
    lk_on := true;
    lk_par := q;
    lk_id := hk;
    lk_next := 0;
    lk_in_b := ph = B;
  else
    undefine lk_par;
    undefine lk_id;
    undefine lk_next;
    lk_in_b := false;
  end;
  hk := (hk + 1) % PMOD;
end;

rule "frame skipped"
  rel(hk) <= 1 | rel(hk) = PMOD - 1
==>
begin
  hk := (hk + 1) % PMOD;
end;

-- Words come one a cycle at most, so a frame whose header came in B has
-- written no more than its first word when the next pass begins.
rule "frame word"
  lk_on & lk_next < W & !(lk_in_b & ph = B & lk_next >= 1)
==>
var i : word_t;
begin
  i := lk_next;
  if rd < W & par_s = lk_par & pass_ok & i >= rd then
    assert i >= pass_limit() "frame overwrites a word the pass has yet to read";
  end;
  store[lk_par][i] := lk_id;
  cnt[lk_par] := i + 1;
  lk_next := i + 1;
  if lk_next = W then
    lk_on := false;
    undefine lk_par;
    undefine lk_id;
    undefine lk_next;
    lk_in_b := false;
  end;
end;

-- Pass

rule "pass reads"
  rd < W & (ph = A | rd = W - 1)
==>
begin
  if pass_ok & rd < pass_limit() then
    assert store[par_s][rd] = s "pass uses a frame of another block";
  end;
  rd := rd + 1;
end;

rule "window moves"
  ph = A & rd >= W - 1
==>
begin
  ph := B;
  par_s2 := 1 - par_s1;
end;

rule "window moves, sync repeats the parity"
  ph = A & rd >= W - 1 & SYNC_REPEAT
==>
begin
  ph := B;
  par_s2 := par_s1;
end;

rule "next pass begins"
  ph = B & rd = W & (rel(hk) = 2 | (rel(hk) = 1 & HEAD_LATE >= 1)
                                 | (rel(hk) = 0 & HEAD_LATE >= 2))
==>
begin
  s := (s + 1) % PMOD;
  ph := A;
  par_p := par_s;
  par_s := par_s1;
  par_s1 := par_s2;
  undefine par_s2;
  pass_ok := acc[par_s];
  acc[par_s] := false;
  frozen := false;
  undefine limit;
  rd := 0;
  lk_in_b := false;
  if pass_ok & rd < pass_limit() then
    assert store[par_s][rd] = s "pass uses a frame of another block";
  end;
  rd := 1;
end;
