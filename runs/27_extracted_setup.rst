=====================================================================
Run 27: setup gains that the resizer's estimate made
=====================================================================

Run 26 ended with the touch-up losing its slack: each round repaired
setup to about +10 ps, and the next round's extraction read -36.3, -26.5
and -21.0 ps at SS. Its record left the cause untraced. Run 27 traced it
on run 26's databases (build of run 26, touch-up rounds 1 and 2), fixed
it in the repair round and the touch-up, and tried the fix on run 26's
routed database before the release run.

Where the slack went
====================

Round 2 of run 26's touch-up read -26.5 ps on its input and +10.3 ps
after its repair, with three cells changed: one Vt swap
(u_leaf/_08448_), one resize (u_leaf/_08711_, AND2x2 SL to AND2x4 L)
and one buffer on a slow register-tier net. Its output read -21.0 ps
once extracted. Each step below is a session on round 2's input
(run 26's 5_touchup_1.odb) with its own extraction read, as the
touch-up reads it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - worst setup, SS
     - wire of u_leaf/net15577
   * - the extraction read
     - -26.5 ps
     - 14.12 fF
   * - resize of u_leaf/_08711_ by replace_cell, alone
     - -27.5 ps
     - 14.12 fF
   * - repair_design, alone (one buffer)
     - -26.5 ps
     - 14.12 fF
   * - repair_design and the round's setup repair (repair_timing)
     - +10.3 ps
     - 11.58 fF
   * - the same, with the extraction read again
     - -25.7 ps
     - 14.12 fF

The worst path runs through u_leaf/net15577, 66 loads, from
u_leaf/place15578 to the OA211 u_leaf/_08448_ 15 um away; its far load
takes 179.5 ps of wire and cell delay. The resizer's first move, one
resize on that path, took the worst slack from -26.5 to +5.9 ps. The
resizer estimates each net at a cell it changes again, from placement,
and drops that net's extracted parasitics: for this net, 11.58 fF of
wire against 14.12 fF extracted, and far less delay to the far load. The
round's two changes gained 0.8 ps once the extraction was read again.
The reroutes of the neighbour nets took nothing back; the gain had never
been there. The repair round has the same fault: in run 26 it read
+17.8 ps after its repair, and the extraction of its result -36.3 ps.

The fix (commit 997d193)
========================

``repair_setup_extracted`` (flow/eco_steps.tcl) repairs setup by master
swaps alone, which leave every net's extracted parasitics in place. Along
the worst path it tries one cell at a time: one step along the Vt (L or R
to SL), or, for a cell already in SL, one drive strength up in SL. A swap
is kept if the timer, on the extracted parasitics, reads at least 0.1 ps
more at the path's endpoint, no less worst slack, and hold no lower than
its margin; otherwise it is undone. Flops, clock gates, macros and clock
drivers keep their masters.

On round 2's input it reached +10.1 ps in 78 swaps (109 tried) and
86 s, and +10.1 ps again with the extraction read afresh.

* The touch-up repairs hold first (the resizer's buffers), then setup
  with ``repair_setup_extracted``, in place of the resizer's setup repair.
* The repair round runs ``repair_setup_extracted`` to its 30 ps margin
  before the resizer's setup repair, which then takes only what the swaps
  leave.
* A touch-up round that stops with a segmentation fault (run 26's third
  round, in the global router's callback under a swap) ends the
  touch-up, with that round's input as its database; the Makefile says so
  in the log.

Early clock sinks (commit 0e09688)
==================================

The repair round's skew rounds move only late sinks. In run 26 the
earliest sink stayed at 205.8 ps (SS) through every round, and the final
layout read 78.5 ps of skew at SS in the project's clock check against
the 80 ps limit. The repair round now ends with early-sink rounds: each
clock buffer that drives a sink arriving more than 68 ps before the
latest late arrival moves one step down the trim ladder, and a round that
does not lower the skew is undone. On run 26's routed database: 73.6 ps
before, 70.0 ps after one round of three buffers (estimate on the
extracted parasitics, SS); the second round was undone.

Trial on run 26's routed database
=================================

``make final`` with four threads at commit 0e09688 in a copy of run 26's
build folder, whose stamps kept every stage up to detailed routing, from
16:58 UTC; the release run (run 28) ran beside it from 17:13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup at SS, before
     - setup at SS, after
   * - repair round: clock rounds, then swaps after split_slow_nets and
       repair_design (200 of 346 kept), resizer, 33 hold buffers
     - -49.8 ps (extracted)
     - +30.0 ps (session)
   * - touch-up round 1: 100 swaps kept of 185, 116 cells changed, 4,300
       nets routed again
     - -39.5 ps (extracted)
     - +10.5 ps (session)
   * - touch-up round 2: 17 swaps kept of 39
     - -1.0 ps (extracted)
     - +10.1 ps (session)
   * - touch-up round 3: clean, ends the touch-up
     - +8.4 ps (extracted)
     -
   * - Vt-swap stage: nothing to do
     - +8.4 ps
     - +8.4 ps

The touch-up's swaps now hold once routed: round 2's reroute took 1.7 ps
of its 11.1 ps gain, where run 26's rounds lost 31 to 36 ps, and the
Vt-swap stage had nothing left to close. Round 1 lost 11.5 ps; its
116 changed cells included the slew buffers and the hold buffers that
the resizer adds on its own estimate, and its reroute took 4,300 nets.

The repair round's gap stayed: +30.0 ps in its session against -39.5 ps
extracted. A session that replays the repair round up to its swaps and
then reads the extraction again (run 26's routed database):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - order
     - setup after the swaps
     - extraction read again
   * - swaps after split_slow_nets and repair_design (as at 0e09688)
     - +30.0 ps
     - -55.3 ps
   * - swaps straight after the clock rounds, before any cell is added
     - +9.6 ps (137 swaps)
     - +9.6 ps
   * - swaps after global routing and repair_design, no clock rounds and
       no split
     - -30.6 ps (12 swaps)
     - -30.6 ps

So in the repair round's session, swaps made after split_slow_nets'
insert_buffer calls read gains that the extraction does not hold. The
mechanism inside the tools was not traced; the sessions show only where
the estimate parts from the extraction. Commit cfe3345 runs the swaps
first, in the repair round straight after the clock rounds and in the
touch-up before repair_design, and repairs hold after them. It was
checked by the replay above, not by a whole run: the release run (run 28)
was made at 0e09688.

A repair-round trial at cfe3345 on a copy of run 28's build (``make
touchup``, six threads) then stopped at the split's first insert_buffer::

    eco: 57 swaps kept of 136 tried, setup -3.7 ps, hold -9.2 ps
    [ERROR EST-0104] inconsistent parasitics state

The swaps leave the resizer's parasitics out of step with the timer, as
the clock rounds' swaps do, whose answer is to read the extraction again.
Commit 4b97925 does the same after the swaps, in the repair round and
in the touch-up; the swaps keep every pin, so the extraction holds for
every net. The trial then passed the split. On round 1's input of run 28,
15 swaps, the extraction read again, repair_design, the split and hold
repair ran without a fault (-16.9 ps setup, +5.0 ps hold). In the trial
the swaps found no gain past -3.7 ps on a path from a leaf bank's
``rd_out`` into a clock gate's enable; the resizer's repair takes the rest
on its own estimate.
