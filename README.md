# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. Inserts that pass levels from leaf to leaf run in two chain engines beside the deep stage. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![routed design](runs/routed_small.png)

The picture is the placement view of run 28's final layout (runs/28_release.rst, commit 0e09688), from the flow's final report, scaled down by `make picture`: root banks, top banks with the register tier between them, and leaf banks, west to east; the empty strip along the north edge is the one the reduced outline gives up. runs/placed_small.png is the placed design of run 06.

## Releases

A release is the commit at which its release run was made, one `make signoff` from an empty build/ followed by `make views`. A later commit records the run.

| release | made at | recorded in | run | `bookcache` | `bookcache_reduced` |
|---|---|---|---|---|---|
| 1.0 | ca0daaa | 4af8fcf | 20 (runs/20_release.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.0.1 | d7331e0 | dbfd69a | 25 (runs/25_release.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.1 | 0e09688 | 39575bd | 28 (runs/28_release.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |

Release 1.1 holds the chain-engine RTL (review finding A1): two chain engines beside the deep stage and splits that spread a book's leaves over the banks, with the register tier at 8 entries. Its flow trims the clock tree's levels again after routing, splits slow high-fanout nets behind buffers, repairs setup in the repair round and the touch-up by master swaps judged on the extracted parasitics, and slows the clock buffers ahead of early sinks (runs/26_chain_engines_closure.rst, runs/27_extracted_setup.rst).

Release 1.0.1 keeps release 1.0's RTL. Its testbench proves the eviction of a book through the ports (commit 56b7897), and its flow changes: M8 and M9 straps 2.0 um wide in the base grid (runs/22_supply_grid.rst), the touch-up's neighbour nets routed again on their old guides, with the ECO stages' shared steps in flow/eco_steps.tcl (runs/23_touchup_guides.rst), and CI's checks run side by side.

## Status

Release 1.1 is the signed-off design. Run 28 gives SIGNOFF PASS for `bookcache` and for `bookcache_reduced`, every own check passes on both, `make pins` and `make accept` pass, and `make views` built the hand-off views of both. One `make signoff` at commit 0e09688, in a fresh clone whose build/ started empty, built both outlines from synthesis, signed both off, ran the own checks and `make accept`, and exited 0 after 3 h 20 min on eight threads, with a trial run and CI sharing the machine. Every figure in the table below is from run 28, and runs/signoff.csv holds both outlines' figures from it. `signoff run --release` on run 28's build, with those figures recorded, also gives SIGNOFF PASS for both (29 and 30 passed, the record check included).

The bench measures 0.8239 updates per cycle on full books with chains, against the specification's 0.8 (release 1.0.1: 0.3747), so review finding A1 is closed. The chain engines were reviewed (doc/design_review.rst, findings B1 to B12) and model-checked by `make model` before they landed on main.

Run 27 (runs/27_extracted_setup.rst) found why the touch-up lost its slack on this RTL in run 26. The resizer estimates every net at a cell it changes again, from placement, and drops the net's extracted parasitics: one resize on a 66-load net took the worst setup slack from -26.5 to +5.9 ps in the session, and the round's changes gained 0.8 ps once the extraction was read again. Setup is now repaired by master swaps (Vt, then drive) that are kept only if the timer reads a gain on the extracted parasitics (commit 997d193). In run 28 the touch-up repaired -36.2 ps to +10.0 ps this way, and the reroute left +0.1 ps; the Vt-swap stage gave the last 4.0 ps. In run 27's trial on run 26's routed database the rounds read -39.5, -1.0 and +8.4 ps, and the Vt-swap stage had nothing left to do. In the repair round, swaps made after the split of slow nets read gains that the extraction did not hold (+30.0 ps in the session, -55.3 ps read again); commit cfe3345, after release 1.1, runs the swaps before any cell is added, which read +9.6 ps both ways on the same database. A repair-round trial at cfe3345 on run 28's routed database then stopped with EST-0104 at the split's first insert_buffer, since the swaps leave the resizer's parasitics out of step; commit 4b97925 reads the extraction again after the swaps in the repair round and the touch-up, and that trial passed the split. No whole run has been made since release 1.1.

RTL freeze is declared at commit 5a46657. Two later RTL changes give their reasons: the entry data select (commit 6f92327, run 14's setup report) and the chain engines (review finding A1).

Open: nothing in the specification's targets. signoff/pending lists nothing.

Known weaknesses, not misses:

- Release 1.1 closes with thin margins: setup +4.1 ps at SS, hold +3.5 ps at FF, clock skew 76.1 ps at SS against 80 ps (run 28). Release 1.0.1 had +14.3 ps, +8.0 ps and 72.4 ps.
- The Vt-swap stage still gave run 28's last 4.0 ps of setup: the touch-up's first round repaired to +10.0 ps on the extraction, and its reroute of 11,770 nets beside 130 changed cells took 9.9 ps. Its changes include slew and hold buffers that the resizer places on its own estimate. In run 27's trial the second round's reroute took 1.7 ps of 11.1.
- In run 28 the repair round's swaps ran after the split of slow nets, where their gains do not hold (+30.0 ps in the session, -36.2 ps extracted). Commit cfe3345 moves them ahead of any added cell, checked by a replay of the round's session (+9.6 ps both ways), not by a whole run; at cfe3345 the repair round stopped with EST-0104 until commit 4b97925 read the extraction again after the swaps. On run 28's routed database the swaps there reached -3.7 ps and then found no gain on the worst path (a macro read into a clock gate's enable), and the resizer's repair takes the rest on its own estimate. Why the swaps' estimate parts from the extraction after insert_buffer, in a session with global routes, was not traced inside the tools.
- Detailed routing does not repeat at a fixed thread count, so a new run may meet other touch-up faults. The touch-up's first try stopped on DRT-1231 at one scan-enable pin in runs 19, 20, 26 and 28 (a retry passed each time). A touch-up round that stops with a segmentation fault (run 26's third round, a Vt swap inside the global router's callback) now ends the touch-up with that round's input; no run since has met it.
- The repair round's early-sink rounds aim 4.9 ps under the late rounds' 72 ps target, from run 26's gap between estimate and extraction; run 28's gap was 6.2 ps (69.9 ps estimated, 76.1 ps extracted). The tree stage trims each level once, top down, on placement estimates, and the repair round's level trim took 102 resizes to bring the skew from 94.9 to 84.0 ps in run 28.
- A hold miss from a scan flop's QN straight to the next SI has no cell for the Vt-swap stage to slow.
- Hold repair after the clock tree stops at its 5% buffer cap; the repair round and global route finish the hold repair.
- rtl/bookcache_chain.sv decodes the root word and steps through leaves with code much like the deep stage's in rtl/bookcache_scheduler.sv (nine runs of six or more lines of the same shape). No shared decode was written, so that the RTL stays the one that was reviewed and tested.
- The chain engines raise the cell area, so the reduced outline reads 57.7% utilization in run 28, above the 55% that the specification derives for its strip; the die area is within its limit and sign-off's goals pass.
- The split of slow nets (flow/eco_steps.tcl) groups loads by their x position alone; in run 28 it split three register-tier nets. Placement buffers those nets with one BUFx24 for 106 to 125 loads; the constraints set no fanout limit.

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | +4.1 ps | +4.4 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | +18.5 ps at SS, +3.5 ps at FF | +18.5 ps at SS, +3.5 ps at FF | signoff `slack` |
| slew, capacitance (worst corner) | at most 0.32 ns, 23.04 fF | 0.2895 ns at FF, 13.06 fF at FF | 0.2897 ns at FF, 13.06 fF at FF | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 37.8 ps, 14.5 ps | 37.8 ps, 14.5 ps | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.41% VDD, 2.58% VSS | 1.41% VDD, 2.62% VSS | signoff `ir` |
| power | (figure) | 97.22 mW at SS on the workload | 97.22 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass; frozen netlist: 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586; 0.8239 on full books with chains (release 1.0.1: 0.3747) | the same | bench |
| clock insertion and skew | at most 350 ps and 80 ps | 284.2/76.1 ps at SS, 192.8/54.1 ps at FF (extracted) | 284.2/76.1 ps at SS, 192.8/54.1 ps at FF (extracted) | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 3.86% | pass, pass, 3.86%; utilization 57.7% (reported) | own checks on the final netlist |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 51,476 synthesized, 7,492.1 um2 of standard cells | the same netlist | signoff |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins; reduced abstract accepted | 230 signal and 2 supply pins equal in both outlines | accepted: outline, routes from outside the slot and port budgets at SS and FF (least hold `upd_data` +53.9 ps at FF through the Liberty model, an estimate) | `make pins`, `make accept` |

CI (`make check`) passed in 12 min 50 s at commit 856211d and in 12 min 41 s at commit e3544eb, each beside a repair-round trial, in 14 min 9 s at commit cfe3345 beside the sign-off stage of run 28, in 13 min 37 s at commit 493ccca with nothing else running, in 18 min 3 s at commit 302c988 beside run 26's first pass, in 14 min 49 s at commit 759107b on a clean clone with the Makefile's eight threads, while a `make signoff` ran beside it, in 27 min 2 s at commit bf41187 beside two whole sign-off runs, and in 14 min 21 s at commit ce12acd with nothing else running. At release 1.0 it took 21 min 32 s to 23 min 30 s. Since then the flow check of the placed design and the two damaged flow checks run beside the other checks instead of after them, CI skips the flow's metric reports (the placed database is the same byte for byte), and the register tier is smaller.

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
