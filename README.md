# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![placed design](runs/placed_small.png)

The picture is the placed design of run 06 (runs/05_placement.rst), scaled down from runs/placed.png with ImageMagick. No routed layout exists yet.

## Status

The block is not signed off. The RTL, the testbench, the protocol models, the constraints and the flow through global routing are in place. The clock tree of run 09 is built by the flow and misses its insertion and skew targets by a smaller margin than before. Global routing of run 10 had no overflow and left setup 14.7 ps short at SS. Detailed routing stopped twice with no path out of some SRAM pins (DRT-0255). The rows now end 4.32 um beside each macro instead of 1.08 um, and that floorplan is not routed yet, so no routed layout, GDS or whole sign-off run exists yet, and the timing, power, drop, DRC and LVS targets have no sign-off figure. The reduced outline and the ECO stage are not built yet. Each open item stands in signoff/pending.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | -14.7 ps worst, -0.60 ns total over 120 endpoints (global route, propagated clocks, global-route parasitics) | run 10 at commit 29563e8, runs/10_route.rst |
| hold at SS and FF | slack at least 0 | -1.1 ps worst at FF (global route) | run 10 at commit 29563e8 |
| scan shift clock | 100 MHz | not signed off (needs the routed layout) | open |
| update-to-event latency | at most 7 cycles | 5 edges, every kind of packet including chains | bench `+test=latency`, commit 77c5ed0 |
| spread throughput | at least 1.0 per cycle | 1.0 | bench `+test=spread`, commit 77c5ed0 |
| mix throughput (20% refills or demotes) | at least 0.8 per cycle | 0.9586 | bench `+test=workload`, commit 77c5ed0 |
| cells | about 51,000 | 44,118 synthesized, 46,658 placed, 51,549 after global route (TIER_ENTRIES 12, the largest legal value) | runs/02_synthesis.rst, runs 06 and 10 |
| utilization, base and reduced outline | 50% and 55% | 50.6% and 55.6% | floorplan check, run 06 |
| pins | west and east below four fifths of the reduced edge | highest pin edge at 147.05 um, under the line at 149.04 um (four fifths of the reduced die height) | floorplan check, run 06 |
| full scan | eight chains balanced within one flop | 4 x 785 and 4 x 784 flops; every chain shifts clean, also after the reordering by clock arrival | `make scan-shift`, runs 06 and 09 |
| SLVT share | at most 25% of cells | 1.0% placed | `make slvt-share`, run 06 |
| unknown control outputs after reset | none | none; entry valid bits, enables and free map known | `make reset-x` on the synthesized netlist |
| clock insertion and skew | at most 350 ps and 80 ps over every sink | not met: 362 ps and 128 ps at SS, 270 ps and 100 ps at FF, with the 5% derates (345 and 99 ps, 257 and 78 ps without) | `scripts/clock_tree.sh` on run 09 at commit 8716dd9 (placement estimates), runs/09_clock_tree.rst |
| static IR drop | at most 3% per rail | not run | open |
| coverage | 90% of lines and branches | 100% and 100% | signoff `coverage`, commit 77c5ed0 |
| mutants | 85% of 30 and 70% of 20 | 30 of 30 and 18 of 20 | signoff `mutants`, commit 77c5ed0 |

The two surviving mutants and why no port shows them are described in the specification, section Verification. The locked limits file gives a planned size of 102,000 cells, twice the specification's 51,000; this stands in signoff/pending. Sign-off's `equiv`, `structure` and `crossings` passed on the netlist of the clock tree of run 09, through a trial configuration that is not committed.

CI (`make check`) took 29 minutes on a clean clone at six threads, more than the 20 minutes aimed at, most of it synthesis and placement.

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/bookcache.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through global placement, `signoff run --early` on the placed database, the floorplan and scan check (`flow/check_floorplan.tcl`) with its failing demonstration, and the project's own four-state, scan shift and SLVT checks, each with its failing demonstration.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, saving its database in build/bookcache/ |
| `make signoff` | the whole sign-off run on the final layout, then the own checks |
| `make model` | the Murphi models of the tier protocol (outside CI) |
| `make bumps` | the static drop analysis's feed points, written from the placed grid |
| `make views` | the hand-off views (LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, GDS) from the final database |
| `make clock-tree` | insertion and skew over every clock sink at SS and FF |

build/ is meant to be a link to a cache folder; it is never committed.

## Tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts with the ASAP7 platform as installed ($FLOW_HOME), OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, ImageMagick for the scaled picture, and rumur for `make model` (installed by that target from Debian's packages if missing).

## Documents

The specification is doc/specification.rst, the ports and the outcome where requests meet are in doc/interface.rst, integration notes in doc/integration.rst and the review table in doc/design_review.rst. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something.
