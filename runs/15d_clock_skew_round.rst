=====================================================================
Run 15d: clock skew round; run 15r: reduced outline on run 15c
=====================================================================

Run 15c's final database missed the clock check's skew at SS by 1.3 ps
(81.3 ps, runs/15_floorplan_tree_rtl.rst). Run 15d is the repair round
of commit f888479 with the clock skew round (flow/clock_skew.tcl) on run
15c's routed database. Run 15r is the reduced outline cut from run 15c's
final database, the first on the new floorplan. Both ran in
/var/cache/bookcache, 15d with four threads, 15r with three.

Cause
=====

The own clock check on run 15c's final database named u_top_bank2's
clock pin as the latest sink (280.6 ps late at SS), 7.6 ps behind every
other sink. A trace of its path on that database, with the views'
extracted parasitics at SS::

    clkbuf_tap_25/A        171.4 ps   slew 26.4 ps
    clkbuf_tap_25/Y        218.0 ps   slew 70.9 ps   BUFx5_SL, 12 loads
    clkbuf_sram_1/A        229.1 ps   slew 76.4 ps
    clkbuf_sram_1/Y        275.4 ps   slew 46.1 ps   BUFx8_SL
    u_top_bank2 clk        280.6 ps

The tap that feeds the macro's buffer drives a 71 ps edge. The next
latest sinks, u_tier_regs/g_entry[7]'s root registers (273.0 ps), sit
under a clock gate that takes an 86 ps edge from a BUFx2 tap. The earliest
sink is u_tier_regs/g_entry[1].root_q[20] (199.3 ps early).

A first form of the round sized up each late sink's own driver, one step a
round. Tried on run 15c's final database with the views' parasitics, four
rounds took the skew from 81.3 ps to 76.9 ps: a larger buffer behind a
slow edge gains little. The round now sizes the nearest driver of an edge
slower than 50 ps on the sink's path, and on the same database one round
of three drivers read 71.8 ps.

Run 15d: repair round with the skew round
=========================================

``make final`` on a copy of run 15c's folder, at commit f888479, which
redid only the repair round and the final stage. Lines from the repair
round's log::

    eco: clock round 0, 215 drivers with slow edges, 215 resized
    eco: clock round 1, 23 drivers with slow edges, 23 resized
    eco: clock round 2, 1 drivers with slow edges, 1 resized
    eco: clock skew before the round, slow: earliest 199.1 ps, latest 279.6 ps, skew 80.5 ps
    eco: clock skew before the round, fast: earliest 125.8 ps, latest 183.7 ps, skew 57.9 ps
    eco: clock skew after round 0 (4 drivers sized up), slow: earliest 199.1 ps, latest 270.5 ps, skew 71.4 ps
    eco: clock skew 71.4 ps after the rounds, target 72.0 ps
    worst slack max 23.1
    worst slack min 8.0
    eco: 832 cells new or resized
    eco: 53997 nets keep their guides, 193 take new ones

Detailed routing went from 19,345 violations to 0 in eight iterations.
The flow's final report reads setup worst slack +17.12 ps and TNS 0 at SS
(run 15c: +11.7 ps at sign-off), and 87.8 mW at SS.

The own clock check on the final database with the views' SPEF
(``scripts/clock_tree.sh``)::

    slow  insertion 269.1 ps (at most 350), skew 69.5 ps (at most 80) over 6291 sinks   PASS
    fast  insertion 183.4 ps (at most 350), skew 56.1 ps (at most 80) over 6291 sinks   PASS

Latest at SS is now u_root_bank2's clock pin (269.1 ps), earliest still
g_entry[1].root_q[20] (199.6 ps). The sign-off command was not run on
15d: the clean ``make signoff`` of the release run follows.

Run 15r: reduced outline on run 15c's final database
=====================================================

``make reduced-final`` with REDUCED_START set to run 15c's final
database. The first attempt stopped at the placement check::

    [ERROR PSM-0069] Check connectivity failed on VSS.

with 57 row ends at x = 36.88 um, y = 169.6 to 184.7 um unconnected.
These rows fill the 3 um channel between u_root_bank1 and u_root_bank3.
The only VSS strap in that channel, on M5, ended at 186.3 um, just over
the macros. The floorplan script cut every vertical strap by the strip's
18.36 um, which left this one at 168.0 um. Straps now stop at their
layer's new end (commit f888479). The second attempt:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - stage
     - result
   * - floorplan
     - die 285.66 x 186.30 um, core top 185.22 um; 84 row segments and
       537 taps removed; 186 straps cut; both supply nets connected
   * - place
     - 14 cells from the strip, moved 7.42 um on average, 14.42 um at
       most; no net lost a wire
   * - route
     - 54,139 nets keep their wires, 59 routed again; detailed route 261,
       1, 1, 0 violations; 0 antenna violations
   * - final
     - from the routed database; flow report: worst setup slack
       +13.54 ps, TNS 0; 29,501 um2, 57% utilization

The sign-off command on 15r (``signoff run
signoff/bookcache_reduced.toml``, three jobs, 40 min) ended in SIGNOFF
FAIL with 28 checks passed. Frozen (0 cells added or resized), equiv
against the base's synthesized netlist, slack, electrical, clocks, drc,
lvs and routing pass. Two failed:

* ``record``: runs/signoff.csv had no row for bookcache_reduced. The
  sign-off runs of ``make signoff`` now write their figures
  (``--record``).
* ``ir``: ``drop/VSS: 3.04 % (at most 3), 19.2 mV at
  u_top_store/u_root_bank0/u_macro (21.256, 43.008)``. VDD passes.

The worst VSS point is the macro itself; the next worst standard cell
reads 16.9 mV. Two causes can be read from the layout and the feed
points. The reduced die holds three rows of VSS feed points (357 points,
at y = 43, 93 and 143 um) against four rows of VDD (612 points), since
the fourth VSS row of the base, at 193 um, lies in the neighbour's
strip. And u_root_bank0's supply reaches its M4 pins through the M5
straps that cross it: the macro is 16.7 um wide, so three VSS straps of
0.12 um (at x = 17.52, 22.92 and 28.32 um, 5.4 um pitch) carry its 4 mW.
Run 15c's base read 2.98% at the root banks. A fix belongs in the grid
over the narrow macros, which the base shares.
