First clock trees
=================

The tree was built on the placed database of run 06 with the SRAM clock
pins taken off before the tree builder (flow/pre_cts.tcl) and joined to
the register tree afterwards (flow/cts.tcl), clock wires estimated as M5,
and the buffers listed in the Makefile. Each trial below changed one
thing, judged by the slow corner's clock arrivals with placement
parasitics.

The tree builder put the 63 clock gates on a tree of their own, three
levels deep, and balanced the ungated registers against it with four
delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 63 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1091 sinks.
    [INFO CTS-0101]  Average sink wire length 256.35 um
    [INFO CTS-0102]  Path depth 3 - 3

Trials
------

The first tree (LVT BUFx12 and BUFx16f, BUFx24 at the root) hung each
SRAM clock pin on the ungated leaf net with the nearest flop. The north
row of SRAMs has no ungated flop within 60 um, and four of them shared one
leaf buffer::

    u_top_store/u_top_bank3/u_macro/clk on clknet_leaf_40_clk_regs, nearest flop 65.1 um
    613.12 network latency u_top_store/u_top_bank3/u_macro/clk
    [INFO RSZ-0094] Found 4832 endpoints with setup violations.  (worst -425 ps)

Each SRAM then got its own copy of the nearest ungated leaf buffer. The
north row still arrived 60 to 80 ps after the registers, and the read
paths from ``u_leaf_bank1`` and ``u_leaf_bank3`` into the register tier
and the free map failed by up to 123 ps (2,657 and 745 endpoints).

The clock port, driven by the SDC's BUFx2, drove 29 fF of wire to the
tree's first two buffers (114 ps, 245 ps of slew). A BUFx24 beside the
pin took 80 ps off every sink. SLVT clock buffers took off 15% more, for
1.6% of the cells.

Feeding the SRAMs one level above the leaf buffers, or from the tree net
whose estimated arrival is 30 ps ahead of the registers' median, brought
the SRAMs into the registers' range. Taps of up to 217 um loaded the upper
nets, so the committed script limits them to 110 um.

==============================  ==============  ==============  ==========
trial (slow corner, M5 wires)   flops           SRAMs           worst
==============================  ==============  ==============  ==========
leaf net at the nearest flop                    up to 613 ps    -425 ps
copy of the nearest leaf        359 to 542 ps   390 to 554 ps   -123 ps
and a root buffer at the pin    295 to 466 ps   322 to 479 ps
SLVT, fed a level higher        261 to 404 ps   273 to 477 ps
SLVT, fed by estimate (217 um)  261 to 437 ps   301 to 381 ps   -298 ps
same, taps within 110 um        261 to 442 ps   253 to 418 ps   -293 ps
==============================  ==============  ==============  ==========

Result
------

The project's clock tree check on the last tree (build/bookcache/cts_tree.odb,
written by flow/cts.tcl without its repair step) fails at both corners. It
estimates clock wires at the platform's 51 ohm/um rather than M5's 19, so
it reads about 120 ps above the figures in the table::

    insertion 558.1 ps (at most 350), skew 274.0 ps (at most 80) over 6291 sinks   (slow)
    insertion 454.5 ps (at most 350), skew 249.5 ps (at most 80) over 6291 sinks   (fast)

The skew comes from the two trees. The clock gates' registers arrive
between 346 and 387 ps (median, slow corner), and the 1,091 ungated
registers at 405 ps, since the four balancing buffers overshoot. Launched
from ungated registers of the scheduler (``leaf_arriving_bank``,
``deep_level``) into the gated register tier, 2,315 endpoints fail by up
to 108 ps. The clock gates themselves sit at 212 to 357 ps, so their
enables fail by up to 298 ps.

Setup repair after the tree had cut the worst slack to -131 ps after half
an hour, with most of the 5,396 failing endpoints left, and hold repair
found 6,034 failing endpoints (-104 ps, 48 ns in all), stuck at -87.5 ps on
the scan input of ``u_free_map/candidate_address[3]``. Both were stopped.
flow/cts.tcl now repairs hold only and leaves setup to global route.

A global route of the tree (0.25 adjustment, clock on M4 to M7) had no
overflow: M2 23.0%, M3 24.2%, 666,921 um, 19 s. SLVT is 3.2% of the
cells.

Not run
-------

No tree met the targets, so neither detailed routing, the final stage, the
GDS nor the sign-off run was started. The ECO stage (flow/eco.tcl) is
written and untested. The next tree should drive the clock gates and the
ungated registers from one trunk of known depth, so that the builder's
balancing buffers are not needed, and should be judged with extracted
parasitics as well as with the check's placement estimate.
