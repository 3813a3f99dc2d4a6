Run 14: denser top mesh and the repair round after routing
==========================================================

Run 14 rebuilds run 13 from the floorplan with a denser M8 and M9 mesh,
takes it through the tree, global and detailed routing as before, and
builds the final database from the repair round (flow/eco.tcl). The tree
(2,808 hold buffers, RSZ-0060 at the cap) and global route (913 hold
buffers) came out as in run 13, and detailed routing ended with no
violation.

``signoff run signoff/bookcache.toml -j 6 --record --out build/signoff/run14``
(23 minutes)::

    PASS  lock placement size design structure grid lvs crossings equiv coverage macros
          parasitics bench corners power routing rtl gatesim exceptions constrained sdc drc
          mutants goals
    OPEN  slack        setup/func/SS -0.073 ns, 699 of 14,766 endpoints miss, by 10.07 ns in all
                       (u_leaf/u_leaf_bank0/u_macro/rd_out[64] to u_tier_regs/g_entry[9].top_q[79]);
                       hold/func/FF and shift/FF -0.005 ns, 14 endpoints
    OPEN  electrical   slew/func/SS 1 pin over, u_free_map/candidate_address[0] SI 0.3327 ns (at most 0.32)
    FAIL  ir, clocks, record: nothing fails under their pending rows, which are now removed
    figures: power_mw=98.355 cell_area_um2=7140 setup_slack_ns=-0.073 hold_slack_ns=-0.005

The verdict was SIGNOFF FAIL, on ir, clocks and record because their
pending rows no longer had a miss to hold, and open on slack and
electrical. Those three rows are removed in the commit that adds this
record; sign-off was not run again to show the verdict without them.
runs/signoff.csv holds the run's figures.

Static drop
-----------

Run 13 read 3.01% on VDD and 3.65% on VSS. Its drop analysis, repeated
outside sign-off with one layer's resistance set near zero at a time,
showed where the drop sits (VSS, worst point)::

    as built                        3.65%
    M8 near zero                    2.19%
    M9 near zero                    2.49%
    M8, V8 and M9 near zero         1.52%
    M5 near zero                    2.82%
    M6 near zero                    2.57%
    V7 near zero                    3.55%

M8 and M9 straps may be at most 2 um wide, so their pitch went from 21.6
to 10.8 um per rail (flow/pdn.tcl). The bump model changed with it: a
bump's 16 um square pad now feeds every strap of its rail that lies under
it, where it fed only the nearest one (scripts/bump_sources.tcl). The new
grid, laid on run 13's routed database outside the flow, read 1.63% and
2.52%. Run 14 reads 1.66% on VDD and 2.52% on VSS, at the west macros'
supply pins.

Repair round
------------

On run 13 the round stopped with a segmentation fault at its first cell
swap::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

Swaps made by hand in the same session passed; the router's callback
fails once repair_timing has started without global routes in the
session. With global routes laid over the old wires, rebuffering stopped
on a net whose route reached 1 of 8 pins (RSZ-0074). The round now removes
every signal wire, routes globally afresh, and then repairs, with the
extracted parasitics for every net that it leaves alone.

The round also buffers each register whose clock edge is slower than
45 ps (nine in run 14, all hung on long branch or leaf nets), and repairs
slews with a 10% margin, setup to 15 ps and hold to 8 ps.

Trials on run 13's routed database, each checked by the flow's own
extraction (not sign-off):

.. list-table::
   :header-rows: 1

   * - trial
     - after repair (estimated)
     - routed and extracted
   * - fresh global routes for every net
     - +10.7 ps
     - -69.3 ps, -12.0 ns
   * - old guides kept on 52,850 unchanged nets
     - +10.7 ps
     - -72.5 ps, -6.7 ns

The worst path is the same in both. ``u_tier_regs/wire23980`` (BUFx24)
drives 98 loads, and its far load ``_25790_`` (AND3x1) takes 50 ps by the
placement estimate and 156 ps extracted, because its input edge reaches
0.3 ns over the routed net. Keeping the guides halved the total, so the
round keeps them. The miss that remains is the estimate of the nets that
repair itself changes.

A third trial on run 14's routed database capped fanout at 40 before the
slew repair (186 nets, 315 buffers). It read -60.7 ps but -41.2 ns in
all, and was not taken.

Run 14's round: -110.9 ps before, +10.5 ps after repair (estimated), 908
cells new or resized, 1,204 nets on new global routes. The flow's final
report reads -73.0 ps and -10.07 ns, as sign-off does.

Own checks on the final database
--------------------------------

``make -k own-checks``, with the hand-off views' extracted parasitics::

    RESET X PASS                         (synthesized and final netlists)
    SCAN SHIFT PASS                      8 chains of 784 or 785 flops, 0 bits wrong
    SLVT share 7.51% against at most 25%: PASS
    insertion 378.2 ps (at most 350), skew 149.0 ps (at most 80)   CLOCK TREE FAIL slow
    insertion 275.4 ps (at most 350), skew 111.8 ps (at most 80)   CLOCK TREE FAIL fast

The latest sink is the reset synchronizer (378 ps), on the leaf fed from
a branch 150 um away (runs/12_first_signoff.rst), and the earliest are
tier-entry registers at 231 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup at SS
     - -111 ps, 1,644 endpoints, -29.4 ns
     - -73 ps, 699 endpoints, -10.1 ns
   * - hold at FF
     - -6 ps, 42 endpoints
     - -5 ps, 14 endpoints
   * - clock slew (TT)
     - 79 ps on 8 pins
     - 34 ps
   * - slew
     - 0.326 ns at FF on 16 pins
     - 0.333 ns at SS on 1 pin
   * - static drop VDD, VSS
     - 3.01%, 3.65%
     - 1.66%, 2.52%
   * - cells, cell area
     - 52,165, 7,081 um2
     - 52,601, 7,140 um2
   * - power (SS, workload)
     - 98.3 mW
     - 98.4 mW

Open
----

- Setup: the broadcast nets into the tier entries need a buffer tree
  that repair can judge, or estimates closer to the routed nets.
- Hold at the root banks' write-data pins (50 ps hold): hold repair ended
  at +1 ps estimated with RSZ-0064.
- The scan hop from ``u_scheduler/root_work[46]`` to
  ``u_free_map/candidate_address[0]`` is 100 um long with no buffer.
- The clock tree misses 350/80 ps.
