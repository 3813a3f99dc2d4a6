Global and detailed routing
===========================

Global route
------------

The tree of run 09 was routed globally with clock nets on M4 to M7. Setup
repair at this stage first took all 5,667 failing endpoints. It passed
about 900 of them in 35 minutes, the last 200 without gain, and was
stopped. With the worst 5% (283 endpoints) it ended well inside an hour::

    [INFO RSZ-0094] Found 5667 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 283 out of 5667 (5.00%) violating endpoints...
        0* | ... | -187.343 |    -6452.4 |  -358154.1 |   5667 | u_scheduler/g_write\[0\].u_clock_gate/u_icg/ENA
    final | ... |   -7.470 |      -17.1 |      -86.5 |     30 | u_free_map/g_group\[30\].group_q\[7\]$_SDFF_PP1_/D

The later phases of the repair reached endpoints beyond the 5%, so only 30
were left failing. Hold repair with an 8 ps margin then left one endpoint
at -1.1 ps. There was no overflow::

    M2    963448   231150   23.99%   0 /  0 /  0
    M3   1242197   307372   24.74%   0 /  0 /  0
    M7   1016890    15807    1.55%   0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 691921 um

==========================  ==============  ==============
figure                      after the tree  after global route
==========================  ==============  ==============
setup WNS at SS (ps)        -187            -14.7
setup TNS at SS (ns)        -358            -0.60
failing setup endpoints     5,667           120
hold WNS at FF (ps)                         -1.1
standard cells, taps aside  50,837          51,549
==========================  ==============  ==============

The figures after global route are the flow's metrics with global-route
parasitics. The 120 failing endpoints of the metrics include those that
the last legalization moved.

Detailed route
--------------

The first detailed route stopped after five minutes with no path from 22
pins of the leaf banks 0 and 1 to their access points::

    Failed to find a path between pin u_leaf/u_leaf_bank0/u_macro/rd_out[0] and source aps:
    ( 460 107 3 ) (Idx) / ( 195510 1164 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_leaf/read_data\[0\] in worker of routeBox ( 191520 0 ) ( 195510 3990 ).

Both banks are in the one column whose pin edge (x = 195.386 um) lies
124 nm inside the edge of the router's 3.99 um work boxes, so the access
points fell on that edge. Taking out the M5 straps that run in the
1.08 um gap in front of those pins changed nothing, and was dropped.
flow/pre_route.tcl then moved such a macro 0.27 um into the gap and made
pin access and the global routes again. The second detailed route passed
the point where the first had stopped, and stopped ten minutes in on 23
pins of the root bank 0, whose column was not near a box edge::

    Failed to find a path between pin u_top_store/u_root_bank0/u_macro/rd_out[28] and source aps:
    ( 464 300 3 ) (Idx) / ( 119700 9228 ) (coords)
    ( 371 450 0 ) (Idx) / ( 118503 18783 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net root_read_data\[28\] in worker of routeBox ( 115710 7980 ) ( 119700 11970 ).

The access points that the router could not reach lie 2.5 to 3.7 um in
front of the pin edge, among the cells packed up to the 1.08 um halo. The
box edge explained the first stop at most in part; the cause common to
both is the crowding of cells in front of 270 to 530 pins on one 84 um
edge. Keeping the 3.24 um in front of the halo free by placement
blockages did not work. A hard blockage of 2.16 um failed placement's
check on the taps under it (DPL-0004, 4,369 cells), a soft one with a 40%
partial blockage beyond it failed the same check (312 cells), and a soft
one of 3.24 um alone passed placement but left 824 cells in it, which the
floorplan check caught::

    FAIL: u_egress/_579_ lies within the keep-out of u_leaf/u_leaf_bank0/u_macro
    FAIL: 824 cells lie within macro keep-outs

The rows now end 4.32 um beside each macro (``MACRO_ROWS_HALO_X``), which
keeps cells and taps out of that space. Run 11 placed that floorplan
(setup -7.8 ps and -0.16 ns at SS with ideal clocks, flow metrics) and the
floorplan check passed on it. It has not been taken past placement. The specification had said that a
strip in front of the pins was kept at 40% density, but no script made
one. It now gives the row halo.

Not run
-------

Neither detailed route finished, so there is no routed database, GDS,
extracted timing, drop analysis, DRC or LVS from this run.
