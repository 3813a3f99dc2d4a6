=============================================
Run 23: touch-up reroutes on their old guides
=============================================

Run 23 repeats run 20's stages after detailed routing on run 20's own
databases (its eco.odb, routed.odb, ORFS results and stamps copied into
new build folders), with four threads. Commit 1007414 changes only the
touch-up, the Vt-swap stage and the steps they share, so make started at
the touch-up and kept run 20's repair round. Commit cfa483d also moves
the repair round onto the shared steps, so a second invocation in its own
build folder started at the repair round, from run 20's routed database.
The final stage and ``signoff run --only timing`` followed on each
invocation's result.

Cause
=====

In run 20 the touch-up's first round sized up two cells and buffered one
slew, and routed again the 602 nets with a pin on a cell within 2 um of
them. The second round's extraction then read::

    touchup: round 1 reads 0 pins over a limit, setup 9.5 ps, hold 7.5 ps
    touchup: 53644 nets keep their wires, 602 are routed again
    touchup: round 2 reads 0 pins over a limit, setup -16.1 ps, hold 7.5 ps

The ten failing endpoints are all u_scheduler ``write_word[161]`` to
``write_word[175]``, on one path from u_leaf_bank1 ``rd_out[119]``. Its
stages before and after the reroute, in ps at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - before
     - after
   * - u_leaf/place15916 to place15915/A (net15915, wire)
     - 56.4
     - 38.7
   * - place15915/A to Y
     - 53.0
     - 48.2
   * - place15915/Y to _09100_/A (net15914, wire)
     - 28.0
     - 59.0
   * - _09100_/A to Y
     - 54.0
     - 67.5
   * - arrival at write_word[174]
     - 1422.5
     - 1447.7
   * - slack
     - +9.5
     - -16.1

u_leaf/net15914 is a 65-pin net (36.8 um across its pins) with a pin beside
one of the changed cells. Its length went from 101.5 to 97.9 um and its
vias from 315 to 274, but its 33.6 um on M6 and M7 went to M2 and M3
(32.8 um there before, 74.6 after). Over the 493 nets whose wires
changed, length (16,491 to 16,389 um), vias (21,816 to 21,757) and the
ratio of length to pin span (1.38 both) stayed put, while M6 and M7 fell
from 3,367 to 2,135 um (M7 from 625 to 145 um). The loss is the layers,
not detours or vias. The platform gives M2 and M3 three to four times the
resistance of M6 and M7.

The touch-up routes those nets globally in a session where every other
net keeps its wire, and the global router counts no usage for those
wires. Its congestion report read 0.50% usage (M7 0.01%) against 16.2%
(M7 8.2%) in the block's own global route, so with an empty grid it kept
the 582 nets it routed on the lowest layers. The guides that the block's
global route and the repair round had given them held M4 to M7.

Fix
===

A net beside a changed cell still loses its wire, but its saved guides are
put back after global routing, so that the detailed router lays it on its
old layers. Only the nets whose pins changed (four in this run) take new
global routes::

    touchup: 582 nets to route again, 4 of them with new pins
    touchup: 54222 nets keep their guides, 24 take new ones
    touchup: round 2 reads 0 pins over a limit, setup 10.8 ps, hold 7.5 ps
    touchup: round 2 clean
    vtswap: before, setup 10.8 ps, hold 7.5 ps
    vtswap: 0 cells swapped, setup 10.8 ps, hold 7.5 ps

The nets whose wires changed kept their layers (M6 and M7 2,943 um before,
2,959 after), net15914 kept 33.3 um on M6 and M7, and write_word[174] read
+18.8 ps. The worst endpoint is now write_word[129], the one the first
round repaired, at +10.8 ps against its +11.0 ps estimate.

A later touch-up round now repairs a setup or hold miss with the resizer,
to the first round's margins. Run 19 had stopped in the global router's
callback on a Vt swap in a second round. On run 20's second-round input
the same session, with a 10 ps hold margin for the test, added one hold
buffer (hold 7.5 to 10.1 ps) and made two Vt swaps (setup -16.1 to
+11.7 ps) without a fault. The Vt-swap stage also swaps the worst hold
path's cells one Vt slower while hold reads under 3 ps. A test with a
10 ps target found no cell to swap, because the worst hold paths run from
a scan flop's QN straight to the next SI.

The repair round, the touch-up, the Vt-swap stage and the reduced route
now share flow/eco_steps.tcl: the opening on a routed database, the
parasitics, the pins of each net, guide save and restore, and detailed
placement with the unchanged cells locked. The Vt-swap stage's setup step
gave run 20's twelve swaps exactly (+9.3 ps) on run 20's touch-up output.
The repair round on the shared steps reported 903 new or resized cells and
the same slack as run 20, and its count of nets with new guides rose from 323 to 343 only
because the 20 nets without a wire are now counted there::

    eco: 903 cells new or resized
    eco: 53902 nets keep their guides, 343 take new ones

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - setup / hold at SS and FF (ps)
     - run 20 (ca0daaa)
     - run 23 (1007414)
     - run 23 (cfa483d)
   * - repair round (estimated)
     - +16.2 / +8.0
     - run 20's database
     - +16.2 / +8.0
   * - touch-up round 1 input (extracted)
     - +9.5 / +7.5
     - +9.5 / +7.5
     - +9.5 / +7.5
   * - after round 1 repair (estimated)
     - +11.0 / +7.5
     - +11.0 / +7.5
     - +11.0 / +7.5
   * - round 2, after the reroute (extracted)
     - -16.1 / +7.5
     - +10.8 / +7.5
     - +10.8 / +7.5
   * - Vt-swap stage
     - +9.3 / +7.5, 12 cells to SL
     - +10.8 / +7.5, no swap
     - +10.8 / +7.5, no swap
   * - signoff slack: setup SS, hold SS, TT, FF
     - +9.3; +19.8, +14.6, +7.5
     - +10.8; +19.6, +13.9, +7.5
     - +10.8; +19.6, +13.9, +7.5
   * - SLVT share
     - 6.74%
     - 6.72%
     - 6.72%

``signoff run signoff/bookcache.toml --only timing`` on each invocation's
final database passed all eight timing checks (parasitics, electrical,
slack, corners, constrained, exceptions, clocks, sdc) with the same
figures::

    figures: period_ns=1.25 setup_slack_ns=0.010848 hold_slack_ns=0.007479 timed_endpoints=30555

Not checked
===========

The first try of round 1 still stopped on DRT-1231 at the same scan-enable
pin as in runs 19 and 20, and the retry passed. The second round had
nothing to repair, so the later-round repair ran only in the test session
above, not in the flow. No ``make signoff`` was run: the reduced outline,
the layout checks, drc, lvs and the own checks were not run on run 23's
database. The clean rebuild on the other machine (1,569 nets beside five
changed cells) was not repeated. Both invocations gave the same figures at
every stage, so they show the mechanism once and say nothing of the
detailed router's spread between runs.
