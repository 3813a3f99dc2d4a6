=====================================================
Run 19: release run, both outlines from an empty build
=====================================================

Run 19 is the second release run for 1.0. It was built in a fresh clone of
the repository, /var/cache/bookcache/rel19/main, whose build/ folder was
empty at the start, with the Makefile's eight threads. The four electrical
rows of run 18 were taken out of signoff/pending before it started (commit
0f0312f), on the evidence of the touch-up fix of commit a213a0a.

How it ran
==========

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - start (UTC)
     - commit
     - what it did
   * - 13:31
     - 0f0312f
     - ``make signoff`` from the empty build/: synthesis to the repair
       round. It stopped at 15:27 in the touch-up's detailed route with
       DRT-1231.
   * - 15:40
     - 7ecef5f
     - ``make signoff`` again with the touch-up in rounds. The first
       round's check stopped with a segmentation fault in OpenSTA's fanout
       count.
   * - 15:58
     - 052ec3e
     - ``make signoff`` again without the fanout count. The first round
       routed clean after one retry on DRT-1231; the second round's setup
       repair stopped with a segmentation fault in a rebuffering move.
   * - 16:29
     - 246ec63
     - ``make signoff`` again with setup repaired by sizing and swaps
       only. The second round stopped with a segmentation fault in a Vt
       swap.
   * - 17:05
     - 72e75f6
     - ``make signoff`` again with setup and hold repaired in the first
       round only. The touch-up ended in its second round, which read
       -0.3 ps of setup and changed nothing; the make was stopped in the
       final stage to take the Vt-swap stage below.
   * - 17:32
     - efb2f1d
     - ``make signoff`` with the Vt-swap stage: the Vt swaps, final, the
       reduced outline, both sign-offs, the own checks and ``make
       accept``; then ``make views``

Each stage is keyed on the content of its inputs, so every later
invocation kept synthesis through the repair round from the first and
redid the touch-up and everything after it; the last kept the fifth
invocation's touch-up.

Stage times on eight threads, first invocation: synthesis to floorplan
4 min, placement 20 min, clock tree 7 min, global route 11 min, detailed
route 26 min, repair round 39 min.

Layout up to the repair round
=============================

Placement repeated runs 16 and 18 (HPWL 524,784.1 um after the tree). The
detailed route gave 602,624 um of wire (run 18: 602,664 um; run 16:
602,599 um), from the same global routes at the same thread count::

    run 19: worst slack max -33.1, min -1.6 before the repair round (extracted)
    run 19: eco: clock skew before the round 88.3 ps (SS), 56.1 ps (FF)
    run 19: eco: clock skew 75.8 ps after the rounds, target 72.0 ps
    run 19: eco: 843 cells new or resized
    run 19: worst slack max 28.0, min 8.2 (after repair, estimated)

Touch-up failures and fixes
===========================

First invocation (commit 0f0312f). The touch-up repaired three slew
violations with three buffers, kept nets of more than eight pins out of
the neighbour set (commit a213a0a), and stopped in the detailed route::

    touchup: 3 cells new or resized
    touchup: 487 nets on cells beside the changed ones
    [ERROR DRT-1231] Pin u_free_map/g_group\[15\].group_q\[13\]$_SDFF_PP1_/SE does not have access point

The pin's net, net20783, is a 48-pin scan-enable branch that kept its
wires. The touch-up's input also read, once extracted, -15.2 ps of setup:
every one of the worst paths runs from the scan_en port to a clock gate's
SE pin, which sign-off never times, since it holds scan_en by case
analysis in both modes. Without the paths from scan_en the worst setup
slack read +3.8 ps (u_ingress ``head_packet[57]`` to u_root_bank1).

The touch-up now runs in rounds (commits 7ecef5f to 72e75f6):

- each round extracts its input afresh in a session of its own;
- it judges slews and loads at the limits and setup and hold without the
  paths from scan_en;
- the first round repairs slews and loads to a 10% margin, setup to 10 ps
  by sizing and swaps, and hold to 5 ps;
- every net on a cell within 2 um of a changed cell is routed again, clock
  nets aside, whatever its pin count;
- a try that stops on DRT-1231 is made again with the named pin's net
  routed again too;
- a later round that reads no miss ends the touch-up; one that reads slew
  or load misses repairs them and routes again, three rounds at most.

Three faults met on the way, each in the round's own session:

- ``sta::max_fanout_violation_count`` stopped with a segmentation fault
  (OpenSTA's fanout check); the constraints set no fanout limit, and the
  count is gone;
- in the second round, a rebuffering move of ``repair_timing`` called the
  global router and stopped with a segmentation fault
  (``GlobalRouter::getPinGridPositions``);
- with rebuffering off, a Vt swap in the second round stopped in the
  global router's callback (``GRouteDbCbk::instItermsDirty``), although
  the same repair resized a cell in the first round without harm. Later
  rounds therefore repair slews and loads only.

The first round with a 5 ps setup margin (invocations at 052ec3e and
246ec63) read::

    touchup: round 1 reads 16 pins over a limit, setup 3.8 ps, hold 7.8 ps
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    touchup: 864 nets on cells beside the changed ones
    touchup: round 2 reads 0 pins over a limit, setup -0.3 ps, hold 7.7 ps

The repaired endpoints reached +15.1 ps (estimated), but the reroutes beside
the four changed cells took u_top_bank2 ``wd_in[114]`` to -0.3 ps. The
first round now repairs setup to 10 ps.

The fifth invocation's touch-up (commit 72e75f6)::

    touchup: round 1 reads 16 pins over a limit, setup 3.8 ps, hold 7.8 ps
    touchup: round 1, try 1 stopped on DRT-1231 at u_free_map/g_group\[15\].group_q\[13\]$_SDFF_PP1_/SE; trying again
    touchup: the net of u_free_map/g_group\[15\].group_q\[13\]$_SDFF_PP1_/SE is routed again (DRT-1231 in an earlier try)
    touchup: 864 nets on cells beside the changed ones
    touchup: 53344 nets keep their wires, 884 are routed again
    touchup: round 1 changed 4
    touchup: round 2 reads 0 pins over a limit, setup -0.3 ps, hold 7.7 ps
    touchup: round 2 leaves setup -0.3 ps and hold 7.7 ps as they are
    touchup: round 2 unchanged

The 10 ps setup margin changed nothing: the one resize that the first
round made lifted every endpoint under 10 ps to +15.1 ps (estimated). The
reroutes, not the margin, cost the setup. The path from u_ingress
``head_packet[57]`` to u_top_bank2 ``wd_in[114]`` read +21.9 ps on the
repair round's routes and -0.3 ps after the touch-up, both extracted.

Vt-swap stage
=============

flow/vt_swap.tcl (commit e10f12b) reads the touch-up's routes, extracted
afresh, and times them as the touch-up does. On the worst path it swaps
every combinational cell in L or R Vt to SL, one path a step, until setup
reads 3 ps; a step that would take hold below 5 ps (or below its present
slack, if lower) is undone. The kit's LEFs give each cell's L, R and SL
flavours the same outline and pins (compared for all 212 cells, Vt
implant layers aside), so nothing is placed or routed again and the
extracted parasitics stand. On run 19's touch-up::

    vtswap: before, setup -0.3 ps, hold 7.7 ps
    vtswap: step 1, 9 cells to SL, setup 0.7 ps, hold 7.7 ps
    vtswap: step 2, 9 cells to SL, setup 15.2 ps, hold 7.6 ps
    vtswap: 18 cells swapped, setup 15.2 ps, hold 7.6 ps

The two paths run from u_ingress ``head_packet`` through u_tier_regs to
u_top_bank2's write data.

Base outline: sign-off
======================

``signoff run signoff/bookcache.toml --record`` at commit efb2f1d::

    SIGNOFF PASS bookcache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - run 18
     - run 19
   * - setup, func, SS
     - +6.7 ps
     - +15.2 ps, u_ingress ``head_packet[57]`` to u_top_bank2
       ``wd_in[87]``
   * - hold, func, FF and SS
     - +7.8 ps, +18.1 ps
     - +7.6 ps (u_tier_regs to u_top_bank0 ``wd_in[119]``), +21.9 ps
   * - slew, capacitance at SS
     - **0.3202 ns (2 pins over)**, 12.8 fF
     - 0.2857 ns, 12.65 fF
   * - clock slew (TT), port skew (SS)
     - 38.9 ps, 23.6 ps
     - 38.9 ps, 23.2 ps
   * - static drop
     - VDD 1.64%, VSS 2.98%
     - VDD 1.64%, VSS 2.98%
   * - power at SS on the workload
     - 97.03 mW
     - 97.03 mW
   * - DRC, LVS, routing, equivalence
     - pass
     - pass

The sign-off command's extraction read the same setup slack as the
Vt-swap stage's (+15.2 ps).

Reduced outline
===============

Cut from run 19's final database by flow/reduced/ at commit efb2f1d.
``signoff run signoff/bookcache_reduced.toml --record``::

    SIGNOFF PASS bookcache_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +15.0 ps at SS, hold +4.3 ps at FF (u_tier_regs to u_root_bank3
``wd_in[22]``) and +21.9 ps at SS, slew 0.2866 ns and load 12.59 fF at SS,
clock slew 39.0 ps, port skew 24.8 ps, static drop VDD 1.58% and VSS
2.72%, the die 53,218 um2, and the frozen check 0 changes in logic, ports,
pins and pin order against the base's final netlist.

Own checks and acceptance
=========================

The same ``make signoff`` ran ``make -k own-checks reduced-checks
accept`` on the views' SPEF::

    base:     RESET X PASS, SCAN SHIFT PASS, SLVT share 6.64%: PASS
    base:     slow  insertion 275.2 ps, skew 71.7 ps   CLOCK TREE PASS
    base:     fast  insertion 188.5 ps, skew 57.4 ps   CLOCK TREE PASS
    reduced:  RESET X PASS, SCAN SHIFT PASS, SLVT share 6.64%: PASS
    reduced:  slow  insertion 273.9 ps, skew 71.2 ps   CLOCK TREE PASS
    reduced:  fast  insertion 192.9 ps, skew 61.1 ps   CLOCK TREE PASS
    utilization 51.4% base, 56.5% reduced
    pins: 230 signal and 2 supply pins compared, 0 differences

``make accept``, one corner a session, on the reduced abstract::

    port       corner budget   setup ps    hold ps
    upd_valid  slow      450      498.9      168.3
    upd_data   slow      450      480.9       83.1
    upd_ready  slow      450      536.9      256.8
    evt_valid  slow      550      532.8      166.5
    evt_data   slow      550      460.8      123.0
    upd_valid  fast      450      620.9       96.2
    upd_data   fast      450      639.6       53.2
    upd_ready  fast      450      659.5      141.3
    evt_valid  fast      550      609.2       90.9
    evt_data   fast      550      585.1       59.2
    routing: 230 block pins reached from outside the slot
    the top level accepts the abstract

``make signoff`` exited 0: both outlines are signed off, and every own
check and the acceptance pass.

What this run does not show
===========================

- It took six ``make signoff`` invocations in one clone, not one. The
  first built every stage from the empty build/ up to the repair round;
  the fixes of the touch-up and the new Vt-swap stage came between
  invocations, and the last one built the Vt swaps, final, the reduced
  outline, both sign-offs and the checks.
- The fifth invocation was stopped in the final stage, after its
  touch-up, to take the Vt-swap stage; the sixth kept that touch-up, whose
  inputs had not changed.
- Detailed routing does not repeat at a fixed thread count, so a new run
  from an empty build may route differently and meet other touch-up
  faults.
- The second touch-up round cannot repair setup or hold (the resizer stops
  in the global router's callback), so a setup miss that the reroutes
  leave falls to the Vt-swap stage, and a hold miss to no stage.
- flow/vt_swap.tcl and flow/touchup.tcl repeat their opening (database,
  constraints, the scan_en setting), since changing the touch-up would
  redo it.
