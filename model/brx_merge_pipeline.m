-- Merge pipeline of the bonding receiver, one rule per core cycle

const
  -- merge and credit loop
  CARRIERS: 2;
  LOOP: 6;
  DEPTH: 8;
  HEAD_DEPTH: 8;
  HEADER_LEAD: 2;

  -- traffic: stamps of live fragments lie within SPAN of each other
  STAMP_RANGE: 8;
  STAMP_HALF: 4;
  SPAN: 1;
  MIN_WORDS: 2;
  MAX_WORDS: 2;
  LIVE: 5;

  -- A fragment released in cycle r may not be passed by a later one from
  -- cycle r + DUE_WINDOW + 1 on, nor by one released in the same cycle or
  -- after it (TIE_CHECK), and an idle merge may not leave it (IDLE_CHECK).
  DUE_WINDOW: 5;
  TIE_CHECK: 1;
  IDLE_CHECK: 1;

  -- The top holds LOOP - 4 credit stages (the staging read and the credit
  -- register at LOOP = 6). The other four cycles of the loop are the
  -- partition's credit count, its head buffer read and output registers,
  -- and the staging write.
  CREDIT_STAGES: LOOP - 4;
  STAGE_SLOTS: CREDIT_STAGES > 0 ? CREDIT_STAGES : 1;
  QUEUE_DEPTH: DEPTH / 2 + 1;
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
  stage_t: 1..STAGE_SLOTS;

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
    -- partition: the head buffer holds head_count words of the carrier's
    -- stream, the first of them at head_ref and head_index
    source_left: 0..MAX_WORDS - 1;
    source_wait: 0..HEADER_LEAD - 1;
    head_count: 0..HEAD_DEPTH;
    head_ref: ref_t;
    head_index: index_t;
    read_valid: boolean;
    read_word: word_t;
    out_valid: boolean;
    out_word: word_t;
    credit_count: 0..DEPTH;

    -- top
    credit: array[stage_t] of boolean;
    grant_left: 0..DEPTH;
    staging: array[0..DEPTH - 1] of word_t;
    staging_count: 0..DEPTH;
    queue: array[0..QUEUE_DEPTH - 1] of stamp_t;
    queue_count: 0..QUEUE_DEPTH;

    -- reference: released fragments whose last word has not left
    fragment: array[ref_t] of fragment_t;
    live: 0..LIVE;
    chosen: boolean;
    popped: 0..MAX_WORDS - 1;
  end;

var
  carrier: array[carrier_id] of carrier_t;
  select: selection;
  header_pending: boolean;
  remaining: 0..MAX_WORDS - 1;
  candidate: array[carrier_id] of boolean;
  before: array[carrier_id] of array[carrier_id] of boolean;
  open: selection;

-- wrapped compare, a earlier than b
function earlier(a: stamp_t; b: stamp_t): boolean;
begin
  return (a + STAMP_RANGE - b) % STAMP_RANGE >= STAMP_HALF;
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

function release_allowed(c: carrier_id; r: release_t): boolean;
begin
  if r = 0 then
    return true;
  end;
  if carrier[c].source_left != 0
   | carrier[c].live = LIVE
   | carrier[c].head_count = HEAD_DEPTH then
    return false;
  end;

  -- a carrier's timestamps never go back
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

-- oldest fragment of a carrier not yet chosen, given the carrier completing
function waiting_index(c: carrier_id; completing: selection): 0..1;
begin
  if c = completing then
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
    carrier[c].source_left := 0;
    carrier[c].source_wait := 0;
    carrier[c].head_count := 0;
    carrier[c].read_valid := false;
    carrier[c].out_valid := false;
    carrier[c].credit_count := 0;
    for q: stage_t do
      carrier[c].credit[q] := false;
    end;
    carrier[c].grant_left := DEPTH;
    carrier[c].staging_count := 0;
    carrier[c].queue_count := 0;
    carrier[c].live := 0;
    carrier[c].chosen := false;
    carrier[c].popped := 0;
    candidate[c] := false;
  end;
  undefine before;
  undefine remaining;
  select := NONE;
  header_pending := false;
  open := NONE;
end;

ruleset stall: boolean; combination: combination_t do
rule "cycle"
  releases_allowed(combination)
==>
var
  c: carrier_id;
  selected: selection;
  completing: selection;
  winner: selection;
  pop: boolean;
  last: boolean;
  any: boolean;
  wins: boolean;
  returned: boolean;
  read: boolean;
  word: word_t;
  chosen: fragment_t;
  waiting: fragment_t;
  valid: array[carrier_id] of boolean;
  cand: array[carrier_id] of stamp_t;
  k: 0..1;
  r: release_t;
  live: 0..LIVE;
  count: 0..DEPTH + 2;
  head_count: 0..HEAD_DEPTH;
  staging_count: 0..DEPTH;
  queue_count: 0..QUEUE_DEPTH;
  least: stamp_t;
  found: boolean;
  stage: stage_t;
begin
  -- Registers are updated in place, each stage before the stage that
  -- feeds it, so every stage reads its input as it was at the clock edge.
  selected := select;
  completing := NONE;
  winner := NONE;
  pop := false;
  last := false;

  -- staging read
  if selected != NONE & !stall then
    c := selected;
    if carrier[c].staging_count = 0 then
      error "staging ran dry inside a fragment";
    end;
    word := carrier[c].staging[0];
    pop := true;
    if header_pending then
      if !word.sof then
        error "chosen carrier has no header at its staging head";
      end;
      header_pending := false;
      remaining := word.length - 1;
    else
      if word.sof then
        error "header inside a fragment";
      end;
      last := remaining = 1;
      if last then
        undefine remaining;
      else
        remaining := remaining - 1;
      end;
    end;

    -- reference: sequence and whole fragments
    if word.ref != 0 | word.index != carrier[c].popped then
      error "word lost or duplicated";
    end;
    if !carrier[c].chosen then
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
      if !last then
        error "merge missed the last word";
      end;
      completing := c;
      open := NONE;
    else
      if last then
        error "merge ended a fragment early";
      end;
      carrier[c].popped := carrier[c].popped + 1;
    end;
  end;

  -- choice from the registered matrix
  if selected = NONE | last then
    any := false;
    for i: carrier_id do
      if candidate[i] then
        any := true;
        wins := true;
        for j: carrier_id do
          if j != i & candidate[j] & !goes_before(i, j) then
            wins := false;
          end;
        end;
        if wins & winner = NONE then
          winner := i;
        end;
      end;
    end;
    if any & winner = NONE then
      error "cyclic order among candidates inside the span";
    end;
    select := winner;
    header_pending := winner != NONE;

    -- reference order
    if winner != NONE then
      k := waiting_index(winner, completing);
      if carrier[winner].live <= k then
        error "chosen fragment was never released";
      end;
      chosen := carrier[winner].fragment[k];
      for j: carrier_id do
        k := waiting_index(j, completing);
        if j != winner & carrier[j].live > k then
          waiting := carrier[j].fragment[k];
          if precedes(waiting.stamp, j, chosen.stamp, winner)
           & (waiting.age = DUE_WINDOW
              | (TIE_CHECK = 1 & waiting.age >= chosen.age)) then
            error "order: a later fragment went ahead of one that was due";
          end;
        end;
      end;
    elsif IDLE_CHECK = 1 then
      for j: carrier_id do
        k := waiting_index(j, completing);
        if carrier[j].live > k then
          if carrier[j].fragment[k].age = DUE_WINDOW then
            error "merge idle while a due fragment waits";
          end;
        end;
      end;
    end;
  end;

  -- compare stage
  for i: carrier_id do
    if selected = i then
      k := 1;
    else
      k := 0;
    end;
    valid[i] := carrier[i].queue_count > k;
    if valid[i] then
      cand[i] := carrier[i].queue[k];
    end;
  end;
  for i: carrier_id do
    candidate[i] := valid[i];
    for j: carrier_id do
      if i < j & valid[i] & valid[j] then
        before[i][j] := !earlier(cand[j], cand[i]);
      else
        undefine before[i][j];
      end;
    end;
  end;

  for c: carrier_id do
    returned := pop & selected = c;

    -- timestamp queue: head update, then the header written to staging
    queue_count := carrier[c].queue_count;
    if completing = c then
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
    if returned then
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

    -- partition output register
    carrier[c].out_valid := carrier[c].read_valid;
    if carrier[c].read_valid then
      carrier[c].out_word := carrier[c].read_word;
    else
      undefine carrier[c].out_word;
    end;

    -- partition credit count
    read := carrier[c].credit_count > 0 & carrier[c].head_count > 0;
    count := carrier[c].credit_count;
    if CREDIT_STAGES = 0 then
      if returned then
        count := count + 1;
      end;
      if carrier[c].grant_left > 0 then
        count := count + 1;
        carrier[c].grant_left := carrier[c].grant_left - 1;
      end;
    else
      if carrier[c].credit[STAGE_SLOTS] then
        count := count + 1;
      end;

      -- credit stages in the top, reset grant into the credit register
      stage := STAGE_SLOTS;
      while stage > 1 do
        carrier[c].credit[stage] := carrier[c].credit[stage - 1];
        stage := stage - 1;
      end;
      carrier[c].credit[1] := returned;
      if carrier[c].grant_left > 0 then
        if carrier[c].credit[STAGE_SLOTS] then
          error "reset grant and a returned credit in one cycle";
        end;
        carrier[c].credit[STAGE_SLOTS] := true;
        carrier[c].grant_left := carrier[c].grant_left - 1;
      end;
    end;
    if read then
      count := count - 1;
    end;
    if count > DEPTH then
      error "credit count above the staging depth";
    end;
    carrier[c].credit_count := count;

    -- head buffer read
    head_count := carrier[c].head_count;
    if read then
      carrier[c].read_valid := true;
      carrier[c].read_word := head_word(c);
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
    else
      carrier[c].read_valid := false;
      undefine carrier[c].read_word;
    end;

    -- reference ages of waiting fragments
    live := carrier[c].live;
    for q := 0 to LIVE - 1 do
      if q < live & !(q = 0 & carrier[c].chosen) then
        if carrier[c].fragment[q].age < DUE_WINDOW then
          carrier[c].fragment[q].age := carrier[c].fragment[q].age + 1;
        end;
      end;
    end;

    -- release into the head buffer
    r := release_of(combination, c);
    if carrier[c].source_left > 0 then
      if carrier[c].source_wait > 0 then
        carrier[c].source_wait := carrier[c].source_wait - 1;
      elsif carrier[c].head_count < HEAD_DEPTH then
        if head_count = 0 then
          carrier[c].head_ref := live - 1;
          carrier[c].head_index := carrier[c].fragment[live - 1].length
                                   - carrier[c].source_left;
        end;
        head_count := head_count + 1;
        carrier[c].source_left := carrier[c].source_left - 1;
      end;
    elsif r != 0 then
      carrier[c].fragment[live].stamp := release_stamp(r);
      carrier[c].fragment[live].length := release_length(r);
      carrier[c].fragment[live].age := 0;
      carrier[c].live := live + 1;
      if head_count = 0 then
        carrier[c].head_ref := live;
        carrier[c].head_index := 0;
      end;
      head_count := head_count + 1;
      carrier[c].source_left := release_length(r) - 1;
      carrier[c].source_wait := HEADER_LEAD - 1;
    end;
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
    if carrier[c].read_valid then
      renumber(carrier[c].read_word);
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
  if winner != NONE then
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
      if carrier[i].read_valid then
        if carrier[i].read_word.sof then
          rebase(carrier[i].read_word.stamp, least);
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
  held: 0..3 * DEPTH;
begin
  held := carrier[c].credit_count + carrier[c].staging_count
          + carrier[c].grant_left;
  if carrier[c].read_valid then
    held := held + 1;
  end;
  if carrier[c].out_valid then
    held := held + 1;
  end;
  if CREDIT_STAGES > 0 then
    for q: stage_t do
      if carrier[c].credit[q] then
        held := held + 1;
      end;
    end;
  end;
  return held;
end;

-- the queue holds the current fragment's stamp, then every header in staging
function queue_matches(c: carrier_id): boolean;
var
  q: 0..QUEUE_DEPTH + DEPTH;
begin
  q := 0;
  if select = c & !header_pending then
    if carrier[c].queue_count = 0 then
      return false;
    end;
    if carrier[c].queue[0] != carrier[c].fragment[0].stamp then
      return false;
    end;
    q := 1;
  end;
  for w := 0 to DEPTH - 1 do
    if w < carrier[c].staging_count then
      if carrier[c].staging[w].sof then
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
  return q = carrier[c].queue_count;
end;

invariant "credits conserved"
  forall c: carrier_id do credits_held(c) = DEPTH end;

invariant "timestamp queue matches staging"
  forall c: carrier_id do queue_matches(c) end;

cover "staging full" exists c: carrier_id do carrier[c].staging_count = DEPTH end;
cover "candidate behind a fragment, against another carrier"
  select != NONE & forall c: carrier_id do candidate[c] end;
cover "equal stamps in the queue heads"
  select = NONE
  & forall c: carrier_id do carrier[c].queue_count > 0 end
  & forall c: carrier_id do carrier[c].queue[0] = carrier[0].queue[0] end;
