const
  -- FAULT breaks one rule for make broken (0 = the rules as specified)
  --   1 write-back while a packet on the book is in sort
  --   2 sort does not hold behind a same-book deep packet
  --   3 allocation without the hold after a free-map change
  --   4 a held miss reads the top and root banks every cycle
  --   5 a read from sort or deep ignores a pending write on its bank
  --   6 a chain engine's read ignores a pending write on its bank
  --   7 clear book frees its blocks while a write register is loaded
  --   8 the entry of a busy chain engine may be written back or evicted
  --   9 sort does not hold behind a busy chain engine on its book
  FAULT: 0;
  BOOKS: 2;
  DEEP_BOOKS: 2;
  ENTRIES: 1;
  BLOCKS: 3;
  LEAF_BANKS: 2;
  PRESET: 0;
  STALL_LIMIT: 6;

type
  book_t: 0..BOOKS-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  block_t: 0..BLOCKS-1;
  bank_t: 0..LEAF_BANKS-1;
  leaf_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  write_t: 0..1;
  engine_t: 0..1;
  kind_t: enum { TOP, LEAF, EMPTY, FULL, NEWLEAF, CLEAR_BOOK };
  variant_t: 0..9;
  action_t: enum { IDLE, HOLD, LEAVE };

  root_t: record
    version: boolean;
    count: count_t;
    pointer: array [leaf_t] of block_t;
  end;

  entry_rec: record
    valid: boolean;
    tag: book_t;
    top: boolean;
    root: root_t;
    dirty_top: boolean;
    dirty_root: boolean;
  end;

  packet_t: record
    valid: boolean;
    book: book_t;
    kind: kind_t;
    target: leaf_t;
    last: leaf_t;
    top_sort: boolean;
    top_deep: boolean;
    split: boolean;
    entry: entry_t;
    fill: boolean;
    have_data: boolean;
    release: root_t;
  end;

  write_rec: record
    valid: boolean;
    block: block_t;
    book: book_t;
    value: boolean;
  end;

  engine_rec: record
    busy: boolean;
    ending: boolean;
    book: book_t;
    entry: entry_t;
    root: root_t;
    hop: leaf_t;
    last: leaf_t;
    arriving: boolean;
    data: boolean;
  end;

var
  lookup: packet_t;
  sort: packet_t;
  deep: packet_t;

  entry: array [entry_t] of entry_rec;
  top_bank: array [book_t] of boolean;
  root_bank: array [book_t] of root_t;
  top_out_valid: boolean;
  top_out: boolean;
  root_out: root_t;

  leaf: array [block_t] of boolean;
  leaf_out_valid: boolean;
  leaf_out: boolean;
  wreg: array [write_t] of write_rec;
  older: write_t;
  engine: array [engine_t] of engine_rec;
  ewreg: array [engine_t] of write_rec;

  free: array [block_t] of boolean;
  candidate_valid: array [bank_t] of boolean;
  candidate: array [bank_t] of block_t;
  map_changed: boolean;

  -- reference: leaf counts and free blocks in acceptance order
  plan_count: array [book_t] of count_t;
  plan_free: count_t;

  -- reference: last value written, book 0 only
  ghost_top: boolean;
  ghost_root: boolean;
  ghost_leaf: array [leaf_t] of boolean;
  owned: array [block_t] of boolean;
  owner: array [block_t] of book_t;

  stalled: 0..STALL_LIMIT;
  ready: boolean;
  writeback_allowed: array [entry_choice_t] of boolean;

function bank_of(b: block_t): bank_t;
begin
  return b % LEAF_BANKS;
end;

function reads_leaf(k: kind_t): boolean;
begin
  return k = LEAF | k = EMPTY | k = FULL;
end;

-- book 0 carries data versions, the other books carry none
function want_top(b: book_t): boolean;
begin
  if b = 0 then return ghost_top; end;
  return false;
end;

function want_root(b: book_t): boolean;
begin
  if b = 0 then return ghost_root; end;
  return false;
end;

function want_leaf(b: book_t; k: leaf_t): boolean;
begin
  if b = 0 then return ghost_leaf[k]; end;
  return false;
end;

function new_top(b: book_t): boolean;
begin
  if b = 0 then
    ghost_top := !ghost_top;
    return ghost_top;
  end;
  return false;
end;

function new_root(b: book_t): boolean;
begin
  if b = 0 then
    ghost_root := !ghost_root;
    return ghost_root;
  end;
  return false;
end;

function new_leaf(b: book_t; k: leaf_t): boolean;
begin
  if b = 0 then
    ghost_leaf[k] := !ghost_leaf[k];
    return ghost_leaf[k];
  end;
  return false;
end;

-- write registers, W0 and W1 of deep and one per engine
function bank_pending(bank: bank_t): boolean;
begin
  return (exists w: write_t do wreg[w].valid & bank_of(wreg[w].block) = bank end)
       | (exists c: engine_t do ewreg[c].valid & bank_of(ewreg[c].block) = bank end);
end;

function block_pending(b: block_t): boolean;
begin
  return (exists w: write_t do wreg[w].valid & wreg[w].block = b end)
       | (exists c: engine_t do ewreg[c].valid & ewreg[c].block = b end);
end;

function registers_empty(): boolean;
begin
  return (forall w: write_t do !wreg[w].valid end)
       & (forall c: engine_t do !ewreg[c].valid end);
end;

function free_wregs(): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: write_t do
    if !wreg[w].valid then n := n + 1; end;
  end;
  return n;
end;

-- the older write goes first on a shared bank
function drains(w: write_t): boolean;
var other: write_t;
begin
  if !wreg[w].valid then return false; end;
  other := 1 - w;
  if wreg[other].valid & bank_of(wreg[other].block) = bank_of(wreg[w].block) & older = other then
    return false;
  end;
  return true;
end;

procedure queue_write(b: block_t; book: book_t; v: boolean);
begin
  for w: write_t do
    if !wreg[w].valid then
      wreg[w].valid := true;
      wreg[w].block := b;
      wreg[w].book := book;
      wreg[w].value := v;
      if wreg[1 - w].valid then older := 1 - w; else older := w; end;
      return;
    end;
  end;
  error "leaf write register overflow";
end;

-- chain engines
function engine_on_book(b: book_t): boolean;
begin
  return exists c: engine_t do engine[c].busy & engine[c].book = b end;
end;

function engine_on_entry(e: entry_t): boolean;
begin
  return exists c: engine_t do engine[c].busy & engine[c].entry = e end;
end;

function engines_full(): boolean;
begin
  return forall c: engine_t do engine[c].busy end;
end;

function next_leaf(h: leaf_t; last: leaf_t): leaf_t;
begin
  if last > h then return h + 1; end;
  return h - 1;
end;

-- free map
function block_available(): boolean;
begin
  return exists k: bank_t do candidate_valid[k] end;
end;

function any_free(): boolean;
begin
  return exists x: block_t do free[x] end;
end;

function free_blocks(): count_t;
var n: count_t;
begin
  n := 0;
  for x: block_t do
    if free[x] then n := n + 1; end;
  end;
  return n;
end;

-- a bank without a leaf of the book first, then any bank but the full
-- leaf's, searching from the bank after it, and the full leaf's bank last
function pick_block(r: root_t; start: bank_t): block_t;
var used: array [bank_t] of boolean;
var k: bank_t;
begin
  for x: bank_t do used[x] := false; end;
  for x: leaf_t do
    if x < r.count then used[bank_of(r.pointer[x])] := true; end;
  end;
  for offset: 1..LEAF_BANKS-1 do
    k := (start + offset) % LEAF_BANKS;
    if candidate_valid[k] & !used[k] then return candidate[k]; end;
  end;
  for offset: 1..LEAF_BANKS-1 do
    k := (start + offset) % LEAF_BANKS;
    if candidate_valid[k] then return candidate[k]; end;
  end;
  if candidate_valid[start] then return candidate[start]; end;
  error "no candidate block";
end;

procedure release_block(b: block_t; book: book_t);
begin
  assert owned[b] & owner[b] = book "free of a block the book does not own";
  assert !free[b] "free of a free block";
  assert !block_pending(b) "free of a block whose write is still pending";
  free[b] := true;
  owned[b] := false;
  undefine owner[b];
  undefine leaf[b];
end;

procedure take_block(b: block_t; book: book_t);
begin
  assert free[b] & !owned[b] "allocation of an owned block";
  free[b] := false;
  owned[b] := true;
  owner[b] := book;
end;

-- deep stage
function may_chain(): boolean;
begin
  return deep.kind = FULL & !block_available() & deep.target != deep.last;
end;

function deep_action(): action_t;
begin
  if !deep.valid then return IDLE; end;
  switch deep.kind
  case TOP:
    return LEAVE;
  case CLEAR_BOOK:
    if FAULT != 7 & !registers_empty() then return HOLD; end;
    return LEAVE;
  case NEWLEAF:
    if map_changed & FAULT != 3 then return HOLD; end;
    if block_available() & free_wregs() = 0 then return HOLD; end;
    return LEAVE;
  case LEAF, EMPTY:
    if !deep.have_data & !leaf_out_valid then return HOLD; end;
    if deep.kind = LEAF & free_wregs() = 0 then return HOLD; end;
    return LEAVE;
  case FULL:
    if !deep.have_data & !leaf_out_valid then return HOLD; end;
    if map_changed & FAULT != 3 then return HOLD; end;
    if block_available() then
      if free_wregs() < 2 then return HOLD; end;
      return LEAVE;
    end;
    if may_chain() & engines_full() then return HOLD; end;
    if free_wregs() = 0 then return HOLD; end;
    return LEAVE;
  end;
  error "deep kind";
end;

-- sort stage
function sort_leaves(d: action_t): boolean;
begin
  if !sort.valid then return false; end;
  if d = HOLD then return false; end;
  if FAULT != 2 & deep.valid & deep.book = sort.book & deep.kind != TOP then return false; end;
  if FAULT != 9 & engine_on_book(sort.book) then return false; end;
  return true;
end;

-- lookup stage
function hit_entry(): entry_choice_t;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].tag = lookup.book then return e; end;
  end;
  return ENTRIES;
end;

function victim(): entry_choice_t;
begin
  for e: entry_t do
    if !entry[e].valid then return e; end;
  end;
  for e: entry_t do
    if !entry[e].dirty_top & !entry[e].dirty_root
       & !(sort.valid & sort.entry = e) & !(deep.valid & deep.entry = e)
       & !(FAULT != 8 & engine_on_entry(e)) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function lookup_leaves(s: boolean): boolean;
begin
  if !lookup.valid then return false; end;
  if sort.valid & !s then return false; end;
  return hit_entry() != ENTRIES | victim() != ENTRIES;
end;

function lookup_reads(s: boolean): boolean;
begin
  if !lookup.valid then return false; end;
  if hit_entry() != ENTRIES then return false; end;
  if FAULT = 4 then return true; end;
  return lookup_leaves(s);
end;

-- write-back
function writeback_eligible(e: entry_t; reads: boolean): boolean;
var b: book_t;
begin
  if !entry[e].valid | !(entry[e].dirty_top | entry[e].dirty_root) then return false; end;
  b := entry[e].tag;
  if sort.valid & sort.book = b & FAULT != 1 then return false; end;
  if deep.valid & deep.book = b then return false; end;
  if FAULT != 8 & engine_on_entry(e) then return false; end;
  return !reads;
end;

-- guard terms, kept as state so that every rule does not recompute them
procedure derive();
var d: action_t;
var s: boolean;
var reads: boolean;
var forced: boolean;
begin
  d := deep_action();
  s := sort_leaves(d);
  reads := lookup_reads(s);
  ready := !lookup.valid | lookup_leaves(s);
  forced := false;
  for w: entry_t do
    writeback_allowed[w] := writeback_eligible(w, reads);
    if writeback_allowed[w] & lookup.valid & hit_entry() = ENTRIES & victim() = ENTRIES then
      forced := true;
    end;
  end;
  writeback_allowed[ENTRIES] := !forced;
end;

-- packets
function legal(b: book_t; v: variant_t): boolean;
var n: count_t;
begin
  n := plan_count[b];
  if v = 0 then return true; end;
  if b >= DEEP_BOOKS then return false; end;
  switch v
  case 1, 2, 4, 6:
    return n >= 1;
  case 3, 5, 7:
    return n >= 2;
  case 8:
    return n = 0;
  case 9:
    return true;
  end;
  return false;
end;

procedure accept(b: book_t; v: variant_t);
var p: packet_t;
var n: count_t;
begin
  assert !lookup.valid "packet accepted into a held lookup stage";
  n := plan_count[b];
  undefine p;
  p.valid := true;
  p.book := b;
  p.top_sort := v = 0 | v = 2 | v = 4 | v = 6 | v = 8;
  p.top_deep := v = 2 | v = 4;
  p.target := 0;
  p.last := 0;
  p.split := false;
  switch v
  case 0:
    p.kind := TOP;
  case 1, 2, 3:
    p.kind := LEAF;
    if v = 3 then p.target := n - 1; end;
  case 4, 5:
    p.kind := EMPTY;
    if v = 5 then p.target := n - 1; end;
    plan_count[b] := n - 1;
    plan_free := plan_free + 1;
  case 6, 7:
    p.kind := FULL;
    if v = 7 then p.target := n - 1; end;
    if plan_free > 0 then
      p.split := true;
      p.last := p.target;
      plan_count[b] := n + 1;
      plan_free := plan_free - 1;
    elsif v = 6 then
      p.last := n - 1;
    end;
  case 8:
    p.kind := NEWLEAF;
    if plan_free > 0 then
      p.split := true;
      plan_count[b] := 1;
      plan_free := plan_free - 1;
    end;
  case 9:
    p.kind := CLEAR_BOOK;
    plan_free := plan_free + n;
    plan_count[b] := 0;
  end;
  lookup := p;
end;

procedure check_root(r: root_t; b: book_t);
begin
  for x: leaf_t do
    if x < r.count then
      assert owned[r.pointer[x]] & owner[r.pointer[x]] = b "root points at a block the book does not own";
      for y: leaf_t do
        if y < x then
          assert r.pointer[x] != r.pointer[y] "root points twice at one block";
        end;
      end;
    end;
  end;
end;

procedure cycle(w: entry_choice_t);
var d: action_t;
var s_leave: boolean;
var l_leave: boolean;
var l_read: boolean;
var l_hit: entry_choice_t;
var l_victim: entry_choice_t;
var drain: array [write_t] of boolean;
var engine_drain: array [engine_t] of boolean;
var pending: array [bank_t] of boolean;
var written: array [bank_t] of boolean;
var reading: array [bank_t] of boolean;
var before: array [entry_t] of entry_rec;
var step: array [engine_t] of boolean;
var more: array [engine_t] of boolean;
var want: array [engine_t] of boolean;
var want_block: array [engine_t] of block_t;
var granted: array [engine_t] of boolean;
var taken: array [engine_t] of boolean;
var load_block: array [engine_t] of block_t;
var load_value: array [engine_t] of boolean;
var handover: boolean;
var chosen: engine_t;
var deep_read: boolean;
var sort_read: boolean;
var read_block: block_t;
var read_value: boolean;
var deep_write: boolean;
var r: root_t;
var root_changed: boolean;
var blk: block_t;
var fresh: block_t;
var old_free: array [block_t] of boolean;
var changed: boolean;
var e: entry_t;
var progress: boolean;
begin
  d := deep_action();
  s_leave := sort_leaves(d);
  l_leave := lookup_leaves(s_leave);
  l_read := lookup_reads(s_leave);
  if lookup.valid then
    l_hit := hit_entry();
    l_victim := victim();
  end;
  before := entry;
  old_free := free;
  changed := false;
  deep_write := d = LEAVE & deep.kind != TOP & deep.kind != CLEAR_BOOK;

  -- bank writes: W0 and W1, then engine 0, then engine 1
  for x: bank_t do
    pending[x] := bank_pending(x);
    written[x] := false;
    reading[x] := false;
  end;
  for x: write_t do
    drain[x] := drains(x);
    if drain[x] then written[bank_of(wreg[x].block)] := true; end;
  end;
  for c: engine_t do
    engine_drain[c] := ewreg[c].valid & !written[bank_of(ewreg[c].block)];
  end;
  for c: engine_t do
    if engine_drain[c] then written[bank_of(ewreg[c].block)] := true; end;
  end;

  -- engine root write waits for a cycle without a deep entry write
  for c: engine_t do
    taken[c] := engine[c].busy & engine[c].ending & !deep_write
                & !(c = 1 & engine[0].busy & engine[0].ending);
  end;

  -- engine hops and the hand-over from deep
  handover := d = LEAVE & may_chain();
  if handover then
    assert !engines_full() "chain handed to a busy engine";
    if engine[0].busy then chosen := 1; else chosen := 0; end;
  end;
  for c: engine_t do
    step[c] := engine[c].busy & !engine[c].ending & engine[c].arriving
               & (!ewreg[c].valid | engine_drain[c]);
    more[c] := false;
    if engine[c].busy & !engine[c].ending then
      more[c] := engine[c].hop != engine[c].last;
    end;
    want[c] := false;
    if engine[c].busy & !engine[c].ending & (!step[c] | more[c]) then
      want[c] := true;
      if step[c] then
        want_block[c] := engine[c].root.pointer[next_leaf(engine[c].hop, engine[c].last)];
      else
        want_block[c] := engine[c].root.pointer[engine[c].hop];
      end;
    end;
    if handover & chosen = c then
      want[c] := true;
      want_block[c] := before[deep.entry].root.pointer[next_leaf(deep.target, deep.last)];
    end;
  end;

  -- bank reads: engine 0, engine 1, deep's repeated read, the packet leaving sort
  for c: engine_t do
    granted[c] := want[c] & (FAULT = 6 | !pending[bank_of(want_block[c])])
                  & !reading[bank_of(want_block[c])];
    if granted[c] then reading[bank_of(want_block[c])] := true; end;
  end;
  deep_read := false;
  if deep.valid & reads_leaf(deep.kind) & !deep.have_data & !leaf_out_valid then
    read_block := before[deep.entry].root.pointer[deep.target];
    deep_read := (FAULT = 5 | !pending[bank_of(read_block)]) & !reading[bank_of(read_block)];
  end;
  sort_read := false;
  if s_leave & reads_leaf(sort.kind) & !deep_read then
    if sort.fill then
      r := root_out;
    else
      r := before[sort.entry].root;
    end;
    if sort.target < r.count then
      read_block := r.pointer[sort.target];
      sort_read := (FAULT = 5 | !pending[bank_of(read_block)]) & !reading[bank_of(read_block)];
    end;
  end;
  if deep_read | sort_read then
    reading[bank_of(read_block)] := true;
  end;
  for x: bank_t do
    assert !(reading[x] & written[x]) "leaf read lost to a write on its bank";
  end;
  if deep_read | sort_read then
    assert !block_pending(read_block) "leaf read ahead of an earlier write to its block";
    read_value := leaf[read_block];
  end;
  for c: engine_t do
    if granted[c] then
      assert !block_pending(want_block[c]) "engine read ahead of an earlier write to its block";
    end;
  end;

  -- leaf data arriving in deep
  if deep.valid & reads_leaf(deep.kind) & !deep.have_data & leaf_out_valid then
    assert !isundefined(leaf_out) "leaf read returned a word the book never wrote";
    assert leaf_out = want_leaf(deep.book, deep.target) "leaf read returned a stale word";
    deep.have_data := true;
  end;

  -- leaf data arriving in the engines
  for c: engine_t do
    if engine[c].busy & engine[c].arriving then
      assert !isundefined(engine[c].data) "engine read a word the book never wrote";
      assert engine[c].data = want_leaf(engine[c].book, engine[c].hop) "engine read a stale word";
    end;
  end;

  -- deep stage
  if d = LEAVE then
    e := deep.entry;
    r := before[e].root;
    root_changed := false;
    switch deep.kind
    case TOP:
    case CLEAR_BOOK:
      for x: leaf_t do
        if x < deep.release.count then
          release_block(deep.release.pointer[x], deep.book);
          changed := true;
        end;
      end;
    case LEAF:
      queue_write(r.pointer[deep.target], deep.book, new_leaf(deep.book, deep.target));
      root_changed := true;
    case EMPTY:
      release_block(r.pointer[deep.target], deep.book);
      changed := true;
      for x: leaf_t do
        if x >= deep.target & x + 1 < r.count then
          r.pointer[x] := r.pointer[x + 1];
          if deep.book = 0 then ghost_leaf[x] := ghost_leaf[x + 1]; end;
        end;
      end;
      undefine r.pointer[r.count - 1];
      if deep.book = 0 then undefine ghost_leaf[r.count - 1]; end;
      r.count := r.count - 1;
      root_changed := true;
    case NEWLEAF:
      assert block_available() = any_free() "allocation candidate disagrees with the free map";
      assert block_available() = deep.split "allocation disagrees with acceptance order";
      if block_available() then
        blk := pick_block(r, LEAF_BANKS - 1);
        take_block(blk, deep.book);
        changed := true;
        if deep.book = 0 then ghost_leaf[0] := false; end;
        queue_write(blk, deep.book, false);
        r.count := 1;
        r.pointer[0] := blk;
        root_changed := true;
      end;
    case FULL:
      if block_available() then
        assert any_free() "allocation candidate disagrees with the free map";
        assert deep.split "split disagrees with acceptance order";
        blk := r.pointer[deep.target];
        fresh := pick_block(r, bank_of(blk));
        take_block(fresh, deep.book);
        changed := true;
        for x: leaf_t do
          if BLOCKS - 1 - x > deep.target + 1 & BLOCKS - 1 - x <= r.count then
            r.pointer[BLOCKS - 1 - x] := r.pointer[BLOCKS - 2 - x];
            if deep.book = 0 then ghost_leaf[BLOCKS - 1 - x] := ghost_leaf[BLOCKS - 2 - x]; end;
          end;
        end;
        queue_write(blk, deep.book, new_leaf(deep.book, deep.target));
        r.pointer[deep.target + 1] := fresh;
        if deep.book = 0 then ghost_leaf[deep.target + 1] := false; end;
        queue_write(fresh, deep.book, false);
        r.count := r.count + 1;
        root_changed := true;
      else
        assert !any_free() "allocation candidate disagrees with the free map";
        assert !deep.split "chain disagrees with acceptance order";
        queue_write(r.pointer[deep.target], deep.book, new_leaf(deep.book, deep.target));
        if handover then
          -- the chain's root version is taken now, in acceptance order, and
          -- reaches the entry only with the engine's root write
          engine[chosen].busy := true;
          engine[chosen].ending := false;
          engine[chosen].book := deep.book;
          engine[chosen].entry := e;
          engine[chosen].root := r;
          engine[chosen].root.version := new_root(deep.book);
          engine[chosen].hop := next_leaf(deep.target, deep.last);
          engine[chosen].last := deep.last;
          entry[e].dirty_root := true;
        else
          root_changed := true;
        end;
      end;
    end;
    if root_changed then
      r.version := new_root(deep.book);
      entry[e].root := r;
      entry[e].dirty_root := true;
    end;
    if deep.top_deep then
      entry[e].top := new_top(deep.book);
      entry[e].dirty_top := true;
    end;
  end;

  -- engine steps, in the cycle the leaf data arrives
  for c: engine_t do
    if step[c] then
      load_block[c] := engine[c].root.pointer[engine[c].hop];
      load_value[c] := new_leaf(engine[c].book, engine[c].hop);
      if more[c] then
        engine[c].hop := next_leaf(engine[c].hop, engine[c].last);
      else
        engine[c].ending := true;
        undefine engine[c].hop;
        undefine engine[c].last;
      end;
    end;
  end;

  -- engine root write over deep's entry bus, engine 0 first
  for c: engine_t do
    if taken[c] then
      e := engine[c].entry;
      assert entry[e].valid & entry[e].tag = engine[c].book "engine root written into another book's entry";
      entry[e].root := engine[c].root;
      entry[e].dirty_root := true;
      undefine engine[c];
      engine[c].busy := false;
      engine[c].arriving := false;
    end;
  end;

  -- sort stage reads the entry as the last edge left it
  if sort.valid then
    e := sort.entry;
    if sort.fill then
      assert top_out_valid "miss data missing in sort";
      before[e].top := top_out;
      before[e].root := root_out;
      entry[e].top := top_out;
      entry[e].root := root_out;
    end;
    if s_leave then
      r := before[e].root;
      assert !(deep.valid & deep.book = sort.book & deep.kind != TOP)
        "sort read the entry ahead of a same-book deep write";
      assert !isundefined(before[e].top) & !isundefined(r.version) "sort read an unloaded entry";
      assert before[e].top = want_top(sort.book) "sort read a stale top word";
      assert r.version = want_root(sort.book) "sort read a stale root word";
      check_root(r, sort.book);
      if reads_leaf(sort.kind) then
        assert sort.target < r.count "sort read a root without the target leaf";
      end;
      if sort.kind = NEWLEAF then
        assert r.count = 0 "sort read a root with leaves for a new leaf";
      end;
      if sort.kind = CLEAR_BOOK then
        sort.release := r;
        entry[e].top := false;
        undefine entry[e].root;
        entry[e].root.version := false;
        entry[e].root.count := 0;
        entry[e].dirty_top := true;
        entry[e].dirty_root := true;
        if sort.book = 0 then
          ghost_top := false;
          ghost_root := false;
          undefine ghost_leaf;
        end;
      elsif sort.top_sort then
        entry[e].top := new_top(sort.book);
        entry[e].dirty_top := true;
      end;
      undefine sort.fill;
      sort.have_data := false;
    else
      sort.fill := false;
    end;
  end;

  -- leaf banks
  for c: engine_t do
    if granted[c] then
      engine[c].data := leaf[want_block[c]];
    else
      undefine engine[c].data;
    end;
    engine[c].arriving := granted[c];
  end;
  for x: write_t do
    if drain[x] then
      if owned[wreg[x].block] & owner[wreg[x].block] = wreg[x].book then
        leaf[wreg[x].block] := wreg[x].value;
      else
        undefine leaf[wreg[x].block];
      end;
      undefine wreg[x];
      wreg[x].valid := false;
    end;
  end;
  for c: engine_t do
    if engine_drain[c] then
      if owned[ewreg[c].block] & owner[ewreg[c].block] = ewreg[c].book then
        leaf[ewreg[c].block] := ewreg[c].value;
      else
        undefine leaf[ewreg[c].block];
      end;
      undefine ewreg[c];
      ewreg[c].valid := false;
    end;
    if step[c] then
      assert !ewreg[c].valid "engine write register overflow";
      ewreg[c].valid := true;
      ewreg[c].block := load_block[c];
      ewreg[c].book := engine[c].book;
      ewreg[c].value := load_value[c];
    end;
  end;
  if wreg[0].valid & !wreg[1].valid then older := 0; end;
  if wreg[1].valid & !wreg[0].valid then older := 1; end;
  if !wreg[0].valid & !wreg[1].valid then undefine older; end;
  leaf_out_valid := deep_read | sort_read;
  if deep_read | sort_read then
    leaf_out := read_value;
  else
    undefine leaf_out;
  end;

  -- free map candidates lag the map by one edge
  for x: bank_t do
    candidate_valid[x] := false;
    undefine candidate[x];
  end;
  for x: block_t do
    if old_free[BLOCKS - 1 - x] then
      candidate_valid[bank_of(BLOCKS - 1 - x)] := true;
      candidate[bank_of(BLOCKS - 1 - x)] := BLOCKS - 1 - x;
    end;
  end;
  map_changed := changed;

  -- write-back, whose clean wins over a same-edge write
  if w != ENTRIES then
    if before[w].dirty_top then top_bank[before[w].tag] := before[w].top; end;
    if before[w].dirty_root then root_bank[before[w].tag] := before[w].root; end;
    entry[w].dirty_top := false;
    entry[w].dirty_root := false;
  end;

  -- lookup stage and miss read
  top_out_valid := false;
  undefine top_out;
  undefine root_out;
  if l_read & l_leave then
    top_out_valid := true;
    top_out := top_bank[lookup.book];
    root_out := root_bank[lookup.book];
  end;
  if l_leave then
    if l_hit != ENTRIES then
      lookup.entry := l_hit;
      lookup.fill := false;
    else
      undefine entry[l_victim];
      entry[l_victim].valid := true;
      entry[l_victim].tag := lookup.book;
      entry[l_victim].dirty_top := false;
      entry[l_victim].dirty_root := false;
      lookup.entry := l_victim;
      lookup.fill := true;
    end;
  end;

  -- pipeline registers
  progress := d = LEAVE | s_leave | l_leave;
  if d = LEAVE then
    undefine deep;
    deep.valid := false;
  end;
  if s_leave then
    deep := sort;
    undefine sort;
    sort.valid := false;
  end;
  if l_leave then
    sort := lookup;
    undefine lookup;
    lookup.valid := false;
  end;

  -- stall bound
  for c: engine_t do
    if step[c] | taken[c] then progress := true; end;
  end;
  if progress | (!lookup.valid & !sort.valid & !deep.valid & !engine[0].busy & !engine[1].busy) then
    stalled := 0;
  else
    assert stalled < STALL_LIMIT "no stage or engine advanced for the stall limit";
    stalled := stalled + 1;
  end;
end;

ruleset w: entry_choice_t; b: book_t; v: variant_t do
  rule "cycle, packet accepted"
    ready & writeback_allowed[w] & legal(b, v)
  ==>
  begin
    cycle(w);
    accept(b, v);
    derive();
  end;
end;

ruleset w: entry_choice_t do
  rule "cycle"
    writeback_allowed[w]
  ==>
  begin
    cycle(w);
    derive();
  end;
end;

-- books may start with PRESET leaves each, in blocks that alternate banks
startstate
begin
  undefine lookup;
  undefine sort;
  undefine deep;
  lookup.valid := false;
  sort.valid := false;
  deep.valid := false;
  undefine entry;
  for e: entry_t do
    entry[e].valid := false;
    entry[e].dirty_top := false;
    entry[e].dirty_root := false;
  end;
  undefine root_bank;
  undefine leaf;
  undefine owner;
  undefine ghost_leaf;
  for x: block_t do
    free[x] := true;
    owned[x] := false;
  end;
  for b: book_t do
    top_bank[b] := false;
    root_bank[b].version := false;
    root_bank[b].count := 0;
    plan_count[b] := 0;
    if b < DEEP_BOOKS then
      for x: leaf_t do
        if x < PRESET then
          root_bank[b].pointer[x] := b * PRESET + x;
          leaf[b * PRESET + x] := false;
          free[b * PRESET + x] := false;
          owned[b * PRESET + x] := true;
          owner[b * PRESET + x] := b;
          if b = 0 then ghost_leaf[x] := false; end;
        end;
      end;
      root_bank[b].count := PRESET;
      plan_count[b] := PRESET;
    end;
  end;
  top_out_valid := false;
  undefine top_out;
  undefine root_out;
  leaf_out_valid := false;
  undefine leaf_out;
  undefine wreg;
  for w: write_t do wreg[w].valid := false; end;
  undefine older;
  undefine engine;
  undefine ewreg;
  for c: engine_t do
    engine[c].busy := false;
    engine[c].arriving := false;
    ewreg[c].valid := false;
  end;
  undefine candidate;
  for x: bank_t do candidate_valid[x] := false; end;
  for x: block_t do
    if free[BLOCKS - 1 - x] then
      candidate_valid[bank_of(BLOCKS - 1 - x)] := true;
      candidate[bank_of(BLOCKS - 1 - x)] := BLOCKS - 1 - x;
    end;
  end;
  map_changed := false;
  plan_free := free_blocks();
  ghost_top := false;
  ghost_root := false;
  stalled := 0;
  derive();
end;

-- ownership
invariant "an entry's book is unique"
  forall x: entry_t do forall y: entry_t do
    (x < y & entry[x].valid & entry[y].valid) -> entry[x].tag != entry[y].tag
  end end;

invariant "free map agrees with block owners"
  forall x: block_t do free[x] = !owned[x] end;

invariant "free blocks agree with acceptance order"
  (!lookup.valid & !sort.valid & !deep.valid) -> plan_free = free_blocks();

invariant "two engines never hold one book"
  (engine[0].busy & engine[1].busy) -> engine[0].book != engine[1].book;

-- data
function same_root(a: root_t; b: root_t): boolean;
begin
  if a.version != b.version | a.count != b.count then return false; end;
  for x: leaf_t do
    if x < a.count then
      if a.pointer[x] != b.pointer[x] then return false; end;
    end;
  end;
  return true;
end;

invariant "a clean entry matches its bank words"
  forall e: entry_t do
    (entry[e].valid & !isundefined(entry[e].top)) ->
      ((!entry[e].dirty_top -> entry[e].top = top_bank[entry[e].tag])
       & (!entry[e].dirty_root -> same_root(entry[e].root, root_bank[entry[e].tag])))
  end;

function book_busy(b: book_t): boolean;
begin
  return (lookup.valid & lookup.book = b) | (sort.valid & sort.book = b) | (deep.valid & deep.book = b)
       | engine_on_book(b);
end;

function book_matches(b: book_t): boolean;
var t: boolean;
var r: root_t;
var e: entry_choice_t;
begin
  e := ENTRIES;
  for x: entry_t do
    if entry[x].valid & entry[x].tag = b then e := x; end;
  end;
  if e = ENTRIES then
    t := top_bank[b];
    r := root_bank[b];
  else
    t := entry[e].top;
    r := entry[e].root;
  end;
  if t != want_top(b) | r.version != want_root(b) | r.count != plan_count[b] then
    return false;
  end;
  for x: leaf_t do
    if x < r.count then
      if !owned[r.pointer[x]] then return false; end;
      if owner[r.pointer[x]] != b then return false; end;
      if !block_pending(r.pointer[x]) then
        if isundefined(leaf[r.pointer[x]]) then return false; end;
        if leaf[r.pointer[x]] != want_leaf(b, x) then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "a book with nothing in flight matches its reference copy"
  forall b: book_t do !book_busy(b) -> book_matches(b) end;
