# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![routed design](runs/routed_small.png)

The picture is the placement view of run 19's final layout (runs/19_release.rst, commit efb2f1d), from the flow's final report, scaled down with ImageMagick: root banks, top banks with the register tier between them, and leaf banks, west to east; the empty strip along the north edge is the one the reduced outline gives up. runs/placed_small.png is the placed design of run 06.

Release 1.0 is not marked yet: both outlines pass sign-off in run 19, but over six `make signoff` invocations in one clone, and the release waits for one uninterrupted `make signoff` from an empty build/.

## Status

Both outlines are signed off: run 19 gives SIGNOFF PASS for `bookcache` and for `bookcache_reduced`, every own check passes on both, `make pins` and `make accept` pass, and `make views` built the hand-off views of both.

Run 19 (runs/19_release.rst) is the release run, in a fresh clone whose build/ started empty. It took six `make signoff` invocations in that clone. The first, at commit 0f0312f, built every stage up to the repair round and stopped in the touch-up's detailed route (DRT-1231, a pin without access point, on a scan-enable net that commit a213a0a had kept out of the reroute). The touch-up was then rebuilt in rounds, each on freshly extracted routes, with a retry on DRT-1231. Three segmentation faults in OpenROAD (a fanout count, a rebuffering move and a Vt swap in a second round) came between. A last stage (flow/vt_swap.tcl) swaps cells of the worst paths to SLVT on the routed database, since the touch-up's reroutes had taken setup from +21.9 ps to -0.3 ps on one path. The sixth invocation, at commit efb2f1d, kept the fifth's touch-up and built the Vt swaps (18 cells, setup +15.2 ps), final, the reduced outline, both sign-offs, the own checks and `make accept`, and exited 0. Every figure below is from run 19 at commit efb2f1d, and runs/signoff.csv holds both outlines' figures from it.

The release asks for one `make signoff` from an empty build/. Run 19's figures come from one build folder and one commit's flow for every stage from the touch-up on. The stages before it were built by the first invocation at commit 0f0312f, whose scripts for those stages equal commit efb2f1d's. No single uninterrupted invocation has given SIGNOFF PASS.

RTL freeze is declared at commit 5a46657; the one later RTL change (commit 6f92327, the entry data select) gives run 14's setup report as its reason.

Open, in signoff/pending with its cause:

- `chain_mix_rate` (review finding A1): 0.3747 updates per cycle on books held at 36 levels with chains. The specification's throughput target is set on the stated mix, which measures 0.9586. Running chains beside the pipeline would change the architecture after the RTL freeze, and no attempt has been made.

Known weaknesses, not misses:

- Detailed routing does not repeat at a fixed thread count. Run 19's detailed route, from global routes equal to runs 16 and 18, gave 602,624 um of wire (run 18: 602,664 um), so a new run may meet other touch-up faults.
- A second touch-up round repairs slews and loads only: in run 19 a resizer swap in that round stopped in the global router's callback. A setup miss left by the reroutes falls to the Vt-swap stage, and a hold miss would fall to no stage.
- The repair round's clock skew round reached 75.8 ps in run 19 (estimated), over its own 72 ps target; the extracted check reads 71.7 ps at SS.
- Hold repair after the clock tree stops at its 5% buffer cap; the repair round and global route finish the hold repair.
- flow/eco.tcl keeps its own copies of the guide save and restore and of the cell locking that flow/guides.tcl and flow/touchup.tcl hold, and flow/vt_swap.tcl repeats the touch-up's opening, since changing either would redo its stage.
- The latency test's eviction helper may not evict (doc/design_review.rst).

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | +15.2 ps | +15.0 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | +21.9 ps at SS, +7.6 ps at FF | +21.9 ps at SS, +4.3 ps at FF | signoff `slack` |
| slew, capacitance | at most 0.32 ns, 23.04 fF | 0.2857 ns, 12.65 fF | 0.2866 ns, 12.59 fF | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 38.9 ps, 23.2 ps | 39.0 ps, 24.8 ps | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.64% VDD, 2.98% VSS | 1.58% VDD, 2.72% VSS | signoff `ir` |
| power | (figure) | 97.03 mW at SS on the workload | 97.03 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass; frozen netlist: 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586; 0.3747 on full books with chains | the same | bench |
| clock insertion and skew | at most 350 ps and 80 ps | 275.2/71.7 ps at SS, 188.5/57.4 ps at FF (extracted) | 273.9/71.2 ps at SS, 192.9/61.1 ps at FF (extracted) | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 6.64% | pass, pass, 6.64%; utilization 56.5% (reported) | own checks on the final netlist |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 45,179 synthesized, 6,873.1 um2 of standard cells | the same netlist | signoff |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins; reduced abstract accepted | 230 signal and 2 supply pins equal in both outlines | accepted: outline, routes from outside the slot and port budgets at SS and FF (`evt_data` hold +59.2 ps at FF through the Liberty model, an estimate) | `make pins`, `make accept` |

CI (`make check`) passed in 22 min 5 s on a clean clone at commit efb2f1d, the commit of run 19's sign-off (26 min 32 s at commit 0f0312f beside run 19's first invocation).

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

build/ is meant to be a link to a cache folder; it is never committed. Each flow stage waits on a stamp of its inputs' contents (build/bookcache/stamps), not on their dates, so a checkout laid anew over a kept build folder redoes nothing, and a changed input redoes its stage and those after it. `make adopt-build` takes a build folder made before the stamps as current.

## Tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts with the ASAP7 platform as installed ($FLOW_HOME), OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, ImageMagick for the scaled picture, and rumur for `make model` (installed by that target from Debian's packages if missing).

## Documents

The specification is doc/specification.rst, the ports and the outcome where requests meet are in doc/interface.rst, integration notes in doc/integration.rst and the review table in doc/design_review.rst. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something.
