-- Messages between the carrier partitions and the top of the bonding receiver

const
  CARRIERS: 3;
  DEPTH: 2;
  STAMP_RANGE: 8;
  STAMP_HALF: 4;
  STEP: 2;
  MIN_WORDS: 3;
  MAX_WORDS: 3;
  LIVE: 2;
  TOTAL_LIVE: 3;
  GRANTS: DEPTH;

  QUEUE_DEPTH: DEPTH / 2 + 1;
  NONE: CARRIERS;

type
  carrier_id: 0..CARRIERS - 1;
  selection: 0..CARRIERS;
  stamp_t: 0..STAMP_RANGE - 1;
  length_t: MIN_WORDS..MAX_WORDS;
  index_t: 0..MAX_WORDS - 1;
  ref_t: 0..LIVE - 1;
  kind_t: enum { HEADER, PAYLOAD, LAST };

  -- kind, stamp and length are the message. ref and index name the
  -- reference fragment and the word within it.
  message_t: record
    kind: kind_t;
    stamp: stamp_t;
    length: length_t;
    ref: ref_t;
    index: index_t;
  end;

  fragment_t: record
    stamp: stamp_t;
    length: length_t;
  end;

  carrier_t: record
    -- partition: the next word to send is send_index of fragment send_ref
    credits: 0..DEPTH;
    send_ref: 0..LIVE;
    send_index: index_t;

    -- messages in flight
    wire: array[0..DEPTH - 1] of message_t;
    wire_count: 0..DEPTH;
    credits_back: 0..GRANTS;

    -- top: expect counts the words still due in the arriving fragment
    grant_left: 0..GRANTS;
    expect: 0..MAX_WORDS - 1;
    staging: array[0..DEPTH - 1] of message_t;
    staging_count: 0..DEPTH;
    queue: array[0..QUEUE_DEPTH - 1] of stamp_t;
    queue_count: 0..QUEUE_DEPTH;

    -- reference: released fragments whose last word has not been forwarded,
    -- arrived of them with their header at the top
    fragment: array[ref_t] of fragment_t;
    live: 0..LIVE;
    arrived: 0..LIVE;
    chosen: boolean;
    popped: index_t;
  end;

var
  carrier: array[carrier_id] of carrier_t;
  select: selection;
  remaining: 0..MAX_WORDS;
  open: selection;

-- One compare for each pair i < j: j goes first only if ts_j - ts_i is
-- negative as a signed difference. A tie goes to the lower carrier, and a
-- distance of exactly half the range, negative both ways, to the higher.
function goes_before(i: carrier_id; a: stamp_t; j: carrier_id; b: stamp_t): boolean;
begin
  if i < j then
    return (b + STAMP_RANGE - a) % STAMP_RANGE < STAMP_HALF;
  else
    return (a + STAMP_RANGE - b) % STAMP_RANGE >= STAMP_HALF;
  end;
end;

function stamp_allowed(c: carrier_id; stamp: stamp_t): boolean;
var
  last: stamp_t;
begin
  if carrier[c].live = 0 then
    return true;
  end;
  last := carrier[c].fragment[carrier[c].live - 1].stamp;
  return (stamp + STAMP_RANGE - last) % STAMP_RANGE <= STEP;
end;

function total_live(): 0..CARRIERS * LIVE;
var
  total: 0..CARRIERS * LIVE;
begin
  total := 0;
  for c: carrier_id do
    total := total + carrier[c].live;
  end;
  return total;
end;

-- the stamps of the given carriers lie within less than half the range
function within_half(member: array[carrier_id] of boolean;
                     stamp: array[carrier_id] of stamp_t): boolean;
var
  inside: boolean;
begin
  for origin: carrier_id do
    if member[origin] then
      inside := true;
      for c: carrier_id do
        if member[c] then
          if (stamp[c] + STAMP_RANGE - stamp[origin]) % STAMP_RANGE >= STAMP_HALF then
            inside := false;
          end;
        end;
      end;
      if inside then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure renumber(var m: message_t);
begin
  m.ref := m.ref - 1;
end;

procedure rebase(var a: stamp_t; d: stamp_t);
begin
  a := (a + STAMP_RANGE - d) % STAMP_RANGE;
end;

-- Stamps are kept relative to the first live fragment of the lowest
-- carrier that has one. Every compare sees only differences, so this
-- folds states that differ by a rotation.
procedure normalize();
var
  found: boolean;
  origin: stamp_t;
begin
  found := false;
  for c: carrier_id do
    if !found & carrier[c].live > 0 then
      origin := carrier[c].fragment[0].stamp;
      found := true;
    end;
  end;
  if found & origin != 0 then
    for c: carrier_id do
      for q := 0 to LIVE - 1 do
        if q < carrier[c].live then
          rebase(carrier[c].fragment[q].stamp, origin);
        end;
      end;
      for q := 0 to DEPTH - 1 do
        if q < carrier[c].wire_count then
          if carrier[c].wire[q].kind = HEADER then
            rebase(carrier[c].wire[q].stamp, origin);
          end;
        end;
        if q < carrier[c].staging_count then
          if carrier[c].staging[q].kind = HEADER then
            rebase(carrier[c].staging[q].stamp, origin);
          end;
        end;
      end;
      for q := 0 to QUEUE_DEPTH - 1 do
        if q < carrier[c].queue_count then
          rebase(carrier[c].queue[q], origin);
        end;
      end;
    end;
  end;
end;

-- merge choice from the timestamp queues
procedure choose();
var
  valid: array[carrier_id] of boolean;
  stamp: array[carrier_id] of stamp_t;
  wins: boolean;
  any: boolean;
  winner: selection;
  lowest: selection;
  first: selection;
  cyclic: boolean;
  due: array[carrier_id] of boolean;
  due_stamp: array[carrier_id] of stamp_t;
begin
  any := false;
  winner := NONE;
  lowest := NONE;
  for c: carrier_id do
    valid[c] := carrier[c].queue_count > 0;
    if valid[c] then
      stamp[c] := carrier[c].queue[0];
      any := true;
      if lowest = NONE then
        lowest := c;
      end;
    end;
  end;
  for i: carrier_id do
    if valid[i] then
      wins := true;
      for j: carrier_id do
        if j != i & valid[j] then
          if !goes_before(i, stamp[i], j, stamp[j]) then
            wins := false;
          end;
        end;
      end;
      if wins then
        winner := i;
      end;
    end;
  end;
  cyclic := any & winner = NONE;
  if cyclic then
    winner := lowest;
  end;

  -- reference: fragments whose header has reached the top are due
  first := NONE;
  for c: carrier_id do
    due[c] := carrier[c].arrived > 0;
    if due[c] then
      due_stamp[c] := carrier[c].fragment[0].stamp;
      if first = NONE then
        first := c;
      end;
    end;
  end;
  for c: carrier_id do
    if due[c] != valid[c] then
      error "timestamp queue disagrees with the headers that arrived";
    end;
  end;
  if cyclic then
    if within_half(due, due_stamp) then
      error "cyclic order among stamps within less than half the range";
    end;
    if winner != first then
      error "cyclic order did not send the lowest carrier";
    end;
  else
    for j: carrier_id do
      if due[j] & j != winner then
        if !goes_before(winner, due_stamp[winner], j, due_stamp[j]) then
          error "order: a due fragment was passed by a later one";
        end;
      end;
    end;
  end;

  select := winner;
  if winner != NONE then
    carrier[winner].chosen := true;
    remaining := 0;
  end;
end;

startstate
begin
  for c: carrier_id do
    undefine carrier[c];
    carrier[c].credits := 0;
    carrier[c].send_ref := 0;
    carrier[c].wire_count := 0;
    carrier[c].credits_back := 0;
    carrier[c].grant_left := GRANTS;
    carrier[c].expect := 0;
    carrier[c].staging_count := 0;
    carrier[c].queue_count := 0;
    carrier[c].live := 0;
    carrier[c].arrived := 0;
    carrier[c].chosen := false;
    carrier[c].popped := 0;
  end;
  select := NONE;
  undefine remaining;
  open := NONE;
end;

ruleset c: carrier_id; stamp: stamp_t; length: length_t do
rule "release"
  carrier[c].live < LIVE
  & total_live() < TOTAL_LIVE
  & stamp_allowed(c, stamp)
==>
begin
  if carrier[c].send_ref = carrier[c].live then
    carrier[c].send_index := 0;
  end;
  carrier[c].fragment[carrier[c].live].stamp := stamp;
  carrier[c].fragment[carrier[c].live].length := length;
  carrier[c].live := carrier[c].live + 1;
  normalize();
end;
end;

ruleset c: carrier_id do

rule "send word"
  carrier[c].credits > 0 & carrier[c].send_ref < carrier[c].live
==>
var
  m: message_t;
  length: length_t;
begin
  undefine m;
  m.ref := carrier[c].send_ref;
  m.index := carrier[c].send_index;
  length := carrier[c].fragment[m.ref].length;
  if m.index = 0 then
    m.kind := HEADER;
    m.stamp := carrier[c].fragment[m.ref].stamp;
    m.length := length;
  elsif m.index = length - 1 then
    m.kind := LAST;
  else
    m.kind := PAYLOAD;
  end;
  carrier[c].wire[carrier[c].wire_count] := m;
  carrier[c].wire_count := carrier[c].wire_count + 1;
  carrier[c].credits := carrier[c].credits - 1;
  if m.index = length - 1 then
    carrier[c].send_ref := carrier[c].send_ref + 1;
    if carrier[c].send_ref < carrier[c].live then
      carrier[c].send_index := 0;
    else
      undefine carrier[c].send_index;
    end;
  else
    carrier[c].send_index := m.index + 1;
  end;
end;

rule "word arrives"
  carrier[c].wire_count > 0
==>
var
  m: message_t;
begin
  m := carrier[c].wire[0];
  for q := 0 to DEPTH - 1 do
    if q + 1 < carrier[c].wire_count then
      carrier[c].wire[q] := carrier[c].wire[q + 1];
    else
      undefine carrier[c].wire[q];
    end;
  end;
  carrier[c].wire_count := carrier[c].wire_count - 1;

  switch m.kind
  case HEADER:
    if carrier[c].expect != 0 then
      error "header inside a fragment";
    end;
    carrier[c].expect := m.length - 1;
    if carrier[c].queue_count = QUEUE_DEPTH then
      error "timestamp queue overflow";
    end;
    carrier[c].queue[carrier[c].queue_count] := m.stamp;
    carrier[c].queue_count := carrier[c].queue_count + 1;
    carrier[c].arrived := carrier[c].arrived + 1;
  case PAYLOAD:
    if carrier[c].expect < 2 then
      error "payload word where a header or a last word was due";
    end;
    carrier[c].expect := carrier[c].expect - 1;
  case LAST:
    if carrier[c].expect != 1 then
      error "last word where a header or a payload word was due";
    end;
    carrier[c].expect := 0;
  end;

  if carrier[c].staging_count = DEPTH then
    error "staging overflow: a word arrived without a credit";
  end;
  carrier[c].staging[carrier[c].staging_count] := m;
  carrier[c].staging_count := carrier[c].staging_count + 1;
end;

rule "grant credit"
  carrier[c].grant_left > 0
==>
begin
  carrier[c].grant_left := carrier[c].grant_left - 1;
  carrier[c].credits_back := carrier[c].credits_back + 1;
end;

rule "credit arrives"
  carrier[c].credits_back > 0
==>
begin
  if carrier[c].credits = DEPTH then
    error "credit beyond the staging depth";
  end;
  carrier[c].credits_back := carrier[c].credits_back - 1;
  carrier[c].credits := carrier[c].credits + 1;
end;

end;

rule "merge chooses"
  select = NONE & exists c: carrier_id do carrier[c].queue_count > 0 end
==>
begin
  choose();
end;

rule "merge forwards a word"
  select != NONE & carrier[select].staging_count > 0
==>
var
  c: carrier_id;
  m: message_t;
begin
  c := select;
  m := carrier[c].staging[0];
  for q := 0 to DEPTH - 1 do
    if q + 1 < carrier[c].staging_count then
      carrier[c].staging[q] := carrier[c].staging[q + 1];
    else
      undefine carrier[c].staging[q];
    end;
  end;
  carrier[c].staging_count := carrier[c].staging_count - 1;
  carrier[c].credits_back := carrier[c].credits_back + 1;

  -- hardware view: header first, then length - 1 words
  if remaining = 0 then
    if m.kind != HEADER then
      error "forwarded fragment does not start with its header";
    end;
    remaining := m.length - 1;
  else
    if m.kind = HEADER then
      error "header inside a forwarded fragment";
    end;
    remaining := remaining - 1;
  end;

  -- reference: sequence and whole fragments
  if m.ref != 0 | m.index != carrier[c].popped then
    error "word lost or duplicated";
  end;
  if !carrier[c].chosen then
    error "word of a fragment that was not chosen";
  end;
  if open = NONE then
    open := c;
  elsif open != c then
    error "words of two fragments interleaved";
  end;

  if m.index = carrier[c].fragment[0].length - 1 then
    if remaining != 0 | m.kind != LAST then
      error "fragment ended out of step with its length";
    end;
    open := NONE;

    -- head update, drop the fragment from the reference, renumber the rest
    for q := 0 to QUEUE_DEPTH - 1 do
      if q + 1 < carrier[c].queue_count then
        carrier[c].queue[q] := carrier[c].queue[q + 1];
      else
        undefine carrier[c].queue[q];
      end;
    end;
    carrier[c].queue_count := carrier[c].queue_count - 1;
    for q := 0 to LIVE - 1 do
      if q + 1 < carrier[c].live then
        carrier[c].fragment[q] := carrier[c].fragment[q + 1];
      else
        undefine carrier[c].fragment[q];
      end;
    end;
    carrier[c].live := carrier[c].live - 1;
    carrier[c].arrived := carrier[c].arrived - 1;
    carrier[c].send_ref := carrier[c].send_ref - 1;
    carrier[c].chosen := false;
    carrier[c].popped := 0;
    for q := 0 to DEPTH - 1 do
      if q < carrier[c].wire_count then
        renumber(carrier[c].wire[q]);
      end;
      if q < carrier[c].staging_count then
        renumber(carrier[c].staging[q]);
      end;
    end;
    undefine remaining;
    select := NONE;
    choose();
    if select = NONE then
      undefine remaining;
    end;
    normalize();
  else
    carrier[c].popped := carrier[c].popped + 1;
  end;
end;

-- every credit is in exactly one place
invariant "credits conserved"
  forall c: carrier_id do
    carrier[c].credits + carrier[c].wire_count + carrier[c].credits_back
    + carrier[c].staging_count + carrier[c].grant_left
    = GRANTS
  end;

liveness "drains" forall c: carrier_id do carrier[c].live = 0 end;

-- the three queue heads have no first one
function cyclic_heads(): boolean;
begin
  for i: carrier_id do
    if carrier[i].queue_count = 0 then
      return false;
    end;
  end;
  for i: carrier_id do
    if forall j: carrier_id do
         j = i | goes_before(i, carrier[i].queue[0], j, carrier[j].queue[0])
       end then
      return false;
    end;
  end;
  return true;
end;

-- shortest arc that holds every queue head
function head_arc(): stamp_t;
var
  arc: stamp_t;
  widest: stamp_t;
  distance: stamp_t;
begin
  arc := STAMP_RANGE - 1;
  for origin: carrier_id do
    if carrier[origin].queue_count > 0 then
      widest := 0;
      for c: carrier_id do
        if carrier[c].queue_count > 0 then
          distance := (carrier[c].queue[0] + STAMP_RANGE - carrier[origin].queue[0]) % STAMP_RANGE;
          if distance > widest then
            widest := distance;
          end;
        end;
      end;
      if widest < arc then
        arc := widest;
      end;
    end;
  end;
  return arc;
end;

cover "staging full" exists c: carrier_id do carrier[c].staging_count = DEPTH end;
cover "header behind the fragment being forwarded"
  select != NONE & carrier[select].arrived = 2;
cover "cyclic order" select = NONE & cyclic_heads();
cover "cyclic order with the heads on an arc of exactly half the range"
  select = NONE & cyclic_heads() & head_arc() = STAMP_HALF;
