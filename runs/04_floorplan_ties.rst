Supply check at the floorplan
=============================

The flow's own check after the floorplan failed on the first full netlist::

    [WARNING PSM-0039] Unconnected instance u_top_store/u_root_bank0/u_macro_9/VSS at location (116.055um, 75.732um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The instances are TIELOx1 cells that the floorplan's tie fanout repair puts
next to each tied macro input (the unused bits of the root banks). They stand
off the rows, inside the macro halo, until global placement legalizes them,
so they cannot reach a rail yet.

At the floorplan the check now runs ``check_power_grid -floorplanning``,
which judges the grid itself. After placement the full check runs, and every
cell's supply pins must be on VDD and VSS. A ``global_connect`` after
detailed placement connects the cells that timing repair adds.

=====================  ========  ======
check                  before    after
=====================  ========  ======
floorplan, VDD/VSS     PSM-0069  pass
placement, VDD/VSS     n/a       pass
=====================  ========  ======
