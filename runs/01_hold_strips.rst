Hold strips in front of the macro pins
======================================

The first placement ran on an early RTL that held only the ports, the port
registers and the 12 macros. The floorplan then had a partial placement
blockage, 4.32 um wide and at 40% maximum density, in front of each macro's
pin edge, to keep room for the hold buffers that the macro inputs need after
the clock tree.

Global placement did not converge. The overflow stayed near 0.47 for over
1,000 iterations::

    [INFO GPL-0076] Removing fillers, count: Before: 183311, After: 183204 (-0.06%)
          1250 |   0.4661 |  1.983797e+05 |   +0.20% |  2.98e-10 |

The placer fills a partial blockage with fixed dummy cells, here 60% of its
area, which is above the target density of 0.55, so those bins overflow
whatever the placer does. At 70% maximum density the placer converged, but
the detailed placer then refused the end caps that the tap cell step had put
at the blockages' edges::

    [WARNING DPL-0004] Placed in rows check failed (3744).
     PHY_EDGE_ROW_0_2_Left_316
    Error: detail_place.tcl, 38 DPL-0033

The strips were removed. The cells take about 17% of the core outside the
macros, so the channels keep ample room for hold buffers without them, and
the 1.08 um row halo keeps the pin edges clear.

=========================  ===============  ==========
figure                     with strips      without
=========================  ===============  ==========
global placement overflow  0.47, no end     converged
detailed placement         DPL-0033         clean
=========================  ===============  ==========

Not checked: whether the hold buffers fit next to every pin, which is seen
only after the clock tree and hold repair.
