=====================================================
Run 18: release run, both outlines from an empty build
=====================================================

Run 18 is the release run for 1.0. It was built in a fresh clone of the
repository, /var/cache/bookcache/rel17/main, whose build/ folder was empty
at the start, with the Makefile's eight threads.

How it ran
==========

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - start (UTC)
     - commit
     - what it did
   * - 08:22
     - a94fef1
     - ``make signoff`` from the empty build/: synthesis to the repair
       round. It stopped at 10:27 in the touch-up's detailed route with
       DRT-0206.
   * - 11:04
     - 7abb708
     - ``make signoff`` again after the touch-up fix below: touch-up,
       final, the reduced outline and the base sign-off, which failed
       ``electrical`` and so stopped the make before the reduced sign-off
   * - 12:07
     - 7abb708
     - ``make reduced-signoff``, then ``make -k own-checks reduced-checks
       accept``

Each stage is keyed on the content of its inputs, so the second
invocation kept synthesis through the repair round from the first and
redid the touch-up and everything after it.

Stage times on eight threads: synthesis to floorplan 3 min, placement
20 min, clock tree 7 min, global route 13 min, detailed route 28 min,
repair round 42 min, touch-up 18 min (second invocation).

Detailed routing does not repeat
================================

Every stage up to global routing gave run 16's figures (placement HPWL
480,700.5 um after detailed placement, 524,784.1 um after the tree). The
detailed route did not: 602,664 um of wire against run 16's 602,599 um,
from the same global routes at the same thread count. The repair round
then started from a different layout::

    run 16: worst slack max -33.8, min -4.8; skew before the round 86.4 ps (SS)
    run 18: worst slack max -31.2, min -2.1; skew before the round 86.0 ps (SS)
    run 18: eco: clock skew 73.6 ps after the rounds, target 72.0 ps
    run 18: worst slack max 16.3, min 8.1 (after repair, estimated)

Touch-up failure
================

The touch-up repaired two slew violations with one buffer and routed the
changed nets again. The detailed router then stopped::

    Error: u_scheduler/_01186_ 1 pin not visited #guides = 5
    Error: checkConnectivity break, net u_scheduler/_01186_
    INSTTERM: (INST/CELL/TERM/NET) u_scheduler/_05482_ AND2x2_ASAP7_75t_R Y u_scheduler/_01186_
    [ERROR DRT-0206] checkConnectivity error.

u_scheduler/_01186_ was not a changed net. It kept its wire and its old
guides, and the router rerouted its driver's pin beside the new buffer
within those guides and left it unconnected. flow/touchup.tcl now also
destroys the wires of every net with a pin on a cell within 2 um of a
changed cell (clock nets aside), so that those nets get new guides::

    touchup: 2 cells new or resized
    touchup: 380 nets on cells beside the changed ones
    touchup: 53844 nets keep their wires, 400 are routed again
    [INFO DRT-0199]   Number of violations = 2976.   (then 49, 8, 8, 0)

Base outline: sign-off
======================

``signoff run signoff/bookcache.toml --record`` at commit 7abb708::

    FAIL  electrical   11 of 13 items passed, 144 s
            fail slew/func/SS: 2 pins over; worst u_leaf/u_clock_gate/u_icg_2/SE 0.3202 ns (at most 0.32), u_leaf/u_clock_gate/u_icg/SE 0.32 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst u_leaf/u_clock_gate/u_icg_2/SE 0.3202 ns (at most 0.32), u_leaf/u_clock_gate/u_icg/SE 0.32 ns (at most 0.32)
    SIGNOFF FAIL bookcache (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both pins hang on net20815, a 71-pin branch of scan_en driven by a
BUFx6f. The touch-up's repair ran on the repair round's extracted routes
(1 cell resized, 1 buffer added, slack max 5.8 ps and min 7.8 ps). The
net was then among the 380 neighbour nets routed again, and its wire went
from 3,202 to 3,159 units with a new topology, which the touch-up did not
extract or repair. The fix, a second extraction and repair after the
reroute or high-fanout nets kept out of the neighbour set, has not been
tried. The four rows stand in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - run 16
     - run 18
   * - setup, func, SS
     - +22.9 ps
     - +6.7 ps, u_ingress ``head_packet[56]`` to u_root_bank1
       ``wd_in[65]``
   * - hold, func, FF and SS
     - +7.2 ps, +18.9 ps
     - +7.8 ps, +18.1 ps
   * - slew, capacitance at SS
     - 0.2873 ns, 11.6 fF
     - **0.3202 ns (2 pins over)**, 12.8 fF
   * - clock slew (TT), port skew (SS)
     - 38.4 ps, 23.6 ps
     - 38.9 ps, 23.6 ps
   * - static drop
     - VDD 1.64%, VSS 2.98%
     - VDD 1.64%, VSS 2.98%
   * - power at SS on the workload
     - 97.04 mW
     - 97.03 mW
   * - DRC, LVS, routing, equivalence
     - pass
     - pass

Reduced outline
===============

Cut from run 18's final database by flow/reduced/ at commit 7abb708, with
the M8 and M9 straps widened to 2.0 um.
``signoff run signoff/bookcache_reduced.toml --record``::

    SIGNOFF FAIL bookcache_reduced (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The two pins are the base's, unchanged. Every other check passes: the
static drop reads VDD 1.58% and VSS 2.72% (run 16: 3.04%), setup +7.3 ps
at SS, hold +3.6 ps at FF and +18.1 ps at SS, port skew 25.0 ps, the die
53,218 um2, and the frozen check 0 changes against the base's final
netlist.

Own checks and acceptance
=========================

``make -k own-checks reduced-checks accept`` at commit 7abb708, on the
views' SPEF::

    base:     RESET X PASS, SCAN SHIFT PASS, SLVT share 6.78%: PASS
    base:     slow  insertion 275.6 ps, skew 72.0 ps   CLOCK TREE PASS
    base:     fast  insertion 187.4 ps, skew 54.8 ps   CLOCK TREE PASS
    reduced:  RESET X PASS, SCAN SHIFT PASS, SLVT share 6.78%: PASS
    reduced:  slow  insertion 274.6 ps, skew 71.7 ps   CLOCK TREE PASS
    reduced:  fast  insertion 193.3 ps, skew 60.1 ps   CLOCK TREE PASS
    utilization 51.4% base, 56.5% reduced
    pins: 230 signal and 2 supply pins compared, 0 differences

``make accept``, one corner a session, on the reduced abstract::

    port       corner budget   setup ps    hold ps
    upd_valid  slow      450      501.8      165.0
    upd_data   slow      450      443.2       86.0
    upd_ready  slow      450      536.3      257.9
    evt_valid  slow      550      531.9      167.9
    evt_data   slow      550      460.4      127.3
    upd_valid  fast      450      621.6       93.9
    upd_data   fast      450      620.4       54.2
    upd_ready  fast      450      659.2      140.5
    evt_valid  fast      550      608.1       90.8
    evt_data   fast      550      584.4       60.4
    routing: 230 block pins reached from outside the slot
    the top level accepts the abstract

Every own check and the acceptance pass on both outlines. Neither outline
is signed off, on the two scan-enable pins alone, and release 1.0 is not
marked.

Touch-up fix after the run
==========================

flow/touchup.tcl now leaves nets of more than eight pins out of the
neighbour set, as it leaves clock nets. The touch-up and final stages ran
again on a copy of run 18's build folder (the repair round's database
unchanged)::

    touchup: 2 cells new or resized
    touchup: 306 nets on cells beside the changed ones
    touchup: 53916 nets keep their wires, 328 are routed again
    [INFO DRT-0199]   Number of violations = 1554.   (then 58, 27, 0)

``signoff run signoff/bookcache.toml --only electrical`` on that final
database::

    slew/func/SS : 0 pins over; worst u_scheduler/_06610_/A 0.2812 ns (at most 0.32)
    capacitance/func/SS : 0 pins over; worst u_leaf/_06646_/Y 12.8 fF (at most 23.04)

The check failed only on the four pending rows, under which nothing
failed. No other check ran on this database, and the reduced outline was
not built from it. The rows stay until a whole run shows the fix.
