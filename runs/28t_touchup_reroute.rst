==========================================
Run 28t: where the touch-up reroute lost
==========================================

In release run 28 the touch-up's first round read -36.2 ps of setup on
its input's extraction, its swaps reached +10.0 ps in the session, and
the extraction of its output read +0.1 ps. Run 28t traces the 9.9 ps
from run 28's databases (round 1's input and output with their SPEF
files), by timing mixed SPEF files in which only some nets take the new
extraction. All figures are setup at SS and hold at FF, extracted.

.. list-table::
   :header-rows: 1

   * - state
     - setup
     - hold
   * - input with round 1's 99 swaps replayed, no new cells
     - +10.01 ps
     - -2.37 ps
   * - output netlist, old extraction but for the 60 split and new nets
     - +10.01 ps
     - +5.01 ps
   * - and new extraction for the 37 nets on cells that moved
     - +0.48 ps
     - +5.01 ps
   * - and new extraction for the 10,138 rerouted neighbours
     - +0.38 ps
     - +3.83 ps
   * - output with its own extraction (run 28)
     - +0.13 ps
     - +3.49 ps

Two extractions of an unchanged wire agree within 0.052 fF, so the
extraction is not the cause. Of the 9.9 ps, 9.5 ps come from 37 nets
whose cells the legalizer moved by 0.05 to 0.70 um after their swaps (15
cells, two of them Vt-only swaps). flow/touchup.tcl counts such a net as
one with new pins, so it loses its saved guides. The global route of the
session sees only the nets without wires and puts them on low layers:
together the 37 nets went from 798 to 163 um on M6 and M7 and from 213 to
675 um on M2 and M3, and their resistance from 36.5 to 47.7 kOhm. On the
worst net, u_tier_regs/net19631, the stage delay grew by 7.7 ps. The
neighbours kept their guides, lengths and detours, and their loss is
spread: on the 200 worst paths of the output they cost 1.79 ps on
average, more than 1 ps on 125 paths and a gain of more than 1 ps on 40.

A replay of round 1 kept the saved guides of nets whose cells only
moved, each guide stretched over the cell's new place. The 37 nets went
back to their layers (M4 to M7: 663 um, against 668 um before), and the
former worst path rose from +0.13 to +6.08 ps. Worst setup still read
-0.91 ps, because another neighbour's reroute added 3.3 ps on the gate
enable path. A second replay that also leaves Vt-only swaps in place out
of the reroute set rerouted 7,792 nets instead of 11,770 and read
-3.34 ps, with one 46-pin net losing 5.8 um of M6 inside the same guides.
Neither change is on main. The neighbours' reroute is the remaining
cause, and it was not fixed. Rounds 2 and 3, slews and sign-off were not
run on the replays, and no control replay without the change measured the
noise of a replay at three threads.
