Run 12: first routed layout and first whole sign-off run
=======================================================

Run 12 took the placement of run 11 (rows ending 4.32 um beside each
macro) through the tree, global and detailed routing, the final report
and the GDS, at commit a584a63 with the changes to flow/pre_route.tcl,
flow/eco.tcl and the Makefile described below. ``signoff run
signoff/bookcache.toml -j 8 --record`` then ran whole on its final
database and GDS. Its verdict was SIGNOFF FAIL. One register's data input
had been moved onto another register by the scan reordering of
flow/cts.tcl; that bug is fixed for run 13 (see below), so the function
figures of this run do not stand for the design.

Clock tree
----------

The own clock check (``scripts/clock_tree.sh`` on build/bookcache/cts.odb,
placement estimates, clock wires as M5, with the SDC's derates) read::

    insertion 394.6 ps (at most 350), skew 159.8 ps (at most 80) over 6291 sinks    (SS)
    insertion 288.4 ps (at most 350), skew 118.4 ps (at most 80) over 6291 sinks    (FF)
    without derates: insertion 375.8 ps, skew 128.7 ps (SS); 274.6 ps, 95.8 ps (FF)

This is worse than run 09 (362/128 and 270/100). The two reset
synchronizer flops, 3 um from the clk pin, hang on a leaf buffer that the
builder fed from a branch at (58, 79) um through a repair buffer
(``max_length21171``), 150 um away; they arrive at 395 ps. Three scheduler
``root_work`` flops on the same branch arrive at 385 ps. The ungated
leaves spread from 325 to 395 ps, the gated ones from 270 to 320 ps.

Leaf balancing was tried outside the flow on the tree's database: each
leaf buffer or clock gate whose registers arrived more than 22 ps after
the median was fed through a new buffer from the ungated-tree tap whose
estimated arrival came closest to the median. One pass took the SS skew
from 159.8 to 134.4 ps, but made new early outliers (``evt_data[64]`` at
219 ps). Repeated passes did not converge: several units moved onto one
tap slowed it for all of them, and moved gates came out up to 60 ps off
their estimates. It was not put into the flow.

Hold repair after the tree stopped at the 5% cap (2,808 buffers,
RSZ-0060) with -31.9 ps against the 20 ps margin on
``u_scheduler/root_work[43]/SI``, whose clock is one of the latest.

Global route
------------

Setup repair at global route began at -294 ps and -764 ns over 5,700
endpoints, against -187 ps and -358 ns in run 10; the gates' enables
(``u_scheduler/g_write[0].u_clock_gate/u_icg/ENA``) were worst. Over the
worst 5% it reached -32.6 ps; the flow's metrics read -43.0 ps and
-9.97 ns. Hold repair (8 ps margin) added 1,049 buffers and ended at
+8.0 ps. 52,165 cells, taps and fill aside.

Detailed route
--------------

Four attempts, each stopped within its first pass until the last:

1. DRT-0255 on 21 pins of the root banks 0 and 1 (mirrored, pin edge at
   x = 115.986 um), all in the work boxes from x = 115.71 to 119.70 um,
   with the access points on the boxes' east edge.
2. With those banks moved 0.27 um as well: the root banks routed, but the
   moved leaf banks 0 and 1 drew about 32,000 marker warnings against
   their own obstruction, and four nets into the leaf and top banks were
   left with a pin not visited (DRT-0206, checkConnectivity).
3. With each macro moved until its pin stubs lie midway between two M5
   tracks: the same four nets, DRT-0206.
4. With each macro then moved up until its stubs lie on an M4 track (24 nm
   for the south row, 12 nm for the north row): routed, 16,707
   violations after the first pass, 0 after the seventh, 605,701 um of
   wire, 632,147 vias, 29 minutes at eight threads.

The common cause: the SRAM pins are 24 nm stubs on M4, and the floorplan
placed the macros exactly (``place_macro -exact``), which left every stub
off the M4 tracks and some of them with an M5 track running through them.
The four macros that stopped with DRT-0255 in runs 10 and 12 were those
with an M5 track inside their stubs. flow/pre_route.tcl now makes both
moves; the floorplan is to take them over.

Whole sign-off run
------------------

``signoff run signoff/bookcache.toml -j 8 --record`` on build/bookcache/
final.odb and final.gds (16 minutes)::

    PASS  lock placement size design structure grid crossings parasitics corners
          lvs macros routing bench coverage mutants drc exceptions constrained
          sdc goals
    FAIL  equiv        1 of 6279 registers' next states differ from the synthesised netlist: u_egress.evt_data[6]
    FAIL  electrical   slew: 88 pins over 0.32 ns at SS (worst u_tier_regs/_26958_/C, 0.425 ns);
                       port_buffers: scan_out[2], scan_out[3], scan_out[7] meet logic with no buffer
    FAIL  slack        setup/func/SS -0.103 ns, 2,070 of 14,766 endpoints, 40.2 ns in all
                       (u_leaf/u_leaf_bank3/u_macro/rd_out[150] to u_tier_regs/g_entry[1].top_q[80]);
                       hold/func/FF -0.027 ns, 110 endpoints (scan_in[5] to u_scheduler/root_work[53]/SI)
    FAIL  clocks       port_skew 71.9 ps (at most 62.5) at u_scheduler/root_work[53]; clock slew 79.8 ps
                       (at most 60) at TT on 7 pins
    FAIL  gatesim      every run fails on the final netlist (passes on the synthesised one)
    FAIL  rtl          u_egress.evt_data[6]
    ERROR power, ir    the workload fails on the final netlist, so there is no activity
    SIGNOFF FAIL

DRC ran on 122 of the die's 609 windows, as the command draws them, and
found nothing that it judges. LVS traced metal and vias to the cells' pins
(the kit has no LVS deck) and passed.

The equivalence failure: the scan chains are reordered after the tree,
and flow/cts.tcl then reconnected the chain's output to the new last
register by moving the first buffer on the path from the old last register
to ``scan_out``. On chain 1 that buffer also fed ``u_egress/evt_data[6]``'s
data input, which then took ``u_tier_regs/g_entry[11].top_q[118]`` in
place of ``u_egress/deep_event_q[6]``. Each ``scan_out`` port now gets a
buffer of its own on the new last register (flow/cts.tcl), which also
answers the port_buffers item. The bench failures, the workload and with
it power and drop, and ``rtl`` all follow from this one register.

The setup misses are the read paths from the leaf banks through the
scheduler to the tier entries, which end on a 137-load net into the
entries (193 ps in one AND3 behind it), and the SRAM write data paths.
The leaf bank 3 clock arrives at 310 ps and the tier entries' at 249 ps,
which costs those paths 60 ps. Global-route parasitics had read -43 ps;
extracted, -103 ps.

Repair round
------------

flow/eco.tcl was tried on this routed database. Setup repair over all
2,070 endpoints went from -103 to -40 ps in 220 iterations and then
stopped on a net whose global route it could not rebuild (RSZ-0074). Hold
repair at the flow's 20 ps margin then found 4,701 endpoints and was
still adding one buffer an iteration at -3.1 ps after 4,500 iterations,
when it was stopped. The round now makes global routes for every net
first, repairs slews, caps hold repair at 5 ps and 2% of the cells, and
routes every net whose pins changed.

figures from runs/signoff.csv as recorded by this run: setup -0.103 ns,
hold -0.027 ns, 605,700 um of wire, 7,090.6 um2 of cells.
