=========================================================
Run 20: release run, one make signoff from an empty build
=========================================================

Run 20 is the release run for 1.0. It was built at commit ca0daaa in a
fresh clone of the repository, /var/cache/bookcache/rel20/main, whose
build/ folder was empty at the start, with the Makefile's eight threads.
One ``make signoff`` ran from 19:24:44 to 22:14:14 UTC and exited 0, and
``make views`` followed in the same clone and exited 0 at 22:16. The flow
scripts of commit ca0daaa equal those of commit efb2f1d, at which run 19's
last invocation was made.

CI (``make check``) ran beside it on another clean clone at commit ca0daaa
with six threads and passed in 21 min 32 s.

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stages
     - end (UTC)
   * - synthesis and floorplan
     - 19:27
   * - placement
     - 19:41
   * - clock tree
     - 19:49
   * - global route
     - 19:59
   * - detailed route and fill
     - 20:21
   * - repair round
     - 20:53
   * - touch-up, two rounds with one retry
     - 21:16
   * - Vt swaps
     - 21:17
   * - final
     - 21:22
   * - reduced outline to its final database
     - 21:38
   * - sign-off of the base outline
     - 21:48
   * - sign-off of the reduced outline
     - 21:56
   * - own checks, ``make pins``, ``make accept``
     - 22:14

Layout
======

The detailed route gave 602,621 um of wire (run 19: 602,624 um) from
global routes made as in runs 16, 18 and 19. The detailed router does not
repeat at a fixed thread count, so the touch-up met its inputs afresh::

    worst slack max -32.0, min -2.1 before the repair round (extracted)
    eco: clock skew before the round, slow: earliest 204.6 ps, latest 290.8 ps, skew 86.3 ps
    eco: clock skew 73.8 ps after the rounds, target 72.0 ps
    eco: 903 cells new or resized
    worst slack max 16.2, min 8.0 (after repair, estimated)

The touch-up's first try stopped on the same pin as in run 19, and the
retry with that pin's net routed again went through::

    touchup: round 1 reads 0 pins over a limit, setup 9.5 ps, hold 7.5 ps
    touchup: 3 cells new or resized
    touchup: round 1, try 1 stopped on DRT-1231 at u_free_map/g_group\[15\].group_q\[13\]$_SDFF_PP1_/SE; trying again
    touchup: 53644 nets keep their wires, 602 are routed again
    touchup: round 2 reads 0 pins over a limit, setup -16.1 ps, hold 7.5 ps
    touchup: round 2 leaves setup -16.1 ps and hold 7.5 ps as they are

The first round sized up two cells and buffered one slew, and the
estimate read +11.0 ps. Once the 602 neighbour nets were routed again and
extracted, setup read -16.1 ps, a larger loss than run 19's (+21.9 to
-0.3 ps on one path). The Vt-swap stage took it back::

    vtswap: before, setup -16.1 ps, hold 7.5 ps
    vtswap: step 1, 12 cells to SL, setup 9.3 ps, hold 7.5 ps

The twelve swapped cells lie in u_leaf and u_scheduler, on the path from
a leaf bank's read data to the scheduler's write word. Sign-off's own
extraction read the same +9.3 ps.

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
     - +9.3 ps (u_leaf_bank0 ``rd_out[124]`` to u_scheduler
       ``write_word[129]``)
     - +9.5 ps (u_leaf_bank1 ``rd_out[55]`` to the same register)
     - signoff ``slack``
   * - hold at SS, TT, FF
     - +19.8, +14.6, +7.5 ps
     - +19.9, +14.6, +7.5 ps
     - signoff ``slack``
   * - slew and load at SS
     - 0.2803 ns, 12.03 fF
     - 0.2802 ns, 12.03 fF
     - signoff ``electrical``
   * - clock slew (TT), port skew (SS)
     - 39.0 ps, 22.4 ps
     - 39.0 ps, 23.6 ps
     - signoff ``clocks``
   * - static drop, VDD and VSS
     - 1.64%, 2.98%
     - 1.56%, 2.72%
     - signoff ``ir``
   * - power at SS on the workload
     - 97.03 mW
     - 97.04 mW
     - signoff ``power``
   * - frozen netlist
     - not applicable
     - 0 changes
     - signoff ``frozen``
   * - clock insertion and skew, SS
     - 276.9 ps, 71.7 ps
     - 277.4 ps, 72.7 ps
     - scripts/clock_tree.sh
   * - clock insertion and skew, FF
     - 187.6 ps, 54.2 ps
     - 188.8 ps, 54.8 ps
     - scripts/clock_tree.sh
   * - scan shift, four-state reset
     - pass, pass
     - pass, pass
     - own checks
   * - SLVT share
     - 6.74%
     - 6.74%
     - scripts/vt_share.py
   * - cell area
     - 6,874.3 um2
     - 6,874.3 um2
     - signoff

The clock figures come from the views' SPEF with the SDC's derates, over
all 6,291 sinks. ``make pins`` compared 230 signal and 2 supply pins and
found 0 differences. ``make accept`` passed at both corners, one corner a
session; its tightest figure is ``evt_data`` hold at FF, +60.0 ps through
the Liberty model (an estimate, since the SRAMs have typical views only).
``make views`` wrote all ten views of both outlines.

Against run 19, setup lost about 6 ps on both outlines, the touch-up's
reroutes costing more this time, and the reduced outline's hold at FF
rose from +4.3 to +7.5 ps.

Release bars
============

After the run, ``signoff run --release`` was run on the same build folder
for both configurations, each with its own output folder and four cores,
with the run's figures in runs/signoff.csv::

    SIGNOFF PASS bookcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bookcache_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

The one more check that passed in each is ``record``, which compares the
figures with runs/signoff.csv.

Not checked
===========

The SDC views were not checked by a tool of their own. The sign-off's DRC
deck ran on 122 of the base die's 609 windows and 111 of the reduced
die's 551, as it draws them. ``chain_mix_rate`` stays in signoff/pending
at 0.3747 updates per cycle.
