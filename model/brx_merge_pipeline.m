-- Merge pipeline of the bonding receiver, one rule per core cycle

const
  -- merge and credit loop. LOOP counts the stages of the credit round trip
  -- from the staging read in cycle t to the staging write, so a word popped
  -- in cycle t is replaced, readable, in cycle t + LOOP - 1.
  CARRIERS: 2;
  LOOP: 6;
  DEPTH: 8;
  HEAD_DEPTH: 8;

  -- hold terms of the merge, each 1 as in the RTL: at the last word, the
  -- last word or the word behind it just arrived; one cycle later, the
  -- watch flag; after an idle choice, the recheck flag
  HOLD_FRESH: 1;
  HOLD_SECOND: 1;
  HOLD_WATCH: 1;
  HOLD_RECHECK: 1;

  -- 0 keeps the frame store ready in every cycle
  STALLS: 1;

  -- 1 starts with every credit granted and nothing in flight, as the
  -- pipeline stands mid-run after the merge has been idle
  GRANTED: 0;

  -- traffic: stamps of live fragments lie within SPAN of each other. A
  -- carrier holds at most LIVE fragments from due to last word out, and at
  -- most WAITING of them due and not yet in the head buffer.
  STAMP_RANGE: 8;
  STAMP_HALF: 4;
  SPAN: 1;
  MIN_WORDS: 2;
  MAX_WORDS: 2;
  LIVE: 5;
  WAITING: 0;

  -- A fragment due in cycle d may not be passed by a later one from cycle
  -- d + DUE_WINDOW + 1 on, nor by one due in the same cycle or after it
  -- (TIE_CHECK), and a merge that is free to choose and not holding may not
  -- leave it (IDLE_CHECK). With WAITING = 0 a fragment is due in the cycle
  -- of its release.
  DUE_WINDOW: 5;
  TIE_CHECK: 1;
  IDLE_CHECK: 1;

  -- The credit path holds LOOP - 4 registers: the top's credit register,
  -- then the partition's boundary register at LOOP = 6. The other stages are
  -- the staging read, the head buffer read (the credit count shows the
  -- credit), the partition output register and the staging write.
  CREDIT_STAGES: LOOP - 4;
  QUEUE_DEPTH: (DEPTH + 1) / 2;
  STAGED_HEADERS: (DEPTH + MIN_WORDS - 1) / MIN_WORDS;
  QUEUE_FILL: STAGED_HEADERS < QUEUE_DEPTH ? STAGED_HEADERS : QUEUE_DEPTH;
  NONE: CARRIERS;
  LENGTHS: MAX_WORDS - MIN_WORDS + 1;
  RELEASES: 1 + (SPAN + 1) * LENGTHS;
  COMBINATIONS: CARRIERS = 2 ? RELEASES * RELEASES : RELEASES * RELEASES * RELEASES;

type
  carrier_id: 0..CARRIERS - 1;
  selection: 0..CARRIERS;
  stamp_t: 0..STAMP_RANGE - 1;
  length_t: MIN_WORDS..MAX_WORDS;
  index_t: 0..MAX_WORDS - 1;
  ref_t: 0..LIVE - 1;
  age_t: 0..DUE_WINDOW;
  release_t: 0..RELEASES - 1;
  combination_t: 0..COMBINATIONS - 1;
  stage_t: 1..CREDIT_STAGES;

  -- sof, stamp and length are what the hardware sees of a word. ref and
  -- index name the reference fragment and the word within it.
  word_t: record
    sof: boolean;
    stamp: stamp_t;
    length: length_t;
    ref: ref_t;
    index: index_t;
  end;

  fragment_t: record
    stamp: stamp_t;
    length: length_t;
    age: age_t;
  end;

  carrier_t: record
    -- partition: payload reads still to issue, the two-cycle read pipeline
    -- into the head buffer, and the head buffer, whose first word is at
    -- head_ref and head_index
    words_left: 0..MAX_WORDS - 2;
    issued: boolean;
    captured: boolean;
    head_count: 0..HEAD_DEPTH;
    head_ref: ref_t;
    head_index: index_t;
    credit_count: 0..DEPTH;
    out_valid: boolean;
    out_word: word_t;

    -- top
    credit: array[stage_t] of boolean;
    grant_left: 0..DEPTH;
    staging: array[0..DEPTH - 1] of word_t;
    staging_count: 0..DEPTH;
    written_one: boolean;
    written_two: boolean;
    queue: array[0..QUEUE_DEPTH - 1] of stamp_t;
    queue_count: 0..QUEUE_DEPTH;

    -- reference: released fragments whose last word has not left
    fragment: array[ref_t] of fragment_t;
    live: 0..LIVE;
    pending: 0..LIVE;
    chosen: boolean;
    popped: 0..MAX_WORDS - 1;
  end;

var
  carrier: array[carrier_id] of carrier_t;

  -- merge registers
  active: boolean;
  select: selection;
  header_next: boolean;
  last_next: boolean;
  remaining: 0..MAX_WORDS - 2;
  watch: boolean;
  recheck: boolean;
  candidate: array[carrier_id] of boolean;
  before: array[carrier_id] of array[carrier_id] of boolean;

  -- reference
  open: selection;

-- wrapped compare, a earlier than b
function earlier(a: stamp_t; b: stamp_t): boolean;
begin
  return (a + STAMP_RANGE - b) % STAMP_RANGE >= STAMP_HALF;
end;

-- the order stage: a, on the lower carrier, goes ahead of b when a - b is
-- zero or negative
function ahead(a: stamp_t; b: stamp_t): boolean;
begin
  return a = b | (a + STAMP_RANGE - b) % STAMP_RANGE >= STAMP_HALF;
end;

-- reference order, ties to the lower carrier
function precedes(a: stamp_t; i: carrier_id; b: stamp_t; j: carrier_id): boolean;
begin
  if i < j then
    return !earlier(b, a);
  else
    return earlier(a, b);
  end;
end;

function goes_before(i: carrier_id; j: carrier_id): boolean;
begin
  if i < j then
    return before[i][j];
  else
    return !before[j][i];
  end;
end;

function release_of(combination: combination_t; c: carrier_id): release_t;
var
  rest: combination_t;
begin
  rest := combination;
  for i: carrier_id do
    if i = c then
      return rest % RELEASES;
    end;
    rest := rest / RELEASES;
  end;
  return 0;
end;

function release_stamp(r: release_t): stamp_t;
begin
  return (r - 1) / LENGTHS;
end;

function release_length(r: release_t): length_t;
begin
  return MIN_WORDS + (r - 1) % LENGTHS;
end;

-- The oldest due fragment goes into the head buffer as soon as no read is
-- in flight and there is room for its header and first payload word,
-- because its header was fetched with the previous last payload read.
function release_ready(c: carrier_id): boolean;
begin
  return carrier[c].words_left = 0 & !carrier[c].issued & !carrier[c].captured
         & carrier[c].head_count <= HEAD_DEPTH - 2;
end;

-- A fragment may become due on any cycle, with a stamp no earlier than the
-- carrier's last, while the carrier has fewer than LIVE fragments in play.
-- Up to WAITING due fragments may wait for their release. With WAITING = 0
-- a fragment becomes due only when it can go at once.
function release_allowed(c: carrier_id; r: release_t): boolean;
begin
  if r = 0 then
    return true;
  end;
  if carrier[c].live = LIVE then
    return false;
  end;
  if carrier[c].pending = WAITING
   & !(carrier[c].pending = 0 & release_ready(c)) then
    return false;
  end;
  if carrier[c].live > 0 then
    if release_stamp(r) < carrier[c].fragment[carrier[c].live - 1].stamp then
      return false;
    end;
  end;
  return true;
end;

function releases_allowed(combination: combination_t): boolean;
begin
  for c: carrier_id do
    if !release_allowed(c, release_of(combination, c)) then
      return false;
    end;
  end;
  return true;
end;

-- oldest fragment of a carrier that is not yet chosen
function waiting_index(c: carrier_id): 0..1;
begin
  if carrier[c].chosen then
    return 1;
  else
    return 0;
  end;
end;

function head_word(c: carrier_id): word_t;
var
  w: word_t;
begin
  undefine w;
  w.ref := carrier[c].head_ref;
  w.index := carrier[c].head_index;
  w.sof := w.index = 0;
  if w.sof then
    w.stamp := carrier[c].fragment[w.ref].stamp;
    w.length := carrier[c].fragment[w.ref].length;
  end;
  return w;
end;

procedure renumber(var w: word_t);
begin
  w.ref := w.ref - 1;
end;

procedure rebase(var a: stamp_t; d: stamp_t);
begin
  a := (a + STAMP_RANGE - d) % STAMP_RANGE;
end;

startstate
begin
  for c: carrier_id do
    undefine carrier[c];
    carrier[c].words_left := 0;
    carrier[c].issued := false;
    carrier[c].captured := false;
    carrier[c].head_count := 0;
    carrier[c].credit_count := GRANTED = 1 ? DEPTH : 0;
    carrier[c].out_valid := false;
    for q: stage_t do
      carrier[c].credit[q] := false;
    end;
    carrier[c].grant_left := GRANTED = 1 ? 0 : DEPTH;
    carrier[c].staging_count := 0;
    carrier[c].written_one := false;
    carrier[c].written_two := false;
    carrier[c].queue_count := 0;
    carrier[c].live := 0;
    carrier[c].pending := 0;
    carrier[c].chosen := false;
    carrier[c].popped := 0;
    candidate[c] := false;
  end;
  undefine before;
  undefine header_next;
  undefine last_next;
  undefine remaining;
  active := false;
  select := NONE;
  watch := false;
  recheck := false;
  open := NONE;
end;

ruleset stall: boolean; combination: combination_t do
rule "cycle"
  releases_allowed(combination) & (STALLS = 1 | !stall)
==>
var
  c: carrier_id;
  fresh_word: array[carrier_id] of boolean;
  fresh_second: array[carrier_id] of boolean;
  move: boolean;
  ending: boolean;
  hidden: boolean;
  blocked: boolean;
  any: boolean;
  strict: selection;
  winner: selection;
  choose: boolean;
  fast: boolean;
  header_move: boolean;
  mover: selection;
  completing: selection;
  word: word_t;
  chosen: fragment_t;
  waiting: fragment_t;
  valid: array[carrier_id] of boolean;
  cand: array[carrier_id] of stamp_t;
  wins: boolean;
  send: boolean;
  reserved: 0..HEAD_DEPTH + 2;
  ready: boolean;
  pending: 0..LIVE;
  slot: ref_t;
  k: 0..1;
  r: release_t;
  live: 0..LIVE;
  count: 0..DEPTH + 1;
  head_count: 0..HEAD_DEPTH + 1;
  staging_count: 0..DEPTH + 1;
  queue_count: 0..QUEUE_DEPTH + 1;
  least: stamp_t;
  found: boolean;
  stage: stage_t;
begin
  -- Every value is computed from the registers as they were at the clock
  -- edge, and each register is written only after its last read.

  -- staging flags: the head word, or the word behind it, arrived at the
  -- last edge
  for i: carrier_id do
    fresh_word[i] := carrier[i].staging_count = 1 & carrier[i].written_one;
    fresh_second[i] := carrier[i].staging_count = 2 & carrier[i].written_one
                       & carrier[i].written_two;
  end;

  -- fragment in progress
  move := false;
  if active then
    move := !stall & carrier[select].staging_count > 0;
  end;
  ending := move & !header_next & last_next;

  -- hold rule
  hidden := false;
  if ending then
    hidden := (HOLD_FRESH = 1 & fresh_word[select])
              | (HOLD_SECOND = 1 & fresh_second[select]);
  elsif watch then
    hidden := HOLD_WATCH = 1 & fresh_word[select];
  end;
  blocked := hidden | (HOLD_RECHECK = 1 & recheck);

  -- choice from the registered matrix
  any := false;
  strict := NONE;
  for i: carrier_id do
    if candidate[i] then
      any := true;
      wins := true;
      for j: carrier_id do
        if j != i & candidate[j] & !goes_before(i, j) then
          wins := false;
        end;
      end;
      if wins & strict = NONE then
        strict := i;
      end;
    end;
  end;
  winner := strict;
  if any & strict = NONE then
    error "cyclic order among candidates inside the span";
  end;
  choose := (ending | !active) & any & !blocked;
  fast := !active & !stall & any & !blocked;
  header_move := (move & header_next) | fast;

  -- reference order of the choice, before any fragment completes
  if choose then
    k := waiting_index(winner);
    if carrier[winner].live - carrier[winner].pending <= k then
      error "chosen fragment was never released";
    end;
    chosen := carrier[winner].fragment[k];
    for j: carrier_id do
      k := waiting_index(j);
      if j != winner & carrier[j].live > k then
        waiting := carrier[j].fragment[k];
        if precedes(waiting.stamp, j, chosen.stamp, winner)
         & (waiting.age = DUE_WINDOW
            | (TIE_CHECK = 1 & waiting.age >= chosen.age)) then
          error "order: a later fragment went ahead of one that was due";
        end;
      end;
    end;
  elsif IDLE_CHECK = 1 & (ending | !active) & !blocked then
    for j: carrier_id do
      k := waiting_index(j);
      if carrier[j].live > k then
        if carrier[j].fragment[k].age = DUE_WINDOW then
          error "merge idle while a due fragment waits";
        end;
      end;
    end;
  end;

  -- staging read
  mover := NONE;
  completing := NONE;
  if move then
    mover := select;
  elsif fast then
    mover := winner;
  end;
  if mover != NONE then
    c := mover;
    if carrier[c].staging_count = 0 then
      error "chosen carrier has no header at its staging head";
    end;
    word := carrier[c].staging[0];
    if header_move then
      if !word.sof then
        error "chosen carrier has no header at its staging head";
      end;
    elsif word.sof then
      error "header inside a fragment";
    end;

    -- reference: sequence and whole fragments
    if word.ref != 0 | word.index != carrier[c].popped then
      error "word lost or duplicated";
    end;
    if !carrier[c].chosen & !fast then
      error "word of a fragment that was not chosen";
    end;
    if open = NONE then
      if !word.sof then
        error "fragment forwarded without its header";
      end;
      open := c;
    elsif open != c then
      error "words of two fragments interleaved";
    end;
    if word.index = carrier[c].fragment[0].length - 1 then
      if !ending then
        error "merge missed the last word";
      end;
      completing := c;
      open := NONE;
    else
      if ending then
        error "merge ended a fragment early";
      end;
      carrier[c].popped := carrier[c].popped + 1;
    end;
  end;

  -- compare stage: a head popped in this cycle leaves the next matrix
  for i: carrier_id do
    valid[i] := carrier[i].queue_count > 0 & !(choose & winner = i);
    if carrier[i].queue_count > 0 then
      cand[i] := carrier[i].queue[0];
    end;
  end;
  for i: carrier_id do
    candidate[i] := valid[i];
    for j: carrier_id do
      if i < j & valid[i] & valid[j] then
        before[i][j] := ahead(cand[i], cand[j]);
      else
        undefine before[i][j];
      end;
    end;
  end;

  -- merge registers
  if ending then
    watch := fresh_word[select];
  else
    watch := false;
  end;
  if fast then
    recheck := carrier[winner].queue_count > 1;
  else
    recheck := false;
  end;
  if choose then
    active := true;
    select := winner;
    header_next := !fast;
  elsif ending then
    active := false;
  elsif move then
    header_next := false;
  end;
  if header_move then
    remaining := word.length - 2;
    last_next := word.length = 2;
  elsif move then
    if ending then
      undefine remaining;
    else
      last_next := remaining = 1;
      remaining := remaining - 1;
    end;
  end;

  -- Values that no later cycle reads are undefined, so that states which
  -- differ only in them fold.
  if !active then
    undefine header_next;
    undefine last_next;
    undefine remaining;
    if !watch then
      select := NONE;
    end;
  elsif header_next then
    undefine last_next;
    undefine remaining;
  end;

  for c: carrier_id do
    -- timestamp queue: pop at the choice, push with the header's write
    queue_count := carrier[c].queue_count;
    if choose & winner = c then
      for q := 0 to QUEUE_DEPTH - 1 do
        if q + 1 < queue_count then
          carrier[c].queue[q] := carrier[c].queue[q + 1];
        else
          undefine carrier[c].queue[q];
        end;
      end;
      queue_count := queue_count - 1;
    end;
    if carrier[c].out_valid then
      if carrier[c].out_word.sof then
        if queue_count = QUEUE_DEPTH then
          error "timestamp queue overflow";
        end;
        carrier[c].queue[queue_count] := carrier[c].out_word.stamp;
        queue_count := queue_count + 1;
      end;
    end;
    carrier[c].queue_count := queue_count;

    -- staging
    staging_count := carrier[c].staging_count;
    if mover = c then
      for q := 0 to DEPTH - 1 do
        if q + 1 < staging_count then
          carrier[c].staging[q] := carrier[c].staging[q + 1];
        else
          undefine carrier[c].staging[q];
        end;
      end;
      staging_count := staging_count - 1;
    end;
    if carrier[c].out_valid then
      if staging_count = DEPTH then
        error "staging overflow: a word arrived without a credit";
      end;
      carrier[c].staging[staging_count] := carrier[c].out_word;
      staging_count := staging_count + 1;
    end;
    carrier[c].staging_count := staging_count;
    carrier[c].written_two := carrier[c].written_one;
    carrier[c].written_one := carrier[c].out_valid;

    -- written_two is read only with two words in staging and the second
    -- just written
    if staging_count != 2 | !carrier[c].written_one then
      carrier[c].written_two := false;
    end;

    -- head buffer read into the partition output register
    send := carrier[c].credit_count > 0 & carrier[c].head_count > 0;
    carrier[c].out_valid := send;
    if send then
      carrier[c].out_word := head_word(c);
    else
      undefine carrier[c].out_word;
    end;

    -- partition credit count, fed by the last credit stage
    count := carrier[c].credit_count;
    if carrier[c].credit[CREDIT_STAGES] then
      count := count + 1;
    end;
    if send then
      count := count - 1;
    end;
    if count > DEPTH then
      error "credit count above the staging depth";
    end;
    carrier[c].credit_count := count;

    -- credit stages: a pop goes ahead of a reset grant, which slips
    stage := CREDIT_STAGES;
    while stage > 1 do
      carrier[c].credit[stage] := carrier[c].credit[stage - 1];
      stage := stage - 1;
    end;
    carrier[c].credit[1] := mover = c | carrier[c].grant_left > 0;
    if mover != c & carrier[c].grant_left > 0 then
      carrier[c].grant_left := carrier[c].grant_left - 1;
    end;

    -- head buffer: the word sent leaves, a captured payload word or a
    -- released header enters
    head_count := carrier[c].head_count;
    reserved := head_count;
    if carrier[c].issued then
      reserved := reserved + 1;
    end;
    if carrier[c].captured then
      reserved := reserved + 1;
    end;
    if send then
      head_count := head_count - 1;
      if head_count = 0 then
        undefine carrier[c].head_ref;
        undefine carrier[c].head_index;
      elsif carrier[c].head_index + 1
            < carrier[c].fragment[carrier[c].head_ref].length then
        carrier[c].head_index := carrier[c].head_index + 1;
      else
        carrier[c].head_ref := carrier[c].head_ref + 1;
        carrier[c].head_index := 0;
      end;
    end;
    live := carrier[c].live;
    pending := carrier[c].pending;
    if carrier[c].captured then
      slot := live - pending - 1;
      if head_count = 0 then
        carrier[c].head_ref := slot;
        carrier[c].head_index := carrier[c].fragment[slot].length - 1
                                 - carrier[c].words_left;
        if carrier[c].issued then
          carrier[c].head_index := carrier[c].head_index - 1;
        end;
      end;
      head_count := head_count + 1;
    end;

    -- reference ages of waiting fragments, counted from the cycle in which
    -- each became due
    for f := 0 to LIVE - 1 do
      if f < live & !(f = 0 & carrier[c].chosen) then
        if carrier[c].fragment[f].age < DUE_WINDOW then
          carrier[c].fragment[f].age := carrier[c].fragment[f].age + 1;
        end;
      end;
    end;

    -- a new fragment becomes due behind those already waiting
    r := release_of(combination, c);
    if r != 0 then
      carrier[c].fragment[live].stamp := release_stamp(r);
      carrier[c].fragment[live].length := release_length(r);
      carrier[c].fragment[live].age := 0;
      live := live + 1;
      pending := pending + 1;
      carrier[c].live := live;
    end;

    -- release of the oldest due fragment, then the other payload reads
    -- while there is room
    ready := release_ready(c);
    carrier[c].captured := carrier[c].issued;
    if pending > 0 & ready then
      slot := live - pending;
      if head_count = 0 then
        carrier[c].head_ref := slot;
        carrier[c].head_index := 0;
      end;
      head_count := head_count + 1;
      pending := pending - 1;
      carrier[c].words_left := carrier[c].fragment[slot].length - 2;
      carrier[c].issued := true;
    elsif carrier[c].words_left > 0 & reserved < HEAD_DEPTH then
      carrier[c].words_left := carrier[c].words_left - 1;
      carrier[c].issued := true;
    else
      carrier[c].issued := false;
    end;
    carrier[c].pending := pending;
    carrier[c].head_count := head_count;
  end;

  -- reference: drop the finished fragment and renumber the words behind it
  if completing != NONE then
    c := completing;
    live := carrier[c].live;
    for q := 0 to LIVE - 1 do
      if q + 1 < live then
        carrier[c].fragment[q] := carrier[c].fragment[q + 1];
      else
        undefine carrier[c].fragment[q];
      end;
    end;
    carrier[c].live := live - 1;
    carrier[c].popped := 0;
    carrier[c].chosen := false;
    if carrier[c].head_count > 0 then
      carrier[c].head_ref := carrier[c].head_ref - 1;
    end;
    if carrier[c].out_valid then
      renumber(carrier[c].out_word);
    end;
    for q := 0 to DEPTH - 1 do
      if q < carrier[c].staging_count then
        renumber(carrier[c].staging[q]);
      end;
    end;
  end;
  if choose then
    carrier[winner].chosen := true;
    undefine carrier[winner].fragment[0].age;
  end;

  -- Timestamps are kept relative to the oldest live one. The compare only
  -- sees differences, so this folds states that differ by a rotation.
  found := false;
  for i: carrier_id do
    if carrier[i].live > 0 then
      if !found | carrier[i].fragment[0].stamp < least then
        least := carrier[i].fragment[0].stamp;
        found := true;
      end;
    end;
  end;
  if found & least > 0 then
    for i: carrier_id do
      for q := 0 to LIVE - 1 do
        if q < carrier[i].live then
          rebase(carrier[i].fragment[q].stamp, least);
        end;
      end;
      for q := 0 to DEPTH - 1 do
        if q < carrier[i].staging_count then
          if carrier[i].staging[q].sof then
            rebase(carrier[i].staging[q].stamp, least);
          end;
        end;
      end;
      for q := 0 to QUEUE_DEPTH - 1 do
        if q < carrier[i].queue_count then
          rebase(carrier[i].queue[q], least);
        end;
      end;
      if carrier[i].out_valid then
        if carrier[i].out_word.sof then
          rebase(carrier[i].out_word.stamp, least);
        end;
      end;
    end;
  end;
end;
end;

-- every credit is in exactly one place
function credits_held(c: carrier_id): 0..3 * DEPTH;
var
  held_credits: 0..3 * DEPTH;
begin
  held_credits := carrier[c].credit_count + carrier[c].staging_count
                  + carrier[c].grant_left;
  if carrier[c].out_valid then
    held_credits := held_credits + 1;
  end;
  for q: stage_t do
    if carrier[c].credit[q] then
      held_credits := held_credits + 1;
    end;
  end;
  return held_credits;
end;

-- the queue holds the stamps of the headers in staging, except a chosen
-- header that has not moved yet
function queue_matches(c: carrier_id): boolean;
var
  q: 0..QUEUE_DEPTH + DEPTH;
  skip: boolean;
begin
  q := 0;
  skip := active & select = c & header_next;
  for w := 0 to DEPTH - 1 do
    if w < carrier[c].staging_count then
      if carrier[c].staging[w].sof then
        if skip then
          skip := false;
        else
          if q >= carrier[c].queue_count then
            return false;
          end;
          if carrier[c].queue[q] != carrier[c].staging[w].stamp then
            return false;
          end;
          q := q + 1;
        end;
      end;
    end;
  end;
  return !skip & q = carrier[c].queue_count;
end;

invariant "credits conserved"
  forall c: carrier_id do credits_held(c) = DEPTH end;

invariant "timestamp queue matches staging"
  forall c: carrier_id do queue_matches(c) end;

-- Fewer fragments in play than staging holds can not fill it, and these two
-- covers then hold trivially.
cover "staging full"
  LIVE * MIN_WORDS < DEPTH
  | exists c: carrier_id do carrier[c].staging_count = DEPTH end;
cover "timestamp queue at its largest"
  LIVE * MIN_WORDS < DEPTH
  | exists c: carrier_id do carrier[c].queue_count = QUEUE_FILL end;
cover "candidate behind a fragment, against another carrier"
  active & forall c: carrier_id do candidate[c] end;
cover "equal stamps in the queue heads"
  !active
  & forall c: carrier_id do carrier[c].queue_count > 0 end
  & forall c: carrier_id do carrier[c].queue[0] = carrier[0].queue[0] end;
cover "held at the last word" !active & watch & exists c: carrier_id do candidate[c] end;
cover "held for a second cycle"
  !active & watch & carrier[select].staging_count = 1 & carrier[select].written_one
  & exists c: carrier_id do candidate[c] end;
cover "held after an idle choice" active & recheck;
-- with WAITING = 0 no due fragment waits, and the cover holds trivially
cover "due fragment waiting for its release"
  WAITING = 0 | exists c: carrier_id do carrier[c].pending = WAITING end;
