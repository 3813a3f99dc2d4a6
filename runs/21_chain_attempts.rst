==========================================
Run 21: two attempts at the chain mix rate
==========================================

Review finding A1 leaves books held at 36 levels with the pool empty at
0.3747 updates per cycle (``+test=spread,chain_mix``): 998 three-hop
chains in 5,000 packets, each holding deep, sort and lookup for about
8.4 cycles. Two RTL changes were tried after release 1.0, each in a
scratch clone of commit 44068f1 and judged by the bench as sign-off runs
it (``signoff run signoff/bookcache.toml --only design,bench``) and by
``make synth``. Neither was placed or routed, and neither is on main. Each
is kept as a patch for ``git am`` in runs/chain_attempts/, with its
specification text.

Where the cycles go
===================

A cycle trace of one backward chain over leaves 3 to 0, with leaves 1 to
3 in bank 1, on the released RTL:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - deep
   * - 0
     - step on leaf 3, W0 takes block 457
   * - 1
     - W0 writes 457 in bank 1, and the read of leaf 2 (bank 1) waits
   * - 2
     - read of leaf 2
   * - 3
     - step, W0 takes 461
   * - 4
     - W0 writes 461, and the read of leaf 1 (bank 1) waits
   * - 5
     - read of leaf 1
   * - 6
     - step, W0 takes 465
   * - 7
     - W0 writes 465, read of leaf 0 (bank 0)
   * - 8
     - last step, deep takes the next packet

Each hop costs one cycle to issue its read after the step and one more
while the previous hop's write holds a shared bank. A split takes its new
block from the bank after the full leaf's when that bank has one free, so
a book whose leaf 0 split three times, like the traced one, has leaves 1
to 3 in one bank.

Attempt 1: read ahead (runs/chain_attempts/read_ahead.patch)
==============================================================

A step that may pass a level on reads the next leaf in its own cycle; the
fill counts and rooms in the registered state decide it. A chain's read
may go ahead of a pending write to another block of its bank while one
write register is free, and a step's write that finds W0 loaded moves W0
to W1, oldest write first on a shared bank. Deep still takes no new
packet during a chain. The traced chain takes 4 cycles in deep, which is
the least for four steps.

Attempt 2: chain engine beside deep (runs/chain_attempts/chain_engine.patch)
==============================================================================

Deep makes the first hop, sends the event and hands the rest to a chain
engine that holds the book's entry, root word, carried level and hop
count. Deep then takes packets of other books, and sort holds only
packets on the chaining book. Each leaf bank's port goes to the write
registers first, then to the engine's read, then to deep's repeated read
and to sort's read. The engine's last hop writes the root word into the
entry, which gains a second clock gate for it. Writing chain steps
through W1 beside deep's steps gave 0.5790 and was not kept.

A variant in an instrumented, uncommitted copy, in which a split prefers
a bank that holds none of the book's leaves, measured 0.7197 there
(against 0.5934 for that copy without it). It changes the pool's
allocation rule and was not committed.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - released RTL
     - attempt 1
     - attempt 2
   * - chain_mix_rate
     - 0.3747
     - 0.5384
     - 0.5768
   * - cycles lost per chain
     - 8.4
     - 4.3
     - 3.7
   * - mix_rate, spread_rate, latency
     - 0.9586, 1, 5
     - 0.9586, 1, 5
     - 0.9586, 1, 5
   * - cells, ``make synth``
     - 45,191
     - 46,863
     - 48,666
   * - bench
     - 15 of 15
     - 15 of 15
     - 15 of 15

Attempt 1 adds 128 flops in W1's wider word. OpenSTA on the unsized
netlist at SS, with ideal clock and wires, read leaf read data to the
scheduler's write word at +210.6 ps before and +200.5 ps after, and the
new select into W1 at +216.3 ps; attempt 2 was not timed. Neither
attempt reaches 0.8, and both change the bank arbitration after the RTL
freeze, which the requirements' review of architecture changes would have
to cover first.

Not run
=======

Placement, routing, sign-off timing, gate-level simulation, coverage,
mutants and the Murphi models (rumur is not installed on this machine,
and the models still describe the released pipeline) were not run on
either attempt.
