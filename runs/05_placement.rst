Trial placements at TIER_ENTRIES 12
===================================

The full netlist (TIER_ENTRIES 12) was placed in the 283.5 by 202.5 um core
with scan flops, clock gates, derates and uncertainty in, repaired at the
slow and fast corners with ideal clocks. The flow's checks after the
floorplan and after placement passed, and so did the floorplan check::

    cells 6624.1 um2, macros 22407.8 um2, core 57408.8 um2, reduced core 52203.7 um2
    utilization 50.6% base, 55.6% reduced
    chain 0: 785 flops, inverting
    chain 7: 784 flops, not inverting
    floorplan and scan targets met

The same check on a copy with ``upd_data[63]`` moved to 167.7 um fails, as
it must::

    FAIL: upd_data[63] at 167.694 um lies above four fifths of the reduced outline (149.040 um)

Timing
------

In the first placement (run 05) global placement left 5,756 endpoints failing at the slow corner, the worst
by 250 ps. Setup repair after the resizer (sizing and 1,102 Vt swaps) closed
them, and legalization then gave back a little::

    repair_timing   0* | ... | -249.774 |  -3492.3 |  -815269.4 |   5756
    repair_timing final | ... |    0.591 |      0.0 |        0.0 |      0
    worst slack max -6.480
    tns max -128.3

================================  ============  ============  ==================
figure                            after gpl     after repair  after legalization
================================  ============  ============  ==================
WNS at SS (ns)                    -0.250        +0.001        -0.0065
TNS at SS (ns)                    -815          0             -0.128
failing endpoints at SS           5,756         0             38
hold, ideal clocks (ns)                                       +0.004
SLVT share                        0%                          2.3% (1,057)
cells (taps aside)                                            46,657
global route trial overflow                                   0 (M2 23%, M3 25%)
================================  ============  ============  ==================

The second placement (run 06 in the table) took the scheduler RTL as changed
after the first synthesis and the scan ports' functional budget of 450 ps.
Its repair started from 5,607 failing endpoints (-153 ps) and ended at
+0.8 ps, and legalization left 4 endpoints failing:

=========================  ===========  ===========
figure                     run 05       run 06
=========================  ===========  ===========
WNS at SS (ns)             -0.0065      -0.0052
TNS at SS (ns)             -0.128       -0.012
failing endpoints at SS    38           4
hold, ideal clocks (ns)    +0.004       +0.005
SLVT share                 2.3%         1.0% (454)
utilization, base/reduced  50.6/55.6%   50.6/55.6%
=========================  ===========  ===========

The worst setup paths of run 06 by unit, with the slack of the worst
endpoint and the number of endpoints within 50 ps:

==============================  ========  ==========  ================================================
start unit, end unit            slack     endpoints   path
==============================  ========  ==========  ================================================
ingress to top_store            -5.2 ps   399         head_packet through the tag compare and write-back select into a top bank's wd_in
tier_regs to leaf               -2.4 ps   24          sort_packet through the sort compares into a leaf bank's addr_in
leaf (bank read) to tier_regs   +3.4 ps   1,999       leaf bank rd_out through the leaf network and root update into root_q
scheduler to tier_regs          +5.5 ps   60          leaf_arriving_bank into an entry's root_q
leaf to free_map                +7.0 ps   384         leaf bank read to the free map groups
leaf to scheduler               +8.7 ps   133         leaf bank read to the leaf write register
==============================  ========  ==========  ================================================

The worst path starts at the ingress register and runs through the
register tier's tag compare over 12 entries (OR and AND trees, 400 ps), the
write-back entry select, which fans out to 13 loads through three buffers
(150 ps), and the 12-to-1 word mux into the top bank's write data, where the
macro asks for 50 ps of setup. Choosing the write-back entry from registered
state, a cycle ahead of the write, takes the tag compare off it. The second
runs from the sort register (a price bit with 53 loads, 150 ps to the first
gate) through the sort compares to the leaf read address. In run 05 the
deep stage's root write failed by 6.5 ps (the leaf network's 600 ps of
compares, then the root update and a 220 ps broadcast to 12 entries); the
scheduler change took it to +5.5 ps. The same-book loop met in both runs.

Early sign-off
--------------

``signoff run --early`` on the placed database passed lock, placement (taps),
exceptions and constrained, and failed sdc::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: upd_data[0], upd_data[10], upd_data[11] and 62 more: no [[timing.port]] gives input_ns

The SDC gives every port a delay in both modes, since a port without one
leaves its register unconstrained, and a false path does the same. The scan
ports take the update port's 450 ps in functional mode, and the update and
event ports keep their functional budgets in shift mode. With three
``[[timing.port]]`` entries for those modes in the sign-off configuration,
a trial run from a copy gave SIGNOFF PARTIAL with sdc passing (22 of 22).

Not checked
-----------

Hold with a built clock tree, the clock tree itself, routing and the
sign-off timing with extracted parasitics were not run. The figures rest on
placement parasitics and on the typical-only macro views, so they are
estimates.
