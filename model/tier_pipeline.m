const
  -- FAULT breaks one rule for make broken (0 = the rules as specified)
  --   1 write-back while a packet on the book is in sort
  --   2 sort does not hold behind a same-book deep packet
  --   3 allocation without the hold after a free-map change
  --   4 a held miss reads the top and root banks every cycle
  --   5 sort ignores a pending write on its leaf bank
  --   6 a chain hop reads without waiting for a pending write on its bank
  --   7 clear book frees a block whose write still waits in a write register
  FAULT: 0;
  BOOKS: 2;
  DEEP_BOOKS: 2;
  ENTRIES: 1;
  BLOCKS: 3;
  LEAF_BANKS: 2;
  STALL_LIMIT: 4;

type
  book_t: 0..BOOKS-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  block_t: 0..BLOCKS-1;
  bank_t: 0..LEAF_BANKS-1;
  leaf_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  write_t: 0..1;
  kind_t: enum { TOP, LEAF, EMPTY, FULL, NEWLEAF, CLEAR_BOOK };
  variant_t: 0..9;
  action_t: enum { IDLE, HOLD, STEP, LEAVE };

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
    hop: leaf_t;
    have_data: boolean;
    release: root_t;
  end;

  write_rec: record
    valid: boolean;
    block: block_t;
    book: book_t;
    value: boolean;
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

-- leaf write registers
function bank_pending(bank: bank_t): boolean;
begin
  return exists w: write_t do wreg[w].valid & bank_of(wreg[w].block) = bank end;
end;

function block_pending(b: block_t): boolean;
begin
  return exists w: write_t do wreg[w].valid & wreg[w].block = b end;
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

-- a split takes a block from another bank when one is free
function pick_block(avoid: bank_t; prefer_other: boolean): block_t;
begin
  if prefer_other then
    for k: bank_t do
      if k != avoid & candidate_valid[k] then return candidate[k]; end;
    end;
  end;
  for k: bank_t do
    if candidate_valid[k] then return candidate[k]; end;
  end;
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
function hop_step(p: packet_t): leaf_t;
begin
  if p.last > p.hop then return p.hop + 1; end;
  return p.hop - 1;
end;

function deep_action(): action_t;
var next: block_t;
begin
  if !deep.valid then return IDLE; end;
  switch deep.kind
  case TOP, EMPTY:
    return LEAVE;
  case CLEAR_BOOK:
    if FAULT != 7 & exists x: leaf_t do x < deep.release.count & block_pending(deep.release.pointer[x]) end then
      return HOLD;
    end;
    return LEAVE;
  case NEWLEAF:
    if map_changed & FAULT != 3 then return HOLD; end;
    if block_available() & free_wregs() = 0 then return HOLD; end;
    return LEAVE;
  case LEAF:
    if free_wregs() = 0 then return HOLD; end;
    return LEAVE;
  case FULL:
    if deep.hop = deep.target & map_changed & FAULT != 3 then return HOLD; end;
    if deep.hop = deep.target & block_available() then
      if free_wregs() < 2 then return HOLD; end;
      return LEAVE;
    end;
    if free_wregs() = 0 then return HOLD; end;
    if deep.hop = deep.last then return LEAVE; end;
    next := entry[deep.entry].root.pointer[hop_step(deep)];
    if FAULT != 6 & bank_pending(bank_of(next)) then return HOLD; end;
    return STEP;
  end;
  error "deep kind";
end;

-- sort stage
function sort_leaves(d: action_t): boolean;
var blk: block_t;
begin
  if !sort.valid then return false; end;
  if d = HOLD | d = STEP then return false; end;
  if FAULT != 2 & deep.valid & deep.book = sort.book & deep.kind != TOP then return false; end;
  if reads_leaf(sort.kind) & FAULT != 5 then
    if sort.fill then
      if sort.target >= root_out.count then return true; end;
      blk := root_out.pointer[sort.target];
    else
      if sort.target >= entry[sort.entry].root.count then return true; end;
      blk := entry[sort.entry].root.pointer[sort.target];
    end;
    if bank_pending(bank_of(blk)) then return false; end;
  end;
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
       & !(sort.valid & sort.entry = e) & !(deep.valid & deep.entry = e) then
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

procedure check_read(b: block_t);
begin
  assert !block_pending(b) "leaf read ahead of an earlier write to its block";
end;

procedure cycle(w: entry_choice_t);
var d: action_t;
var s_leave: boolean;
var l_leave: boolean;
var l_read: boolean;
var l_hit: entry_choice_t;
var l_victim: entry_choice_t;
var drain: array [write_t] of boolean;
var before: array [entry_t] of entry_rec;
var written: array [bank_t] of boolean;
var read_valid: boolean;
var read_block: block_t;
var read_value: boolean;
var r: root_t;
var root_changed: boolean;
var blk: block_t;
var fresh: block_t;
var old_free: array [block_t] of boolean;
var changed: boolean;
var e: entry_t;
var progress: boolean;
var v: boolean;
begin
  d := deep_action();
  s_leave := sort_leaves(d);
  l_leave := lookup_leaves(s_leave);
  l_read := lookup_reads(s_leave);
  if lookup.valid then
    l_hit := hit_entry();
    l_victim := victim();
  end;
  for x: bank_t do written[x] := false; end;
  for x: write_t do
    drain[x] := drains(x);
    if drain[x] then written[bank_of(wreg[x].block)] := true; end;
  end;
  before := entry;
  old_free := free;
  changed := false;
  read_valid := false;
  progress := d = LEAVE | d = STEP | s_leave | l_leave;

  -- leaf data arriving in deep
  if deep.valid & reads_leaf(deep.kind) & !deep.have_data then
    assert leaf_out_valid "leaf read data missing in deep";
    assert !isundefined(leaf_out) "leaf read returned a word the book never wrote";
    assert leaf_out = want_leaf(deep.book, deep.hop) "leaf read returned a stale word";
    deep.have_data := true;
  end;

  -- deep stage
  if d = LEAVE | d = STEP then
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
        blk := pick_block(0, false);
        take_block(blk, deep.book);
        changed := true;
        if deep.book = 0 then ghost_leaf[0] := false; end;
        queue_write(blk, deep.book, false);
        r.count := 1;
        r.pointer[0] := blk;
        root_changed := true;
      end;
    case FULL:
      if deep.hop = deep.target & block_available() then
        assert any_free() "allocation candidate disagrees with the free map";
        assert deep.split "split disagrees with acceptance order";
        blk := r.pointer[deep.target];
        fresh := pick_block(bank_of(blk), true);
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
        if deep.hop = deep.target then
          assert !any_free() "allocation candidate disagrees with the free map";
          assert !deep.split "chain disagrees with acceptance order";
        end;
        queue_write(r.pointer[deep.hop], deep.book, new_leaf(deep.book, deep.hop));
        if d = STEP then
          read_valid := true;
          read_block := r.pointer[hop_step(deep)];
          deep.hop := hop_step(deep);
          deep.have_data := false;
        else
          root_changed := true;
        end;
      end;
    end;
    if d = LEAVE & root_changed then
      r.version := new_root(deep.book);
      entry[e].root := r;
      entry[e].dirty_root := true;
    end;
    if d = LEAVE & deep.top_deep then
      entry[e].top := new_top(deep.book);
      entry[e].dirty_top := true;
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
      if reads_leaf(sort.kind) then
        assert !read_valid "two leaf reads in one cycle";
        read_valid := true;
        read_block := r.pointer[sort.target];
        sort.hop := sort.target;
        sort.have_data := false;
      end;
    else
      sort.fill := false;
    end;
  end;

  -- leaf banks
  if read_valid then
    assert !written[bank_of(read_block)] "leaf read lost to a write on its bank";
    read_value := leaf[read_block];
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
  if read_valid then check_read(read_block); end;
  if wreg[0].valid & !wreg[1].valid then older := 0; end;
  if wreg[1].valid & !wreg[0].valid then older := 1; end;
  if !wreg[0].valid & !wreg[1].valid then undefine older; end;
  leaf_out_valid := read_valid;
  if read_valid then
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
  if progress | (!lookup.valid & !sort.valid & !deep.valid) then
    stalled := 0;
  else
    assert stalled < STALL_LIMIT "no stage advanced for the stall limit";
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
  for b: book_t do
    top_bank[b] := false;
    root_bank[b].version := false;
    root_bank[b].count := 0;
    plan_count[b] := 0;
  end;
  top_out_valid := false;
  undefine top_out;
  undefine root_out;
  undefine leaf;
  leaf_out_valid := false;
  undefine leaf_out;
  undefine wreg;
  for w: write_t do wreg[w].valid := false; end;
  undefine older;
  undefine owner;
  for x: block_t do
    free[x] := true;
    owned[x] := false;
  end;
  undefine candidate;
  for x: block_t do
    candidate_valid[bank_of(BLOCKS - 1 - x)] := true;
    candidate[bank_of(BLOCKS - 1 - x)] := BLOCKS - 1 - x;
  end;
  map_changed := false;
  plan_free := BLOCKS;
  ghost_top := false;
  ghost_root := false;
  undefine ghost_leaf;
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
  return (lookup.valid & lookup.book = b) | (sort.valid & sort.book = b) | (deep.valid & deep.book = b);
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
