const
  -- FAULT breaks one rule for make broken (0 = the rules as specified)
  --   1 a miss takes a dirty entry without a write-back
  --   2 sort issues a leaf read while a write to its bank waits in a write register
  --   3 a miss takes an entry that the deep packet still holds
  --   4 clear book frees a block whose write still waits in a write register
  FAULT: 0;
  BOOKS: 2;
  ENTRIES: 1;
  BLOCKS: 3;
  LEAF_BANKS: 2;
  DEPTH: 2;

type
  book_t: 0..BOOKS-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  block_t: 0..BLOCKS-1;
  bank_t: 0..LEAF_BANKS-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  kind_t: enum { TOP, LEAF, EMPTY, NEWLEAF, CLEAR_BOOK };
  message_kind_t: enum { MISS_READ, FILL, WRITE_BACK, LEAF_READ, LEAF_DATA, LEAF_WRITE,
                         ALLOCATE, GRANT, NO_BLOCK, FREE, CLEAR_BLOCKS };
  entry_state_t: enum { INVALID, FILLING, CLEAN, DIRTY };
  stage_t: enum { EMPTY_STAGE, LOOKUP, WAIT_FILL, SORT, WAIT_DATA, WAIT_GRANT, WAIT_REGISTER, WAIT_DRAIN };

  word_t: record
    version: boolean;
    has_leaf: boolean;
    pointer: block_t;
  end;

  message_t: record
    kind: message_kind_t;
    book: book_t;
    entry: entry_t;
    block: block_t;
    word: word_t;
    value: boolean;
  end;

  queue_t: record
    count: fill_t;
    item: array [slot_t] of message_t;
  end;

  packet_t: record
    stage: stage_t;
    book: book_t;
    kind: kind_t;
    entry: entry_t;
    grant: boolean;
    block: block_t;
    release: word_t;
  end;

  entry_rec: record
    state: entry_state_t;
    tag: book_t;
    word: word_t;
  end;

var
  front: packet_t;
  deep: packet_t;
  entry: array [entry_t] of entry_rec;

  bank: array [book_t] of word_t;
  bank_queue: queue_t;
  tier_in: queue_t;

  leaf: array [block_t] of boolean;
  leaf_queue: array [bank_t] of queue_t;
  write_registers: queue_t;
  deep_in: queue_t;

  free: array [block_t] of boolean;
  map_queue: queue_t;

  -- reference state
  plan_leaf: array [book_t] of boolean;
  plan_free: 0..BLOCKS;
  ghost_word: array [book_t] of boolean;
  ghost_leaf: array [book_t] of boolean;
  owned: array [block_t] of boolean;
  owner: array [block_t] of book_t;

function bank_of(b: block_t): bank_t;
begin
  return b % LEAF_BANKS;
end;

-- ordered channels
procedure push(var q: queue_t; m: message_t);
begin
  assert q.count < DEPTH "channel overflow";
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then q.item[i] := q.item[i + 1]; end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

function message(k: message_kind_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := k;
  return m;
end;

function pending_write(k: bank_t): boolean;
begin
  return exists i: slot_t do i < write_registers.count & bank_of(write_registers.item[i].block) = k end;
end;

function on_book(p: packet_t; b: book_t): boolean;
begin
  return p.stage != EMPTY_STAGE & p.book = b;
end;

function hit(b: book_t): entry_choice_t;
begin
  for e: entry_t do
    if entry[e].state != INVALID & entry[e].tag = b then return e; end;
  end;
  return ENTRIES;
end;

function usable_victim(e: entry_t): boolean;
begin
  if entry[e].state = INVALID then return true; end;
  if entry[e].state != CLEAN & !(FAULT = 1 & entry[e].state = DIRTY) then return false; end;
  if front.stage != EMPTY_STAGE & front.stage != LOOKUP & front.entry = e then return false; end;
  if FAULT != 3 & deep.stage != EMPTY_STAGE & deep.entry = e then return false; end;
  return true;
end;

-- packet source
ruleset b: book_t; k: kind_t do
  rule "accept"
    front.stage = EMPTY_STAGE
    & (k = TOP | k = CLEAR_BOOK
       | ((k = LEAF | k = EMPTY) & plan_leaf[b])
       | (k = NEWLEAF & !plan_leaf[b]))
  ==>
  begin
    undefine front;
    front.stage := LOOKUP;
    front.book := b;
    front.kind := k;
    switch k
    case EMPTY:
      plan_leaf[b] := false;
      plan_free := plan_free + 1;
    case NEWLEAF:
      front.grant := plan_free > 0;
      if plan_free > 0 then
        plan_leaf[b] := true;
        plan_free := plan_free - 1;
      end;
    case CLEAR_BOOK:
      if plan_leaf[b] then plan_free := plan_free + 1; end;
      plan_leaf[b] := false;
    else
    end;
  end;
end;

-- register tier
rule "lookup hit"
  front.stage = LOOKUP & hit(front.book) != ENTRIES
==>
begin
  front.entry := hit(front.book);
  front.stage := SORT;
end;

ruleset e: entry_t do
  rule "lookup miss sends miss read"
    front.stage = LOOKUP & hit(front.book) = ENTRIES & usable_victim(e) & bank_queue.count < DEPTH
  ==>
  var m: message_t;
  begin
    undefine entry[e];
    entry[e].state := FILLING;
    entry[e].tag := front.book;
    front.entry := e;
    front.stage := WAIT_FILL;
    m := message(MISS_READ);
    m.book := front.book;
    m.entry := e;
    push(bank_queue, m);
  end;
end;

rule "tier takes a fill"
  tier_in.count > 0
==>
var m: message_t;
begin
  m := tier_in.item[0];
  pop(tier_in);
  assert m.kind = FILL "tier got an unexpected message";
  assert entry[m.entry].state = FILLING "fill for an entry that is not filling";
  assert front.stage = WAIT_FILL & front.entry = m.entry "fill without a waiting packet";
  entry[m.entry].word := m.word;
  entry[m.entry].state := CLEAN;
  front.stage := SORT;
end;

rule "sort"
  front.stage = SORT
  & !(on_book(deep, front.book) & deep.kind != TOP)
  & deep.stage = EMPTY_STAGE
  & map_queue.count < DEPTH
  & !((front.kind = LEAF | front.kind = EMPTY) & entry[front.entry].word.has_leaf
      & leaf_queue[bank_of(entry[front.entry].word.pointer)].count = DEPTH)
  & !((front.kind = LEAF | front.kind = EMPTY) & FAULT != 2 & entry[front.entry].word.has_leaf
      & pending_write(bank_of(entry[front.entry].word.pointer)))
==>
var w: word_t;
var m: message_t;
var e: entry_t;
begin
  e := front.entry;
  w := entry[e].word;
  assert w.version = ghost_word[front.book] "sort read a stale word";
  if front.kind = LEAF | front.kind = EMPTY then
    assert w.has_leaf "sort read a word without its leaf";
  end;
  if front.kind = NEWLEAF then
    assert !w.has_leaf "sort read a word with a leaf for a new leaf";
  end;
  if w.has_leaf then
    assert owned[w.pointer] & owner[w.pointer] = front.book "word points at a block the book does not own";
  end;
  deep := front;
  switch front.kind
  case TOP:
    ghost_word[front.book] := !ghost_word[front.book];
    entry[e].word.version := ghost_word[front.book];
    entry[e].state := DIRTY;
    undefine deep;
    deep.stage := EMPTY_STAGE;
  case LEAF, EMPTY:
    m := message(LEAF_READ);
    m.block := w.pointer;
    push(leaf_queue[bank_of(w.pointer)], m);
    deep.block := w.pointer;
    deep.stage := WAIT_DATA;
  case NEWLEAF:
    push(map_queue, message(ALLOCATE));
    deep.stage := WAIT_GRANT;
  case CLEAR_BOOK:
    ghost_word[front.book] := false;
    undefine ghost_leaf[front.book];
    deep.release := w;
    undefine entry[e].word;
    entry[e].word.version := false;
    entry[e].word.has_leaf := false;
    entry[e].state := DIRTY;
    deep.stage := WAIT_DRAIN;
  end;
  undefine front;
  front.stage := EMPTY_STAGE;
end;

ruleset e: entry_t do
  rule "write-back"
    entry[e].state = DIRTY & !on_book(deep, entry[e].tag)
    & !(front.stage = SORT & front.entry = e)
    & bank_queue.count < DEPTH
  ==>
  var m: message_t;
  begin
    m := message(WRITE_BACK);
    m.book := entry[e].tag;
    m.word := entry[e].word;
    push(bank_queue, m);
    entry[e].state := CLEAN;
  end;
end;

-- top and root bank
rule "bank serves its queue"
  bank_queue.count > 0 & tier_in.count < DEPTH
==>
var m: message_t;
var r: message_t;
begin
  m := bank_queue.item[0];
  pop(bank_queue);
  switch m.kind
  case MISS_READ:
    r := message(FILL);
    r.entry := m.entry;
    r.word := bank[m.book];
    push(tier_in, r);
  case WRITE_BACK:
    bank[m.book] := m.word;
  else
    error "bank got an unexpected message";
  end;
end;

-- leaf banks
ruleset k: bank_t do
  rule "leaf bank serves its queue"
    leaf_queue[k].count > 0 & deep_in.count < DEPTH
  ==>
  var m: message_t;
  var r: message_t;
  begin
    m := leaf_queue[k].item[0];
    pop(leaf_queue[k]);
    switch m.kind
    case LEAF_READ:
      r := message(LEAF_DATA);
      r.value := leaf[m.block];
      push(deep_in, r);
    case LEAF_WRITE:
      if owned[m.block] then
        assert owner[m.block] = m.book "leaf write into another book's block";
        leaf[m.block] := m.value;
      else
        undefine leaf[m.block];
      end;
    else
      error "leaf bank got an unexpected message";
    end;
  end;
end;

rule "write register forwards the oldest write"
  write_registers.count > 0 & leaf_queue[bank_of(write_registers.item[0].block)].count < DEPTH
==>
var m: message_t;
begin
  m := write_registers.item[0];
  pop(write_registers);
  push(leaf_queue[bank_of(m.block)], m);
end;

-- free map
rule "free map serves its queue"
  map_queue.count > 0 & deep_in.count < DEPTH
==>
var m: message_t;
var r: message_t;
var found: boolean;
begin
  m := map_queue.item[0];
  pop(map_queue);
  switch m.kind
  case ALLOCATE:
    found := false;
    for x: block_t do
      if free[x] & !found then
        found := true;
        free[x] := false;
        r := message(GRANT);
        r.block := x;
      end;
    end;
    if !found then r := message(NO_BLOCK); end;
    push(deep_in, r);
  case FREE, CLEAR_BLOCKS:
    assert !free[m.block] "free of a free block";
    assert owned[m.block] & owner[m.block] = m.book "free of a block the book does not own";
    free[m.block] := true;
    owned[m.block] := false;
    undefine owner[m.block];
    undefine leaf[m.block];
  else
    error "free map got an unexpected message";
  end;
end;

-- scheduler (deep stage)
rule "deep takes a reply"
  deep_in.count > 0 & map_queue.count < DEPTH
==>
var m: message_t;
var e: entry_t;
var w: message_t;
begin
  m := deep_in.item[0];
  pop(deep_in);
  e := deep.entry;
  switch m.kind
  case LEAF_DATA:
    assert deep.stage = WAIT_DATA "leaf data in a deep stage that sent no read";
    assert !isundefined(m.value) "leaf read returned a word the book never wrote";
    assert m.value = ghost_leaf[deep.book] "leaf read returned a stale word";
    if deep.kind = LEAF then
      deep.stage := WAIT_REGISTER;
    else
      w := message(FREE);
      w.book := deep.book;
      w.block := deep.block;
      push(map_queue, w);
      undefine ghost_leaf[deep.book];
      entry[e].word.has_leaf := false;
      undefine entry[e].word.pointer;
      ghost_word[deep.book] := !ghost_word[deep.book];
      entry[e].word.version := ghost_word[deep.book];
      entry[e].state := DIRTY;
      undefine deep;
      deep.stage := EMPTY_STAGE;
    end;
  case GRANT:
    assert deep.stage = WAIT_GRANT "grant in a deep stage that asked for no block";
    assert deep.grant "grant disagrees with acceptance order";
    assert !owned[m.block] "grant of an owned block";
    owned[m.block] := true;
    owner[m.block] := deep.book;
    deep.block := m.block;
    ghost_leaf[deep.book] := false;
    deep.stage := WAIT_REGISTER;
  case NO_BLOCK:
    assert deep.stage = WAIT_GRANT "no-block answer in a deep stage that asked for no block";
    assert !deep.grant "no block although acceptance order freed one";
    undefine deep;
    deep.stage := EMPTY_STAGE;
  else
    error "deep stage got an unexpected message";
  end;
end;

function write_waits(b: block_t): boolean;
begin
  return (exists i: slot_t do i < write_registers.count & write_registers.item[i].block = b end)
    | (exists k: bank_t do exists i: slot_t do
         i < leaf_queue[k].count & leaf_queue[k].item[i].kind = LEAF_WRITE & leaf_queue[k].item[i].block = b
       end end);
end;

rule "deep frees the blocks of a cleared book"
  deep.stage = WAIT_DRAIN & map_queue.count < DEPTH
  & !(FAULT != 4 & deep.release.has_leaf & write_waits(deep.release.pointer))
==>
var m: message_t;
begin
  if deep.release.has_leaf then
    m := message(CLEAR_BLOCKS);
    m.book := deep.book;
    m.block := deep.release.pointer;
    push(map_queue, m);
  end;
  undefine deep;
  deep.stage := EMPTY_STAGE;
end;

rule "deep queues its leaf write"
  deep.stage = WAIT_REGISTER & write_registers.count < DEPTH
==>
var m: message_t;
var e: entry_t;
begin
  e := deep.entry;
  m := message(LEAF_WRITE);
  m.book := deep.book;
  m.block := deep.block;
  if deep.kind = LEAF then
    ghost_leaf[deep.book] := !ghost_leaf[deep.book];
  end;
  m.value := ghost_leaf[deep.book];
  push(write_registers, m);
  entry[e].word.has_leaf := true;
  entry[e].word.pointer := deep.block;
  ghost_word[deep.book] := !ghost_word[deep.book];
  entry[e].word.version := ghost_word[deep.book];
  entry[e].state := DIRTY;
  undefine deep;
  deep.stage := EMPTY_STAGE;
end;

startstate
begin
  undefine front;
  front.stage := EMPTY_STAGE;
  undefine deep;
  deep.stage := EMPTY_STAGE;
  undefine entry;
  for e: entry_t do entry[e].state := INVALID; end;
  undefine bank;
  for b: book_t do
    bank[b].version := false;
    bank[b].has_leaf := false;
    plan_leaf[b] := false;
    ghost_word[b] := false;
  end;
  undefine ghost_leaf;
  undefine bank_queue;
  bank_queue.count := 0;
  undefine tier_in;
  tier_in.count := 0;
  undefine leaf;
  undefine leaf_queue;
  for k: bank_t do leaf_queue[k].count := 0; end;
  undefine write_registers;
  write_registers.count := 0;
  undefine deep_in;
  deep_in.count := 0;
  undefine map_queue;
  map_queue.count := 0;
  undefine owner;
  for x: block_t do
    free[x] := true;
    owned[x] := false;
  end;
  plan_free := BLOCKS;
end;

invariant "an entry's book is unique"
  forall x: entry_t do forall y: entry_t do
    (x < y & entry[x].state != INVALID & entry[y].state != INVALID) -> entry[x].tag != entry[y].tag
  end end;

invariant "free map agrees with block owners"
  forall x: block_t do owned[x] -> !free[x] end;

function quiet(): boolean;
begin
  return front.stage = EMPTY_STAGE & deep.stage = EMPTY_STAGE & bank_queue.count = 0 & tier_in.count = 0
    & deep_in.count = 0 & map_queue.count = 0 & write_registers.count = 0
    & forall k: bank_t do leaf_queue[k].count = 0 end;
end;

function book_matches(b: book_t): boolean;
var w: word_t;
begin
  if hit(b) = ENTRIES then w := bank[b]; else w := entry[hit(b)].word; end;
  if w.version != ghost_word[b] | w.has_leaf != plan_leaf[b] then return false; end;
  if w.has_leaf then
    if !owned[w.pointer] then return false; end;
    if owner[w.pointer] != b then return false; end;
    if isundefined(leaf[w.pointer]) then return false; end;
    if leaf[w.pointer] != ghost_leaf[b] then return false; end;
  end;
  return true;
end;

invariant "a quiet system matches its reference copy"
  quiet() -> forall b: book_t do book_matches(b) end;

function free_blocks(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for x: block_t do
    if free[x] then n := n + 1; end;
  end;
  return n;
end;

invariant "a quiet system frees what acceptance order freed"
  quiet() -> plan_free = free_blocks();
