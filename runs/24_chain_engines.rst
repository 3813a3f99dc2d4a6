===================================================
Run 24: two chain engines for the chain mix (A1)
===================================================

Review finding A1 leaves books held at 36 levels with the pool empty at
0.3747 updates per cycle (``+test=spread,chain_mix``), against the
specification's 0.8 on a mix with 20% refills or demotes. At 0.8 the
5,000 packets of that run may lose 1,250 cycles to about 1,000 three-hop
chains, about 1.25 cycles a chain. The chain engine of run 21 lost 3.7.
This third attempt was made in a scratch clone of commit be2ce99, judged
first as run 21 was, by the bench as sign-off runs it (``signoff run
signoff/bookcache.toml --only design,bench``) and by ``make synth``, then
reviewed, model-checked, tested and placed before it went onto main.

Where run 21's engine loses its cycles
======================================

A monitor bound into the testbench outside the repository logged deep,
sort, the chain engine and the leaf ports in every cycle of the chain mix
stream, with the seed that sign-off uses (``+verilator+seed+1``, 0.5768).
Each cycle in which deep retires no packet is charged to one cause.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - cause, over 998 chains
     - cycles
     - per chain
     - after the fix
   * - a hop loads W0, so deep does not step in that cycle
     - 2,083
     - 2.09
     - 0
   * - a packet that may chain finds the engine busy
     - 822
     - 0.82
     - 244 (both engines busy)
   * - deep's read waits on a pending write in its bank, and is issued
       again
     - 460
     - 0.46
     - 641
   * - deep's read loses its bank to the engine's read
     - 303
     - 0.30
     - 184
   * - sort holds a packet on the chaining book
     - 0
     - 0
     - 0
   * - all causes
     - 3,668
     - 3.68
     - 1,069 (1.07)

The engine itself was busy 5,185 cycles: 2,992 hops, 1,195 cycles with a
read in flight, and 998 cycles (one a chain) in which a hop's read waited
for the chain's own previous write. The splits that built these books take
the bank after the full leaf's, so leaves 1 to 3 of every chain book lie in
one bank, and the hop into leaf 3 always waits. That wait lengthens the
engine's run to about five cycles, which is where the 822 cycles of the
second row come from.

Fix
===

Two chain engines (``bookcache_chain``) run beside deep, each with its own
write register, so a hop no longer takes deep's cycle and a second chain
no longer stops deep. Each engine reads one hop ahead and writes its root
word into the entry from its register after the last hop, in a cycle in
which deep writes no entry. A split now takes its block from a bank that
holds none of the book's leaves when one is free, so a chain's hop never
waits for the chain's own write. The leaf ports serve W0, W1, the engines'
writes, the engines' reads, deep's repeated read and sort's read, in that
order. Sort holds every packet on a book while its engine is busy.

Results at the bench
====================

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.0
     - run 21 engine
     - engine, split rule
     - two engines
   * - chain_mix_rate
     - 0.3747
     - 0.5768
     - 0.6983
     - 0.8239
   * - cycles lost per chain
     - 8.4
     - 3.7
     - 2.2
     - 1.1
   * - mix_rate, spread_rate, latency
     - 0.9586, 1, 5
     - 0.9586, 1, 5
     - 0.9586, 1, 5
     - 0.9586, 1, 5
   * - cells, ``make synth`` (12 entries)
     - 45,191
     - 48,666
     - 48,305
     - 57,661

On eight seeds of the testbench the two engines measured 0.8235 to 0.8372.
The split rule alone, recreated and committed, gave 0.6983, against the
0.7197 that run 21 read in an uncommitted copy.

Size and the register tier
==========================

Each engine synthesizes to about 5,040 cells, half of them its 438 flops
with their inverters and buffers, and the scheduler grew by about 3,000
cells for the two more write sources at each leaf bank. A trial placement
at 12 entries, with the same flow as release 1.0, failed the floorplan
check::

    cells 8308.1 um2, macros 22407.8 um2, core 57408.8 um2, reduced core 52203.7 um2
    utilization 53.5% base, 58.8% reduced
    FAIL: base utilization 53.5% is not 50% +- 2
    FAIL: reduced utilization 58.8% is not 55% +- 2

The die is at its area limit, so the core cannot grow. The register tier
went to 8 entries, the planned value, which finding A8 had already shown
to be enough for every case. At 8 entries the twelve bench runs pass with
the same four figures, and ``make synth`` gives 51,476 cells (6,236.6 um²,
6,057 flops, of which 876 are in the engines). Placed with release 1.0's
flow and the straps of run 22::

    cells 7327.1 um2, macros 22407.8 um2, core 57408.8 um2, reduced core 52203.7 um2
    utilization 51.8% base, 57.0% reduced
    chain 0: 757 flops, inverting
    floorplan and scan targets met

The reduced figure is at the edge of its band, before the clock tree and
the repair buffers of the later stages.

Timing
======

OpenSTA read the synthesized netlists at SS with an ideal clock and no wire
parasitics, with the constraints' uncertainty and derates, at 12 entries:

.. code-block:: text

   path                                       release 1.0   two engines
   leaf read data to W0 and W1 write word       +199.7 ps     +152.9 ps
   leaf read data to an engine's write word            -     +725.7 ps
   leaf read data to an engine's root word             -      +91.7 ps
   engine write register to leaf ce_in                 -      +87.5 ps
   leaf read data to the register tier          +106.7 ps      +50.9 ps
   any register to leaf macro inputs             +90.9 ps      +29.5 ps
   leaf read data to a free-map clock gate       -19.5 ps     -141.8 ps

At placement (8 entries, scan flops, clock gates, OCV and uncertainty,
ideal clocks, placement parasitics) the placement repair ended at +3.9 ps
and the flow's detailed placement report reads +14.6 ps reg to reg, against
+20.8 ps for release 1.0 at the same point::

    Startpoint: u_scheduler/leaf_arriving_bank[0]$_DFFE_PP_
    Endpoint: u_scheduler/g_chain[0].u_chain/root[79]$_DFFE_PP_
                                     14.59   slack (MET)

Review, model and tests
=======================

The change was reviewed from the requirements and the updated
specification alone. The twelve findings (BookCache design review, Review
of the chain engines) found the RTL right in each case and the
specification wrong or silent in eleven, and the size budget short (B1,
settled by the 8 entries above). ``model/tier_pipeline.m`` now has both
engines, their write registers and the bank order. ``make model`` gives no
violation in its three pipeline runs (single 10,480,960 states in 249 s,
pair 3,416,296 in 117 s, engines 2,448,839 in 51 s at a depth of 6), and
each of its nine broken rules gives one. The engines run does not reach
two busy engines, and a depth of 7 did not finish.

The testbench gained directed chain sequences in the deep, pool and reset
runs (same-book packets, set enables and clears 1 to 3 cycles behind
chains, third and fourth chains, eviction pressure on the chaining book,
frees and splits on an empty pool, resets in mid-chain), a check that
top-only packets keep 5 edges beside a chain, and a reset sequence that
killed a surviving mutant. Its entry count went to 8 with the RTL's. The
diff of tb/ against release 1.0 is one file, tb/bookcache_tb.sv, with 392
lines added and 1 changed (the entry count). The run definitions of
chain_mix, the workload and spread are unchanged. On the landed RTL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 428 s
    figures: bench_spread_rate=1 bench_chain_mix_rate=0.8239 bench_mix_rate=0.9586 bench_latency_cycles=5

The one survivor (``root_dirty[e] & writeback_select[e]`` stuck at 1) is
the one the specification's Verification section lists as not visible at
the ports. Of a second mutant draw (``--seed 2``), four survivors stay:
both engines' writes let into one bank in one cycle (the split that would
expose it cannot be arranged from the ports), an unused index bit after the
last hop, a flop cleared long before the init sweep ends, and an extra read
ahead after the last hop.

Global route
============

The placed design of the landed RTL (release 1.0's flow, without the
straps of run 22) was taken through the clock tree and global route with
four threads, to judge closure before a release run. Global routing
overflowed nowhere, with 810,077 um of wire against release 1.0's
697,362 um, and the flow's global route report after its repair reads::

    M2  24.54%   M3  23.18%   M4  23.21%   M5  12.31%   M6  19.04%   M7  11.43%
    Total          6384431       1206450           18.90%             0 /  0 /  0
    tns max -14.66
    wns max -4.11

Release 1.0 read -0.09 ps at the same point (run 20). The repair at
global route ended at +0.1 ps on its own estimate, before the routes were
updated. Hold repair after the tree added 3,151 buffers and ended at
+4.7 ps on the fast corner's estimate, where its 20 ps margin asked for
more.

Detailed route and the repair round
===================================

The same trial went on through detailed routing, which ended with no
violation and 702,903 um of wire (release 1.0 in run 25: 602,700 um),
and into release 1.0's repair round, which extracts the routed layout
first. The round was stopped during its reroute, after these lines, to
free the machine::

    worst slack max -28.8, min 3.8 before the repair round (extracted)
    eco: clock skew before the round, slow: earliest 204.0 ps, latest 293.7 ps, skew 89.7 ps
    eco: clock skew after round 0 (55 drivers sized up), slow: earliest 204.0 ps, latest 296.5 ps, skew 92.5 ps
    eco: clock skew round 0 undone, 92.5 ps is no better
    eco: 600 cells new or resized
    worst slack max 30.0, min 8.0 (after repair, estimated)

Setup and hold leave more margin than release 1.0's repair round did
(+5.5 and +8.1 ps in run 25). The clock tree does not: the estimated skew
at SS reads 89.7 ps against run 25's 85.9 ps before its round, and the
skew round, which sizes up the drivers of the latest sinks, made it worse
and was undone. The specification's limit is 80 ps, judged by the
extracted clock check on the final layout, which run 25 passed at
72.4 ps. The latest sinks of the trial's tree are the first thing to
read before release 1.1.

Not run
=======

The touch-up, the Vt-swap stage, sign-off, gate-level simulation, power,
IR drop and the reduced outline were not run on the engines. Release 1.1
waits for one ``make signoff`` of this RTL.
