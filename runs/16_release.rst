=====================================================
Run 16: release run, both outlines from an empty build
=====================================================

Run 16 is the release run. It was built in a fresh clone of the
repository, /var/cache/bookcache/rel/main, whose build/ folder was empty
at the start, with the Makefile's eight threads.

How it ran
==========

The run took four make invocations in the same clone, because the flow
changed twice while it ran. Each stage is keyed on the content of its
inputs, so each invocation redid only the stages whose inputs had
changed, and the stages before them were this run's own.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - start (UTC)
     - commit
     - what it did
   * - 02:07
     - 9356265
     - ``make route`` from the empty build/: synthesis to detailed route
       (1 h 18 min)
   * - 03:26
     - f888479
     - ``make signoff``: repair round with the clock skew round, final,
       reduced outline. Stopped at the start of the base sign-off, since
       the sign-off runs did not yet record their figures (``--record``)
   * - 04:29
     - 3ab4c2d
     - ``make signoff``: the base sign-off run ended in SIGNOFF FAIL on
       ``electrical`` alone (15 scan-enable pins of clock gates up to
       0.3456 ns of slew at SS, limit 0.32); every other check passed,
       setup +22.9 ps at SS
   * - 05:19
     - 607db88
     - ``make signoff``: touch-up stage, final, reduced outline again,
       sign-off of both outlines, own checks and ``make accept``

Stage times on eight threads: synthesis 1.7 min, floorplan 2 min,
placement 17 min, clock tree 8 min, global route 13 min, detailed route
27 min, repair round 38 min, touch-up 15 min, final 5.5 min.

Flow figures
============

Repair round (flow/eco.tcl)::

    worst slack max -33.8          (routed and extracted, before the round)
    worst slack min -4.8
    eco: clock round 0, 265 drivers with slow edges, 265 resized
    eco: clock round 1, 49 drivers with slow edges, 49 resized
    eco: clock round 2, 2 drivers with slow edges, 2 resized
    eco: clock skew before the round, slow: earliest 203.9 ps, latest 290.3 ps, skew 86.4 ps
    eco: clock skew after round 0 (21 drivers sized up), slow: earliest 203.9 ps, latest 280.2 ps, skew 76.4 ps
    eco: clock skew after round 1 (9 drivers sized up), slow: earliest 203.9 ps, latest 281.4 ps, skew 77.5 ps
    eco: clock skew round 1 undone, 77.5 ps is no better
    worst slack max 15.9           (after repair, estimated)
    worst slack min 8.4
    eco: 917 cells new or resized
    eco: 53927 nets keep their guides, 315 take new ones

The skew round fell 4.4 ps short of its 72 ps target here. Run 15c's
layout needed one macro's tap sized up; this one had late sinks under
several clusters, and sizing every late sink's stage at once in a second
round made the skew worse. A form that tries one move at a time, and also
slows the earliest sinks' taps by a threshold, read 71.0 ps on the same
database when tried outside the flow (a script run on a copy of the
routed database); it is not in the flow.

Touch-up (flow/touchup.tcl)::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    touchup: 7 nets to route again
    touchup: 54219 nets keep their wires, 27 are routed again
    [INFO DRT-0199]   Number of violations = 173.   (then 14, 10, 0)

Base outline: sign-off
======================

``signoff run signoff/bookcache.toml --record`` at commit 607db88::

    SIGNOFF PASS bookcache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - setup, func, SS
     - +22.9 ps, u_leaf_bank1 ``rd_out[118]`` to
       u_scheduler ``write_word[175]``
   * - hold, func, FF
     - +7.2 ps, u_scheduler ``deep_levels[44]`` to ``deep_levels[48]``
       (scan input)
   * - hold, func, SS
     - +18.9 ps
   * - slew, capacitance
     - 0.2873 ns at SS (at most 0.32), 11.6 fF (at most 23.04)
   * - clock slew, port skew
     - 38.4 ps (at most 60), 23.6 ps at SS (at most 62.5)
   * - static drop
     - VDD 1.64% at u_root_bank2, VSS 2.98% (18.8 mV) at u_root_bank0,
       at most 3%
   * - power
     - 97.04 mW at SS on the workload, 87.5 mW of it in the macros
   * - DRC, LVS, routing
     - 0 violations on the 122 windows the deck ran; 0 opens, 0 shorts
   * - cells, area
     - 45,179 synthesized; 6,874.5 um2 of standard cells; die
       58,463 um2

Own checks on the base's final database (``make own-checks``, views'
SPEF)::

    RESET X PASS                          (synthesized and final netlists, 0 of 1548 flops unknown)
    SCAN SHIFT PASS                       (8 chains)
    SLVT share 6.72% against at most 25%: PASS
    slow  insertion 278.5 ps (at most 350), skew 73.1 ps (at most 80) over 6291 sinks   CLOCK TREE PASS
    fast  insertion 189.5 ps (at most 350), skew 55.8 ps (at most 80) over 6291 sinks   CLOCK TREE PASS

Reduced outline
===============

Cut from run 16's final database by flow/reduced/ at commit 607db88:
84 row segments and 537 taps removed, 186 straps cut, both supply nets
connected; 14 cells from the strip moved; 54,187 nets keep their wires
and 59 are routed again, to 0 violations.

``signoff run signoff/bookcache_reduced.toml --record``::

    FAIL  ir           1 of 2 items passed, 577 s
            fail drop/VSS: 3.0392 % (at most 3), 19.1 mV at u_top_store/u_root_bank0/u_macro (21.256, 43.008)
    SIGNOFF FAIL bookcache_reduced (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - frozen (logic, ports, pins, pin order)
     - 0 changes against the base's final netlist
   * - equiv against the base's synthesized netlist
     - 6279 of 6279 registers, 146 of 146 outputs, 2180 of 2180 macro
       inputs proved equal (scan_en held at 0)
   * - setup, func, SS
     - +21.0 ps, u_root_bank1 ``rd_out[79]`` to u_leaf_bank1 ``addr_in[7]``
   * - hold, func, FF
     - +5.4 ps, g_entry[5] ``root_q[22]`` to u_root_bank3 ``wd_in[22]``
   * - slew, capacitance, clock slew, port skew
     - 0.2873 ns, 11.6 fF, 38.4 ps, 24.0 ps at SS
   * - static drop
     - VDD 1.65%; VSS 3.04% (miss) with 357 VSS feed points against the
       base's 434
   * - die area goal
     - 53,218 um2 (at most 53,219)

The VSS miss is at the same point as the base's 2.98%: the reduced die
has three rows of VSS feed points instead of four, the fourth lying in
the neighbour's strip, and the 16.7 um root banks take their VSS through
three 0.12 um M5 straps each. The fix belongs in the grid over the
narrow macros, which both outlines share, and needs a new base run. It
has not been tried; the item is in signoff/pending.

Own checks on the reduced final database (``make reduced-checks``)::

    RESET X PASS
    SCAN SHIFT PASS                       (the base's chain table)
    SLVT share 6.72% against at most 25%: PASS
    slow  insertion 278.5 ps, skew 73.5 ps   CLOCK TREE PASS
    fast  insertion 193.0 ps, skew 59.4 ps   CLOCK TREE PASS
    utilization 51.4% base, 56.5% reduced  (reported, not held)
    pins: 230 signal and 2 supply pins compared, 0 differences

Top-level acceptance (``make accept``) on the reduced abstract::

    pins: 230 signal and 2 supply pins compared, 0 differences
    outline: 285.66 x 186.3 um, slot 285.66 x 186.300 um
    outline: 0 shapes outside the slot
    port       corner budget   setup ps    hold ps
    upd_valid  slow      450      500.4      167.1
    upd_valid  fast      450      554.3      165.9
    upd_data   slow      450      445.5       89.1
    upd_data   fast      450      554.2      126.4
    upd_ready  slow      450      537.7      257.9
    upd_ready  fast      450      730.7       72.8
    evt_valid  slow      550      535.6      165.7
    evt_valid  fast      550      680.7       22.0
    evt_data   slow      550      464.2      121.8
    evt_data   fast      550      657.0      -10.1
    routing: 230 block pins reached from outside the slot
    FAIL: evt_data misses hold at fast by 10.1 ps

The failing path, from the check's report::

    -2.10   -2.10 ^ u_block/evt_data[83] (bookcache)
             8.00   data required time (8 ps hold uncertainty)
           -10.10   slack (VIOLATED)

With an ideal clock OpenSTA takes the model's clock-tree arc
(min_clock_tree_path, 134.8 ps rising at FF) out of the output arc, so
evt_data[83] arrives 2.1 ps before the clock reference. Sign-off times
the same port against the mean arrival of the port registers and reads
+27.3 ps of output hold at FF. Run R1 (run 14's layout) read +47.6 ps in
this check. The earliest port register in run 16 is an egress register
(u_egress/deep_event_q[128], 143 ps at FF against a port-register mean of
163 ps); evt_data[83]'s own clock arrival was not read. The fix, not yet
tried, is to tap the egress port registers at the mean or to add hold
delay on the event outputs. The figure rests on the Liberty model and the
typical-only SRAM views, so it is an estimate. The item is in
signoff/pending as ``accept_evt_data_hold``.

Views
=====

``make views`` after the checks wrote the ten views of each outline
(GDS, LEF, netlist with and without physical cells, Liberty and SPEF at
SS and FF, SDC for ``func`` and ``shift``) into build/bookcache/views/ and
build/bookcache_reduced/views/ without an error; the SPEF, LEF and
Liberty files had been written already by the own checks and
``make accept``. A search for ``/opt`` and ``source`` in the SDC files
found none.

After the pending row ``bookcache_reduced:ir:drop/VSS`` was committed
(commit 1c1ffc2), the reduced configuration was signed off once more on
the same databases, without ``--record``::

    SIGNOFF OPEN bookcache_reduced (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check passed against the committed runs/signoff.csv.

At commit 3fb9621, ``make -n signoff`` in the same clone lists only the
sign-off commands, the own checks and ``make accept``: no flow stage is
out of date, so the databases above are those of the committed files.

Verdict
=======

The base outline is signed off (SIGNOFF PASS, own checks pass). The
reduced outline is not: sign-off fails the VSS drop by 0.04 points, and
the top-level acceptance fails one port's hold at FF. Release 1.0 is not
marked.
