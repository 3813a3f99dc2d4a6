=====================================================
Run 17: reduced outline grid and acceptance by corner
=====================================================

Run 16 left two misses on the reduced outline: the static drop on VSS
(3.04%, limit 3%) and a hold miss of 10.1 ps on evt_data at FF in
``make accept``. Both were worked on run 16's databases, in a copy of its
build folder, before the next release run.

VSS drop
========

The worst point is u_top_store/u_root_bank0, as in the base (2.98%). The
reduced die keeps three rows of VSS bumps against the base's four, and
every root bank lies 20 to 37 um west of the nearest VSS bump column.

Grid edits were tried on a copy of run 16's reduced final database and
judged with ``signoff run signoff/bookcache_reduced.toml --only ir`` (each
edit a script on the copy; signals left where they were, so only the drop
figures of these copies count):

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - edit
     - VSS drop
     - VDD drop
     - signals moved
   * - none (run 16)
     - 3.04%
     - 1.65%
     -
   * - M8 and M9 straps of both nets widened from 1.6 to 2.0 um
     - 2.72%
     - 1.57%
     - none
   * - a VSS M7 strap between each pair of VSS M7 straps west of 60 um
     - 2.70%
     - 1.65%
     - M7 nets
   * - three more VSS M5 straps over each root bank column, with vias to
       the macros' M4 pins
     - 2.77%
     - 1.65%
     - M5 nets over the macros
   * - all three
     - 2.16%
     - 1.57%
     - M5 and M7 nets

No signal is routed above M7, so the wider M8 and M9 straps take nothing
from routing and need no new routes. flow/reduced/floorplan.tcl now
widens them after the outline cut. The block's M9 supply pins keep their
1.6 um shapes, so the pin comparison of the two outlines still holds. The
M5 and M7 straps are kept in reserve.

Acceptance hold at FF
=====================

``make accept`` read both corners' timing models in one session. The
failing report shows a data arrival of -2.1 ps on evt_data[83]::

      0.00    0.00 ^ u_block/clk (bookcache)
     -2.10   -2.10 ^ u_block/evt_data[83] (bookcache)

The fast model's clock-to-pin arc for that pin is 201.1 ps at 4 fF, and
its min clock tree arc is 134.8 ps. The slow model's min clock tree arc
is 203.5 ps, and 201.1 - 203.5 = -2.4 ps, within the load's rounding of
the report. The fast analysis had taken the slow model's clock tree arc.
Timed with the fast model alone (OpenSTA, the same constraints), the
same pin reads +58.6 ps of hold slack.

scripts/accept.tcl now times one corner a session, and ``make accept``
runs it once for each corner. On run 16's reduced abstract:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - port
     - corner
     - setup ps
     - hold ps
   * - upd_data
     - fast
     - 554.2 before, 622.9 after
     - 126.4 before, 53.1 after
   * - evt_valid
     - fast
     - 680.7 before, 607.5 after
     - 22.0 before, 90.7 after
   * - evt_data
     - fast
     - 657.0 before, 583.8 after
     - -10.1 before, 58.6 after

The slow figures did not change. ``make accept-fails`` still fails the
damaged abstract (upd_valid one track higher, an M7 obstruction over the
north edge). The pending row for the evt_data hold is removed, since the
miss came from the check and not from the abstract.

Reduced flow on run 16's base
=============================

The reduced stages ran again with the wider straps on a copy of run 16's
build folder (commit a94fef1's reduced scripts, base stages unchanged):
86 M8 and M9 straps widened, 14 cells moved from the strip, 59 nets routed
again, detailed route 10, 4, 0 violations. ``signoff run
signoff/bookcache_reduced.toml`` then failed only on the pending row that
commit a94fef1 removes::

    FAIL  ir           2 of 3 items passed, 508 s
            fail pending/drop/VSS: nothing fails under the pending row bookcache_reduced:ir:drop/VSS: remove the row
    drop/VSS : 2.7173 % (at most 3), 17.1 mV at u_top_store/u_root_bank0/u_macro (21.256, 43.008)
    drop/VDD : 1.5721 % (at most 3), 9.9 mV at clkbuf_branch_4 (36.018, 184.95)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run 16
     - this run
   * - VSS drop, VDD drop
     - 3.04%, 1.65%
     - 2.72%, 1.57%
   * - setup at SS, hold at FF
     - +21.0 ps, +5.4 ps
     - +21.5 ps, +5.5 ps
   * - clock tree at SS, FF (own check)
     - 278.5/73.5 ps, 193.0/59.4 ps
     - 279.2/73.7 ps, 193.4/59.2 ps
   * - frozen, grid, DRC, LVS, routing
     - pass
     - pass
   * - ``make accept``, evt_data hold at FF
     - -10.1 ps (both corners in one session)
     - +58.6 ps (one corner a session)

The own checks (four-state reset, scan shift, SLVT share, clock tree),
``make pins`` and ``make accept`` passed on this layout. The release run
from an empty build at commit a94fef1 followed (run 18).
