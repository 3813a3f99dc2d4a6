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

Each flop of the block is on one of the eight chains, which are balanced
to within one flop and are about 630 flops long (an estimate from the
planned size). Scan cells have only an inverted output, so a chain may
invert. The flow writes a table of the chains with the length, polarity
and end flops of each, and the pattern generator must take the order and
polarity of each chain from it or from the scan-inserted netlist. Chain i
runs between ``scan_in[i]`` and ``scan_out[i]``, which lie side by side on
the south edge. Capture with ``scan_en`` low runs at the functional
period, which the functional mode times.

Power
=====

The block has two supplies, ``VDD`` and ``VSS``, at 0.63 V at the SS
corner. Its supply pins are its vertical M9 straps, 1.6 um wide, with VDD
and VSS alternating so that each rail has a strap every 10.8 um. The block
is analysed with the chip's bumps 50 um apart on each rail, about 24 per
rail, each a 16 um square that lands on the one or two straps of its rail
beneath it. The chip
must feed each rail at least that densely. The static drop inside the
block is at most 3% of the supply on each rail, measured from the bumps
with 4 mW for each ``fakeram_256x128`` and 7 mW for each
``fakeram7_256x256``. The chip's own drop up to the bumps adds to that and
must fit the chip's share of the budget. The block uses M8 and M9 for its
power mesh only.

Outlines
========

Two outlines are delivered, because the strip that the north neighbour
takes awaits the top-level floorplan review. The reduced outline is the
base outline with 70 rows removed along the north edge.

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
x positions and end at the new north edge. The north edge has no signal
pins. Both outlines share one macro placement. In the reduced outline the
cells are placed and the clock tree is built again, so nothing inside the
block should be relied on for the chip's routing. The hand-off is done
when both outlines are signed off and the top level accepts the reduced
abstract.

Hand-off views
==============

These views are delivered for each outline. ``make views`` writes them for
the base outline from the final database into build/bookcache/views/, one
openroad session for each step (scripts/write_views.tcl, flow/views.mk).
The reduced outline is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - the routed layout
   * - LEF
     - a pin-accurate abstract with the signal pins, the M9 supply pins and
       the routing obstructions
   * - Liberty
     - a timing model at SS and one at FF (``bookcache_slow.lib``,
       ``bookcache_fast.lib``), each written in a session with one corner
       loaded and from the SDC without the port drivers
       (``PORT_DRIVERS=0``), so that the top level does not count a driver
       twice
   * - netlist
     - the final scan-inserted Verilog netlist, without and with supply pins
       (``bookcache.v``, ``bookcache_pg.v``)
   * - SPEF
     - parasitics extracted from the final layout by OpenRCX, one file per
       corner. The kit has one extraction rules file, so both files hold
       the same extraction.
   * - SDC
     - the constraints of ``func`` (``scan_en`` held low) and ``shift``,
       written by OpenSTA after the tree, with the port budgets as
       reference pins

The macros have a typical timing view only, so figures in the Liberty
view that pass through a macro are estimates.
