=====================================================================
Run 26: the chain-engine RTL through sign-off, with two flow fixes
=====================================================================

Run 26 was to take main's chain-engine RTL (run 24) through the whole
flow and sign-off of both outlines. It began as the release run for 1.1:
one ``make signoff`` at commit 302c988 in a fresh clone whose build/
folder was empty, with the Makefile's eight threads, from 11:09 UTC. The
flow's own extraction of the base outline's final database read 107 pins
over the libraries' 0.32 ns slew limit, which sign-off's electrical check
holds, so the run was stopped at 13:59, during the reduced outline's
routing, before any sign-off verdict. The fault was fixed in
the flow (commit b091b63), and ``make signoff`` was run again in the same
clone and build folder. Its content stamps kept the stages from synthesis
to detailed routing, whose inputs had not changed, and redid the repair
round and every stage after it. Run 26 is therefore not a release run:
release 1.1 needs one ``make signoff`` of a single commit from an empty
build/.

Clock skew after routing
========================

The routing trial of run 24 (release 1.0's flow on the chain-engine RTL)
left 89.7 ps of clock skew at SS in the repair round's estimate, against
the 80 ps limit, and the skew round made it worse. The trial's routed
database was read again, one clock path at a time, with its extracted
parasitics:

* The east column of the tree, which holds the chain engines and the
  scheduler, read 281.0 ps of mean late arrival at its sinks, against
  263.8 to 268.8 ps for the three other columns. On the tree stage's
  placement estimate all four read 275.9 to 276.8 ps. Its column driver
  had been trimmed down to BUFx8 on that estimate, with a 59.7 ps edge.
  Its clock nets run on M6 and M7 with no detour, as the others do.
* The earliest sink, 205.9 ps early, is a flop that the clustering left
  alone in its own cluster under a tap of its own, beside a branch
  buffer (u_scheduler/g_chain[1].u_chain/carry[1]).
* The skew round sizes up the stage behind each late sink. It sized up
  55 drivers in the east column, whose driver then slowed for all of
  them (latest sink 293.7 to 296.5 ps).

The repair round now trims the columns, branches and taps again, on the
extracted parasitics, to the median of each level's mean sink arrival,
before the sink rounds (flow/clock_skew.tcl, with the trim shared with
the tree stage in flow/clock_levels.tcl, commit 302c988). On the trial's
database:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step, slow corner (estimate on extracted parasitics)
     - earliest, latest
     - skew
   * - before the skew step
     - 204.0, 293.7 ps
     - 89.7 ps
   * - level trim, 82 resizes
     - 204.1, 276.2 ps
     - 72.1 ps
   * - one sink round, 1 driver
     - 204.1, 273.5 ps
     - 69.4 ps

Trimmed down to the cluster drivers as well, the same step read 94.5 ps
and was undone: one step down for a driver of 24 flops costs far more
than the 8 ps that the trim assumes. The whole repair round with the new
step then ran on the trial's database and routed its changes with no
violation (+27.2 ps setup and +8.1 ps hold estimated, 588 cells new or
resized).

Slew on two register-tier nets
==============================

In the first pass the touch-up's extraction read 128 pins over a slew or
load limit in its first round and 107 in its second and third. All 107
sat on two nets of the register tier that placement had buffered with a
BUFx24 each: u_tier_regs/net14913 (125 AND3 inputs) and net14916 (118).
The detailed router laid net14913 on M2 and M3, 134 um of wire for 126
pins inside a box of about 11 by 20 um. On the final extraction its far loads
read 0.389 ns of slew at SS (0.431 ns in the touch-up's reading), where
the libraries allow 0.32 ns, while the BUFx24's own edge read 26 ps.
repair_design found both nets in every round and inserted nothing, since
it buffers on its own Steiner estimate of the net, which meets the limit.
The worst path through net14913 had +66.2 ps of setup slack, with 199 ps
in the AND3 behind the slow edge.

The repair round and the touch-up now split such nets after
repair_design, on the extracted parasitics: a net of more than 24 loads
with a load past the repair's 90% margin has its loads split by place,
west to east, into groups of at most 24, each behind a BUFx6f of its own
at the group's middle (``split_slow_nets`` in flow/eco_steps.tcl, commit
b091b63). On the first pass's second-round touch-up output, one touch-up
round with the step put 11 buffers on the two nets and routed them with
no violation. Extracted again, the next round read 0 pins over a limit, +16.5 ps of
setup and +4.4 ps of hold (before: 107 pins, +16.3 ps, +4.4 ps), and
ended the touch-up as clean. The step ran outside the flow, in a scratch
folder, with four threads.

First pass at commit 302c988
============================

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stages
     - end (UTC)
   * - synthesis and floorplan
     - 11:12
   * - placement and its flow check
     - 11:24
   * - clock tree
     - 11:31
   * - global route (810,353 um, no overflow)
     - 11:45
   * - detailed route and fill (703,263 um)
     - 12:12
   * - repair round
     - 12:56
   * - touch-up, three rounds
     - 13:32
   * - Vt-swap stage (no swap)
     - 13:34
   * - final
     - 13:39

Hold repair after the tree stopped at its 5% cap (3,150 buffers), as in
run 24. The repair round read -49.8 ps of setup and -1.6 ps of hold on
the extracted routes. Its skew step::

    eco: clock skew before the round, slow: earliest 202.8 ps, latest 305.7 ps, skew 102.9 ps
    eco: clock skew after the level trim (115 resizes), slow: earliest 205.8 ps, latest 290.2 ps, skew 84.4 ps
    eco: clock skew after round 1 (4 drivers sized up), slow: earliest 205.8 ps, latest 279.5 ps, skew 73.6 ps
    eco: clock skew round 2 undone, 78.4 ps is no better

At the tree stage a branch of the east column (clkbuf_branch_17, BUFx4
with an 86 ps edge) fed six taps, five of which the tap trim had sized
up to BUFx24, the top of their ladder, so the tap level ended with a tap
45 ps past its target. The tree stage trims each level once, top down,
and does not see that a larger tap slows its branch. The repair round's
level trim took 115 resizes to bring the skew to 84.4 ps.

After repair the round estimated +9.0 ps of setup and +8.0 ps of hold
(912 cells new or resized). The touch-up's extraction read -7.0 ps and
+3.0 ps; its first round changed 40 cells and routed 4,549 nets again, and
the second and third read +16.4 and +16.3 ps of setup and +4.4 ps of
hold, with the 107 slew pins above left.

Second pass at commit b091b63
=============================

``make signoff`` at b091b63 started at 13:59 in the same clone and build
folder, with eight threads, and redid the stages from the repair round.
The repair round's skew step gave the same figures as in the first pass,
and its new step split the two nets before repair::

    eco: u_tier_regs/net14913, 125 loads up to 519 ps of slew, split in 6
    eco: u_tier_regs/net14916, 118 loads up to 370 ps of slew, split in 5
    eco: 11 buffers on split nets
    worst slack max 17.8, min 8.1 (after repair, estimated)
    eco: 1244 cells new or resized

The touch-up's extraction then read no pin over a slew or load limit in
any round, but less setup than the repair round's estimate:

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - round
     - extracted input
     - cells changed
     - nets routed again
   * - 1
     - -36.3 ps setup, +0.6 ps hold
     - 34
     - 4,300 (first try stopped on DRT-1231 at
       u_egress/deep_event_q[1]'s SE pin; the second passed)
   * - 2
     - -26.5 ps, +4.3 ps
     - 3
     - 481
   * - 3
     - -21.0 ps, +4.2 ps
     - stopped in repair
     -

Each round repaired setup to about +10 ps on its estimate, and the
reroute of the nets beside the changed cells took most of it back. In
the first pass the same touch-up went from -7.0 to +16.4 ps in one round.

Round 3's setup repair stopped with a segmentation fault at 15:29, in its
first Vt swap, inside the global router's callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The Makefile retries a touch-up round only after DRT-1231, so ``make
signoff`` stopped there and exited 2. Run 19's second round had stopped
in the same callback; rounds 1 and 2 of this pass made Vt and size swaps
in the same kind of session without a fault. No stage after the
touch-up ran in this pass, and neither outline was signed off. The
session's time did not allow another pass.

The base outline taken on by hand
=================================

To learn what else the layout would meet, the base outline was taken on
outside ``make signoff``, in the same build folder: round 2's output
(-21.0 ps extracted) was copied in as the touch-up's database, which is
what the Makefile does when a third round changes nothing, and ``make
final`` ran the Vt-swap stage and the final stage on it. The Vt-swap stage
moved 55 cells to SLVT in five steps and read +4.7 ps of setup and +4.2 ps
of hold. ``signoff run signoff/bookcache.toml`` on that final database,
with its own output folder and without ``--record``, gave:

* SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and faults
  not applicable), 15:46 to 16:05 UTC with eight jobs. Its closing
  figures: setup +4.7 ps, hold +4.2 ps, 703,540 um of wire, 7,494 um2 of
  cells, 97.29 mW at SS on the workload, and the bench's 0.8239, 0.9586,
  1 and 5.
* Static drop 1.41% on VDD and 2.58% on VSS (signoff ``ir`` logs).
* The project's clock check on that final database with sign-off's SS
  and FF extractions: 285.0 ps of insertion and 78.5 ps of skew at SS,
  189.7 and 55.0 ps at FF (limits 350 and 80). The earliest sink is a
  chain-engine flop (u_scheduler/g_chain[1].u_chain/carry[26], 206.5 ps)
  and the latest u_egress/evt_data[16] (285.0 ps).

This is a diagnostic, not a release: the touch-up's third round did not
run, the Vt-swap stage closed setup, which run 23 set out to avoid, and
the reduced outline was not built.

Not checked
===========

* No ``make signoff`` of main ended in run 26: the first pass was
  stopped for the slew fault, the second ended in the touch-up. The base
  outline passed sign-off only when taken on by hand past the failed
  round, with setup closed by 55 SLVT swaps, and the reduced outline was
  not built. Release 1.1 and review finding A1 stay open.
* The touch-up's reroutes lost 22 to 37 ps of setup in each round of the
  second pass (about +10 ps repaired each time on the estimate, then
  -26.5 and -21.0 ps extracted), against none in run 25. The repair
  round's estimate (+17.8 ps) stood 54 ps above the touch-up's first
  extraction (-36.3 ps). The worst path at that point ends at
  u_scheduler/write_word[196], whose clock arrives 33 ps before its
  launching register's, through a 66-load net in u_leaf at 112 ps of
  slew. Why the gap grew from 16 ps in the first pass to 54 ps in the
  second was not traced.
* The Vt swap inside a touch-up round can stop in the global router's
  callback (runs 19 and 26), and the Makefile does not retry it.
* The level trim left 78.5 ps of skew at SS on the one final layout
  that carries it (the layout taken on by hand), 1.5 ps under the limit;
  its estimate had read 73.6 ps.
* The split step ran on one layout in the flow (11 buffers, no slew pin
  over a limit afterwards in three extractions) and once outside it.
