=========================
BookCache specification
=========================

Design
======

BookCache keeps the bid and ask books of 512 option series, 1,024 books in
all, and reports the best four levels of a book after every change. It is
one of 32 book engines on an options market-data chip, and each engine owns
one partition of the feed.

Level updates arrive from the feed decoder on the west edge, 64 bits at a
time, under a valid/ready handshake. Configuration packets travel on the
same stream. Each accepted packet produces one 144-bit event on the east
edge, in acceptance order, for the trigger block.

The book is held in three tiers. The best four levels of each book form one
128-bit top word in the top tier, which is read whole, sorted by a compare
and insert-shift network and written back. The books in flight,
``TIER_ENTRIES`` of them (8 by default), are held in flops in a register
tier, so that a second update to the same book forwards from the register
instead of waiting for memory. Up to 32 further
levels of a book sit in the deep tier, in 8-level leaf blocks reached
through a 128-bit root word per book. A tier scheduler moves levels between
the tiers and arbitrates the leaf banks.

The block is built flat as one level named ``bookcache`` in ASAP7 at
800 MHz. The same-book loop and the memory read paths cross all units,
and a partition boundary would cut them. The plan estimated about 51,000
standard cells. Synthesis at the default of 8 register-tier entries, with
the two chain engines, gives 51,476 standard cells beside the 12 SRAM
macros.

Formats
=======

A level is 32 bits, a 16-bit price in ticks in the upper half over a 16-bit
quantity in the lower half. Prices are unsigned. A quantity of zero marks an
empty slot, and an empty slot is all zero. A book is named by the 10-bit
value ``{series, side}``, with side 0 for bids and 1 for asks. A better
price is a higher price for bids and a lower price for asks.

Update packet
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - contents
   * - 63:62
     - kind
     - 0 level update, 1 configuration, 2 and 3 rejected
   * - 61:60
     - op or command
     - level update: 0 add, 1 modify, 2 delete, 3 rejected.
       Configuration: 0 set enables, 1 clear book, 2 and 3 rejected
   * - 59:51
     - series
     - level update and clear book. Set enables takes the group of 32
       series from 59:56
   * - 50
     - side
     - level update and clear book
   * - 49:34
     - price
     - level update
   * - 33:18
     - quantity
     - level update
   * - 31:0
     - enable mask
     - set enables only. Bit i enables series group*32+i

Bits that a packet's kind and command do not use are ignored. For a level
update these are bits 17:0. For a level update and a clear book, the book
is ``{upd_data[59:51], upd_data[50]}``, its bank is ``book[1:0]`` and its
address in the bank is ``book[9:2]``.

Event
-----

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - contents
   * - 143:142
     - kind
     - 0 book event, 1 configuration acknowledge, 2 rejected packet
   * - 141
     - top_changed
     - book event: the top word after the packet differs from the one before
   * - 140
     - discarded
     - book event: a level was discarded
   * - 139
     - missing
     - book event: the price of a modify or delete was absent
   * - 138
     - duplicate
     - book event: the price of an add was present
   * - 137:128
     - book
     - book event: ``{series, side}``
   * - 127:0
     - levels
     - book event: the top word after the packet, level 0 (the best) in 31:0
   * - 63:0
     - packet
     - acknowledge and rejection: the whole packet. The other bits of these
       events are zero except the kind

Memory words
------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - word
     - bits
     - contents
   * - top word
     - 127:0
     - four levels, best first, level 0 in 31:0, empty slots last
   * - leaf word
     - 255:0
     - eight levels, best first, level 0 in 31:0, empty slots last
   * - root word
     - 39:0
     - four leaf pointers of 10 bits, leaf 0 in 9:0
   * -
     - 103:40
     - four boundary prices of 16 bits, leaf 0 in 55:40
   * -
     - 119:104
     - four fill counts of 4 bits (0 to 8), leaf 0 in 107:104
   * -
     - 122:120
     - leaf count n, 0 to 4
   * -
     - 127:123
     - zero

A leaf pointer is a block number. Block b lies in leaf bank ``b[1:0]`` at
address ``b[9:2]``. The boundary price of a leaf is the price of its level 0.
Fields of leaves at index n and above carry no meaning.

Packet semantics
================

Every accepted packet produces one event, and events leave in acceptance
order. A reset discards the packets in flight, as described under
`Reset and configuration`_.

The outcome, meaning the events and the state left for later packets,
depends only on the sequence of accepted packets. It does not depend on
timing, stalls, bank contention or which physical block is allocated. The
state that affects outcomes is, for each book, the top word and the ordered
leaves with their fills, together with the series enables and the number of
free blocks. A reference model that keeps this state is sufficient.

Rejection
---------

A packet is rejected, and produces a rejection event, when its kind is 2 or
3, when it is a level update with op 3, when it is a configuration packet
with command 2 or 3, or when it is a level update on a disabled series. A
rejected packet changes no state. Configuration packets are not subject to
the series enables.

Level updates
-------------

Let p be the price and q the quantity of a level update on book B. The
price p is present when some level of B, in the top word or in a leaf, has
price p.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - update
     - effect
   * - add, q > 0, p present
     - the quantity of p becomes q, and duplicate is set
   * - add, q > 0, p absent
     - p is inserted by the tier rules below
   * - modify, q > 0, p present
     - the quantity of p becomes q
   * - modify, q > 0, p absent
     - nothing changes, and missing is set
   * - delete, or add or modify with q = 0, p present
     - the level is removed by the tier rules below
   * - delete, or add or modify with q = 0, p absent
     - nothing changes, and missing is set

top_changed is set when the 128-bit top word after the packet differs from
the one before, including a change of quantity alone. discarded is set when
the tier rules discard a level. The book event carries the flags, the book
and the top word after the packet.

Configuration
-------------

Set enables writes the 32-bit mask into the enables of series group*32 to
group*32+31. Clear book empties book B: its top word and root word become
zero and all of its blocks return to the pool. Both are acknowledged with
an acknowledge event and take effect for the packets accepted after them.
At reset all series are disabled, all books are empty and all 1,024
blocks are free.

Tier rules
==========

Book structure
--------------

A book is its top word, with up to four levels best first, followed by
leaves 0 to n-1, where n is the leaf count (0 to 4). Each leaf holds 1 to 8
levels, best first. Each level of leaf i is better than all levels of
leaf i+1, and each top level is better than all deep levels. Deep levels
exist only while the top word is full. No leaf stays empty, because an
emptied leaf is freed at once and the later leaves close up. A book holds
at most 36 levels.

The target leaf of a price p is the last leaf whose boundary price is
better than or equal to p, or leaf 0 when there is none. Presence in the
deep tier is checked in the target leaf only, which is sufficient because
of the ordering above. A new price is inserted into its target leaf.

Insert
------

An add of an absent price p on book B proceeds as follows.

1. Top word not full: p is inserted into the top word in order.
2. Top word full and p better than slot 3: p is inserted into the top word
   in order, and the old slot 3 is demoted. The demoted level L is
   deep-inserted into leaf 0, where it becomes the best level.
3. Top word full and p worse than slot 3: p is deep-inserted into its
   target leaf.

Deep insert
-----------

A deep insert of level L into target leaf i takes the first rule that
applies.

1. n = 0. A free block becomes leaf 0 and holds L. With no block free, L is
   discarded.
2. Leaf i has room. L is inserted into leaf i in order.
3. Leaf i is full, so that it would hold 9 levels with L, n < 4 and a block
   is free. Leaf i splits. The best 5 of the 9 levels stay in the block of
   leaf i, and the worst 4 go to a new block, which becomes leaf i+1. Later
   leaves move up one index.
4. Some leaf j > i has room. The nearest such j is taken. Leaf i keeps its
   best 8 levels and passes its worst to the front of leaf i+1. Each full
   leaf on the way keeps its best 8 and passes its worst onward, until
   leaf j takes the level at its front.
5. Some leaf k < i has room. The nearest such k (the largest) is taken.
   Leaf i keeps its worst 8 levels and passes its best to the end of leaf
   i-1. Each full leaf on the way keeps its worst 8 and passes its best
   backward, until leaf k takes the level at its end. Leaf 0 does not
   pass a level backward, because the top word is full.
6. Otherwise no leaf has room, and either n = 4 or no block is free. The
   worst level of the book is discarded. When i < n-1, leaf i keeps its
   best 8 and passes its worst forward through every later leaf as in
   rule 4, and the last leaf keeps its best 8 and drops its worst level.
   When i is the last leaf, it drops the worst of its 9 levels, which may
   be L, and no other leaf is written.

Rules 4, 5 and 6 with i < n-1 are called chains. Each passing step from one
leaf to the next is a hop. Rule 6 with i < n-1 is a forward chain of
n-1-i hops, which ends at the last leaf. A chain needs a full target leaf
with either n = 4 or an empty pool, and rule 6 with i = n-1 is no chain.
While blocks are free, a book under 36 levels therefore loses no level.
Leaves are not merged, so the 1,024 blocks can hold as few as 1,024 deep
levels. A discarded level is not restored, and later events of the book do
not mark its absence.

Delete
------

A delete of a top level shifts the levels below it up by one. When n > 0,
slot 3 is refilled with the best level of leaf 0, and leaf 0 shifts up.
When n = 0, slot 3 becomes empty.

A delete of a deep level removes it from its leaf, and the levels below it
shift up. In both cases a leaf that becomes empty is freed at once and the
leaves after it close up, so that leaf i+1 becomes leaf i.

The root word is brought up to date after each change, with its pointers,
boundary prices, fill counts and leaf count.

Clear book and the pool
-----------------------

Clear book sets the top word and the root word of the book to zero and
frees all of its blocks. The pool holds 1,024 blocks at reset. A book's
first leaf (rule 1) takes a block from the first of banks 0, 1, 2 and 3
that has one free. A split takes a block from a bank that holds none of
the book's leaves when one is free, so that the leaves of a book spread over the banks, and otherwise from
a bank other than the bank of the full leaf, so that both writes of the
split can go in one cycle. It takes one from the same bank only when no
other is free. Blocks freed by a packet are available to the next accepted
packet.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - module
     - function
     - planned cells
     - synthesized cells
   * - ``bookcache``
     - top level and unit wiring
     - 0
     - 9
   * - ``bookcache_ingress``
     - port register with skid entry, decode, series enable table (512
       flops)
     - 3,500
     - 2,178
   * - ``bookcache_tier_regs``
     - register tier of ``TIER_ENTRIES`` entries (tag, valid, top word,
       root word, two dirty bits), hit vector, victim choice, write-back
     - 14,000
     - 14,550
   * - ``bookcache_sort``
     - compare and insert-shift network of the top word, demote and refill
       slots
     - 4,500
     - 1,616
   * - ``bookcache_top_store``
     - four top banks and four root banks, read and write-back
       arbitration, init sweep
     - 4,000
     - 190
   * - ``bookcache_scheduler``
     - per-book order of refills, demotes and splits, leaf bank
       arbitration, write registers W0 and W1
     - 6,000
     - 9,181
   * - ``bookcache_chain``
     - chain engine, two instances in the scheduler, each with its own
       write register (cells of both)
     - none
     - 10,078
   * - ``bookcache_leaf``
     - leaf network (insert, modify, delete, take best, split, pass) and
       four leaf banks
     - 11,000
     - 6,110
   * - ``bookcache_free_map``
     - 1,024-bit free-block bitmap, registered candidate per bank, free
     - 5,500
     - 6,896
   * - ``bookcache_egress``
     - event register at the east edge
     - 1,500
     - 582
   * - wrappers
     - ``bookcache_sram_256x128``, ``bookcache_sram_256x256``,
       ``bookcache_clock_gate``, ``bookcache_reset_sync``
     - 1,000
     - 86
   * - total
     -
     - 51,000
     - 51,476

The planned cells are the plan's estimates, made before the chain
engines. The synthesized cells are those of ``make synth`` at 8 entries
(hierarchical statistics, macros left out), 51,476 cells of 6,236.6 um²
with 6,057 flops and 69 clock gates. The two engines hold 10,078 cells,
1,198.5 um² and 876 flops.

The parameter ``TIER_ENTRIES`` on ``bookcache`` sets the number of
register-tier entries, 4 to 12, and its default is 8. One entry costs
about 1,400 synthesized cells and 200 um². No case needs more than 8
entries (BookCache design review, finding A8). With the engines, 12
entries give 57,661 cells, and a trial placement at 12 read 53.5% of the
base core and 58.8% of the reduced core, outside the bands of section
Floorplan. ``bookcache`` has no other parameter. The throughput targets
are figures of the default of 8 entries.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 20 24 30

   * - instances
     - macro
     - use
     - mapping
   * - ``u_top_bank0`` to ``u_top_bank3``
     - ``fakeram_256x128``
     - top words, one per book
     - bank ``book[1:0]``, address ``book[9:2]``
   * - ``u_root_bank0`` to ``u_root_bank3``
     - ``fakeram_256x128``
     - root words, one per book
     - as the top banks
   * - ``u_leaf_bank0`` to ``u_leaf_bank3``
     - ``fakeram7_256x256``
     - 1,024 leaf blocks
     - bank ``block[1:0]``, address ``block[9:2]``

Each macro sits behind ``bookcache_sram_256x128`` or
``bookcache_sram_256x256``. The macros are single-ported with the pins
``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``. A cycle
with ``ce_in`` high reads when ``we_in`` is low and writes when it is high.
Read data is registered and is valid only in the cycle after the read.
Each bank has a write data bus of its own, so that one cycle can write
all banks that are not being read.

The kit's Liberty gives 0.218 ns from the clock to ``rd_out`` and 50 ps of
setup and hold on the inputs, in a typical view only. With the 10% derate
for a typical-only view, read data settles about 0.24 ns after the edge.
The hold of the macro inputs is met at FF with delay placed next to each
bank. The delay is placed during placement, while the clocks are still
ideal (flow/macro_hold.tcl): each input gets ``BUFx2_ASAP7_75t_R`` cells
beside its pin until its hold slack at FF reaches 30 ps. The 30 ps cover
the tree's skew between a macro and the registers that launch into it, so
that later hold repair, which works on estimates, has little left to do
at the macros. An input whose setup slack at SS falls below 60 ps gets no
further buffer, and at most six are placed on one input. Timing figures that involve the macros are estimates for this
reason.

Simulation uses the project's own behavioural models of
``fakeram_256x128`` and ``fakeram7_256x256``, with the same ports, because
the kit's model ORs a write into the stored word. In these models a write
replaces the word, and ``rd_out`` becomes unknown after a cycle without a
read.

Pipeline
========

Stages
------

Edges are counted from the edge at which a packet transfers on the update
port, which is edge 0. A packet is in a stage during the cycle in which
that stage's work is done, and leaves the stage at the edge that loads the
stage's register.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - stage
     - loaded at edge
     - work before the edge
   * - ingress
     - 0
     - transfer into the ingress register. A skid entry behind it lets
       ``upd_ready`` come from a flop
   * - lookup
     - 1
     - decode, enable check, tag compare against all entries (hit vector
       registered), victim choice, top and root bank reads on a miss. The
       victim takes the packet's tag and its valid bit at the edge at which
       the packet leaves lookup, so the next packet on the book hits it. A
       miss held in lookup writes no tag
   * - sort
     - 2
     - source select (entry or bank data), four price compares,
       insert-shift or delete-shift, entry top word written. Target leaf
       from the root word. Leaf read issued for a refill, demote or deep
       access
   * - deep
     - 3
     - leaf network on the leaf read data, refill of slot 3, demote into
       leaf 0, root word and slot 3 written into the entry, leaf writes
       placed in W0 and W1, chains, event formed
   * - egress
     - 4
     - event registered next to the east pins, ``evt_valid`` high

The event of a packet transferred at edge 0 is on the pins after edge 4 and
is first sampled at edge 5, so the latency is 5 edges without contention.
The requirement allows 7 cycles. All packets pass all stages in order,
rejected and configuration packets included, so events stay in order
without a reorder buffer. Only level updates on enabled series and clear
book use a register-tier entry. The top word and flags travel with the
packet from sort to egress, because the entry may already hold the next
packet's result when the event is formed.

Same-book forwarding
--------------------

A packet that hits in lookup reads its entry in sort as the previous packet
left it at the end of the last cycle, so no other bypass exists. The
same-book loop runs from the entry register through a one-hot
``TIER_ENTRIES``-to-1 mux, whose select is registered at lookup, the four
price compares and the shift select, back into the entry register. On a
miss, sort takes its input from the bank read data, and the first cycle of
a packet in sort loads the entry with that data, so that a packet held in
sort does not lose it.

Leaf reads and writes
---------------------

A packet in sort that needs a leaf reads it in every cycle that it spends
in sort, and deep uses the data of the read made in the cycle in which the
packet left sort, as lookup does for a miss. Sort's hold therefore never
reaches the macro enables. Leaf writes leave deep through two write
registers, W0 and W1. A write always has priority over a read of the same
bank. When the read of a packet leaving sort meets a pending write to its
bank, the packet moves into deep without data, and deep issues the read
again once no write is pending in that bank and no engine reads it. After
a split into one bank this takes two cycles. With engines working in the
same bank it takes longer, up to four cycles when both engines read and
write there, and the wait stays bounded because deep starts no chain
while it holds. A read therefore never returns stale data, and the write
registers need no forwarding path. The decision to retry depends only on
registered state, which keeps the leaf pointer out of the same-book loop.

Only a split loads W0 and W1 at one edge, with the full leaf's word in W0
and the new leaf's in W1. W0 drains in the cycle after it is loaded, and
W1 too unless W0 writes the same bank, in which case W1 drains one cycle
later. Deep does not step while W1 waits, so a write never passes an older
one in its bank.

Each leaf bank has one port, which is granted in every cycle in the
following order.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - order
     - request
     - condition
   * - 1
     - write from W0, then W1
     - W0 is never refused. W1 waits while W0 writes the same bank
   * - 2
     - write from engine 0, then engine 1
     - neither W0 nor W1 writes the bank. Engine 1 also waits while engine
       0 writes the bank
   * - 3
     - read of engine 0, then engine 1
     - no write pending in the bank, and engine 1 only when engine 0 does
       not read the bank
   * - 4
     - deep's repeated read
     - no write pending in the bank and no engine read of the bank
   * - 5
     - read of the packet leaving sort
     - no write pending in the bank, no engine read of the bank and no
       repeated read by deep

A pending write is a loaded write register, W0, W1 or either engine's,
whether or not it writes in this cycle. The engines read ahead of deep and
sort because a packet held in sort reads its leaf in every cycle, and that
packet may be waiting for a chain to end. Deep's repeated read waits only
for writes and engine reads, which end because deep starts no chain while
it holds.

Chains
------

Deep decides a chain after the target leaf has been read, so a price found
present there does not start one. Deep makes the first step itself: it
places the target leaf's write in W0, sends the event and hands the rest of
the chain to a free chain engine at the same edge. The engine is chosen
from the engines' ``busy`` bits in the cycle of deep's step, engine 0 when
both are free. The same choice sends the engine's first read in that
cycle, so the engine that issued the first read is the one that takes the
chain. Deep then takes the next packet. The top word is final after sort,
and the flags are known once the target leaf has been read (a duplicate
never chains, and a discard is decided from the fill counts, the leaf
count and the free candidates), so a chained packet keeps the latency of 5
edges.

Two chain engines (``bookcache_chain``) run beside deep, each on one
chain at a time. Each holds the following state.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - register
     - bits
     - content
   * - ``busy``
     - 1
     - a chain is running, from the hand-over to the root write
   * - ``ending``
     - 1
     - every hop is made, and the root word waits for the entry write bus
   * - ``entry``
     - ``TIER_ENTRIES``
     - register-tier entry of the book, one-hot
   * - ``root``
     - 123
     - root word of the book, brought up to date at each hop
   * - ``index``
     - 2
     - leaf of the next hop
   * - ``backward``
     - 1
     - direction (rule 5 of the deep insert)
   * - ``carry``
     - 32
     - the level passed from the previous leaf
   * - ``hops``
     - 2
     - hops made, 3 at most, for an assertion only, so synthesis removes
       it
   * - ``arriving``, ``arriving_bank``
     - 3
     - read data of the leaf arrives in this cycle, and from which bank
   * - ``write_valid``, ``write_block``, ``write_word``
     - 267
     - the engine's own write register

A carried level is better than every level of the next leaf and worse than
every level of the leaf before it, so an engine places it at the front
(forward) or after the last level (backward) without a compare. A full leaf
passes its worst level forward or its best level backward. A forward chain
ends at the first leaf with room (rule 4) or at the last leaf, which drops
its worst level when it is full (rule 6). A backward chain ends at the
first leaf with room (rule 5). The engine holds 440 flops at 8 entries. A hop is made in
the cycle in which the leaf's read data arrives, and loads the engine's
write register. The engine reads each leaf one hop ahead, in the cycle of
the hop before it, because whether the chain goes on depends only on the
fill counts in its root word. Its first read is issued in the cycle of
deep's step on a packet that may chain, and that read is unused when the
price turns out to be present. With the book's leaves in banks without
pending writes, a chain of three hops takes three cycles after deep's step,
and one more for the root write.

A hop needs its write register empty or draining in that cycle. Data that
arrives while the register still holds an undrained write is dropped, and
the leaf is read again, which is safe because no other request writes the
book's blocks during the chain. A read that meets a pending write in its
bank waits, as any leaf read does.

After the last hop the engine writes its root word into the entry's root
over the bus of deep's entry write, in the first cycle in which deep does
not write an entry, engine 0 first. Deep writes an entry (``deep_write``)
only in the cycle at the end of which its packet leaves deep. A packet
that holds in deep, for an engine or for any other reason, writes nothing,
so the engines' wait ends at the latest when deep holds or is empty. The
strobe and the grant come from registered state alone (section Timing of
the critical paths). The write comes from the engine's registered root
word, so no path runs from the leaf read data into the entry through an
engine. The entry's root word has a clock gate of its own for this write,
and the write sets the entry's root dirty bit, so a later eviction writes
the chain's root back. The top word is not written, because sort wrote it before
the chain began. The entry counts as held while its engine is busy, so it
is neither written back nor taken as a victim.

No packet meets a book in an intermediate state. Sort holds every packet
on a chaining book, whatever it touches, while its engine is busy. Only the
chaining book owns the blocks that a chain reads and writes, and a chain
neither allocates nor frees a block, so packets on other books see no part
of it. The engine's last write may still be pending when the hold ends, and
the next read of that bank waits for it like any read. Deep steps on other
books go on beside the chains. A packet that may chain waits in deep while
both engines are busy. This is an insert into a full target leaf that
cannot split, unless the leaf is the last one and no earlier leaf has room
(rules 4, 5 and 6 with i < n-1), so a packet that may chain but finds its
price present waits as well. Deep chooses between split, chain and discard
in the cycle in which the packet steps, after any wait for an engine.

A clear book frees one block a cycle, and only once every write register,
W0, W1 and the engines' own, is empty, so that no pending write lands in a
block given to another book.
Its acknowledgement leaves at the first cycle in deep, and deep takes no
new packet until the last block is freed.

Write-back and victims
----------------------

Each entry has a dirty bit for its top word and one for its root word. One
entry a cycle is written back, top and root words to their banks as their
dirty bits require, over a write bus shared by the eight banks. An entry is
written back only in a cycle in which no packet in lookup, sort or deep
holds it and lookup reads neither of its two banks. After a write-back the
entry stays valid and is clean.

A miss in lookup takes as victim an entry that is clean and not held by a
packet in sort or deep. Which of several such entries is taken does not
affect the outcome. When none exists, lookup holds the miss and reads no
bank until one does. While a victim exists, the miss reads its top and
root banks in every cycle that it spends in lookup, also while a later
stage holds it, and the data of the last read, in the cycle it leaves, is
used. A read wins over a write-back to the same bank. A miss that reads
while held waits only for a later stage, never for a write-back, so the
reads cannot starve the write-backs that would free a victim.

Allocation
----------

The free map keeps a registered candidate for each leaf bank, the first
free block of that bank. A split takes the candidate of a bank that holds
none of the book's leaves, searching from the bank after the full leaf's.
When every bank with a candidate holds a leaf of the book, it takes the
candidate of another bank than the full leaf's, in the same order, and its
own bank's candidate only when no other is free. The banks held are read
from the pointers and the leaf count of the root word in deep's register. A
book's first leaf searches the banks from bank 0.

The candidates show a change of the free map one cycle late. Deep
therefore holds for one cycle, after a cycle in which a block was
allocated or freed, every insert whose rule depends on the pool: an insert
into a book without leaves (n = 0) and an insert into a full target leaf
with n < 4. The hold applies whatever the candidates show, because a free
in the previous cycle can turn a chain or a discard into a split. Split,
chain or discard is decided only in the cycle in which the packet steps,
so an allocation sees all earlier frees and outcomes follow acceptance
order.

Configuration in the pipeline
-----------------------------

Set enables updates the enable table at the edge at which the packet
leaves lookup, so the next packet's enable check sees it. Clear book zeroes
the entry's top and root words in sort and frees the blocks in deep.

Stalls
------

The pipeline holds a packet in these cases only.

* The ingress register and the skid entry are full. ``upd_ready`` is then
  low.
* Lookup holds a miss until a victim exists.
* Sort holds while the packet in deep is on the same book and touches the
  deep tier (refill, demote, deep access or clear). A deep access is a
  packet whose price is absent from a full top word and worse than slot 3,
  on a book with leaves, or an add of such a price. On a book without
  leaves such a modify or delete is top word only.
* Deep holds when its leaf read met a pending write or an engine's read as
  the packet left sort, and issues the read again once no write register
  holds a write to that bank and no engine reads it.
* Sort holds while a chain engine is busy on the same book, until its
  root word is written into the entry.
* A packet that may chain waits in deep while both chain engines are busy.
* Deep holds a clear book until every write register, the engines'
  included, is empty, and takes no new packet during its frees.
* Deep holds while a write register that it needs is occupied.
* Deep holds an insert whose rule depends on the pool for one cycle after
  a change of the free map.
* A stage holds while the stage ahead of it holds. Egress never holds.

Throughput
----------

With books spread over the four banks, one packet is accepted every cycle.
The mix targets are for books spread over the four banks, as the spread
target. Write-backs run whenever an entry is dirty, not held and its banks
are not being read, so after an idle time of twice ``TIER_ENTRIES`` cycles
after the last transfer every entry is clean. A burst of ``TIER_ENTRIES``
misses on distinct books of one bank then runs without a hold, each at
the latency of 5 edges, and only the next miss waits for a victim. The top
and root banks are read only for a packet in lookup, never from the idle
update port, so a dirty entry is not kept from its write-back while no
packet arrives.

On a book of four leaves with leaves 0 to 2 full and the pool empty, a
demote into leaf 0 is a forward chain of three hops. It ends in leaf 3 when
that leaf has room (rule 4), and drops leaf 3's worst level when the book
holds 36 levels (rule 6). On a book with room in leaf 0 only, an add below
the last level is a backward chain of three hops (rule 5), while on a
36-level book it drops a level in the last leaf without a hop. With 20% of
the packets making such chains (``+test=spread,chain_mix``), about one
packet in five starts a chain, and the chains run in the engines while deep
goes on. The cycles still lost come from reads that meet an engine's
pending write or read in their bank, and from packets that may chain while
both engines are busy. A book whose leaves share a bank makes its engine
wait one cycle for its own previous write at each hop in that bank, which
is why a split spreads a book's leaves over the banks.

Design decisions
----------------

The following decisions shape the pipeline. Each is listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - decision
     - reason
   * - Chains are decided in deep and run in two chain engines, each with
       its own write register, while packets on other books go on
     - The chain is decided after the target leaf has been read, so a
       duplicate does not start one. Holding every packet of the chaining
       book in sort means that no book is met half moved. On books held
       at 36 levels with an empty pool a chain follows about every five
       packets. Stopping the pipeline for each cost about 8.4 cycles, one
       engine that shared W0 with deep about 3.7, and two engines with
       write registers of their own about 1.1
   * - Two write registers between deep and the leaf banks, with writes
       ahead of reads, and a read that meets a pending write issued again
       from deep
     - Only deep places writes, one packet at a time, so two registers
       hold what a split owes. Writes first means that a read never sees
       stale data, so no forwarding from the registers is needed. Retrying
       from deep keeps the bank check off the same-book loop
   * - A registered allocation candidate per bank, and a one-cycle hold of
       an allocating packet after a change of the free map
     - A search of 1,024 bits does not fit into deep's cycle. The hold
       makes an allocation see all earlier frees, so the outcome does
       not depend on timing
   * - Write-back only when no packet in sort or deep is on the book, with
       separate dirty bits for top and root, and the entry valid and clean
       afterwards
     - An entry written back at the same edge as deep writes slot 3 and
       the root would be marked clean while holding new data, and a later
       eviction would lose it
   * - Victims only among clean entries not held by sort or deep. A miss
       without a victim reads no bank. A miss with a victim reads in every
       cycle it spends in lookup
     - A miss that kept reading its bank while waiting for a victim would
       starve the write-backs that must clean one, and the block would
       deadlock. Reading while held by a later stage keeps the stall chain
       off the macro enables
   * - One write-back a cycle over a bus shared by the eight banks
     - One write-back a cycle keeps up with one miss a cycle on the spread
       stream, and a bus per bank would cost several thousand mux cells
   * - Sort holds for same-book deep work, reads its leaf in every cycle
       it spends in sort, and loads the entry with bank data in its first
       cycle
     - Macro read data is valid only in the cycle after the read, so deep
       takes the data of the read made as the packet leaves. Reading in
       every cycle keeps sort's hold off the macro enables
   * - Set enables acts as the packet leaves lookup, clear book in sort
       (top and root) and deep (frees)
     - Configuration then takes effect in acceptance order, with no drain
       of the pipeline

Timing of the critical paths
----------------------------

The same-book loop must close in one cycle at the slow corner with scan
flops, clock gates, derates and uncertainty included, using SLVT cells for
at most a quarter of the block. After the 35 ps of setup uncertainty, the
1.25 ns period leaves 1.215 ns, or about 1.16 ns of nominal delay under the
5% late derate, for clock-to-output, the mux, four 16-bit compares, the
shift select and setup. The launching registers and the entry behind its
clock gate share only the root and trunk of the tree. The early and late
derates on the rest of the two clock paths, about 300 ps each, take about
30 ps more, so the loop has about 1.13 ns of nominal delay less the skew
between the two registers.

Deep's write into an entry starts at the leaf read data. The write
strobe (``deep_write``) does not depend on that data. It is decided from
deep's registered state, the conditions of deep's step, and reaches the
entries' clock-gate enables and dirty bits, the engines' grant of the
entry bus and the select between deep's root word and an engine's on that
bus. The entry's data select is decoded from deep's registered state,
because in run 14 the strobe fanned out to every bit of every entry
(about 3,000 loads) and set the worst setup paths.

The clock gates of W0, W1 and the free map groups are kept off the leaf
read data in the same way. A gate's clock pin is ahead of its registers on
the tree by the gate's own delay, so its enable has a shorter window than
their data. In run 28, with the enables decoded from the read data, W0's
gate had the worst setup slack of the block (+4.1 ps at SS) and the free
map's gates followed at +10.7 ps. The gate of W0 opens on every step of
deep, and the gate of W1 on every step that may split (an insert into a
full target leaf with n < 4 and a block free). A step that writes nothing
then loads a word into an empty write register, where it is never used,
because a write register's word is read only while the register is valid.
A free map group is clocked on every step that may take a block from it or
free one into it, and otherwise loads its own value. The data inputs of
these registers still follow the read data and keep the whole cycle.

A chain engine's hop runs from the leaf read data through the engine's
bank select and the fixed shift of the hop into its write register, which
is shorter than deep's path into W0 through the leaf network. At the
hand-over the engine loads the root word and the carried level from deep's
step, a path through the leaf network like deep's own write into the
entry. The engine's root word is written into the entry from its register.

Read data from a macro settles about 0.24 ns after the edge, which leaves
about 0.98 ns for the wire to the sort or leaf network, the network itself
and setup. Both paths are kept short by the floorplan, which places the
sort network and register tier between the top banks and the leaf network
between the leaf banks. Neither path can be pipelined further within the
latency bound, and the insertion cap leaves no room to skew the macro
clocks.

Margins at hand-off
-------------------

A metal-only fix after release must land without a new closure, so the
release keeps margins beyond the targets. These margins are the project's
own, not limits of sign-off, and are read on both outlines from the
release run.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - margin
     - value
     - read from
   * - setup at SS
     - at least +15 ps, with the Vt-swap stage making no setup repair
     - sign-off ``slack`` (setup, ``func``), and the Vt-swap stage's log
   * - hold at FF
     - at least +8 ps
     - sign-off ``slack`` (hold, both modes)
   * - clock skew at SS
     - at most 75 ps
     - own clock script (scripts/clock_tree.sh) on the extracted
       parasitics

The setup margin is about one gate delay at SS, so that a fix that adds a
gate on a path near the worst does not fail. The hold margin equals the
hold uncertainty. The skew margin keeps 5 ps under the limit for the new
wires of a fix on the clock's leaf nets.

Reset and configuration
=======================

``rst_n`` is asynchronous at the pin and active low. It passes a two-flop
synchronizer of plain flops in ``bookcache_reset_sync``, so both its
assertion and its release are synchronous to ``clk``. The synchronizer
output is ``port_reset``, which clears the ``upd_ready`` and ``evt_valid``
flops next to their pins. A further flop delays ``port_reset`` by one cycle
to give ``logic_reset``, which resets all other flops synchronously. No
flop has an asynchronous reset. All clock gates are enabled while
``logic_reset`` is asserted, so gated flops are reset too. The macros are
not reset.

With R the first edge at which ``rst_n`` is sampled low, the sequence is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - effect
   * - R
     - the first synchronizer flop takes the reset
   * - R+1
     - ``port_reset`` is asserted
   * - R+2
     - ``upd_ready`` and ``evt_valid`` are cleared, and ``logic_reset`` is
       asserted
   * - R+3
     - all other flops are reset

The minimum assertion of ``rst_n`` is 4 cycles, meaning that ``rst_n`` must
be low at 4 consecutive rising edges. This covers the two synchronizer
flops, the ``logic_reset`` flop and the one edge at which the synchronous
resets act, so all flops have been reset by the last of the four edges.
Because the reset is synchronous, one edge of ``logic_reset`` clears the
whole pipeline and the handshake flops. No further edges are needed.
``logic_reset`` stays asserted for as many cycles as ``rst_n`` was sampled
low, so an assertion whose first edge falls inside the synchronizer's
setup window still gives at least three cycles of reset.

Because ``upd_ready`` falls at R+2, one edge before ``logic_reset`` acts,
``upd_ready`` is low at every edge at which the logic is in reset. A
packet transferred at R, R+1 or R+2 enters logic that is not yet in reset,
and is discarded with the other packets in flight. If ``upd_ready`` were
cleared by the same signal that resets the logic, it would still be high
at the first edge of the logic's reset and a transfer would be lost into
logic in reset. A reset in mid-traffic discards the packets in flight,
and no event is sent for them.

The release passes the same two synchronizer flops and the ``logic_reset``
flop. After ``logic_reset`` falls, an init sweep writes zero to all 256
words of the eight top and root banks at once, which takes 256 cycles.
``upd_ready`` stays low until the sweep ends. After reset the
register-tier entries are invalid and all 1,024 blocks are free. All
series are disabled, so level updates are rejected until a set-enables
packet enables their series.

Clocks, modes and test
======================

The block has one clock, ``clk``, and one clock domain. There are no
asynchronous clocks, and ``rst_n`` is the only asynchronous input.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - mode
     - ``clk`` period
     - case analysis
   * - ``func``
     - 1.25 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - ``rst_n`` = 1, ``scan_en`` free at its 4 ns budget

Both modes use a clock uncertainty of 35 ps for setup and 8 ps for hold.
Derates of 5% apply, early and late, to cells and nets, and of 10% to the
macros, which have only a typical view. Setup and hold are signed off at
SS (0.63 V, 100 C) and hold also at FF. The wire from ``rst_n`` to the
synchronizer is bounded to one period and has no hold check.

Scan is full. Each flop is on one of eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, balanced to within one flop. Flops are swapped for
``SDFH`` cells after synthesis and stitched in order of location by the
project's own script, because the stock scan insertion does not work on
ASAP7. Each chain takes one of eight strips of equal flop count, west to
east. ``SDFHx1`` has only an inverted output, so a chain may invert. In
the RTL, ``scan_out`` is tied to zero. At 8 entries synthesis gives 6,057
flops. The three of the reset synchronizer are left out of scan, so the
6,054 scan flops give six chains of 757 flops and two of 756, as delivered.

Once the clock tree is built, each chain keeps its flops and ports but is
reordered from the latest clock arrival to the earliest, in steps of
15 ps, so that no shift path launches much earlier than it captures. Each
``scan_in`` port then drives its first flop through a buffer of its own,
and each ``scan_out`` port is driven from its last flop through a buffer
of its own. The path from the old last flop to the port is never reused,
since its buffers may also feed logic (run 12). A hop longer than 50 um
gets a ``BUFx4_ASAP7_75t_R`` beside its launching flop, because run 14's
unbuffered 100 um hop read a slew of 0.333 ns against the 0.32 ns limit.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``bookcache_clock_gate``, instantiated in the RTL on each register-tier
entry (two, one of them for the root word alone), on each group of the
free map and of the enable table, and on the write registers, the
engines' included. When the clock tree is built, each gate is cloned for
every cluster of the tree that its registers reach (section Clock tree),
and the clones share the gate's enable and test enable. The test enable
of each gate is ``scan_en``, so all flops shift in shift mode.

Floorplan
=========

Core size
---------

The core is a rectangle whose width is 1.4 times its height, sized so that
cells and macros fill 50% of it. The macro area is

  8 x 16.72 um x 84 um + 4 x 33.25 um x 84 um = 11,236 um² + 11,172 um²
  = 22,408 um².

The plan estimated about 8,000 um² of cells, for a core of about 292 by
208 um. The core was sized on the first synthesis at 12 entries, before
the chain engines, which gave 5,108 um² of cells. Scan added
6,276 x 0.073 um² and placement about 13% more, about 6,300 um² in all,
so cells and macros came to about 28,700 um², and a core of
28,700 / 0.50 = 57,400 um² has a height of sqrt(57,400 / 1.4) = 202.5 um
and a width of 283.5 um. Rounded to the kit's rows (0.27 um) and sites
(0.054 um), the base core is 750 rows by 5,250 sites, 283.50 um by
202.50 um, or 57,409 um². The die adds 1.08 um on each side, so it
measures 285.66 um by 204.66 um, with its origin at the south-west
corner. The die is at its limit, so the core keeps this size.

At 8 entries with the engines, synthesis gives 6,236.6 um² of cells.
Scan adds 6,054 x 0.073 um² = 441.9 um², and with 13% for placement the
cells come to about 7,550 um². With the macros that is about 29,960 um²,
or an estimated 52.2% of the base core, inside the floorplan check's band
of 50% +- 2 points. Placed at 8 entries, the cells read 7,327 um² and
51.8% of the base core in release run 28, and 52.0% with the spare cells
in run 30.

Reduced outline
---------------

The north neighbour takes a strip along the north edge that raises the
utilization to 55%. That needs a core of 28,700 / 0.55 = 52,180 um², or a
height of 52,180 / 283.5 = 184.1 um. The reduced core is 682 rows, 184.14
um high, or 52,204 um², so the strip is 68 rows, or 18.36 um. The strip
was derived in this way for release 1.0, from the first synthesis, and has
not changed since. The die origin stays at the south-west corner, so
west, east and south pins keep their coordinates. Macros are placed below
the reduced north edge from the start, and both outlines share one macro
placement. The die of the reduced outline is 285.66 um by 186.30 um.
Sign-off holds both outlines to their die-area goals, at most 58,500 um²
for the base die (signoff/bookcache.limits.toml) and at most 53,219 um²
for the reduced die (signoff/bookcache_reduced.toml). The chain engines
came after the strip was derived. With them, 8 entries and the spare
cells, sign-off reads 52.7% utilization in the base outline and 58.0% in
the reduced outline in release run 32 (release run 28, without spares:
52.5% and 57.7%), above the 55% derived here, while both dies stay within
their goals. The floorplan check prints the reduced band as a listed
miss.

Macros
------

The macros stand in two rows of six. The south row is flush with the core's
south edge (y = 0 to 84 um in core coordinates), and the north row has its
top within one row of the reduced north edge. The gap of about 16 um
between the rows holds cells and the horizontal branches of the clock tree.
The pins of both macro types are on their west side in R0, so a column that
faces east is mirrored (MY). Each column faces a vertical channel, and
columns that turn their backs to each other abut.

The columns follow the data flow. The register tier and the sort network
sit in the middle channel, between the top banks, which they read and write
back every cycle. The root banks and the root-bank control lie to the west,
next to the ingress strip. The leaf banks and the leaf network lie to the
east, next to the egress strip, so that the deep stage's writes into the
tier entries cross the leaf A and top B columns and no root column. In the
order of run 14, with the root banks between the tier and the leaf
channels, these writes crossed four columns and the scheduler channel, and
they set the worst setup path of the block.

The macros leave 283.50 - 4 x 16.72 - 2 x 33.25 = 150.12 um of the width
for the two strips and three channels. It is shared in proportion to the
logic placed in each, in the ratio 4 : 4 : 24 : 16 : 3 from west to east,
and rounded down to whole sites. The register tier (about 19,000 cells
with scan) overflowed a tier channel of 52.97 um in both the order of
run 14 and the new order with the old shares, and the free map settles in
the north half of the tier channel. The root channel holds little beyond
the root-bank control, because the scheduler is drawn to the leaf network.

.. list-table::
   :header-rows: 1
   :widths: 22 12 24 24 18

   * - column, west to east
     - width (um)
     - south row
     - north row
     - contents or pin side
   * - ingress strip
     - 11.77
     -
     -
     - port registers of the update port, decode, enable table
   * - root A
     - 16.72
     - ``u_root_bank0`` (MY)
     - ``u_root_bank1`` (MY)
     - pins east
   * - root channel
     - 11.77
     -
     -
     - root-bank control
   * - root B
     - 16.72
     - ``u_root_bank2`` (R0)
     - ``u_root_bank3`` (R0)
     - pins west
   * - top A
     - 16.72
     - ``u_top_bank0`` (MY)
     - ``u_top_bank1`` (MY)
     - pins east
   * - tier channel
     - 70.63
     -
     -
     - register tier, sort network, top-store control, free map, clock
       trunk
   * - top B
     - 16.72
     - ``u_top_bank2`` (R0)
     - ``u_top_bank3`` (R0)
     - pins west
   * - leaf A
     - 33.25
     - ``u_leaf_bank0`` (MY)
     - ``u_leaf_bank1`` (MY)
     - pins east
   * - leaf channel
     - 47.09
     -
     -
     - leaf network, scheduler, write registers
   * - leaf B
     - 33.25
     - ``u_leaf_bank2`` (R0)
     - ``u_leaf_bank3`` (R0)
     - pins west
   * - egress strip
     - 8.86
     -
     -
     - event register next to the east pins

Each macro is moved off the row grid, toward its channel and up, before the
rows are cut, so that the detailed router can reach its pins. The pin stubs
(M4, 24 nm wide, on the macro's edge) must lie midway between two M5
tracks, 12 nm from each: where a track ran through the stubs, the router
reached the pins by vias that overlap the macro's obstruction and found no
path from some of them (runs 10 and 12). The middle of the stubs must lie
on an M4 track: the south row's stubs midway between two tracks and the
north row's 12 nm off left four nets into the macros unconnected after the
first pass (run 12). The moves are at most 44 nm east or west and 24 nm up
(a north row moves down instead when moving up would cross the reduced
north edge). The route stops before detailed routing when a stub breaks
either rule.

Rows end 4.32 um to the east and west of each macro and 1.08 um to its
north and south, so that the router can leave the pins. Cells up to
1.08 um from the pins left the detailed router no path out of 23 SRAM pins
(run 10). The top word and flags that travel with a packet cross the leaf
columns on M6, from register to register, on their way to the egress
strip.

Pins and layers
---------------

The update port is on the west edge and the event port on the east edge,
both on M4, spread evenly from 6 um above the die origin to 2 um under
four fifths of the reduced die edge, 0.8 x 186.30 = 149.04 um, where the
highest pin edge of run 06 lies at 147.05 um. They therefore lie in the
southern four fifths of their edges in both outlines. ``clk`` is on the
south edge under the tier channel, at the point nearest the middle of the
core that keeps 5 um from the banks, 140.4 um from the die origin, with
``rst_n`` 3 um to its west and ``scan_en`` 3 um to its east. The pins
``scan_in[i]`` and ``scan_out[i]`` lie side by side under the channels,
west to east in order of i, spread in proportion to the channels' shares.
South pins are on M5. The north edge has no signal pins. Signals are
routed on M1 to M7, and M8 and M9 carry only power.

Spare cells
-----------

The base layers carry spare cells, so that a functional fix after release
can be made in metal alone. Their count is 1% to 2% of the function's
cells, enough for one or two fixes of a few gates each. They stand in
clusters of 15 cells in one row, 7.128 um long, all LVT, since a metal-only
change cannot alter a cell's Vt.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - cell
     - count
     - use in a fix
   * - ``NAND2x1``
     - 2
     - gates, and an AND or OR with an inverter
   * - ``NOR2x1``
     - 2
     - gates, and a synchronous reset term (``logic_reset`` into D)
   * - ``INVx2``
     - 2
     - polarity, and the select of a mux
   * - ``BUFx2``
     - 1
     - drive and delay
   * - ``AOI22x1``, ``OAI21x1``
     - 1 each
     - compound terms
   * - ``AO22x1``
     - 1
     - a 2:1 mux, with an ``INVx2`` on the select
   * - ``XOR2x1``
     - 1
     - compare and parity
   * - ``SDFHx1``
     - 2
     - registers
   * - ``TIELOx1``
     - 2
     - tie-off of the other cells' inputs

Every input is tied low. One tie cell holds the NAND2, NOR2, INV and BUF
inputs and the flip-flops' D, SI and SE (17 inputs), and the other holds
the AOI22, OAI21, AO22 and XOR2 inputs (13 inputs). Outputs are left
open. A flip-flop's CLK is on the ungated clock: it joins the port's net
before the tree is built, and the tree builder hangs it on an ungated
cluster beside it. No register of the block has a reset pin, so a spare
register that needs reset takes ``logic_reset`` through a spare gate into
D, as the block's own registers do. SI and SE are tied low, so spare
registers are outside the scan chains. A fix that uses one either leaves
it out of scan, which is listed with the fix, or threads it into a chain
in metal, with SE on ``scan_en`` and the chain's order and inversion
updated in the scan shift simulation.

A fix cuts the tie wire of each input that it uses, routes the new signals
on M1 to M7 and connects the outputs. Cells, their places and the fill
stay as they are, which is what sign-off's ``frozen`` check holds with
``base_layers`` against the released layout.

The clusters are placed after global placement and before the clock tree
(flow/spares.tcl), while the function's cells can still move out of their
way. The register tier, the scheduler and the leaf logic take most fixes,
so every 20 um square that holds more than 150 cells of ``u_tier_regs``,
``u_scheduler`` or ``u_leaf`` gets a cluster at its centre. Elsewhere the
lattice is 40 um. Each lattice point takes the nearest free span of a row
within half its pitch, clear of taps and end caps, and no spare lies in
the 68 rows that the reduced outline gives up. The clusters are fixed.
Gates, tie cells and tie nets are marked do-not-touch, so that resizing
and every repair leave them alone. The flip-flops are not marked, because
the tree builder moves their clock pins, but they are fixed and lie on no
timed path. They keep their places in the reduced outline, whose ECO moves
only the cells of the strip and the cells that its touch-up adds or
resizes.

Release run 32 placed 52 clusters, 35 of them in the late-fix squares:
676 spare cells and 104 tie cells, or 100.1 um². The spare cells are
1.24% of the 54,381 function cells of the placed design, taps aside (CI
at commit 14336e2), and 1.15% of the 58,771 of the routed layout (run
32). Spare cells count
in both utilizations. Sign-off's ``structure``,
``equiv`` and ``crossings`` checks pass with the spares unlisted, since
their outputs drive nothing. The floorplan check holds the spares' share,
their fixed places below the strip, their ties, and their absence from the
chains.

Clock tree
==========

A single tree is rooted at the ``clk`` pin in the south edge. The 12
macro clock pins are sinks of the same tree and are balanced with the
registers, with no offset. The insertion delay must be at most 350 ps and
the skew at most 80 ps over all sinks, macros included, to match the
decoder and trigger blocks.

Structure
---------

Every sink sits exactly six cells below the pin. The levels are built by
flow/pre_cts.tcl from the placed database, and the tree builder is given
only the root net, which it leaves alone because it is already buffered.
The counts in the table are those of run 15c.

.. list-table::
   :header-rows: 1
   :widths: 16 26 42 16

   * - level
     - cell
     - place
     - count
   * - root
     - ``BUFx24_ASAP7_75t_SL``
     - two rows above the ``clk`` pin
     - 1
   * - centre
     - ``BUFx24_ASAP7_75t_SL``
     - end of the trunk, in the gap between the macro rows, above the pin
     - 1
   * - column
     - SLVT ``BUF``
     - on the spine (the middle of the gap), over each channel at least
       10 um wide
     - 4
   * - branch
     - SLVT ``BUF``
     - middle of its taps, at most 6 taps within 90 um
     - 21
   * - tap
     - SLVT ``BUF``
     - middle of its drivers, at most 12 drivers within 60 um
     - 65
   * - cluster driver
     - clock gate or SLVT ``BUF``
     - middle of its cluster, at most 24 sinks within 40 um of half
       perimeter
     - 497

Channels and the spine are found from the macros' outlines in the
database, so the tree follows any order of the macro columns. Sinks go to
the column of the nearest channel. The narrow ingress and egress strips
and the logic in the gap under the macro columns are therefore served from
the tier and leaf channels. The trunk (root to centre) and the spine
(centre and column nets) carry a non-default rule of twice the width and
spacing on M6 and M7.

Clock gates stand at cluster level. The registers of each gate are split
into clusters like the ungated ones, and each cluster gets its own copy of
the gate, an ``ICG`` whose ``ENA`` and ``SE`` are joined to those of the
original. The original takes the first cluster. The sign-off command's
equivalence check proves clock gates as enables, by its own description,
and so takes clones as the same function. The 63 gates of the RTL became
421 in run 15c. Each SRAM clock pin gets a buffer of its own beside the
pin, at cluster level.

The two stages of the reset synchronizer are found from ``rst_n``. A stage
more than 10 um from the pin is moved next to it before the tree is
built, so that it joins the cluster at the pin.

Balancing
---------

The channels do not allow wires of equal length: the middle column stands
next to the centre, and taps lie 10 to 90 um from their branch. After the
tree is placed, flow/cts.tcl trims each level in turn, from the columns
to the cluster drivers. Each cell whose sinks arrive early moves down a
ladder of sizes, and each late cell moves up, one step for each 8 ps away
from the upper quartile of its level, for five rounds. The ladders hold
SLVT cells only, so that the trimmed delays track from SS to FF, and the
slowest step for cluster drivers is an LVT ``BUFx2`` or ``ICGx2``. Note
that ``replace_cell`` drops the estimated parasitics of the nets at the
cell, so the trim swaps masters in the database and estimates again after
each round.

Stage budget
------------

The farthest registers are about 90 um up the trunk and 90 um along the
spine from the pin, then up to 90 um from a column to a tap. A stage of
the tree, cell and wire, takes 27 to 45 ps at SS with clock wires
estimated as M5. The arrivals of the tree on run 14's placed database,
with the SDC's derates, are:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - input (ps)
     - output (ps)
   * - root
     - 10.7
     - 37.8
   * - centre
     - 53.4
     - 87.8
   * - column
     - 90.3 to 102.3
     - 135.2 to 141.0
   * - branch
     - 138.2 to 152.8
     - 165.6 to 186.8
   * - tap
     - 167.4 to 195.1
     - 202.0 to 228.7
   * - cluster driver
     - 202.3 to 234.3
     - 240.1 to 271.5

Six stages of about 42 ps and the trunk's 16 ps of wire come to about
265 ps nominal and 278 ps derated, which leaves 72 ps of the 350 ps for
routing. The derates alone add about 10% of the insertion to the skew,
27 ps at 265 ps, so the nominal spread must stay within 53 ps. The trimmed
tree spreads 46 ps.

Clock nets are routed on M4 to M7. Before routing their wires are estimated
as M5.

The clock check (``scripts/clock_tree.sh``) times every register and macro
clock pin at SS and at FF with the SDC's 5% derates. Insertion is the
latest late arrival, and skew is the latest late arrival less the earliest
early arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree on run 14's placed database
     - SS (ps)
     - FF (ps)
   * - insertion, skew (M5 estimate)
     - 277.9, 70.5
     - 189.2, 57.4
   * - insertion, skew (estimate calibrated on run 14's extraction)
     - 318.5, 103.5
     - 229.3, 88.6

The calibrated estimate gives clock wires twice the resistance of M5, and
under it the skew misses the limit at both corners. Routed and
extracted, the release tree reads 286.2 ps of insertion and 70.9 ps of
skew at SS, and 191.1 ps and 50.5 ps at FF (own clock check, run 32).

Fanout limit
============

The constraints limit every net to 32 loads. The resizer meets the limit
wherever it repairs design rules: in timing-driven global placement and
the repair after it, after global routing, and in the repair round and the
touch-up. Sign-off holds every net of the final layout to the same limit,
clock nets included.

The resizer splits a net over the limit by place. It halves the box around
the loads across its longer side until no part holds more than 32 loads.
From the smallest parts up, each group of up to 32 loads gets a buffer of
the lowest drive at the group's load nearest the driver, and the buffer's
own net is then repaired for slew and capacitance. A remainder of fewer
than 16 loads passes up to the enclosing part, and the groups' buffers
become loads of the next level until the driver itself meets the limit.

The widest nets of the register tier set the scale. Each entry select
(``sort_entry``) drives 251 word-bit muxes, the 128 bits of the top word
and the 123 of the root word, and one shared term of the root-word input
drives 984 gates, 123 in each of the eight entries. Without a limit,
placement buffered that term with one driver for up to 136 loads (run 28).

The placement estimate of the far load's slew parts from the extraction as
a net widens. Against run 14's extraction, for the 1,000 signal nets of
largest wire delay:

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - loads
     - nets
     - extracted over estimated slew, median (largest)
     - slowest extracted slew
   * - 1 to 16
     - 559
     - 1.03 (1.87)
     - 332.7 ps
   * - 17 to 32
     - 236
     - 1.21 (1.93)
     - 270.2 ps
   * - 33 to 64
     - 167
     - 1.22 (2.11)
     - 273.5 ps
   * - 65 to 96
     - 35
     - 1.40 (2.04)
     - 255.0 ps
   * - over 96
     - 3
     - 1.91 (3.98)
     - 283.0 ps

The estimate holds its ratio up to 64 loads and loses it beyond. The nets
on which runs 26 and 27 found the estimate and the extraction apart had
118 to 125 and 66 loads. The limit is set at about half the smallest of
them. It stays above the clock tree's sizes (24 sinks on a cluster driver,
12 drivers on a tap, 6 taps on a branch), so the tree is built as before
and its nets meet the limit. No clock net of run 28's final layout had
more than 24 loads.

The repair round's split of slow nets (``split_slow_nets`` in
flow/eco_steps.tcl) still takes a net of more than 24 loads whose
extracted slew at a load passes 288 ps, 90% of the libraries' 320 ps.
Under the limit only nets of 25 to 32 loads can qualify. On run 28's
routed layout the slowest of them read 246.1 ps.

Repair after routing
====================

Global-route parasitics read setup 60 ps better than the extracted
layout (run 12). The flow therefore ends with a repair round on the
routed database (flow/eco.tcl). The layout is extracted with the kit's
rules. Every signal wire is then removed and the nets are routed globally
afresh, since the resizer rebuffers along global routes and reports each
cell it swaps to the global router (without global routes in the session
the first swap crashed, run 13). The extracted parasitics stand for every
net that repair leaves alone; the nets it changes are estimated from
placement. Each clock gate or buffer of the tree that drives an edge
slower than 50 ps is resized one step up its ladder, for at most three
rounds, so that no cell is added behind the balanced tree. A skew round
(flow/clock_skew.tcl) then times every register and macro clock pin at SS
and at FF on the extracted parasitics, with the clock check's measure.
While a corner's skew is over 72 ps, 8 ps under the limit for the new
routes of the resized drivers, each sink whose late arrival is past the
earliest early arrival plus 72 ps has one stage of its path sized up one
step: its driver, or the nearest driver up the tree of an edge slower
than 50 ps, since a sink's own driver behind a slow edge gains little.
There are at most four rounds, and a round that does not lower the skew
is undone. Slews are repaired with a 10% margin, then
setup to a 30 ps margin and hold to an 8 ps margin, with at most 2% of
the cells in hold buffers. Only new and resized cells move. Every net
whose pins and cells stayed in place gets its guides from the routed
database back, and the others take new global routes, before every
signal net is routed in detail again. With fresh global routes for every
net, run 13's layout read +10.7 ps after repair (estimated) and -69 ps
once routed and extracted.

The repair round repairs the nets it changes on the placement estimate. A
touch-up stage (flow/touchup.tcl) therefore works in rounds on extracted
routes. Each round extracts its input afresh and times it without setup
from scan_en, which sign-off times only in shift mode, at 10 ns. The first
round repairs slews and loads with the same 10% margin, setup to 10 ps by
sizing and swaps, and hold to 10 ps. Only new and resized cells move. The
nets whose pins changed take new global routes. Every net on a cell within
2 um of a changed cell (clock nets aside) loses its wire and is routed in
detail again inside its old guides, and every other net keeps its wire and
its guides. A try that the detailed router stops on a pin without access
point (DRT-1231) is made again with that pin's net routed again too. A
later round that reads no slew, load, setup or hold miss ends the
touch-up. One that reads a miss repairs it to the first round's margins
and routes again, for three rounds at most. In the release run of commit
3ab4c2d the clock rounds had sized up clock gates on a 47-load scan-enable
net, whose routes then read 0.3456 ns of slew at SS; the touch-up buffered
it with four cells.

The nets beside a changed cell keep their old guides because global
routing in the touch-up's session sees only the nets without wires. With
an empty grid it put them on the lowest layers, where M2 and M3 have three
to four times the resistance of M6 and M7. In run 20 three changed cells
brought 602 nets into the reroute. The 493 whose wires changed kept about
the same length and via count but lost 1,230 of their 3,370 um on M6 and
M7, and setup went from +9.5 ps to -16.1 ps. The old guides hold the
layers that global routing of the whole block gave them, and on run 20's
repair round the same three changes then read +10.8 ps.

A last stage (flow/vt_swap.tcl) reads the touch-up's routes, extracted
afresh. While setup reads under 3 ps, the worst path's combinational cells
go from L or R to SL, one path at a time, with hold kept at 8 ps or at its
present slack if that is lower. While hold reads under 8 ps, the worst
hold path's combinational cells go one Vt slower (SL to L, L to R), with
setup kept at 3 ps or at its present slack if that is lower. The kit's Vt
flavours of a cell share its outline and pins, so nothing is placed or
routed again. A hold path from a scan flop's QN straight to the next SI
has no cell to swap.

The reduced outline's ECO reroutes the nets that crossed the strip and
those of the cells moved out of it, which changes their delay. Its routes
are extracted and go through the same touch-up rounds and Vt swaps before
its final stage.

Power
=====

Standard cells take their supply from rails on M1 and M2 along each row.
Straps on M5 (5.4 um pitch), M6 (10.8 um) and M7 (21.6 um) join the rails
to a mesh of horizontal M8 and vertical M9 straps, 2.0 um wide, with VDD
and VSS alternating so that each rail has a strap every 10.8 um on each
layer. At a 21.6 um pitch (run 13) the drop was 3.65%, of which M8 and M9
took about 2.1 points, so the pitch was halved and the straps were later
widened to the kit's maximum width of 2.0 um. The M5 straps cross the
macros and take their M4 supply pins. The M9 straps are the block's supply
pins.

VSS is the worse rail. Its bumps stand 25 um east and north of the VDD
bumps, so the first column of VSS bumps is at x = 51 um, 20 to 37 um east
of u_root_bank0 and u_root_bank1, and the south macro row has one row of
VSS bumps over it (y = 51 um) against two of VDD (y = 26 and 76 um). The
five VSS columns feed 7 M9 straps against 9 for the six VDD columns, and
the fourth VSS row is cut short by the north edge, so VSS is fed at 434
points against 612 for VDD. The worst VSS point is u_root_bank0, and the
current of the south-west corner reaches its bumps along M8.

The reduced outline keeps three rows of VSS bumps against the base's four,
since the fourth row falls in the neighbour's strip. It keeps the base's
straps and pins, cut back at its north edge. Measured on copies of run
20's final databases with the supply grid built again, the 2.0 um straps
give the following drops against the 1.6 um straps of the base. Run 25,
the first full run with the 2.0 um straps, reads the same 2.59% and 2.63%
on VSS (1.40% and 1.51% on VDD).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outline
     - VSS drop
     - VDD drop
   * - base, 1.6 um straps (run 20)
     - 2.98%
     - 1.64%
   * - base, 2.0 um straps
     - 2.59%
     - 1.40%
   * - reduced, straps widened after the cut (run 20)
     - 2.72%
     - 1.56%
   * - reduced, 2.0 um straps
     - 2.63%
     - 1.53%

Static IR drop must be at most 3% of the supply on each rail at SS, which
is 18.9 mV at 0.63 V. The drop is computed with 4 mW for each
``fakeram_256x128`` and 7 mW for each ``fakeram7_256x256``. Each rail is
fed at the chip's bumps, taken as 50 um apart on each rail with a 16 um
square footprint, and not along the whole strap. A bump feeds every M9
strap of its rail whose centre lies under it (the nearest one if none
does), over its 16 um length (scripts/bump_sources.tcl, ``make bumps``). A
grid of 50 um puts 24 VDD bump sites on either outline, and 20 VSS sites on
the base (the last row cut short) and 15 on the reduced outline. The
macros alone draw 8 x 4 mW + 4 x 7 mW = 60 mW, or about 95 mA, which is
about 4 mA for each bump site before the cells' own share. The 3% is the
block's share of the chip's drop budget, and the drop from the bumps to the
block's pins belongs to the chip.

Verification
============

The testbench is self-checking and compares each event with a reference
model built from this specification. Its runs have fixed names, and
sign-off adds ``+period_ns=1.25`` to each. A passing run ends with
``BENCH PASS``. The bench drives and observes the ports only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - content
   * - ``+test=same_book``
     - back-to-back packets on one book, top-only and with deep work
   * - ``+test=spread,chain_mix``
     - books that rotate through the four banks. Prints
       ``FIGURE spread_rate``, in updates per cycle. Then 64 books of four
       full leaves with the pool exhausted by one leaf on each other book,
       and 5,000 packets in which 20% of the packets delete the worst or
       best level and the next packet on the book chains over three leaves
       (a demote forward or an add below the last level backward), about
       1,000 chains. Prints ``FIGURE chain_mix_rate``
   * - ``+test=workload``
     - a mix with 20% refills or demotes. Prints ``FIGURE mix_rate`` and
       gives the activity for power
   * - ``+test=latency``
     - single packets without contention. Prints ``FIGURE latency_cycles``,
       counted in edges as under `Pipeline`_
   * - ``+test=deep``
     - books built to 36 levels best-first, worst-first and at random,
       splits, chains in both directions, discards, same-book packets,
       set enables and clear book 1 to 3 cycles behind a chain, top-only
       packets on other books beside a chain (latency of 5 edges), a third
       and a fourth chain while both engines are busy, pairs of chains 1 to
       3 edges apart in each pair of directions, chains in both engines among
       deep modifies on other books, misses that press on the chaining
       book's entry
   * - ``+test=pool``
     - exhaustion of the 1,024 blocks, frees and reuse, splits with free
       blocks only in the full leaf's bank, frees, clears and splits during
       a chain on an empty pool
   * - ``+test=config``
     - set enables and clear book against traffic on the same books
   * - ``+test=errors``
     - reserved kinds, ops and commands, disabled series
   * - ``+test=reset``
     - resets at the minimum length, alone and in mid-traffic, from a random
       start state, with packets offered in the first cycle of reset and in
       the first cycle after it, resets 0 to 8 edges after a chained add
       with two more chains in flight, and after reset a burst of misses on
       one bank in which one miss changes nothing and leaves its entry clean
       for the miss after the first twelve
   * - ``+test=one_bank``
     - a stream of books on one bank, under the watchdog
   * - ``+test=evict``
     - more books than entries, eviction and reload
   * - ``+test=random +seed=1``
     - random packets on random books

Mutants that survive the bench are answered with a better test. Two
cannot be answered from the ports, and stay listed as survivors. One makes
every write-back also write the root word when it is clean. A clean root
equals its bank word, because it is loaded from the bank on a miss and every
change sets its dirty bit, and the write-back runs only while lookup reads
neither bank, so the bank is rewritten with its own value. The other loads
one entry in every cycle in which sort selects it. Outside the real loads
the value loaded is the entry's own, since bank data is chosen only in the
first cycle of a miss in sort and the deep write keeps its priority, so only
the clock gate's enable widens. Both mutants were simulated on a random
packet stream with the pool exhausted, and gave the same port traces as the
design without them. Neither is proved equivalent.

The tier protocol is model-checked in Murphi with rumur. ``make model``
runs both models outside CI, and ``make -C model broken`` runs each with one
rule broken at a time and fails unless every broken rule gives a violation.

``model/tier_messages.m`` models the messages between the register tier,
the top and root banks, the deep stage, the write registers and the free
map over in-order channels two messages deep. A message that a state does
not expect is an error. It runs with two books, one entry and three
blocks, so a book has at most one leaf and there are no splits or chains.

``model/tier_pipeline.m`` models lookup, sort, deep and the two chain
engines cycle by cycle, with the entries, the top and root words, the leaf
blocks, W0 and W1, the engines' own write registers, the free map and the
bank order of the leaf ports, and only the stalls given above. Every book
shares one top and root bank, and blocks alternate between two leaf banks.
It runs three times.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 18 10

   * - run
     - size
     - depth
     - states
     - time
   * - single
     - two books, one entry, three blocks, pool full
     - 20 cycles
     - 10,480,960
     - 249 s
   * - pair
     - two books, two entries, three blocks, pool full
     - 10 cycles
     - 3,416,296
     - 117 s
   * - engines
     - two books of two leaves each, two entries, four blocks, pool empty
     - 6 cycles
     - 2,448,839
     - 51 s

The single run covers evictions and chains on one book, whose first
hand-over to an engine is reached by the twelfth cycle. The pair run covers
two books in flight without eviction. The engines run starts with the pool
empty, so the first insert into a full leaf on either book chains, and
both engines can be busy by the fifth cycle. At the engines size, a depth
of 7 was stopped unfinished after 63 s of search with 3.0 million states
explored and 1.4 million queued, and a depth of 10 after 1,914 s with 57.6
million explored, so behaviour after the sixth cycle of that run is not
explored. Times are with two threads, and with two threads the count of a
bounded run varies by about 1% from run to run. With two books, a
packet that may chain never finds both engines busy, because sort holds
every packet on both chaining books, so that hold of deep is not
checked.

The model leaves out the following. Level contents are reduced to a one-bit
version per word, and packets to ten effects. A chain runs to the last leaf
(forward) or to leaf 0 (backward), as if only the end leaf had room, and
a book never reaches four leaves. An add of a present price into a full
leaf is not modelled. With two leaf banks, a split's choice of a bank
without a leaf of the book gives the same block as the choice of a bank
other than the full leaf's, so the new preference is executed but not
told apart. A clear book frees all of its blocks at one edge. The ingress
skid entry, egress, the enables, rejections, reset and the init sweep are
left out. A size of three books and two entries did not finish within five
minutes even before the engines were added, and is not checked.

The model's writer had to decide the following where this specification
leaves room.

* A packet leaves sort whether or not its leaf read is granted, and deep
  repeats the read. Deep steps in the cycle in which the data arrives.
* The root version of a chain is taken at the hand-over, in acceptance
  order, and reaches the entry only with the engine's root write. The
  hand-over counts as a deep write of the entry, marks the root dirty and
  delays a waiting root write by one cycle.
* The engine checks the leaf word on arrival against the reference, also
  when the word is dropped because its write register is still full.
* The stall bound is six cycles in which no stage passes a packet on and
  no engine hops or writes its root.
* The engines run starts from books already built, because building two
  books of two leaves from an empty pool takes more cycles than the run
  can explore.

Both models check ownership of blocks and entries, data against a
sequential reference, per-book order and deadlock. The runs settled these
rules, which the sections above state:

* Every leaf read, from sort, from deep or from a chain engine, waits while
  its bank has a pending write in any of the four write registers. Without
  it a chain engine's first read is lost to another book's write on its
  bank.
* The entry of a chain counts as held while its engine is busy. Without it
  a write-back at the edge of the engine's root write marks the new root
  clean, or the entry is taken as a victim and the root lands in another
  book's entry.
* Sort holds every packet on a book whose engine is busy. Without it sort
  reads the root word from before the chain.
* A clear book frees its blocks only when all four write registers are
  empty. Without it a block freed with a pending write is given to another
  book, and the stale write lands there.
* On a shared bank the older write register drains first, and W0 goes first
  when both are loaded at one edge. A split needs both registers empty.
* Deep keeps the leaf word it read while it holds, because a macro's read
  data is valid for one cycle only.
* The deep stage holds every packet that may allocate after a change of the
  free map, including one that later chains.
* A write-back is issued whenever a miss waits for a victim and some entry
  can be written back.

No run found a violation of the rules as stated, so the chain engines add
no counterexample against this specification within the sizes and depths
above.

``make -C model broken`` breaks one rule at a time and runs the pair, the
engines and the single size in turn until one gives a violation.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - broken rule
     - run
     - violation
   * - write-back while a packet on the book is in sort
     - pair
     - a clean entry differs from its bank words
   * - no same-book hold in sort behind deep
     - pair
     - sort reads the entry ahead of a same-book deep write
   * - no hold after a free-map change
     - pair
     - allocation of an owned block
   * - a held miss reads its banks in every cycle
     - single
     - stall bound (the deadlock)
   * - a read from sort or deep ignores a pending write
     - pair
     - a leaf read lost to a write on its bank
   * - an engine's read ignores a pending write
     - engines
     - a leaf read lost to a write on its bank
   * - clear book frees while a write register is loaded
     - single
     - free of a block whose write is still pending
   * - the entry of a busy engine can be written back or evicted
     - engines
     - a clean entry differs from its bank words
   * - no hold in sort behind a busy engine
     - engines
     - sort reads a stale root word

The counterexamples of a hop's read against a same-bank split, of a clear
book against a pending write and of an engine's read against another
book's pending write are kept in ``tests/cases/``.

Targets
=======

The targets hold at SS (0.63 V, 100 C) with OCV, and hold is also checked
at FF. Checks named in the last column are those of the sign-off command.
The reduced outline is held to all targets by a sign-off configuration
of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - target
     - value
     - measured by
   * - core clock
     - 800 MHz (1.25 ns)
     - ``slack`` (setup, ``func``), ``sdc``
   * - hold
     - no negative slack at SS and FF
     - ``slack`` (hold, both modes), ``corners``
   * - scan shift clock
     - 100 MHz (10 ns)
     - ``slack`` (``shift``), ``sdc``
   * - no asynchronous clocks
     - one clock, ``rst_n`` synchronized
     - ``crossings``, ``constrained``
   * - modes
     - ``func`` and ``shift``
     - all timing checks in both modes
   * - full scan
     - eight chains, balanced within one flop
     - own scan shift simulation through every chain, floorplan check
       (``make floorplan-check``)
   * - clock gating
     - gates on entries, free map, enable table, write registers
     - ``slack`` (gating), ``equiv`` (gates proved as enables), own scan
       shift simulation
   * - uncertainty
     - 35 ps setup, 8 ps hold
     - ``sdc``
   * - derates
     - 5% cells and nets, 10% macros
     - ``sdc``
   * - update port
     - 450 ps input delay, 450 ps output delay on ``upd_ready``
     - ``sdc``, ``clocks`` (port registers near the mean arrival)
   * - event port
     - 550 ps output delay
     - ``sdc``, ``clocks``
   * - port drivers and loads
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - ``sdc``, ``electrical``
   * - insertion delay
     - at most 350 ps
     - ``clocks`` (``clock_latency_ns``), own clock script over every sink
       with macros
   * - clock skew
     - at most 80 ps
     - ``clocks`` (``clock_skew_ns``), own clock script over every sink with
       macros
   * - SLVT share
     - at most 25% of cells
     - own SLVT script on the final netlist
   * - static IR drop
     - at most 3% per rail at SS
     - ``ir``, with ``power``
   * - latency
     - at most 7 cycles without contention
     - ``goals`` (``bench_latency_cycles``)
   * - throughput, spread
     - 1 update per cycle
     - ``goals`` (``bench_spread_rate``)
   * - throughput, mix
     - 0.8 updates per cycle (640 M/s)
     - ``goals`` (``bench_mix_rate``)
   * - register-tier entries
     - 4 to 12
     - the ``TIER_ENTRIES`` value in synthesis, ``size``
   * - utilization
     - 50% base, 55% reduced
     - floorplan check, ``placement`` (``utilisation_pct``)
   * - pin sides and fields
     - west, east and south, fields below four fifths of the edge
     - floorplan check on both outlines
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - ``routing``, floorplan check
   * - reduced netlist
     - sizing, buffering and Vt swaps only
     - ``frozen``, ``equiv``
   * - function
     - events as this specification gives them
     - ``bench``, ``gatesim``, ``coverage``, ``mutants``
   * - known outputs after reset
     - no control output unknown
     - own four-state simulation (Icarus)
   * - layout
     - kit rules, connectivity
     - ``drc``, ``lvs``, ``routing``, ``antenna``
