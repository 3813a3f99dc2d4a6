=======================
Run 31: release 1.2
=======================

Run 31 is one ``make signoff`` at commit c76c584, in a fresh clone whose
build/ started empty, followed by ``make views`` and ``signoff run
--release`` on both outlines. It ran on eight threads from 00:44 to 04:46
for ``make signoff``, with run 29's sign-off, CI and the trials of this
release sharing the machine, and exited 0. Since release 1.1 it adds the
spare cells, the fanout limit of 32, the sram hold buffers after global
routing with hold floors of 8 ps after routing, a Vt trim of the clock on
the final routes, and clock-gate enables from registered state for the
leaf write registers and the free map.

Flow
====

The spare script placed 52 clusters, 676 spare cells or 1.24% of the
function's cells (floorplan check at placement). Detailed placement read
+10.6 ps on ideal clocks (run 28: +14.6 ps, with the fanout limit's
buffer trees now on the select nets). The tree stage added 3,208 hold
buffers, global routing read -0.13 ps, and its hook gave 257 sram inputs
258 buffers (35 inputs left short by the setup reserve)::

    grt_hold: 258 buffers on 257 sram inputs, 35 inputs left short
    eco: clock skew 70.1 ps after the rounds, targets 72.0 and 68.0 ps
    eco: setup repair on extracted parasitics from -28.4 ps
    eco: 300 swaps kept of 553 tried, setup 30.1 ps, hold 0.1 ps
    touchup: round 1 reads 9 pins over a limit, setup 8.5 ps, hold 7.2 ps
    touchup_1: 1 swaps kept of 1 tried, setup 14.2 ps, hold 7.2 ps
    touchup: round 2 reads 0 pins over a limit, setup 15.5 ps, hold 9.1 ps
    touchup: round 2: clean
    vtswap: clock skew 70.8 ps after the Vt trim, target 72.0 ps
    vtswap: 0 cells swapped, setup 15.5 ps, hold 9.1 ps

Round 1's first try stopped on DRT-1231 and the second routed clean. The
round's reroute gained 1.3 ps instead of losing, and neither the clock
trim nor the Vt-swap stage had anything to do.

Results
=======

Sign-off gives SIGNOFF PASS for ``bookcache`` (28 passed) and
``bookcache_reduced`` (29 passed, frozen included). The own checks,
``make pins`` and ``make accept`` pass on both outlines, and ``make
views`` exited 0. ``signoff run --release`` on the same build, with the
figures recorded in runs/signoff.csv, gives SIGNOFF PASS for both (29 and
30 passed), finishing at 05:36.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (release 1.1)
     - run 31, base
     - run 31, reduced
     - hand-off margin
   * - setup at SS
     - +4.1 ps
     - +15.5 ps
     - +15.4 ps
     - at least +15 ps, met
   * - hold at FF
     - +3.5 ps
     - +7.9 ps
     - +7.3 ps
     - at least +8 ps, missed
   * - clock insertion, skew at SS (own check)
     - 284.2 ps, 76.1 ps
     - 288.8 ps, 70.8 ps
     - 288.6 ps, 71.1 ps
     - skew at most 75 ps, met
   * - clock insertion, skew at FF (own check)
     - 192.8 ps, 54.1 ps
     - 191.0 ps, 49.8 ps
     - 190.9 ps, 50.0 ps
     -
   * - static drop, worst rail
     - 2.58%
     - 2.58%
     - 2.62%
     -
   * - power
     - 97.22 mW
     - 97.48 mW
     - 97.49 mW
     -
   * - cell area, utilization
     - 7,492.1 um², 52.5%
     - 7,634.5 um², 52.7%
     - 7,634.5 um², 58.0%
     -
   * - wire
     - 703,188 um
     - 724,175 um
     - 724,148 um
     -
   * - SLVT share
     - 3.86%
     - 3.76%
     - 3.76%
     -
   * - least port hold at the top level (make accept)
     - +53.9 ps
     - +50.6 ps
     -
     -

The worst setup path runs from leaf bank 2's read data into a chain
engine's root register (u_scheduler/g_chain[1].u_chain/root[90], +15.5
ps). The clock gate's enable is no longer among the worst paths.

Hold misses its margin by 0.1 ps on the base outline and 0.7 ps on the
reduced one. The base's worst hold path is the update port into
u_ingress/skid_packet[0] (+7.9 ps), then register paths into the
ingress enable table. The reduced outline's worst is a root bank 3
input from u_tier_regs/g_entry[0].root_q[56] (+7.3 ps), the same kind of
endpoint whose clock the reduced cut delays. The touch-up's own
extraction read +9.1 ps, against sign-off's +7.9 ps, and no stage after
it repairs hold on the reduced outline. This is the first attempt at the
hold margin.
