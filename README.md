# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. Inserts that pass levels from leaf to leaf run in two chain engines beside the deep stage. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![routed design](runs/routed_small.png)

The picture is the placement view of run 25's final layout (runs/25_release.rst, commit d7331e0), from the flow's final report, scaled down by `make picture`: root banks, top banks with the register tier between them, and leaf banks, west to east; the empty strip along the north edge is the one the reduced outline gives up. runs/placed_small.png is the placed design of run 06.

## Releases

A release is the commit at which its release run was made, one `make signoff` from an empty build/ followed by `make views`. A later commit records the run.

| release | made at | recorded in | run | `bookcache` | `bookcache_reduced` |
|---|---|---|---|---|---|
| 1.0 | ca0daaa | 4af8fcf | 20 (runs/20_release.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.0.1 | d7331e0 | dbfd69a | 25 (runs/25_release.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |

Release 1.0.1 keeps release 1.0's RTL. Its testbench proves the eviction of a book through the ports (commit 56b7897), and its flow changes: M8 and M9 straps 2.0 um wide in the base grid (runs/22_supply_grid.rst), the touch-up's neighbour nets routed again on their old guides, with the ECO stages' shared steps in flow/eco_steps.tcl (runs/23_touchup_guides.rst), and CI's checks run side by side.

## Status

Release 1.0.1 is the signed-off design. Main holds a later RTL change that no release run has signed off yet (review finding A1, runs/24_chain_engines.rst): two chain engines beside the deep stage, each with its own write register, and splits that take a block from a bank holding none of the book's leaves. The register tier went from 12 entries to 8 to pay for the engines' area. The bench measures 0.8239 updates per cycle on full books with chains (release 1.0.1: 0.3747), and 0.9586 on the mix, 1.0 on spread and 5 cycles of latency as before. The change was reviewed (doc/design_review.rst, findings B1 to B12), model-checked by `make model`, and placed, with 51.8% of the base core and 57.0% of the reduced core and +14.6 ps reg to reg at SS with ideal clocks.

Run 26 (runs/26_chain_engines_closure.rst) took that RTL through the flow and found two faults that release 1.0.1's flow leaves on it, both now fixed on main. Routed, the east column of the clock tree, which holds the engines, ran 12 to 17 ps behind the others in run 24's trial, and run 26's repair round estimated 102.9 ps of clock skew at SS: the repair round now trims the tree's columns, branches and taps again on the extracted parasitics, which took that to 73.6 ps (commit 302c988). Two register-tier nets of 118 and 125 loads, routed on M2 and M3, read up to 0.43 ns of slew at SS against 0.32 ns, and the resizer's estimate saw nothing to buffer: the repair round and the touch-up now split such nets behind buffers (commit b091b63). Neither outline of main has been signed off: run 26's first pass was stopped for the slew fault before sign-off, and its second pass, which kept the stages up to detailed routing by their stamps, ended in the touch-up's third round on a segmentation fault in a Vt swap, after the touch-up's reroutes had read -36.3, -26.5 and -21.0 ps of setup at SS. Taken on by hand past that round, with the Vt-swap stage moving 55 cells to SLVT (+4.7 ps), the base outline gave SIGNOFF PASS (29 passed), 1.41% and 2.58% of static drop, and 78.5 ps of clock skew at SS in the project's check; that diagnostic is no release, and the reduced outline was not built. Release 1.1 is one `make signoff` of main from an empty build/.

In release 1.0.1 both outlines are signed off: run 25 gives SIGNOFF PASS for `bookcache` and for `bookcache_reduced`, every own check passes on both, `make pins` and `make accept` pass, and `make views` built the hand-off views of both. One `make signoff` at commit d7331e0, in a fresh clone whose build/ started empty, built both outlines from synthesis, signed both off, ran the own checks and `make accept`, and exited 0 after 2 h 55 min on eight threads, with trial runs sharing the machine. Every figure in the table below is from run 25, and runs/signoff.csv holds both outlines' figures from it. `signoff run --release` on run 25's build, with those figures recorded, also gives SIGNOFF PASS for both. Run 20, release 1.0's run, had the same verdicts with less margin (setup +9.3 ps after 12 SLVT swaps, VSS drop 2.98%).

RTL freeze is declared at commit 5a46657. Two later RTL changes give their reasons: the entry data select (commit 6f92327, run 14's setup report) and the chain engines (review finding A1).

Open: release 1.0.1 measures 0.3747 updates per cycle on books held at 36 levels with chains (review finding A1), which main's RTL raises to 0.8239; release 1.1, main's RTL signed off, has not been made. signoff/pending lists nothing.

Known weaknesses, not misses:

- Detailed routing does not repeat at a fixed thread count, so a new run may meet other touch-up faults. The touch-up's first try stopped on DRT-1231 at one scan-enable pin in runs 19 and 20 (a retry passed), and not in run 25.
- The touch-up's reroutes kept their slack in run 25 (+14.2 to +14.3 ps, no SLVT swap), as on run 20's databases in run 23, but on main's RTL in run 26 each round's reroute of the nets beside its changes took back most of the +10 ps it had repaired (-36.3, -26.5, -21.0 ps extracted), and the repair round's estimate stood 54 ps above the first extraction. The cause was not traced. In run 26 the later rounds' resizer repair ran in the flow: round 2 passed, and round 3 stopped with a segmentation fault in a Vt swap inside the global router's callback (as in run 19), which the Makefile does not retry. A hold miss from a scan flop's QN straight to the next SI has no cell for the Vt-swap stage to slow.
- The repair round's clock skew step ends above its own 72 ps target (74.0 ps estimated in run 25, 73.6 ps in run 26); run 25's extracted check reads 72.4 ps at SS, 7.6 ps under the limit. The tree stage trims each level once, top down, on placement estimates, and does not see that a tap sized up slows its branch: in run 26 one branch of the east column fed five taps at the top of their ladder, and the repair round's level trim took 115 resizes to bring the skew from 102.9 to 84.4 ps before its sink rounds.
- Hold repair after the clock tree stops at its 5% buffer cap; the repair round and global route finish the hold repair.
- rtl/bookcache_chain.sv decodes the root word and steps through leaves with code much like the deep stage's in rtl/bookcache_scheduler.sv (nine runs of six or more lines of the same shape). No shared decode was written, so that the RTL stays the one that was reviewed and tested.
- The chain engines on main leave the reduced outline at 57.0% at placement, at the edge of its 55% band, before the tree and repair buffers.
- The split of slow nets (flow/eco_steps.tcl) groups loads by their x position alone, and has split only the two register-tier nets of run 26. Placement buffers those nets with one BUFx24 for 118 and 125 loads; the constraints set no fanout limit.

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | +14.3 ps | +16.1 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | +19.0 ps at SS, +8.0 ps at FF | +19.0 ps at SS, +8.0 ps at FF | signoff `slack` |
| slew, capacitance (worst corner) | at most 0.32 ns, 23.04 fF | 0.2878 ns at SS, 12.96 fF at FF | 0.2878 ns at SS, 12.96 fF at FF | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 37.5 ps, 23.5 ps | 37.5 ps, 23.9 ps | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.40% VDD, 2.59% VSS | 1.51% VDD, 2.63% VSS | signoff `ir` |
| power | (figure) | 97.03 mW at SS on the workload | 97.03 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass; frozen netlist: 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586; 0.3747 on full books with chains (main: 0.8239) | the same | bench |
| clock insertion and skew | at most 350 ps and 80 ps | 277.8/72.4 ps at SS, 189.0/54.9 ps at FF (extracted) | 277.8/72.7 ps at SS, 189.1/55.0 ps at FF (extracted) | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 6.70% | pass, pass, 6.70%; utilization 56.5% (reported) | own checks on the final netlist |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 45,179 synthesized, 6,874.3 um2 of standard cells (main: 51,476 synthesized) | the same netlist | signoff |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins; reduced abstract accepted | 230 signal and 2 supply pins equal in both outlines | accepted: outline, routes from outside the slot and port budgets at SS and FF (`evt_data` hold +60.6 ps at FF through the Liberty model, an estimate) | `make pins`, `make accept` |

CI (`make check`) passed in 13 min 37 s at commit 493ccca with nothing else running, in 18 min 3 s at commit 302c988 beside run 26's first pass, in 14 min 49 s at commit 759107b on a clean clone with the Makefile's eight threads, while a `make signoff` ran beside it, in 27 min 2 s at commit bf41187 beside two whole sign-off runs, and in 14 min 21 s at commit ce12acd with nothing else running. At release 1.0 it took 21 min 32 s to 23 min 30 s. Since then the flow check of the placed design and the two damaged flow checks run beside the other checks instead of after them, CI skips the flow's metric reports (the placed database is the same byte for byte), and the register tier is smaller.

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/bookcache.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through global placement, then `signoff run --early` on the placed database, the floorplan and scan check (`flow/check_floorplan.tcl`) with its failing demonstration, and the project's own four-state, scan shift and SLVT checks, each with its failing demonstration.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `touchup`, `vtswap`, `final` | one flow stage each, saving its database in build/bookcache/; `final` takes the Vt-swap stage's database (FINAL_FROM=touchup, eco or routed skips stages) |
| `make signoff` | the whole sign-off run of both outlines, then the own checks and `make accept` |
| `make reduced-final`, `make pins`, `make accept` | the reduced outline from the base's final database, the pin comparison of the two outlines, and the top level's acceptance of the reduced abstract (flow/reduced.mk) |
| `make model` | the Murphi models of the tier protocol (outside CI) |
| `make bumps` | the static drop analysis's feed points, written from the placed grid |
| `make views` | the hand-off views of both outlines (LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, GDS) from their final databases |
| `make clock-tree` | insertion and skew over every clock sink at SS and FF |
| `make picture` | the README's picture (runs/routed_small.png), scaled from the final report's placement view with ImageMagick |

build/ is meant to be a link to a cache folder; it is never committed. Each flow stage waits on a stamp of its inputs' contents (build/bookcache/stamps), not on their dates, so a checkout laid anew over a kept build folder redoes nothing, and a changed input redoes its stage and those after it. `make adopt-build` takes a build folder made before the stamps as current.

## Tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts with the ASAP7 platform as installed ($FLOW_HOME), OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, ImageMagick for `make picture`, and rumur for `make model` (installed by that target from Debian's packages if missing).

## Documents

The specification is doc/specification.rst, the ports and the outcome where requests meet are in doc/interface.rst, integration notes in doc/integration.rst and the review table in doc/design_review.rst. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something.
