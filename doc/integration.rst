=========================
BookCache integration
=========================

BookCache is one of the 32 book engines of the market-data chip. It takes
level updates from the feed decoder on its west edge and sends top-of-book
events to the trigger block on its east edge. Clock, reset and scan enter
on the south edge. The ports, packet and event formats, handshake and
reset behaviour are given in the BookCache interface. This document gives
what the chip team needs to place, connect and time the block.

Port budgets
============

Port budgets count from the mean clock arrival at the block's port
registers, which sit next to their pins. Inputs are modelled as driven by
``BUFx2_ASAP7_75t_R``, and outputs as loading 4 fF. After the
35 ps of setup uncertainty, the 1.25 ns period is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - ports
     - outside the block
     - inside the block
     - neighbour
   * - ``upd_valid``, ``upd_data``
     - 450 ps input delay
     - 765 ps to the ingress register
     - feed decoder
   * - ``upd_ready``
     - 450 ps output delay
     - 765 ps from the clock to the pin
     - feed decoder
   * - ``evt_valid``, ``evt_data``
     - 550 ps output delay
     - 665 ps from the clock to the pin
     - trigger block

The minimum delays are zero on both sides, so the neighbours' port
registers must also sit near their own mean clock arrival for hold.
``rst_n`` is asynchronous and is bounded to 1.25 ns from its pin to the
synchronizer. The scan ports have 4 ns budgets in shift mode.

Clocking
========

``clk`` enters near the middle of the south edge, under the scheduler
channel, at the place given in the BookCache specification, section
Floorplan, and drives a single tree
whose insertion delay is at most 350 ps and whose skew is at most 80 ps
over every sink, macros included. These limits match the feed decoder and
the trigger block, so that the chip can deliver ``clk`` to the three blocks
with the same delay and the port registers on each side of a boundary see
the same mean arrival. The block has no other clock and no generated clock.

Reset
=====

``rst_n`` is active low and may be asserted and released at any time
relative to ``clk``. It must stay low for at least 4 clock cycles with
``clk`` running, because the block resets synchronously. The reset acts on
this block alone and clears all of its flops. The macros keep their
contents until an init sweep clears them after release.

During the reset the feed decoder sees ``upd_ready`` low and must hold its
next packet. Packets that transferred in the last cycles before the reset
took effect are discarded without an event, so the decoder and the trigger
block must not expect events for packets in flight. After release
``upd_ready`` stays low for about 260 cycles while the sweep runs. The
decoder must wait for ``upd_ready`` rather than count cycles. After reset
all series are disabled and all books empty, so the decoder must send
the set-enables packets again and rebuild the books from its feed.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - signal
     - use
   * - ``scan_en``
     - high in shift, low in capture and in functional operation. It is
       also the test enable of the clock gates
   * - ``scan_in[7:0]``
     - chain inputs, one per chain
   * - ``scan_out[7:0]``
     - chain outputs, one per chain
   * - ``clk``
     - shift clock, 100 MHz (10 ns)
   * - ``rst_n``
     - held high during shift

Each flop of the block except the three of the reset synchronizer is on
one of the eight chains, which are balanced to within one flop. The
delivered netlist has 6,054 scan flops: six chains hold 757 flops and two
hold 756. Scan cells have only an inverted output, so a chain may
invert. The flow writes a table of the chains with the length, polarity
and end flops of each, and the pattern generator must take the order and
polarity of each chain from it or from the scan-inserted netlist. Chain i
runs between ``scan_in[i]`` and ``scan_out[i]``, which lie side by side on
the south edge.

The block supports launch-off-capture only. ``scan_en`` falls after the
last shift edge and rises after the capture edge, at most 4 ns after an
edge, and the next edge follows one shift period (10 ns) later. The shift
mode times this, setup and hold at SS and FF, from ``scan_en`` to the SE
pin of every scan flop and clock gate. The launch and capture edges with
``scan_en`` low run at the functional period, which the functional mode
times. Launch-off-shift is not supported, since no mode times ``scan_en``
at the functional period.

Power
=====

The block has two supplies, ``VDD`` and ``VSS``, at 0.63 V at the SS
corner. Its supply pins are its vertical M9 straps, 2.0 um wide, with VDD
and VSS alternating so that each rail has a strap every 10.8 um. The block
is analysed with the chip's bumps 50 um apart on each rail, 24 for VDD and
20 for VSS (15 in the reduced outline), each a 16 um square that lands on
the one or two straps of its rail beneath it. The chip must feed each rail
at least that densely. The static drop inside the block is at most 3% of
the supply on each rail, measured from the bumps with 4 mW for each
``fakeram_256x128`` and 7 mW for each ``fakeram7_256x256``. The chip's own
drop up to the bumps adds to that and must fit the chip's share of the
budget. The block uses M8 and M9 for its power mesh only, and both
outlines have the same straps and supply pins.

Outlines
========

Two outlines are delivered, because the strip that the north neighbour
takes awaits the top-level floorplan review. The reduced outline is the
base outline with 68 rows (18.36 um) removed along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - property
     - base
     - reduced
   * - die (um)
     - 285.66 x 204.66
     - 285.66 x 186.30
   * - core (um)
     - 283.50 x 202.50
     - 283.50 x 184.14
   * - utilization
     - 50%
     - 55%
   * - netlist
     - scan-inserted
     - the same, with sizing, buffering and Vt swaps only, proved
       equivalent to the base

The die origin is the south-west corner in both. The west, east and south
signal pins keep their coordinates, and the M9 supply straps keep their
x positions and end at each outline's core edge, 1.07 um under the north
edge of the die. The north
edge has no signal pins. Both outlines share one macro placement.

The reduced outline is an ECO on the base's final database, which stays
as it is. The die and core are cut back, the rows, taps and supply grid
above the new core edge are removed, and the cells that stood in the
strip (796 in run 14's layout, 14 in run 16's) are legalized into the top rows of the
reduced core while every other cell stays put. Nets with wires in the
strip are routed again. The reduced routes are then extracted and get the
base's touch-up rounds and Vt swaps, which add buffers and resize or swap
cells but change no logic. The scan chains and their table are the
base's. Nothing inside the
block should be relied on for the chip's routing. The hand-off is done
when both outlines are signed off and the top level accepts the reduced
abstract.

Hand-off views
==============

``make views`` writes the views of both outlines from their final
databases, into build/bookcache/views/ and build/bookcache_reduced/views/,
one openroad session for each step (scripts/write_views.tcl,
flow/views.mk). Views are built and not committed. Each folder holds the
same files.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - view
     - content
     - checked by
   * - GDS (``bookcache.gds``)
     - the routed layout, a copy of the final GDS
     - sign-off's DRC and LVS, which read the same file
   * - LEF (``bookcache.lef``)
     - a pin-accurate abstract with the signal pins, the M9 supply pins and
       the routing obstructions
     - ``make pins`` on the databases and ``make accept`` on the reduced
       abstract
   * - Liberty (``bookcache_slow.lib``, ``bookcache_fast.lib``)
     - a timing model at SS and one at FF, each written in a session with
       one corner loaded and from the SDC without the port drivers
       (``PORT_DRIVERS=0``), so that the top level does not count a driver
       twice
     - ``make accept`` (port budgets at SS and FF)
   * - netlist (``bookcache.v``, ``bookcache_pg.v``)
     - the final scan-inserted Verilog netlist, without physical cells and
       without supply pins, and with both
     - sign-off's equivalence and gate simulation of the same final
       database
   * - SPEF (``bookcache_slow.spef``, ``bookcache_fast.spef``)
     - parasitics extracted from the final layout by OpenRCX, one file per
       corner. The kit has one extraction rules file, so both files hold
       the same extraction.
     - the own clock tree check (scripts/clock_tree.sh), which reads them
   * - SDC (``bookcache_func.sdc``, ``bookcache_shift.sdc``)
     - the constraints of ``func`` (``scan_en`` held low) and ``shift``,
       written by OpenSTA after the tree, with the port budgets as
       reference pins. Each stands alone and names no other file.
     - not checked by a tool of its own

The macros have a typical timing view only, so figures in the Liberty
view that pass through a macro are estimates.

The views of both outlines of run 32 (runs/32_release.rst, commit
14336e2, release 1.3) were written by ``make signoff`` and ``make views``
from the final databases of that run. On those databases the sign-off command ran
every check of both configurations (SIGNOFF PASS for both), the own
clock, scan shift, reset and SLVT checks ran on both, and ``make pins``
and ``make accept`` ran on the views. The SDC files were not checked by a
tool of their own.

Top-level acceptance
====================

``make accept`` holds the reduced abstract to what the chip's top level
needs (scripts/accept.tcl, with scripts/compare_pins.tcl). It reads the
base and reduced LEF and the reduced Liberty, and fails on any of these:

* a signal pin whose name, direction, layer or shape differs from the
  base abstract, or a supply strap whose layer or x extent differs
* an outline other than the base width by the reduced height
  (285.66 um by 186.30 um), or any pin or obstruction shape above the
  reduced north edge
* a port outside its budget at SS or FF, timed by OpenSTA through the
  Liberty model inside a small top level (``bookcache_slot``) with an
  ideal 1.25 ns clock, 35 ps of setup and 8 ps of hold uncertainty, a
  ``BUFx2_ASAP7_75t_R`` driver on each input and 4 fF on each output
* a floorplan of the slot in which the block, read from the LEF, is not
  placed legally with the neighbour's strip blocked for placement and
  for routing on every layer, or in which a boundary pin gets no global
  route from a port outside the slot

With an ideal clock, OpenSTA takes the model's clock tree arcs out of its
arcs, so the port delays count from the port registers' clock, as the
budgets above do. Each corner is timed in an openroad session of its own.
With both models loaded, the fast analysis took the slow model's clock
tree arc (203.5 ps against 134.8 ps on run 16's abstract) and showed a
hold miss of 10.1 ps on ``evt_data`` that the fast model does not have. ``make accept-fails`` runs the same check on a copy of
the abstract with ``upd_valid`` one M4 track higher and an M7 obstruction
raised over the north edge, and passes only if the check fails.

The check does not judge the chip's own floorplan, which awaits the
top-level floorplan review, nor the chip's clock arrival at the block,
antennas across the block's edge, the supply connection at the bumps or
timing of the chip's own paths. The port figures rest on the Liberty
model and on the typical-only SRAM views, so they are estimates.

The figures below come from run 32's reduced abstract (commit 14336e2),
one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - ports
     - budget (ps)
     - setup slack SS (ps)
     - setup slack FF (ps)
     - hold slack SS (ps)
     - hold slack FF (ps)
   * - ``upd_valid``
     - 450
     - 473.1
     - 602.9
     - 164.2
     - 88.7
   * - ``upd_data``
     - 450
     - 472.2
     - 628.2
     - 92.8
     - 51.9
   * - ``upd_ready``
     - 450
     - 586.2
     - 680.9
     - 207.0
     - 108.4
   * - ``evt_valid``
     - 550
     - 559.4
     - 614.5
     - 135.7
     - 75.0
   * - ``evt_data``
     - 550
     - 413.8
     - 532.8
     - 129.2
     - 69.2

Run 32's reduced abstract passes every part of the check. The 230 signal
pins equal the base abstract's, no shape lies above the north edge, and
all 230 boundary pins are reached by global routes without overflow.
Run 16's abstract, timed with both corners in one session, had read
-10.1 ps of hold on ``evt_data`` at FF (runs/17_reduced_grid.rst).
