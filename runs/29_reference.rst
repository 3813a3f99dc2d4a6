============================================
Run 29: main's head before release 1.2 work
============================================

Run 29 is the reference for release 1.2. It builds commit 252c86b, which
is release 1.1 with the lock update and the flow commits cfe3345 and
4b97925, on the base outline, and signs it off. No whole run had tried
those two commits. The stages up to the routed database have the same
inputs as in release run 28, so their results were taken from run 28's
build by the content stamps, and the run started at the repair round. It
used eight threads from 22:48 to 00:59, sign-off and the own checks
included.

Repair round and touch-up
=========================

The swaps now run straight after the clock rounds, before the split adds
cells::

    eco: setup repair on extracted parasitics from -58.5 ps
    eco: 57 swaps kept of 136 tried, setup -3.7 ps, hold -9.2 ps
    touchup: round 1 reads 0 pins over a limit, setup -16.0 ps, hold -3.0 ps
    touchup_1: 9 swaps kept of 13 tried, setup 11.0 ps, hold -3.0 ps
    touchup: round 2 reads 0 pins over a limit, setup -1.8 ps, hold 5.0 ps
    touchup_2: 2 swaps kept of 5 tried, setup 11.1 ps, hold 5.0 ps
    touchup: round 3 reads 0 pins over a limit, setup 9.6 ps, hold 5.0 ps
    touchup: round 3: clean
    vtswap: 0 cells swapped, setup 9.6 ps, hold 5.0 ps

The round ended at -16.0 ps once extracted, against -36.2 ps in run 28,
and neither the repair round nor any touch-up round stopped. Round 1's
reroute of 5,120 nets took 12.8 ps of the swaps' gain again (run 28:
9.9 ps), and round 2 recovered it. The Vt-swap stage had nothing to do.

Sign-off
========

SIGNOFF PASS for ``bookcache``, 27 passed. ``lock`` was not applicable
because this clone had no locked folder beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - run 29
   * - setup at SS
     - +4.1 ps (Vt-swap stage: 4.0 ps)
     - +9.6 ps (Vt-swap stage: none)
   * - hold at FF, at SS
     - +3.5 ps, +18.5 ps
     - +5.0 ps, +19.3 ps
   * - clock insertion and skew at SS (own check)
     - 284.2 ps, 76.1 ps
     - 283.1 ps, 74.8 ps
   * - clock insertion and skew at FF (own check)
     - 192.8 ps, 54.1 ps
     - 192.8 ps, 54.9 ps
   * - static drop, worst rail
     - 2.58%
     - 2.58%
   * - power
     - 97.22 mW
     - 97.29 mW
   * - wire
     - 703,188 um
     - 703,574 um
   * - SLVT share
     - 3.86%
     - 4.74%

The commits after release 1.1 hold in a whole run, and the setup margin
grew by 5.5 ps with no Vt-swap repair. The hand-off margins of release
1.2 (setup +15 ps, hold +8 ps, skew 75 ps) are still missed on setup and
hold. The reduced outline was not built in this run.
