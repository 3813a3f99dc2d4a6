Clock tree trials
=================

Run 07 left the tree at 558 ps of insertion and 274 ps of skew. These
trials rebuilt the tree on the placed database of run 06 (rebuilt at the
same commit) outside the flow, with the SRAM clock pins off, and read the
registers' clock arrivals at SS with the SDC's derates and clock wires
estimated as M5. Each trial took under a minute, so each cause found in the
paths was tried alone.

Causes
------

The clock port's BUFx2 drove 135 um of wire to the first tree buffer
(181 ps at its output). Behind it the builder put the 63 clock gates on a
tree of their own and balanced the ungated registers against the gated
ones with a chain of eight delay buffers, 180 ps in all. The gated path was
slow for two reasons. Each gate was an RVT ``ICGx1``, 57 um from its own
tree, and took 100 ps::

    clkbuf_leaf_9_clknet_port      BUFx16f_ASAP7_75t_SL  (195.4,156.4) out 181.9
    u_free_map/g_group[28].u_clock_gate/u_icg  ICGx1_ASAP7_75t_R  (201.2,157.1) out 283.7
    clkbuf_0_u_free_map/g_group[28].group_clk  BUFx24_ASAP7_75t_SL  (143.8,160.9) out 339.7

The other reason is that each tier entry's 251 registers lie over the whole
tier channel (110 by 85 um), so the entry's own tree needs long branches
(up to 100 ps in one leaf stage).

Trials
------

====================================================  ========  ========  ========
trial (SS, M5 estimate, SRAMs off)                     earliest  median    latest
====================================================  ========  ========  ========
flow's builder as in run 07                            390       424       470
root buffer at the pin before the tree                 373       418       476
and ICGx4 SLVT gates at the middle of their registers  302       325       378
same, parasitics from a global route                   309       336       405
and 20 um sink clusters                                273       320       373
gates cloned per 40 um square (171 gates)              289       403       608
cloned gates built with -clk_nets                      38        452       636
-no_insertion_delay                                    238       383       453
buffer list BUFx16f and BUFx24                         317       341       402
====================================================  ========  ========  ========

``-balance_levels``, ``-distance_between_buffers 40``,
``-delay_buffer_derate 0.7`` and ``-sink_clustering_levels 2`` or ``3`` changed
nothing. Clusters of 30 and 40 um were worse than 20 um. With 171 cloned
gates the builder inserted 196 balancing buffers, and with ``-clk_nets`` it
left the root net unbuilt, so gates are not cloned.

Sizing and placing the gates cut 100 ps from every gated register, and
the balancing chain on the ungated registers shrank with them. After the
builder, three more steps in flow/cts.tcl act on what is left:

- balancing buffers whose registers arrive more than 12 ps after the
  median of all registers are taken out, latest first (four or five in each
  flow run, 15 to 52 ps each);
- each SRAM gets a buffer at a tap of the ungated tree and another at its
  pin, so the tapped net carries no long wire (a single buffer at the pin
  had made the ungated registers 45 ps late);
- the scan chains are reordered by clock arrival (see run 09).

Moving late ungated leaves to earlier taps and delaying early leaves were
tried as a fourth step. The late leaves came out later (latest 382 ps), so
that step was dropped.

Not run
-------

The trials were judged on placement estimates only, except the one row
with global-route parasitics, which read about 10 ps later than the
estimate. Extracted figures come from the routed database.
