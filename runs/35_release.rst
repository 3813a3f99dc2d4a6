=======================
Run 35: release 1.4
=======================

Run 35 is one ``make signoff`` at commit c350714, in a fresh clone whose
build/ started empty. ``make signoff`` ran on eight threads from 20:25
to 03:21 (6 h 59 min) and exited 0. The base outline's views were
written by ``make views-base`` beside the reduced outline's stages, once
the base's final database stood, and a second reduced sign-off ran beside
make's base sign-off; both lengthened the run. ``make views`` after it wrote the
rest of the reduced outline's views and exited 0 at 03:24.

Since release 1.3 only the reduced outline's flow changed. A ``make
signoff`` at f965e3e, a commit with release 1.3's flow, had failed hold at
FF on the reduced outline on two other machines, at -2.9 ps on 13
endpoints, from u_tier_regs/g_entry[7].root_q[22] to root bank 1's write
data. The reduced outline now gets the base's touch-up rounds and Vt
swaps on its own routes before its final stage (commit 8d4dc3d).

Cause
=====

The reduced outline is an ECO on the base's final database: the strip's
rows, taps and supply grid go, the cells in the strip are legalized into
the top rows, and the nets with wires in the strip are routed again.
Before 8d4dc3d its final database came straight from that reroute, with
no timing repair after it. Its hold therefore rested on the margin left
by the base's touch-up and on how the detailed router laid the rerouted
nets. Detailed routing does not repeat, so two runs of one commit give
different routes and different slack.

The worst hold paths at FF run from the register tier's root word
registers to the root banks' write data, whose pins all lie on the
macros' left edge. Three readings of the same path class on the
reduced outline's rerouted database, before any repair:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
   * - f965e3e on two other machines (reported)
     - not given
     - -2.9 ps, root_q[22] to root bank 1 wd_in[22]
   * - run 34 at 8d4dc3d, reduced routes before its touch-up
     - -4.5 ps (estimate, root bank 1 rd_out[92] to leaf bank 1 ce_in)
     - +4.4 ps, root_q[4] to root bank 3 wd_in[4]
   * - run 35, reduced routes before its touch-up
     - +20.8 ps, u_scheduler/leaf_arriving_bank[1] to write_word[130]
     - +9.4 ps, root_q[56] to root bank 3 wd_in[56]

Each reading is ``signoff run signoff/bookcache_reduced.toml --only
timing`` on the reroute's database put in the final database's place.
Run 34 stopped with its session before its reduced sign-off ended; its
reading above is from that diagnostic run, whose folder was not kept.

Flow
====

The base outline's log lines::

    spares: 52 clusters (35 in late-fix regions, 2 such points without room), 780 cells
    grt_hold: 239 buffers on 238 sram inputs, 39 inputs left short
    eco: clock skew 71.0 ps after the rounds, targets 72.0 and 68.0 ps
    eco: setup repair on extracted parasitics from -20.0 ps
    eco: 292 swaps kept of 593 tried, setup 30.0 ps, hold -1.4 ps
    touchup: round 1 reads 0 pins over a limit, setup 20.9 ps, hold 0.7 ps
    touchup: 25 cells new or resized
    touchup: round 2 reads 0 pins over a limit, setup 20.8 ps, hold 10.0 ps
    touchup: round 2: clean
    vtswap: clock skew 71.8 ps after the Vt trim, target 72.0 ps
    vtswap: 3 cells swapped, setup 20.8 ps, hold 9.9 ps

The reduced outline's log lines::

    rows removed: 84, taps removed: 537
    nets to route again: 39
    moved 15 cells, mean 11.08 um, worst 28.30 um
    route: 60931 nets keep their wires, 59 are routed again
    touchup: round 1 reads 0 pins over a limit, setup 20.8 ps, hold 9.4 ps
    touchup: 1 cells new or resized
    touchup: round 2 reads 0 pins over a limit, setup 20.9 ps, hold 10.1 ps
    touchup: round 2: clean
    vtswap: clock skew 71.9 ps after the Vt trim, target 72.0 ps
    vtswap: 0 cells swapped, setup 20.9 ps, hold 10.1 ps

The reduced touch-up's round 1 read hold under its 10 ps target and
resized one cell; round 2 read no miss. The grt hold hook gave 239
buffers, as in run 32.

Results
=======

Sign-off gives SIGNOFF PASS for both outlines in make's own runs, 28
and 29 passed, with the record check not applicable while they record. A
``signoff run signoff/bookcache_reduced.toml`` on the same build, with
its own --out and six jobs beside make's base sign-off, gives SIGNOFF
PASS for ``bookcache_reduced`` (30 passed, frozen included).
The own checks, ``make pins`` and ``make accept`` pass on both
outlines.
``signoff run --release`` on the same build, with the figures recorded in
runs/signoff.csv, gives SIGNOFF PASS for both (29 and 30 passed), the two
run side by side with seven jobs each and finishing at 04:03.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (release 1.3)
     - run 35, base
     - run 35, reduced
     - hand-off margin
   * - setup at SS
     - +16.8 ps (estimate), +18.0 ps reduced
     - +20.8 ps
     - +20.9 ps
     - at least +15 ps, met
   * - hold at FF
     - +9.2 ps, +8.7 ps reduced
     - +9.9 ps
     - +10.1 ps
     - at least +8 ps, met
   * - hold at SS
     - +11.2 ps, +11.5 ps reduced (shift, from scan_en)
     - +12.8 ps (shift, from scan_en)
     - +12.9 ps (shift, from scan_en)
     -
   * - setup from scan_en in shift, at SS
     - +5.30 ns
     - +5.26 ns
     - +5.26 ns
     -
   * - static drop, VDD and VSS
     - 1.46%, 2.58% (reduced 1.47%, 2.62%)
     - 1.46%, 2.58%
     - 1.47%, 2.62%
     -
   * - power
     - 97.45 mW
     - 97.46 mW
     - 97.46 mW
     -
   * - cell area, utilization
     - 7,634.1 um², 52.7% (reduced 58.0%)
     - 7,633.1 um², 52.7%
     - 7,633.2 um², 58.0%
     -
   * - wire
     - 724,698 um
     - 724,811 um
     - 724,755 um
     -
   * - clock slew, functional port skew at SS
     - 41.6 ps, 11.8 ps
     - 39.3 ps, 13.2 ps
     - 39.4 ps, 13.3 ps
     -
   * - clock insertion, skew at SS (own check)
     - 286.2 ps, 70.9 ps
     - 285.8 ps, 71.8 ps
     - 285.8 ps, 71.9 ps
     - skew at most 75 ps, met
   * - clock insertion, skew at FF (own check)
     - 191.1 ps, 50.5 ps
     - 191.9 ps, 50.6 ps
     - 191.9 ps, 50.7 ps
     -
   * - SLVT share
     - 3.71%
     - 3.75%
     - 3.75%
     -
   * - least port hold at the top level (make accept)
     - +51.9 ps
     - +54.8 ps (upd_data at FF)
     -
     -

The worst setup path at SS is a register path on both outlines,
u_scheduler/leaf_arriving_bank[1] to u_scheduler/write_word[130], one of
the leaf bank select paths that the fanout limit's buffer trees
lengthen. The worst hold path at FF is a register path on both outlines,
the scan path from u_ingress/g_enable_group[13].group_q[10] to
g_enable_group[12].group_q[15]. The root word paths to the root banks'
write data, which missed in the reported run, read +10.1 ps or more on
the reduced outline after its touch-up. The worst slew reads 0.2902 ns
at SS, capacitance 12.29 fF at FF and fanout 32, against 0.32 ns,
23.04 fF and 32.

Run 35's reroute read hold +9.4 ps at FF before its touch-up, better
than the reported -2.9 ps. Run 34's reroute, worse at -4.5 ps of setup
and +4.4 ps of hold, was repaired by its touch-up to setup +11.9 ps and
hold +9.0 ps on the flow's extraction (two rounds, 29 cells in the first)
and to hold +9.6 ps by its Vt swaps; its sign-off did not run to the
end, and its setup would have been under the hand-off margin of +15 ps.
The reduced outline's margins thus still follow how the detailed router
lays the rerouted nets: the touch-up's first round repairs setup and hold
under 10 ps whatever the reroute gives, and its own reroutes can take some
of that back.
