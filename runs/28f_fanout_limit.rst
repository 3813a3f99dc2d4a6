=============================================================
Run 28f: a fanout limit, judged at placement and global route
=============================================================

The constraints of run 28 set no fanout limit, so the resizer buffered
only for slew, load and wire length. Placement drove the register tier's
shared root-word input term (984 loads, 123 in each entry) through
branches of up to 136 loads, each from one buffer. The placement estimate
read 130 to 151 ps at their far loads. Run 28's routed layout, extracted
for the repair round, read 520.4, 377.2 and 289.2 ps on three of them
(u_tier_regs/net14913 of 125 loads, net14916 of 118, net14905 of 106),
and the repair round split them by x position. In run 27 the 66-load net
u_leaf/net15577 was where the resizer's estimate and the extraction
parted.

The constraints now limit every net to 32 loads. The value is derived in
the specification (section Fanout limit). repair_design meets the limit
in timing-driven global placement, in the repair after placement, at
global route, in the repair round and in the touch-up, and sign-off's
electrical check holds every net of the final layout to it.

How the resizer splits a net
============================

repair_design treats a fanout violation before slew and load. It halves
the box of the net's loads across its longer side until no part holds
more than the limit. Working up from the smallest parts, it gives each
group of up to 32 neighbouring loads a buffer of the lowest drive, placed
at the group's load nearest the driver, and then repairs that buffer's own
net for slew and load. A remainder of fewer than 16 loads passes up to the
enclosing part, and the buffers become the loads of the next level. This
is OpenROAD's ``findLoadRegions`` and ``makeRegionRepeaters`` in the
resizer's RepairDesign source, and the trial's trees show it: the
root-word term became 48 buffers in three levels with no net over 32
loads. The resizer therefore buffers by placed clusters in both
directions, and placement needs no step of its own.

Trial
=====

The trial ran in a clone at commit 252c86b with the limit added, on run
28's synthesis, floorplan database and stamps. The new line in the SDC
changes the stamps of synthesis and floorplan, so ``make adopt-build``
kept run 28's results, and ``set_max_fanout 32.0000 [current_design]`` was
appended to the floorplan's SDC, as the floorplan's write_sdc gives it.
The floorplan's own setup repair (sizing and pin swaps, no buffers) was
not run again under the limit. ``make place``, ``make cts`` and ``make
global-route`` then ran with NUM_CORES=3 beside other jobs, in 21, 11 and
23 minutes. The tree stage sources the committed SDC, which carries the
limit from there on.

::

    [INFO RSZ-0035] Found 288 fanout violations.      global placement, first timing pass
    [INFO RSZ-0038] Inserted 3827 buffers in 1040 nets.
    [INFO RSZ-0035] Found 2 fanout violations.        second timing pass
    [INFO RSZ-0035] Found 1 fanout violations.        repair after placement
    macro hold: 438 buffers on 286 sram inputs, 3 inputs left short
    [INFO RSZ-0035] Found 8 fanout violations.        global route

The eight at global route are scan-enable nets. The tree stage clones
each clock gate for every cluster of its registers and joins the clones'
test enables to the original's net, and those nets then reached up to 145
loads (run 28 had the same nets, unchecked).

Timing figures are the flow's own reports of each stage (ideal clocks at
placement, global-route parasitics at global route). The other figures
come from the databases, slews from the placement estimate at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - placement
     - run 28
     - run 28f
   * - worst setup, TNS
     - +14.6 ps, 0
     - +8.5 ps, 0
   * - setup repair of placement, start
     - -276.5 ps, 4,101 endpoints
     - -395.6 ps, 4,220 endpoints
   * - worst hold (ideal clocks)
     - +6.1 ps
     - +6.0 ps
   * - buffers
     - 8,661
     - 8,988
   * - standard-cell area
     - 7,327.1 um2
     - 7,331.8 um2
   * - signal nets over 24, 32 and 64 loads
     - 751, 411, 24
     - 706, 0, 0
   * - root-word term: buffers, levels, widest net, slowest load
     - 16, 2, 136, 177.2 ps
     - 48, 3, 32, 164.2 ps
   * - slowest net of over 24 loads
     - 296.3 ps (29 loads)
     - 208.4 ps (32 loads)

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - clock tree and global route
     - run 28
     - run 28f
   * - after the tree, before setup repair: worst setup, TNS
     - -171.9 ps, -5.70 ns
     - -278.5 ps, -16.79 ns
   * - setup repair at global route, start
     - -164.8 ps, 1,808 endpoints
     - -207.0 ps, 3,547 endpoints
   * - worst setup, TNS, failing endpoints
     - -5.07 ps, -27.9 ps, 9
     - -0.20 ps, -0.3 ps, 2
   * - worst hold; hold buffers at global route
     - +8.0 ps; 58
     - +9.3 ps; 0
   * - worst slew (global-route estimate)
     - 307.3 ps
     - 315.2 ps
   * - buffers, hold buffers among them
     - 12,455, 3,208
     - 12,763, 3,169
   * - standard-cell area
     - 7,709.0 um2
     - 7,721.5 um2
   * - wire, overflow
     - 810,353 um, none
     - 820,779 um, none
   * - signal nets over 24, 32 and 64 loads
     - 754, 413, 24
     - 713, 0, 0
   * - largest clock net
     - 24 loads
     - 24 loads

The limit removed every net over 32 loads for 327 buffers at placement
and 0.16% of cell area at global route. It did not gain setup. Placement
began its setup repair 119 ps further behind, and the tree stage ended
107 ps further behind. The better slack at global route comes from that
stage's repair, which takes the worst 5% of the failing endpoints, here
177 of 3,547 against run 28's 90 of 1,808. It is not a gain of the limit.

The split of slow nets
======================

``split_slow_nets`` takes a signal net of more than 24 loads with a load
over 288 ps. On run 28's routed database, with the repair round's
extraction, it has three candidates, the three nets above. The slowest
net of 25 to 32 loads read 246.1 ps. In the same session, repair_design
under the limit found 413 fanout violations and inserted 685 buffers in
418 nets. It left no candidate, and the slowest net of 25 to 32 loads read
287.3 ps on the estimate of the nets it changed. The worst setup of that
session went from -32.1 to -570.2 ps, so the limit must be met at
placement and not first in the repair round.

On the trial's global-route database no net has more than 32 loads. By
the placement estimate two nets of 25 to 32 loads pass 288 ps (net25117,
32 loads, 320.1 ps, and net25118, 26 loads, 289.3 ps). Both are
scan-enable nets of cloned clock gates that the global-route stage's
fanout repair drives from a BUFx2. The flow's global-route estimate reads
every pin under 320 ps. The split loses the nets it was written for, but
such nets can still reach it after routing, so it stays.

Sign-off and the fanout count
=============================

``signoff run --only electrical`` on run 28's final layout, with the new
SDC, fails on fanout alone: 322 pins over at every mode and corner, the
worst u_tier_regs/place14904/Y with 136 loads. No clock net is among them.
The check ran without fault.

``sta::max_fanout_violation_count`` stopped with a segmentation fault in
``sta::CheckFanouts::check`` in a session on run 28's routed database
that had read the extraction and timed it, as in run 19, with the limit
set and with the fillers in or out. Before the timing it counted 413 pins,
and after repair_design in such a session it counted 0 without fault. The
touch-up does not count fanout.

Not run
=======

Detailed routing, the repair round, the touch-up, the Vt-swap stage and
sign-off on a layout built with the limit were not run. The trial's
layout was neither routed nor extracted, so its routed slews and whether
its final layout meets the limit are open. The hold figures at placement
come from a session of the analysis, not from the flow's report. Three
SRAM inputs were left short of the macro hold margin at placement (run
28: none).
