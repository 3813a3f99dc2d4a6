# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![placed design](runs/placed_small.png)

The picture is the placed design of run 06 (runs/05_placement.rst), scaled down from runs/placed.png with ImageMagick. The routed layout of run 13 has no committed picture yet.

## Status

The block is not signed off. RTL freeze is declared at commit 5a46657: later RTL changes need a reason from a report, a review finding or a failing test.

Run 13 (commit 5a46657, runs/13_signoff.rst) is the first whole sign-off run of a correct routed layout and GDS. Its verdict is SIGNOFF FAIL on slack, clocks, electrical, ir and record only: equiv, rtl, gatesim, power, DRC, LVS, routing and the function checks pass. Each miss stands in signoff/pending. Run 12 (runs/12_first_signoff.rst) found one register broken by the scan reordering, now fixed. The repair round after routing closed setup on run 12's layout but crashed on run 13, and is not yet the default. The reduced outline is not built yet.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | -111 ps worst, -29.4 ns over 1,644 endpoints | signoff `slack`, run 13 |
| hold at SS and FF | slack at least 0 | -6 ps at FF on 42 endpoints | signoff `slack`, run 13 |
| static IR drop | at most 3% per rail | 3.01% VDD, 3.65% VSS | signoff `ir`, run 13 |
| power | (figure) | 98.3 mW at SS on the workload | signoff `power`, run 13 |
| DRC, LVS, routing | clean | pass | signoff, run 13 |
| update-to-event latency | at most 7 cycles | 5 | bench, run 13 |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586 | bench, run 13 |
| clock insertion and skew | at most 350 ps and 80 ps | 395/160 ps at SS, 288/118 ps at FF (placement estimates) | `scripts/clock_tree.sh`, run 12/13 tree |
| cells | about 51,000 | 52,165 routed, 7,081 um2 | run 13 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | signoff, run 13 |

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
