=======================
Run 32: release 1.3
=======================

Run 32 is one ``make signoff`` at commit 14336e2, in a fresh clone whose
build/ started empty, followed by ``make views`` and ``signoff run
--release`` on both outlines. ``make signoff`` ran on eight threads from
12:54 to 16:45 (3 h 50 min), with one CI run beside it for its first 19
minutes, and exited 0. Since release 1.2 it changes only constraints and
flow: shift mode leaves ``scan_en`` free, so that its paths are timed at
the port's 4 ns budget, and the repair sessions leave out only setup from
``scan_en``, no longer its hold.

Paths from scan_en
==================

Before 14336e2, flow/bookcache.sdc held ``scan_en`` at 1 by case analysis
in shift mode and at 0 in functional mode, so no signed-off view timed a
path from it. scripts/scan_en_paths.sh lists every pin that ``scan_en``
reaches through buffers and inverters, with the slack of the path from
``scan_en`` in shift mode at SS and FF. On run 32's final database, with
sign-off's extracted parasitics, the constraints of the commit before
14336e2 give::

    6384 pins reached from scan_en: 330 clock gate SE pins, 6054 scan flop SE pins
    setup_ss_ps: 0 timed, 6384 untimed
    hold_ss_ps: 0 timed, 6384 untimed
    setup_ff_ps: 0 timed, 6384 untimed
    hold_ff_ps: 0 timed, 6384 untimed

The 330 clock gates are the RTL's 69 and the clones that the tree stage
made of them. With the constraints of 14336e2 the same script gives::

    6384 pins reached from scan_en: 330 clock gate SE pins, 6054 scan flop SE pins
    setup_ss_ps: 6384 timed, 0 untimed, worst +5299.7 ps at u_tier_regs/sort_entry[0]$_DFFE_PP_/SE
    hold_ss_ps: 6384 timed, 0 untimed, worst +10.4 ps at u_egress/deep_event_q[38]$_DFF_P_/SE
    setup_ff_ps: 6384 timed, 0 untimed, worst +5543.2 ps at u_scheduler/g_chain[0].u_chain/u_clock_gate/u_icg_14/SE
    hold_ff_ps: 6384 timed, 0 untimed, worst +16.8 ps at u_egress/deep_event_q[38]$_DFF_P_/SE

runs/32_scan_en_paths.csv, written by that script, holds each pin with its
four slacks. Sign-off's shift-mode timing agrees in the worst paths:
setup +5.2959 ns at SS to u_tier_regs/sort_entry[0] and hold +11.2 ps at
SS to u_egress/deep_event_q[38], the block's worst hold at SS. At FF the
worst shift-mode hold is a register path (+9.2 ps), so every path from
``scan_en`` reads more there. Sign-off's timed endpoints rose from 29,485
(run 31) to 35,869, by the 6,384 pins, and its exceptions fell from 5 to
4, the case analysis on ``scan_en`` in shift mode. The port skew check
now holds the 6,054 scan flops as port registers in shift mode: 16.9 ps
at SS, against 500 ps at the shift period.

Flow
====

The flow's own log lines::

    spares: 52 clusters (35 in late-fix regions, 2 such points without room), 780 cells
    grt_hold: 239 buffers on 238 sram inputs, 39 inputs left short
    eco: clock skew 71.9 ps after the rounds, targets 72.0 and 68.0 ps
    eco: setup repair on extracted parasitics from -24.7 ps
    eco: 281 swaps kept of 509 tried, setup 30.0 ps, hold -0.7 ps
    touchup: round 1 reads 0 pins over a limit, setup 17.9 ps, hold 5.4 ps
    touchup: round 2 reads 0 pins over a limit, setup 16.8 ps, hold 9.2 ps
    touchup: round 2: clean
    vtswap: clock skew 70.9 ps after the Vt trim, target 72.0 ps
    vtswap: 0 cells swapped, setup 16.8 ps, hold 9.2 ps

The tree stage added 3,208 hold buffers, as in run 31, but global
routing's hook gave 239 buffers where run 31 gave 258, although no input
of those stages differs from run 31's in what the functional constraints
time. The cause was not traced. The touch-up now times hold from ``scan_en``
too. Its round 1 added 31 hold buffers and 6 slew buffers, and round 2
read no miss. Round 1 routed at its first try.

Results
=======

Sign-off gives SIGNOFF PASS for ``bookcache`` (28 passed) and
``bookcache_reduced`` (29 passed, frozen included). The own checks,
``make pins`` and ``make accept`` pass on both outlines, and ``make
views`` exited 0 at 16:48. ``signoff run --release`` on the same build,
with the figures recorded in runs/signoff.csv, gives SIGNOFF PASS for both
(29 and 30 passed), the two run side by side with seven jobs each and
finishing at 17:16.

.. list-table::
   :header-rows: 1

   * - figure
     - run 31 (release 1.2)
     - run 32, base
     - run 32, reduced
     - hand-off margin
   * - setup at SS
     - +15.5 ps
     - +16.8 ps (estimate)
     - +18.0 ps
     - at least +15 ps, met
   * - hold at FF
     - +7.9 ps
     - +9.2 ps
     - +8.7 ps
     - at least +8 ps, met
   * - hold at SS
     - +26.5 ps
     - +11.2 ps (shift, from scan_en)
     - +11.5 ps (shift, from scan_en)
     -
   * - clock insertion, skew at SS (own check)
     - 288.8 ps, 70.8 ps
     - 286.2 ps, 70.9 ps
     - 286.2 ps, 71.0 ps
     - skew at most 75 ps, met
   * - clock insertion, skew at FF (own check)
     - 191.0 ps, 49.8 ps
     - 191.1 ps, 50.5 ps
     - 191.1 ps, 50.5 ps
     -
   * - static drop, VDD and VSS
     - 1.56%, 2.58%
     - 1.46%, 2.58%
     - 1.47%, 2.62%
     -
   * - power
     - 97.48 mW
     - 97.45 mW
     - 97.45 mW
     -
   * - cell area, utilization
     - 7,634.5 um², 52.7%
     - 7,634.1 um², 52.7%
     - 7,634.1 um², 58.0%
     -
   * - wire
     - 724,175 um
     - 724,698 um
     - 724,642 um
     -
   * - SLVT share
     - 3.76%
     - 3.71%
     - 3.71%
     -
   * - least port hold at the top level (make accept)
     - +50.6 ps
     - +51.9 ps (upd_data at FF)
     -
     -

The base's worst setup path runs from u_ingress/head_packet[56] to root
bank 1's write data (wd_in[91]). It ends at a macro, whose only view is
typical, so its slack is an estimate. The reduced outline's worst setup
path is a register path, u_scheduler/leaf_arriving_bank[1] to
u_scheduler/write_word[217]. The worst hold path at FF is a register
path on both outlines, u_ingress/g_enable_group[11].group_q[18] to
g_enable_group[14].group_q[0], and no macro is on it.

The spare cells are 676, 1.15% of the 58,771 function cells of the
routed layout (floorplan check on the reduced outline's placement). The
worst slew reads 0.2888 ns at SS, capacitance 11.85 fF at FF and fanout
32, against 0.32 ns, 23.04 fF and 32. Clock slew is 41.6 ps against 60,
and functional port skew 11.8 ps against 62.5.
