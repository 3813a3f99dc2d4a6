==============================================================
Run 25: release run of the flow changes, release 1.0's RTL
==============================================================

Run 25 is the release run for 1.0.1. It was built at commit d7331e0 in a
fresh clone of the repository whose build/ folder was empty at the start,
with the Makefile's eight threads. Commit d7331e0 holds release 1.0's RTL
with the 2.0 um M8 and M9 straps of run 22, the touch-up on old guides
and the shared ECO steps of run 23, and CI's checks side by side. Its
testbench differs from release 1.0's in the eviction helper, which now
proves the eviction of a book through the ports (commit 56b7897).
One ``make signoff`` ran from 06:57 to 09:52 UTC and exited 0, and
``make views`` followed in the same clone. Trial runs of other work
shared the machine for most of it.

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stages
     - end (UTC)
   * - synthesis and floorplan
     - 07:00
   * - placement and its flow check
     - 07:20
   * - clock tree
     - 07:27
   * - global route
     - 07:38
   * - detailed route and fill
     - 08:02
   * - repair round
     - 08:38
   * - touch-up, two rounds
     - 08:53
   * - Vt-swap stage
     - 08:54
   * - final
     - 08:58
   * - reduced outline to its final database
     - 09:15
   * - sign-off of the base outline
     - 09:25
   * - sign-off of the reduced outline
     - 09:35
   * - own checks, ``make pins``, ``make accept``
     - 09:52

Layout
======

Detailed routing gave 602,700 um of wire (run 20: 602,621 um). The repair
round read the routed layout and left an estimate with less setup margin
than in run 20::

    worst slack max -31.5, min -4.5 before the repair round (extracted)
    eco: clock skew 74.0 ps after the rounds, target 72.0 ps
    eco: 898 cells new or resized
    worst slack max 5.5, min 8.1 (after repair, estimated)

Extracted after its new routes, the touch-up's input read +14.2 ps. The
first round made one change, and the reroute of the nets beside it kept
their slack, as in run 23::

    touchup: round 1 reads 20 pins over a limit, setup 14.2 ps, hold 8.0 ps
    touchup: 1 cells new or resized
    touchup: 226 nets to route again, 2 of them with new pins
    touchup: 54228 nets keep their guides, 22 take new ones
    touchup: round 2 reads 0 pins over a limit, setup 14.3 ps, hold 8.0 ps
    touchup: round 2 clean
    vtswap: 0 cells swapped, setup 14.3 ps, hold 8.0 ps

In run 20 the same stage had gone from +9.5 to -16.1 ps and needed 12
SLVT swaps. No try stopped on DRT-1231 in this run. Sign-off's own
extraction read the touch-up's +14.3 ps.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - figure
     - base ``bookcache``
     - reduced ``bookcache_reduced``
     - source
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - signoff
   * - setup at SS
     - +14.3 ps (u_ingress ``head_packet[56]`` to u_root_bank1
       ``wd_in[65]``)
     - +16.1 ps (the same register to u_root_bank0 ``wd_in[65]``)
     - signoff ``slack``
   * - hold at SS, TT, FF
     - +19.0, +13.8, +8.0 ps
     - +19.0, +13.8, +8.0 ps
     - signoff ``slack``
   * - slew at SS, load at FF
     - 0.2878 ns, 12.96 fF
     - 0.2878 ns, 12.96 fF
     - signoff ``electrical``
   * - clock slew (TT), port skew (SS)
     - 37.5 ps, 23.5 ps
     - 37.5 ps, 23.9 ps
     - signoff ``clocks``
   * - static drop, VDD and VSS
     - 1.40%, 2.59%
     - 1.51%, 2.63%
     - signoff ``ir``
   * - power at SS on the workload
     - 97.03 mW
     - 97.03 mW
     - signoff ``power``
   * - clock insertion and skew at SS, FF
     - 277.8/72.4 ps, 189.0/54.9 ps
     - 277.8/72.7 ps, 189.1/55.0 ps
     - ``scripts/clock_tree.sh``
   * - scan shift, four-state reset, SLVT share
     - pass, pass, 6.70%
     - pass, pass, 6.70%
     - own checks
   * - pins, acceptance
     -
     - 0 differences; accepted (``evt_data`` hold +60.6 ps at FF)
     - ``make pins``, ``make accept``

The drop figures equal those that run 22 measured on run 20's layout with
the grid rebuilt (2.59% and 2.63% on VSS), so the new grid gives its
margin of 0.41 points on the base outline in a full run. The VSS worst
point is still u_root_bank0 in both outlines.

After the run, ``signoff run --release`` on the same build folder, with
the figures that ``make signoff`` recorded in runs/signoff.csv, gave
SIGNOFF PASS for both outlines (29 and 30 passed), its ``record`` check
included::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bookcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bookcache_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
===========

The later-round repair of the touch-up did not run, because round 2 was
clean. The repair round's skew round again ended above its own target
(74.0 ps estimated), while the extracted check reads 72.4 ps at SS. The
detailed router does not repeat its result, so this run shows one
outcome of the new touch-up, not its spread.
