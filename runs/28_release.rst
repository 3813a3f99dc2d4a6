===============================================================
Run 28: release run of the chain-engine RTL (release 1.1)
===============================================================

Run 28 is the release run for 1.1. It was built at commit 0e09688 in a
fresh clone of the repository whose build/ folder was empty at the start,
with the Makefile's eight threads. Commit 0e09688 holds the chain-engine
RTL of run 24 (review finding A1), run 26's two flow fixes (the clock
level trim after routing, the split of slow nets) and run 27's first two
changes: setup repaired by master swaps on the extracted parasitics, and
the early-sink clock rounds. One ``make signoff`` ran from 17:13 to
20:33 UTC (3 h 20 min) and exited 0; ``make views`` followed in the same
clone. Run 27's trial (four threads) shared the machine until 20:05, and
CI ran beside it from 20:09.

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stages
     - end (UTC)
   * - synthesis and floorplan
     - 17:16
   * - placement and its flow check
     - 17:30
   * - clock tree
     - 17:37
   * - global route
     - 17:51
   * - detailed route and fill
     - 18:16
   * - repair round
     - 18:54
   * - touch-up, two rounds (round 1 tried twice)
     - 19:34
   * - Vt-swap stage
     - 19:36
   * - final
     - 19:40
   * - reduced outline to its final database
     - 19:58
   * - sign-off of both outlines, own checks, ``make pins``,
       ``make accept``
     - 20:33

Layout
======

Hold repair after the clock tree stopped at its 5% cap, as in runs 24
and 26, and global routing (58 hold buffers) and the repair round
(23) repaired the rest::

    [INFO RSZ-0032] Inserted 3150 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Global routing gave 810,353 um with no overflow, as in run 26's first
pass, and detailed routing 703,147 um. The repair round::

    worst slack max -32.1, min -0.5 (routed layout, extracted)
    eco: clock skew 69.9 ps after the rounds, targets 72.0 and 68.0 ps
    eco: 16 buffers on split nets
    eco: setup repair on extracted parasitics from -64.5 ps
    eco: 194 swaps kept of 327 tried, setup 30.0 ps, hold -9.2 ps
    worst slack max 30.0, min 8.0 (after the hold repair)
    eco: 517 cells new or resized

At 0e09688 the swaps ran after split_slow_nets, and their gains did not
hold (run 27): the touch-up's extraction of the repair round's routes
read -36.2 ps. The touch-up then repaired on the extraction::

    touchup: round 1 reads 0 pins over a limit, setup -36.2 ps, hold -2.4 ps
    touchup_1: 112 swaps kept of 196 tried, setup 10.0 ps, hold 5.0 ps
    touchup: 130 cells new or resized
    touchup: 11770 nets to route again, 97 of them with new pins
    touchup: round 2 reads 0 pins over a limit, setup 0.1 ps, hold 3.5 ps
    touchup: round 2 clean
    vtswap: 50 cells swapped, setup 4.1 ps, hold 3.5 ps

Round 1's first try stopped on DRT-1231 at
``u_egress/deep_event_q[1]$_DFF_P_/SE``, as in run 26, and its second
try, with that pin's net routed again, passed. No round stopped with a
segmentation fault. Round 1's reroute of 11,770 nets took 9.9 ps of its
46.2 ps gain; in run 26 the rounds lost all of theirs. The Vt-swap stage
gave the last 4.0 ps, so in this run it still closed setup; in run 27's
trial on run 26's database it had nothing left to do.

Round 1's 130 changed cells include, beside its swaps, the buffers that
the resizer inserted on its own estimate before the swaps, although the
extraction read no pin over a limit::

    [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 25 hold buffers.

Clock skew in the repair round
==============================

The tree stage trims each level once, top down, on placement estimates
(run 26), so the repair round again began well over the limit. Its steps
at SS, estimated on the extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - earliest, latest
     - skew
   * - before the round
     - 203.8, 298.7 ps
     - 94.9 ps
   * - level trim, 102 resizes
     - 206.2, 290.2 ps
     - 84.0 ps
   * - late-sink rounds 0 and 1, 10 and 4 drivers sized up (round 2
       undone at 77.9 ps)
     - 206.2, 279.4 ps
     - 73.2 ps
   * - early-sink round 0, 3 drivers slowed (round 1 undone at 70.7 ps)
     - 209.5, 279.4 ps
     - 69.9 ps

The project's clock check read 76.1 ps on the final layout.

Split of slow nets
==================

The split step found three nets of the register tier, each left by
placement behind one buffer (BUFx24 on net14913 and net14916, BUFx10 on
net14905 in the routed database)::

    eco: u_tier_regs/net14913, 125 loads up to 520 ps of slew, split in 6
    eco: u_tier_regs/net14905, 106 loads up to 289 ps of slew, split in 5
    eco: u_tier_regs/net14916, 118 loads up to 377 ps of slew, split in 5
    eco: 16 buffers on split nets

The step groups a net's loads by their x position alone, and the
constraints set no fanout limit.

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
     - +4.1 ps (u_leaf_bank2 ``rd_out[161]`` to the clock gate
       ``u_scheduler/g_write[0].u_clock_gate/u_icg_12`` ENA)
     - +4.4 ps (the same path)
     - signoff ``slack``
   * - hold at SS, TT, FF
     - +18.5, +11.4, +3.5 ps
     - +18.5, +11.4, +3.5 ps
     - signoff ``slack``
   * - slew at SS and FF, load at FF
     - 0.2823 ns, 0.2895 ns, 13.06 fF
     - 0.2824 ns, 0.2897 ns, 13.06 fF
     - signoff ``electrical``
   * - clock slew (TT), port skew (SS)
     - 37.8 ps, 14.5 ps
     - 37.8 ps, 14.5 ps
     - signoff ``clocks``
   * - static drop, VDD and VSS
     - 1.41%, 2.58%
     - 1.41%, 2.62%
     - signoff ``ir``
   * - power at SS on the workload
     - 97.22 mW
     - 97.22 mW
     - signoff ``power``
   * - cell area, wire
     - 7,492.1 um2, 703,188 um
     - 7,492.1 um2, 703,016 um
     - signoff
   * - utilization
     - 52.5%
     - 57.7%
     - signoff
   * - clock insertion and skew at SS, FF
     - 284.2/76.1 ps, 192.8/54.1 ps
     - 284.2/76.1 ps, 192.8/54.1 ps
     - ``scripts/clock_tree.sh``
   * - scan shift, four-state reset, SLVT share
     - pass, pass, 3.86%
     - pass, pass, 3.86%
     - own checks
   * - bench
     - spread 1.0, mix 0.9586, chain mix 0.8239, latency 5 cycles
     - the same
     - signoff ``bench``
   * - pins, acceptance
     -
     - 0 differences; accepted (least port hold through the Liberty
       model: ``upd_data`` +53.9 ps at FF)
     - ``make pins``, ``make accept``

The bench's ``chain_mix_rate`` of 0.8239 meets the specification's 0.8
per cycle on the same sequence that release 1.0 measured at 0.3747, so
review finding A1 is closed by this run.

After the run, ``make views`` built the hand-off views of both outlines,
and ``signoff run --release`` on the same build folder, with the figures
that ``make signoff`` recorded in runs/signoff.csv, gave the verdicts
below.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bookcache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bookcache_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked, and weak points
============================

* Setup at SS is +4.1 ps and hold at FF +3.5 ps: thinner than release
  1.0.1 (+14.3 and +8.0 ps). The Vt-swap stage stops at its 3 ps margin.
* The clock skew at SS is 76.1 ps in the project's check, against 69.9 ps
  estimated in the repair round and the 80 ps limit. The early-sink
  rounds aim 4.9 ps under the late rounds' target, from run 26's gap; this
  run's gap was 6.2 ps.
* The repair round's swaps ran after the split of slow nets, where their
  gains do not hold (run 27). Commit cfe3345 moves them ahead; no whole
  run has been made with it.
* The detailed router does not repeat its result at a fixed thread count
  (round 1 needed a second try on DRT-1231), so this run shows one
  outcome of the flow, not its spread.
* The reduced outline sits at 57.7% utilization; sign-off's goals passed.

Same-book loop
==============

The binding-path report (scripts/binding_paths.tcl) gained a group for
the same-book loop after the release, and was run on run 28's final
database with the slow view's parasitics::

    same-book loop   5   243.8   103.1   100.6   103.1   200.7  u_sort/net15423 (37 loads)
                     from u_tier_regs/g_entry[7].top_q[109]$_DFF_P_/QN to u_tier_regs/g_entry[6].top_q[14]$_DFF_P_/D, wire routed

At 8 entries the loop has 243.8 ps of slack at SS. The worst path into
the same entry bit comes from the top bank's read data on a miss
(+18.6 ps), not from the loop.
