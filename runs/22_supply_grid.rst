================================================
Run 22: VSS static drop and the M8 and M9 straps
================================================

Run 20 signed off the base outline with a VSS drop of 2.98% against the 3%
limit, while VDD read 1.64%. The reduced outline read 2.72% and 1.56% with
its M8 and M9 straps widened after the outline cut. The grid was worked on
copies of run 20's final databases, each judged with ``signoff run --only
ir`` and the committed bump sources, before the fix went into the flow.

Cause
=====

Run 20's sign-off report gives the worst point of each rail::

    drop/VSS : 2.9794 % (at most 3), 18.8 mV at u_top_store/u_root_bank0/u_macro (21.256, 43.008)
    drop/VDD : 1.6443 % (at most 3), 10.4 mV at u_top_store/u_root_bank2/u_macro (49.664, 43.008)
    note: static, with ideal supplies: VDD at the 612 points of power.sources; VSS at the 434 points of power.sources

The VSS bumps stand 25 um east and north of the VDD bumps. The first VSS
column is at x = 51 um, 20 to 37 um east of u_root_bank0, while a VDD
column at x = 26 um stands over it. The south macro row (y = 1 to 85 um)
has one row of VSS bumps over it (y = 51 um) against two of VDD (y = 26
and 76 um). The five VSS columns feed 7 M9 straps against 9 for the six
VDD columns, and the fourth VSS row is cut to 11 of its 17 points by the
north edge, which gives 434 feed points against 612.

The drop is that of the whole south-west corner, not of the macro's own
connection. In the per-node report a cell in the channel between
u_root_bank0 and u_root_bank2 reads 16.6 mV on VSS and 7.7 mV on VDD::

    u_tier_regs/place17941,VSS,M1,34.6680,7.5600,0.016572
    u_tier_regs/place17941,VDD,M1,34.6680,7.8300,0.622341

The macros' supply connections are the same on both nets. Three M5 straps
of each net cross every root bank, with 654 V4 cuts to the VDD pins and
660 to the VSS pins. The M8 and M9 straps of both nets are 1.6 um wide at
a 10.8 um pitch, with the same via arrays (14 by 14 V8 cuts where M8 and
M9 cross). The corner's VSS current reaches the bump column at x = 51 um
along M8, which is why the strap width counts.

Grid edits
==========

Each edit is a script on a copy of run 20's final database. Widened wires
keep the vias they had. A rebuilt grid removes every VDD and VSS wire and
pin, sources flow/pdn.tcl and runs pdngen, which gives exactly the grid of
the floorplan stage: with run 20's pdn.tcl it equals run 20's final grid
shape for shape, and with the new one it equals the new floorplan's. The
reduced copy takes the supply grid that flow/reduced/floorplan.tcl cuts
from the rebuilt base, copied into run 20's reduced final database (with
run 20's scripts this copy equals run 20's reduced grid shape for shape).
Signals stay where they were.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - edit
     - VSS base
     - VDD base
     - VSS reduced
     - VDD reduced
   * - none (run 20)
     - 2.98%
     - 1.64%
     - 2.72%
     - 1.56%
   * - M8 and M9 wires of both nets widened to 2.0 um, vias kept
     - 2.67%
     - 1.45%
     - 2.72% (run 20's reduced flow)
     - 1.56%
   * - grid rebuilt with 2.0 um M8 and M9 straps (the flow's grid)
     - 2.59%
     - 1.40%
     - 2.63%
     - 1.53%
   * - as above, with the M8 and M9 offset at 10.8 um, so that VSS and
       VDD trade places, and both bump source files written again by
       scripts/bump_sources.tcl
     - 1.96%
     - 1.70%
     - 1.98%
     - 1.79%

The rebuilt grid gains a further 0.08 points over the widened wires
because pdngen fills the wider crossings with larger via arrays (17 by 18
V8 cuts and 18 by 5 V7 cuts, against 14 by 14 and 14 by 5). With it the
worst points are::

    drop/VSS : 2.5865 % (at most 3), 16.3 mV at u_top_store/u_root_bank0/u_macro (21.256, 43.008)
    drop/VDD : 1.4005 % (at most 3), 8.82 mV at u_leaf/u_leaf_bank2/u_macro (259.097, 43.008)
    reduced drop/VSS : 2.6259 % (at most 3), 16.5 mV at u_top_store/u_root_bank0/u_macro (21.256, 43.008)
    reduced drop/VDD : 1.5254 % (at most 3), 9.61 mV at clkbuf_branch_4 (36.018, 184.95)

VSS still reads about 1.85 times VDD, since the bumps are unchanged. The
margin is 0.41 points (2.6 mV) on the base and 0.37 points on the reduced
outline, so the grid takes about 14% more current before the reduced
outline reaches the limit.

With the straps traded between the nets, the west VSS bump column lands on
two straps (x = 44.28 and 55.08 um) instead of one, and VSS is fed at 496
points in the base (408 in the reduced outline) against 434 (357). The two
rails then read 1.96% and 1.70% in the base::

    drop/VSS : 1.9637 % (at most 3), 12.4 mV at u_top_store/u_root_bank0/u_macro (21.256, 43.008)
    drop/VDD : 1.6979 % (at most 3), 10.7 mV at u_leaf/u_leaf_bank2/u_macro (259.097, 43.008)

That edit gives the block's M9 supply pins to the other net, drops the
westmost VSS strap (x = 6.48 um) and rewrites both committed bump source
files, so it changes what the chip's top level sees and is left out of
this fix.

Fix
===

flow/pdn.tcl builds the M8 and M9 straps 2.0 um wide (spacing 3.4 um,
pitch and offsets as before), the kit's maximum width. The strap centres
do not move, so ``scripts/bump_sources.tcl`` on the new floorplan gives
the committed bump sources unchanged. flow/reduced/floorplan.tcl no longer
widens the straps after the cut, since the base's straps already have that
width. The M9 supply pins are 2.0 um wide on both outlines;
scripts/compare_pins.tcl on the two rebuilt copies reads::

    pins: 230 signal and 2 supply pins compared, 0 differences
    pins of both outlines agree

The base floorplan was built at commit b15e815 with ``make
build/bookcache/floorplan.odb`` (four threads), and its flow check
passed::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    flow checks passed at floorplan

Its supply grid equals that of the rebuilt base copy shape for shape. The
base was then placed (``make build/bookcache/placed.odb``), and ``make
floorplan-check`` passed on it::

    utilization 50.7% base, 55.8% reduced
    floorplan and scan targets met

The bump sources written from the new placed database equal the committed
file. ``signoff run --early`` on it passed lock, placement, constrained,
exceptions and sdc (SIGNOFF PARTIAL, as an early run is).

The rebuilt base copy was written to GDS by the flow's KLayout step and
checked with ``signoff run --only drc``::

    PASS  drc          3 of 3 items passed, 1146 s
            note: the deck ran on 122 of the die's 609 windows; --seed draws others
            note: 56140 markers lie in 17 rules that stock blocks break too, and are not judged

No M8, M9, V8 or maximum width marker appears. Of the rules that are not
judged, every one but V7.M8.AUX.2 has the same count as in run 20, which
changed from 6,423 to 8,324 markers, with the larger V7 arrays. The M7 VSS
straps now end 0.2 um higher, under the widened top M8 strap. A routed
build will route around them, but in the copy the routing check was not
run against run 20's wires.

The reduced copy was written to GDS the same way and passed too::

    PASS  drc          3 of 3 items passed, 828 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 51398 markers lie in 17 rules that stock blocks break too, and are not judged

Again only V7.M8.AUX.2 changed against run 20's reduced check, from 5,584
to 7,204 markers.

Not run
=======

No stage after placement was run on the new grid, and no whole ``make
signoff``, so the drop figures rest on run 20's placement and routes. The
M8 and M9 straps carry no signal, but timing, routing and the reduced
outline's own stages were not run again. ``make pins`` and ``make accept``
were not run through make, and the LEF views were not written. The
moved-strap edit changes the block's supply pins and the bump sources, and
is not in the flow.
