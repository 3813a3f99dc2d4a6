Clock tree in the flow
======================

Run 09 is the first tree built by the flow with the changes of run 08
(root buffer at the pin, ``ICGx4_ASAP7_75t_SL`` gates at the middle of
their registers, 20 um leaf clusters, balancing buffers trimmed, SRAM tap
pairs). The builder made one tree for the gates and one for the ungated
registers, with 15 balancing buffers, and flow/cts.tcl took out five::

    [INFO CTS-0011]  Clock net "clknet_port" for macros has 63 sinks.
    [INFO CTS-0011]  Clock net "clknet_port_regs" for registers has 1091 sinks.
    removed delaybuf_9_clk, its registers 52.5 ps after the median of 316.5 ps
    removed delaybuf_4_clk, its registers 37.5 ps after the median of 316.5 ps
    balancing buffers removed: 5

Hold and the scan chains
------------------------

The first flow runs stitched the chains as placement left them. Neighbours
in a chain then sat on different branches, and hold repair found 6,000
shift paths failing by up to 90 ps. It stalled at -70 ps after 4,400
buffers and was stopped. The chains are now reordered after the tree from
the latest clock to the earliest, in steps of 15 ps, keeping each chain's
registers and ports. One shift path from a ``scan_in`` port straight into
its first register still failed by 72 ps and repair never took it up, so
each port now drives its chain through a buffer.

==============================================  ============  ============
hold at FF, 20 ps margin, before repair         WNS (ps)      TNS (ns)
==============================================  ============  ============
chains by place                                 -90           -38.6
chains reordered                                -107          -17.1
and balancing buffers trimmed, SRAM tap pairs   -86           -7.5
and 20 um clusters, scan input buffers          -37           -5.2
after repair (2,827 buffers, RSZ-0060)          -12           -0.2
==============================================  ============  ============

Repair stops at 5% of the cells in buffers. Past 1,500 buffers it had
added about one buffer an iteration for thousands of iterations with no
gain on endpoints already inside the margin. The shift simulation passes
on the reordered chains::

    chain 0: 785 flops,     inverting, 0 of 850 bits wrong
    chain 7: 784 flops, not inverting, 0 of 851 bits wrong
    SCAN SHIFT PASS

Sign-off's ``equiv``, ``structure`` and ``crossings`` passed on this
netlist (a trial configuration pointing at the tree's database).

Setup
-----

With propagated clocks and placement estimates, setup failed by 146 ps
(126 ns in all over 5,667 endpoints). The clock gates take their clock
150 ps before their registers, so their enables lose that much, and the
paths from the ungated scheduler registers (``hop``,
``leaf_arriving_bank``) to the tier entries and the free map lose the
skew between the two trees::

    u_tier_regs/g_entry[6].u_clock_gate/u_icg/ENA  1334.12 1479.68 -145.56 (VIOLATED)
    1160 {u_scheduler/hop/QN -> u_tier_regs/g_entry[*].root_q[*]/D}
     977 {u_scheduler/leaf_arriving_bank[*]/QN -> u_tier_regs/g_entry[*].top_q[*]/D}

Setup is repaired at global route.

Results
-------

The clock check on the tree after hold repair, with placement estimates:

=====================  ============  ============  ==========  ==========
corner                 insertion     skew          insertion   skew
                       (derated)     (derated)     (nominal)   (nominal)
=====================  ============  ============  ==========  ==========
SS, run 07             558.1         274.0
SS, run 09             362.4         128.4         345.1       98.9
FF, run 07             454.5         249.5
FF, run 09             269.6         99.9          256.8       78.1
=====================  ============  ============  ==========  ==========

The limits are 350 ps and 80 ps. The earliest registers are in the tier
entries (233.9 ps early arrival at SS) and the latest are the free map's
ungated ``candidate_address`` registers (362.4 ps). The macros lie between
244.6 and 321.2 ps.
