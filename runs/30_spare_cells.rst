=====================================
Run 30: spare cells, to global route
=====================================

Run 30 places the spare cells of the specification (section Spare cells)
on run 28's synthesis and floorplan and takes the design through the
tree to global route, with four threads. It judges whether the fixed
clusters cost placement or timing. The constraints and RTL are run 28's,
so run 28 is the reference stage by stage.

The script reported::

    spares: 51 clusters (35 in late-fix regions, 3 such points without room), 765 cells

and the floorplan check::

    utilization 52.0% base, 57.1% reduced
    listed miss: reduced utilization 57.1% is not 55% +- 2
    spares: 663 cells, 1.23% of 54033 function cells
    floorplan and scan targets met

Two faults were found and fixed before the run that is recorded here. A
tie net took the name of its tie cell, which stopped Yosys in sign-off's
netlist checks, and a cell turned after it was placed moved one row down
with the wrong orientation, which left its rails open (PSM-0069 in the
flow check). The damaged copy of the floorplan check stopped first on
the spares' do-not-touch marks (ODB-0370), so that target now also
requires a finding in the log.

.. list-table::
   :header-rows: 1

   * - stage
     - run 28
     - run 30
   * - cells after placement
     - 7,327.1 um²
     - 7,425.2 um² (spares 98.1 um²)
   * - worst setup after detailed placement (ideal clocks)
     - +14.59 ps
     - +14.45 ps
   * - mean and worst displacement in detailed placement
     - 0.2 um, 25.1 um
     - 0.2 um, 25.1 um
   * - ungated clock sinks
     - 1,361
     - 1,463
   * - hold buffers after the tree
     - 3,150
     - 3,190
   * - global route: setup, TNS
     - -5.07 ps, -27.9 ps
     - +0.30 ps, 0
   * - global route: hold buffers, wire
     - 58, 810,353 um
     - 1, 816,092 um

The spares cost nothing measurable up to global route. The global-route
figures differ mostly because its repair starts from another tree, not
because of the spares.

On run 28's final database with the same script applied, sign-off's
``structure``, ``equiv``, ``crossings``, ``rtl`` and ``gatesim`` checks
passed with no entry for the spares, and ``signoff run --early`` passed on
run 30's placed database. Run 30 was not routed, and no sign-off was made
on its layout.
