# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![routed design](runs/routed_small.png)

The picture is the final layout of run 14 (runs/14_repair_round.rst), from the flow's final report, scaled down with ImageMagick. The M9 supply straps cover most of it. runs/placed_small.png is the placed design of run 06.

## Status

The block is not signed off. RTL freeze is declared at commit 5a46657: later RTL changes need a reason from a report, a review finding or a failing test.

Run 14 (runs/14_repair_round.rst, built from the commit that adds that record) is the whole sign-off run of the routed layout after the repair round, recorded in runs/signoff.csv. Its verdict was SIGNOFF FAIL: slack and electrical are open, and ir, clocks and record failed only because their pending rows from run 13 no longer held a miss (those rows are removed; sign-off was not run again since). Equiv, rtl, gatesim, power, static drop, clocks, DRC, LVS, routing and the function checks pass. Each miss stands in signoff/pending. Run 13 (runs/13_signoff.rst) was the same layout without the repair round and with the sparser top mesh. The own clock check still misses its limits. The reduced outline is not built yet.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | -73 ps worst, -10.1 ns over 699 endpoints | signoff `slack`, run 14 |
| hold at SS and FF | slack at least 0 | -5 ps at FF on 14 endpoints | signoff `slack`, run 14 |
| slew | at most 0.32 ns | 0.333 ns on one scan input at SS | signoff `electrical`, run 14 |
| clock slew, port skew | 60 ps, 62.5 ps | 34 ps, 58 ps | signoff `clocks`, run 14 |
| static IR drop | at most 3% per rail | 1.66% VDD, 2.52% VSS | signoff `ir`, run 14 |
| power | (figure) | 98.4 mW at SS on the workload | signoff `power`, run 14 |
| DRC, LVS, routing | clean | pass | signoff, run 14 |
| update-to-event latency | at most 7 cycles | 5 | bench, run 14 |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586 | bench, run 14 |
| clock insertion and skew | at most 350 ps and 80 ps | 378/149 ps at SS, 275/112 ps at FF (extracted) | `scripts/clock_tree.sh`, run 14 |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 7.51% | own checks, run 14 final netlist |
| cells | about 51,000 | 52,601 placed, 7,140 um2 | run 14 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | signoff, run 14 |

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/bookcache.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through global placement, `signoff run --early` on the placed database, the floorplan and scan check (`flow/check_floorplan.tcl`) with its failing demonstration, and the project's own four-state, scan shift and SLVT checks, each with its failing demonstration.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, saving its database in build/bookcache/; `final` takes the repair round's database (FINAL_FROM=routed skips it) |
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
