First synthesis and TIER_ENTRIES
================================

The full RTL was synthesized hierarchically (SYNTH_HIERARCHICAL, minimum keep
size 0) at the slow corner, with an empty adder map, ``-noabc`` and DFFHQx4
excluded, so that every flop maps to DFFHQN and has a scan twin.

With LVT, RVT and SLVT offered, ABC gave SLVT to 29.9% of the cells, above the
specification's 25%. Synthesis now maps to LVT and RVT alone (the SLVT cells
are in DONT_USE_CELLS for synthesis only), and SLVT is left to timing repair.

Cells by unit, from the hierarchical statistics (macros and clock gate
wrappers counted apart):

=====================  ===============  ================
unit                   TIER_ENTRIES 8   TIER_ENTRIES 12
=====================  ===============  ================
bookcache_tier_regs    14,213           19,825
bookcache_free_map     6,841            6,813
bookcache_scheduler    6,739            6,551
bookcache_leaf         5,659            6,027
bookcache_ingress      2,178            2,178
bookcache_sort         1,647            1,863
bookcache_egress       582              582
bookcache_top_store    190              190
top and reset_sync     14               14
all cells              38,134           44,118
cell area (um2)        4,308            5,108
flops                  5,215            6,279
SLVT share             29.9%            0%
=====================  ===============  ================

One register-tier entry costs about 1,400 cells and 200 um2. The legal range
ends at 12 entries, which gives 44,118 cells, the nearest to the planned
51,000. The trial placement uses 12.
