Run 13: whole sign-off run of the corrected netlist
===================================================

Run 13 is run 12 with the scan output buffers of flow/cts.tcl (commit
5a46657), taken from the tree through global and detailed routing to the
final database and GDS, without the repair round. Sign-off's equiv and
structure passed on the tree's netlist, and the own shift simulation
passed on all eight chains. The tree is the same as run 12's (395/160 ps
at SS, 288/118 ps at FF). Global route ended with hold at +8 ps after
913 buffers. Detailed routing converged to no violation.

``signoff run signoff/bookcache.toml -j 6 --out build/signoff/run13_routed``
(without --record, 20 minutes)::

    PASS  lock placement size design structure grid equiv lvs crossings parasitics
          corners macros power coverage exceptions constrained sdc bench rtl gatesim
          routing mutants drc goals
    FAIL  slack        setup/func/SS -0.111 ns, 1,644 of 14,766 endpoints, 29.4 ns in all
                       (u_leaf/u_leaf_bank2/u_macro/rd_out[37] to u_tier_regs/g_entry[0].top_q[77]);
                       hold/func/FF and shift/FF -0.006 ns, 42 endpoints
    FAIL  clocks       clock slew 79 ps (at most 60) at TT on 8 pins
    FAIL  electrical   slew 0.326 ns (at most 0.32) at FF on 16 pins in the tier entries
    FAIL  ir           drop 3.01% on VDD and 3.65% on VSS (at most 3%)
    FAIL  record       power_mw is not in runs/signoff.csv
    figures: power_mw=98.29 cell_area_um2=7080.9 wire_length_um=6.0464e+05

The repair round (flow/eco.tcl) on run 12's routed database, in a work
folder of its own, repaired setup from -103 to +1.1 ps and hold to
-1.6 ps (20 buffers) by its own extraction, and routed again with no
violation. On run 13 it crashed with a segmentation fault, so the final
database of this run is the routed one, and FINAL_FROM stays at routed.
