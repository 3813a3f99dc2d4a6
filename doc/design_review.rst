========================
BookCache design review
========================

The plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case. A second review of the plan added six cases. The tables give
each finding in the terms of the current design, as the BookCache
specification describes it, with the fix and the test or run that covers
it. A row stays open until its run has passed. The status of bench and
model rows is that of the twelve bench runs on the RTL at the commit that
added the directed sequences for the second review (all passing), and of
``make model`` (no violation within its bounds). The flow rows refer to the
floorplan check of placement run 06.

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Book B has deep levels and packet P deletes its best level. In the
       cycle before P's deep stage writes the refilled slot 3 and the new
       root into the entry, the entry is written back with slot 3 empty
       and marked clean at the same edge. A later eviction then drops the
       refilled level. Two back-to-back top-only updates lose the second
       in the same way.
     - serious
     - An entry is written back only in a cycle in which no packet in sort
       or deep is on its book. Top and root words have their own dirty
       bits.
     - ``+test=same_book``, ``+test=evict``, ``model/tier_pipeline.m``
     - passed
   * - R2
     - Book X has four leaves and a full leaf 0. Packet P demotes into leaf
       0, which spills into leaf 1 in the background. Packet Q on X, one
       cycle behind, waits one cycle only, reads leaf 1 before the spill's
       write and then overwrites it, so a level is lost. A clear book in
       the same window frees a block that the spill then writes.
     - serious
     - Chains run in deep, which holds until the chain's last write is
       placed, with sort and lookup held behind it. Sort also holds while
       the packet in deep is on the same book and touches the deep tier.
     - ``+test=deep``, ``+test=config``, ``model/tier_pipeline.m``,
       ``model/tier_messages.m``
     - passed
   * - R3
     - A book built best-first after a clear splits 5 and 4 at each split
       and reaches leaves of 5, 5, 5 and 8 at 27 levels. The 28th level,
       worse than all, finds the last leaf full with no leaf after it and
       is discarded, although the book is under 36 levels and blocks are
       free.
     - serious
     - When no later leaf has room, the full leaf passes its best level
       backward to the nearest earlier leaf with room. A level is
       discarded only when no leaf has room and no block can be had.
     - ``+test=deep`` (books built to 36 levels best-first, worst-first
       and at random)
     - passed
   * - R4
     - Nine books on one bank miss in turn. After eight misses every entry
       is dirty on that bank. The ninth miss, held in lookup, reads the
       bank in each cycle, reads beat write-backs, and no entry is ever
       cleaned. The block deadlocks.
     - serious
     - A held miss reads no bank. Bank reads are issued only in the cycle
       in which the packet leaves lookup, and write-backs use the other
       cycles.
     - ``+test=one_bank`` under the watchdog, deadlock check of
       ``model/tier_pipeline.m``
     - passed
   * - R5
     - The leaf write queue admits packets by a count of writes owed. Three
       packets in flight all split, the third places two writes that
       nothing reserved while reads hold the drain, and background spill
       writes reserve nothing. The queue overflows.
     - serious
     - Only deep places leaf writes, one packet at a time, into two write
       registers. Deep holds while a register that it needs is occupied,
       and writes go ahead of reads, so no reservation is needed.
     - ``+test=deep``, ``+test=pool``, ``model/tier_pipeline.m``. The
       bench sees only the ports, so an overflow shows as a wrong event
     - passed
   * - R6
     - With one write bus per group of banks, a split's two writes cannot
       go in one cycle, and on random books write-backs need the top
       group's bus almost every cycle. A model of the rules gave 0.991
       updates per cycle at 8 entries.
     - serious
     - Each bank has a write data bus of its own. The spread workload is
       defined as books that rotate through the four banks.
     - ``+test=spread`` (``bench_spread_rate`` at least 1.0),
       ``+test=workload`` (``bench_mix_rate`` at least 0.8),
       ``+test=random +seed=1``, which prints no rate yet
     - passed
   * - R7
     - West and east pins placed between 151 and 166 um lie in the southern
       four fifths of the base edge but not of the reduced one, and they
       cannot move in the late change.
     - serious
     - Both pin fields end below 149.04 um, four fifths of the reduced
       die edge, in both outlines.
     - floorplan check (``make floorplan-check``) on both outlines
     - passed
   * - R8
     - Entries, free map groups and the enable table are clocked only
       through gates enabled by their writes. A reset in mid-traffic
       leaves them unclocked, so a stale entry hits after reset, enables
       stay set and allocated blocks leak at every reset.
     - serious
     - All clock gates are enabled while ``logic_reset`` is asserted.
     - ``+test=reset`` (after a reset in mid-traffic all books read
       empty, all series are disabled and 1,024 blocks can be
       allocated), own four-state simulation
     - passed
   * - R9
     - P1 modifies a top level and P2 adds to the same book one cycle
       later. P1's event is formed from the entry and shows P2's levels.
     - minor
     - The top word and flags travel with the packet from sort to egress.
     - ``+test=same_book``
     - passed
   * - R10
     - ``upd_ready`` and ``evt_valid`` were gated by the synchronized reset
       near the south pins, 270 to 310 um from their own pins, which makes
       the synchronizer a port register outside the port-skew window.
     - minor
     - Each comes from a flop next to its pin, cleared synchronously by
       ``port_reset``.
     - sign-off ``clocks`` and ``sdc`` (run 16: port skew 23.6 ps at SS,
       0 of 289 port registers over)
     - passed
   * - R11
     - The stage list registered the event twice, so it could first be
       sampled 6 edges after the transfer, and 7 with a one-cycle hold.
     - minor
     - Deep feeds the egress register at the east edge directly, for a
       latency of 5 edges from the transfer edge to the first sampling
       edge.
     - ``+test=latency`` (``bench_latency_cycles`` at most 7)
     - passed

Findings of the second review
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - how the design settles it
     - test or run
     - status
   * - S1
     - Two spills decided in consecutive cycles both see the last free
       spill slot and both claim it. One spill overwrites the other's
       state and its levels are lost.
     - serious
     - Cannot arise. There are no spill slots. A chain runs in deep after
       the leaf read, and the pipeline is held behind it, so a second
       chain starts only after the first has ended.
     - ``+test=deep`` (chains on two books back to back),
       ``model/tier_pipeline.m``
     - passed
   * - S2
     - A write-back marks an entry clean while a background spill is still
       changing its root word. The entry is then evicted as clean and the
       spill's new fills and boundaries are lost.
     - serious
     - Cannot arise. The chain changes the root word while its packet is
       in deep, and an entry is not written back while a packet in sort
       or deep is on its book.
     - ``+test=deep``, ``+test=evict``, ``model/tier_pipeline.m``
     - passed
   * - S3
     - A spill is decided in sort from the fill counts before the leaf read
       shows that the added price is already present. The add should only
       replace a quantity, but a level is moved and the book's leaves
       differ from the reference.
     - serious
     - Cannot arise. The chain is decided in deep, after the target leaf
       has been read, so a duplicate does not start one.
     - ``+test=deep`` (duplicate adds into full leaves of four-leaf books),
       ``model/tier_messages.m``
     - passed
   * - S4
     - A full leaf must split, and the only free blocks lie in its own
       bank. A rule that takes the new block from another bank finds none
       and discards a level, or waits forever.
     - serious
     - The split takes a block in the same bank and writes the two leaves
       on successive cycles.
     - ``+test=pool``
     - passed; the bench cannot force the
       block's bank
   * - S5
     - The pool is empty. Packet N empties a leaf and frees a block, and
       packet N+1 needs one. Whether N+1 sees the free depends on when bank
       contention lets N's free reach the map, so memory timing decides
       whether a level is kept.
     - serious
     - Blocks freed by a packet are available to the next accepted
       packet. Deep holds an allocating packet for one cycle after a change
       of the free map, so an allocation sees all earlier frees.
     - ``+test=pool``, ``model/tier_pipeline.m``
     - passed
   * - S6
     - In the first cycle in which the synchronized reset is asserted,
       ``upd_ready`` is still high, because it is cleared by the same
       signal at the end of that cycle. A packet transfers at an edge at
       which the logic is in reset and is lost.
     - serious
     - ``port_reset`` clears ``upd_ready`` one cycle before
       ``logic_reset`` resets the logic, so ``upd_ready`` is low at every
       edge at which the logic is in reset.
     - ``+test=reset`` (packets offered from the first cycle of reset on),
       own four-state simulation
     - passed

Architecture changes
====================

The design departs from the reviewed plan in the eight points below. Each
is recorded in the BookCache specification, section Pipeline, Design
decisions. The row gives the case that the change must handle and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 30 8

   * - change
     - case to handle
     - test or run
     - status
   * - chains run in deep, with the pipeline held behind them
     - a same-book packet 1, 2 and 3 cycles behind a chain, a clear book
       right behind a chain, a hop that meets a pending write in its bank,
       and no loss of throughput on the spread and mix workloads
     - ``+test=deep``, ``+test=config``, ``+test=workload``,
       ``model/tier_pipeline.m``
     - passed
   * - two write registers W0 and W1, writes ahead of reads
     - a split whose new block is in the same bank, followed by a read of
       that bank, and a freed block allocated again while a write to it is
       still pending
     - ``+test=pool``, ``+test=deep``, ``model/tier_pipeline.m``
     - passed
   * - registered allocation candidates and the one-cycle hold
     - two allocating packets in consecutive cycles, which must not take
       the same candidate, and a free followed at once by an allocation on
       an empty pool
     - ``+test=pool``, ``model/tier_pipeline.m``
     - passed
   * - write-back only with no packet in sort or deep on the book
     - eviction and reload of a book with deep work in flight
     - ``+test=evict``, ``+test=same_book``, ``model/tier_pipeline.m``
     - passed
   * - victims only among clean, unheld entries; a miss without a victim
       reads no bank
     - a stream of misses on one bank with every entry dirty
     - ``+test=one_bank``, deadlock check of ``model/tier_pipeline.m``
     - passed
   * - sort holds on same-book deep work and loads the entry with bank
       data in its first cycle; a leaf read that meets a pending write is
       issued again from deep
     - a miss held in sort for several cycles, whose bank data is no
       longer on the macro outputs
     - ``+test=same_book``, ``+test=one_bank``, ``model/tier_pipeline.m``
     - passed
   * - a chained packet and a clear book send their event at the first
       step in deep, and deep takes no new packet until the chain's last
       write or the last free
     - the latency of a three-hop chain, a discard through four full leaves
       and a clear of a four-leaf book, each on an empty pipeline, and
       packets on the book right behind them
     - ``+test=latency`` (every kind of packet at most 7 edges; measured
       5), ``+test=deep``
     - passed
   * - set enables as the packet leaves lookup, clear book in sort and
       deep
     - a level update on a series right after the set enables that enables
       it, and an update on a book right after its clear
     - ``+test=config``
     - passed

Review of the later changes
===========================

The eight changes above, and the floorplan and clock tree as the
specification gives them after run 14, were reviewed in the same way by a
reviewer who had only the requirements and the specification. The
findings are listed below with the design's answer. Serious findings each
have a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - how the design settles it
     - test or run
     - status
   * - A1
     - Books held at 36 levels with the pool empty. Every demote into a
       full leaf 0, and every refill followed by a new bottom level, is a
       three-hop chain, and lookup and sort stop behind it. With 20% of
       the packets on such books the rate falls to between 0.63 and 0.77.
     - serious
     - Chains run in two chain engines beside deep, each with its own
       write register, so deep takes packets of other books while one or
       two chains run. A split takes its block from a bank that holds none
       of the book's leaves when one is free, so that a chain's hops do not
       wait on each other's writes. This changes the architecture after
       the RTL freeze, and was reviewed in the same way (findings B1 to
       B12). The register tier went from 12 to 8 entries to pay for the
       engines' area.
     - ``+test=spread,chain_mix`` (``FIGURE chain_mix_rate``): 64 books
       at 36 levels, the pool empty, 20% refills and demotes each paired
       with a trim of the worst level or a new bottom level, giving about
       1,000 three-hop chains in 5,000 packets. Release 1.0 measured
       0.3747 (8.4 cycles lost per chain), one engine that shared W0 with
       deep 0.5768 (3.7), and the two engines 0.8239 (1.1).
       ``model/tier_pipeline.m`` models the engines, their write registers
       and the bank order, and gives no violation within its depths.
       Placement of run 24 at 8 entries; release run 28
       (runs/28_release.rst) at commit 0e09688
     - closed by run 28: SIGNOFF PASS for both outlines, with the bench's
       chain_mix_rate at 0.8239 inside that sign-off
   * - A2
     - A split whose new block lies in the full leaf's bank leaves two
       writes on that bank. A same-book read that meets them was described
       as retried once only.
     - moderate
     - The read is issued again only once neither write register holds a
       write to its bank, which is what the RTL does. The pipeline sections
       now say so.
     - ``+test=pool`` (split into one bank followed by a modify in the new
       leaf and a demote on another book, banks found by read latency)
     - passed
   * - A3
     - Deep's holds and its write into the entry start at the leaf read
       data and cross 117 to 234 um to the tier channel and back in one
       cycle.
     - moderate
     - Run 14's worst setup paths are of this class, through
       ``deep_write`` into about 3,000 entry data selects. The data select
       now comes from deep's registered state, and the floorplan of the
       next run shortens the distance.
     - setup report of the next routed run. In run 15c the worst setup
       paths before the repair round end at the cloned entry gates'
       enables (-16.5 ps routed and extracted, against -111 ps in run 14).
       After the repair round sign-off reads +11.7 ps at SS
     - passed
   * - A4
     - Seven stages of 50 ps read 367.5 ps under the 5% late derate, and
       buffers added after routing delay the far sinks further.
     - serious
     - The tree is rebuilt as a structure of fixed depth, budgeted at
       333 ps nominal with its wire. No clock buffer is added after the
       tree is checked.
     - own clock check on the tree database (run 15c: 289/74 ps at SS,
       208/69 ps at FF, placement estimates) and on the final layout.
       Routed, the cluster drivers' edges read up to 108 ps (run 15b), so
       the repair round resizes them. Run 25's final layout (release run,
       views' SPEF): insertion 277.8 ps and skew 72.4 ps at SS, 189.0 ps
       and 54.9 ps at FF
     - passed
   * - A5
     - The 30 ps macro clock advance leaves about 7 ps of the skew budget
       and costs the paths into the macros 30 ps.
     - serious
     - The advance is removed. The macro clock pins are tapped at the same
       depth as the registers.
     - own clock check over every sink, setup report of paths into the
       macros. Run 15c: sign-off setup +11.7 ps, its worst path ends at a
       root bank's write data. The clock check reads 81.3 ps of skew at
       SS, 1.3 ps over, with a macro clock pin latest. The repair round's
       skew round sizes up the taps behind late sinks (runs/15d_clock_skew_round.rst).
       Run 16: skew 73.1 ps at SS and 55.8 ps at FF over every sink,
       macros included; sign-off setup +22.9 ps at SS, its worst path
       from a leaf bank's read data
     - passed
   * - A6
     - Repair after routing aims at 15 ps on estimates that read 60 to
       80 ps optimistic, so the extracted slack stays negative.
     - serious
     - The wire estimates are calibrated layer by layer against the
       extracted layout, and the correlation table is kept in runs/.
     - estimated against extracted slack of each repair round in the run
       table. Run 15c: +19.8 ps estimated after repair, +11.7 ps at
       sign-off
     - passed
   * - A7
     - A new tree in the reduced outline would reorder the scan chains of
       the frozen netlist.
     - moderate
     - The reduced outline keeps the base's chain order and connections,
       and repairs shift hold by buffering alone.
     - ``frozen`` and ``equiv`` checks of the reduced configuration, scan
       shift simulation of the reduced netlist (run 14r: all pass)
     - passed
   * - A8
     - The register tier has 12 entries because 12 came nearest the cell
       estimate, and no case needs more than 8.
     - moderate
     - ``TIER_ENTRIES`` is 8. With the chain engines, 12 entries placed
       above both utilization bands.
     - Run 24: ``make synth`` at 8 entries gives 51,476 cells
       (6,236.6 um²), the twelve bench runs pass with the testbench's
       entry count at 8, and the placement at 8 entries reads 51.8% of
       the base core and 57.0% of the reduced core, with +14.6 ps reg to
       reg at SS on ideal clocks. Run 26 routed the same RTL and passed
       sign-off on the base outline as a diagnostic (+4.7 ps). Release
       run 28 (commit 0e09688) gives SIGNOFF PASS for both outlines,
       worst setup +4.1 ps at SS, so the same-book loop meets with at
       least that slack, and its bench reads 0.8239 chain mix, 0.9586
       mix, 1.0 spread and 5 cycles. The loop itself, from an entry
       register through the mux, the compares and the shift select back
       into an entry, reads +243.8 ps at SS on run 28's final layout with
       its extracted parasitics (scripts/binding_paths.tcl, group
       same-book loop).
     - closed by runs 24 and 28
   * - A9
     - The edge at which a victim takes its new tag was not stated. Taken
       late, two back-to-back misses on one book take two entries.
     - minor
     - The victim takes the tag and the valid bit at the edge at which the
       packet leaves lookup, as the RTL does. The stage table now says so.
     - ``+test=same_book`` (96 pairs of back-to-back packets on a book
       evicted just before, eight kinds of pair)
     - passed
   * - A10
     - The loop budget left out the derate on the unshared clock paths of
       its launching and capturing registers.
     - minor
     - The budget now counts it (about 30 ps). Sign-off's timing includes
       it with clock reconvergence pessimism removed.
     - setup report of the loop in the next routed run (run 15c: setup
       met at SS with the derated clock paths)
     - passed

Review of the chain engines
===========================

The chain engines, the bank order of the leaf ports and the splits that
spread a book's leaves over the banks (finding A1) were reviewed in the
same way, from the requirements and the specification. The RTL was
checked against each finding, and it was right in each. The
specification and the interface now state what it does. The bench rows
refer to the twelve bench runs at 8 entries, with the testbench's own
entry count, which sizes its eviction bursts, also set to 8, and with the
directed chain sequences of the deep, pool and reset runs. The placement
rows refer to run 24.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - how the design settles it
     - test or run
     - status
   * - B1
     - The size budget left out the engines: the unit table summed to
       61,000 planned cells, the chains to 895 and 896 flops, and the core
       estimate to 52.0% to 52.4% of the base core and 57.2% to 57.6% of
       the reduced core.
     - serious
     - ``TIER_ENTRIES`` is 8. The unit table, the flop count, the chain
       lengths and the core estimate are taken from synthesis at 8
       entries: 51,476 cells, 6,236.6 um², 6,054 scan flops in chains of
       756 and 757, an estimated 52.2% of the base core and 57.4% of the
       reduced core. The die is at its limit, so the core keeps its size.
     - ``make synth``, and the placement of run 24 at 8 entries, where
       the floorplan check reads 51.8% of the base core and 57.0% of the
       reduced core (each held to 2 points) and reg-to-reg setup at SS
       reads +14.6 ps with ideal clocks
     - passed
   * - B2
     - An insert into a full leaf 0 with n = 2 reaches deep in the cycle
       after a free, while the candidates still show an empty pool, and
       discards a level where the reference splits.
     - moderate
     - The RTL holds, for one cycle after any change of the free map,
       every insert into a book without leaves or into a full target leaf
       with n < 4, whatever the candidates show, and decides split, chain
       or discard in the cycle in which the packet steps. The sections
       Allocation and Stalls now say so.
     - ``chain_frees`` in ``+test=pool``: a free just before an add
       that would otherwise chain on an empty pool, which must split. It
       fails on a copy of the RTL without the hold. The engines run of
       ``make model`` holds the same rule
     - passed
   * - B3
     - Rule 6 on a 36-level book writes four leaves, but only rules 4 and
       5 were called chains and the engine had no end for rule 6.
     - moderate
     - The RTL runs rule 6 with i < n-1 as a forward chain, which ends at
       the last leaf by dropping its worst level. Section Deep insert now
       defines it so, and the interface uses the same condition.
     - ``+test=deep`` (discards through four full leaves)
     - passed
   * - B4
     - Both engines wait to write their roots while deep writes an entry
       in every cycle. If deep drove its entry write while it held a
       packet waiting for an engine, the block would deadlock. The grant
       would also put a late strobe on the select of the shared bus.
     - moderate
     - In the RTL deep writes an entry only in the cycle at the end of
       which its packet leaves, so a packet waiting for an engine frees the
       bus. The strobe and the grant come from the registered step
       conditions, not from the leaf read data. The sections Chains and
       Timing of the critical paths now say so.
     - ``chain_pileup`` in ``+test=deep`` (third and fourth chains while
       both engines are busy) and ``chain_crowd`` (3,000 packets with 613
       chains among deep modifies) end without a stall. The model's
       engines run does not reach two busy engines with two books
     - passed at the bench
   * - B5
     - The pipeline model still runs chains in deep, so the engines and
       their five stalls are not model-checked.
     - moderate
     - The pipeline model has both engines, their write registers, the
       bank order and the sort and deep holds, and three new broken rules
       (an engine read past a pending write, the engine's entry written
       back, sort not holding behind an engine).
     - ``make model``: no violation in the single, pair and engines runs,
       and each broken rule gives one
     - passed
   * - B6
     - The leaf read was said to be issued only as the packet leaves sort,
       while the bank order assumed a held packet reads in every cycle.
     - minor
     - The RTL reads in every cycle that the packet spends in sort and
       deep uses the data of the last read. Section Leaf reads and writes
       and the design decisions now say so.
     - ``+test=same_book``, ``+test=one_bank``
     - passed
   * - B7
     - "W0 drains in every cycle" let a younger W0 write pass an older W1
       write in one bank.
     - minor
     - Only a split loads both registers, and deep does not step while W1
       waits, as the RTL does. The order is now stated once.
     - ``+test=pool`` (split into one bank)
     - passed
   * - B8
     - An add below the last level of a 36-level book drops a level with
       no hop, and the run that measures chains was not named.
     - minor
     - Section Throughput gives the chains by rule, and the Verification
       table names ``+test=spread,chain_mix`` and how its books are built.
     - ``+test=spread,chain_mix``
     - passed
   * - B9
     - The engine's root write was not said to set the root dirty bit.
     - minor
     - The RTL sets it. Section Chains now says so.
     - ``+test=deep`` (chained books read back after an eviction)
     - passed
   * - B10
     - A chain might be handed to the engine that did not issue its first
       read.
     - minor
     - The RTL chooses the engine for the first read and the hand-over in
       the same cycle from the same busy bits. Section Chains now says so.
     - ``+test=spread,chain_mix``, ``+test=deep``
     - passed
   * - B11
     - A retried read was said to wait one or two cycles, but two engines
       in one bank delay it by four.
     - minor
     - The specification and the interface give the wait as bounded, up
       to four cycles with both engines in the bank.
     - none
     - passed
   * - B12
     - The bank of a book's first leaf was not given.
     - minor
     - The RTL searches from bank 0. Sections Clear book and the pool and
       Allocation now say so.
     - ``+test=pool``
     - passed

Weaknesses found while writing these tests
==========================================

The helper task ``evict_entries`` serves the three cases of the latency
test after an eviction and the read-back of chained book pairs in the deep
test. It sent modifies of absent prices to 24 other books. Those leave the
entries clean, so whether the book under test was evicted rested on the
RTL's victim order (empty entries first, then the lowest clean entry),
which the specification leaves free. ``+test=latency`` and ``+test=deep``
were simulated with the register tier's tags read through the hierarchy
in a copy of the testbench. The book under test was evicted in every call
(books 61, 63 and 65 in the latency test, and all 16 calls in the deep
test), because each had been loaded into entries 0 to 2, which the
modifies kept reusing. Entries 3 to 11 were not reused once they held a
book, so a book under test held there would have stayed resident.

The helper now lets every entry become clean, then sends back-to-back
updates that change the top word of 12 books on the bank of the book
under test, and one more behind them, as the eviction burst of
``+test=same_book`` does. The last miss can wait for a write-back only
when every entry holds a dirty burst book, so the testbench fails the run
when its event comes after 5 edges or fewer. In the copy with the probe
it came after 6 edges in all 19 calls, and the book under test was absent
from the tags after each. With the old modifies in front of the same check, the latency
and deep runs failed at their first call (book 61 at edge 2716, book 180
at edge 11689). A burst one book short also failed, and the probe showed
book 61 still in entry 2 while the last miss was in lookup. Every latency
case still measures 5 edges after the change.
