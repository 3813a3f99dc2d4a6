# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![routed design](runs/routed_small.png)

The picture is the placement view of run 16's final layout (runs/16_release.rst, commit 607db88), from the flow's final report, scaled down with ImageMagick: root banks, top banks with the register tier between them, and leaf banks, west to east; the empty strip along the north edge is the one the reduced outline gives up. runs/placed_small.png is the placed design of run 06.

## Status

The base outline `bookcache` is signed off: run 16, the release run, ends in SIGNOFF PASS, and the own checks pass on its final database. The reduced outline `bookcache_reduced` is not signed off: its sign-off run fails one item, the static drop on VSS (3.04%, limit 3%), and `make accept` fails on one port's hold at FF. Its own checks pass. Release 1.0 is not marked, since the reduced outline and its acceptance have open items that have not yet had three attempts. RTL freeze is declared at commit 5a46657; the one later RTL change (commit 6f92327, the entry data select) gives run 14's setup report as its reason.

Run 16 (runs/16_release.rst) was built in a fresh clone whose build/ folder was empty, by `make route` at commit 9356265 and three `make signoff` invocations at commits f888479, 3ab4c2d and 607db88, since the flow gained the clock skew round, the recording of figures and the touch-up stage while it ran. Stages are keyed on their inputs' contents, so each invocation redid only the stages whose inputs had changed. Every figure below is from run 16 at commit 607db88, and runs/signoff.csv holds both outlines' figures from it.

With that row committed, the reduced configuration's sign-off reads SIGNOFF OPEN (29 passed, open: ir) on the same databases.

Open, each in signoff/pending with its cause:

- `bookcache_reduced:ir:drop/VSS`: 3.04% (19.1 mV) at u_root_bank0's supply point. The reduced die holds three rows of VSS feed points against four in the base (the fourth lies in the neighbour's strip), and the narrow root banks take their supply through three 0.12 um M5 straps each. The base reads 2.98% at the same point. The fix belongs in the grid over the narrow macros, which both outlines share; it needs a new base run, and has not been tried.
- `accept_evt_data_hold`: `make accept` times the reduced Liberty model in a top level with an ideal clock, and `evt_data[83]` reaches its pin 2.1 ps before the model's clock-tree arc at FF, which misses the 8 ps hold uncertainty by 10.1 ps. The earliest port register is an egress register (u_egress/deep_event_q[128], 143 ps at FF against a port-register mean of 163 ps, sign-off `clocks`); evt_data[83]'s own arrival was not read. Sign-off, which times the ports against the mean port-register arrival, reads +27.3 ps of output hold at FF. The fix is to tap the egress port registers at the mean, or to add hold delay on the event outputs; neither has been tried. The figure rests on the Liberty model and the typical-only SRAM views, so it is an estimate.
- `chain_mix_rate` (review finding A1): 0.3747 updates per cycle on books held at 36 levels with chains; running chains beside the pipeline would change the architecture after the RTL freeze.

Known weaknesses, not misses:

- The repair round's clock skew round reached 76.4 ps in run 16 (estimated), over its own 72 ps target; the own check reads 73.1 ps on the final layout. A form that tries one move at a time and also slows the earliest taps read 71.0 ps on the same database outside the flow, and is not in the flow (runs/16_release.rst).
- Hold repair after the clock tree stops at its 5% buffer cap (2,866 hold buffers in run 16); the repair round and global route finish the hold repair.
- flow/eco.tcl keeps its own copies of the guide save and restore and of the cell locking that flow/guides.tcl and flow/touchup.tcl now hold, since changing it redoes the repair round.
- The latency test's eviction helper may not evict (doc/design_review.rst).

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | +22.9 ps | +21.0 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | +18.9 ps at SS, +7.2 ps at FF | +18.9 ps at SS, +5.4 ps at FF | signoff `slack` |
| slew, capacitance | at most 0.32 ns, 23.04 fF | 0.2873 ns, 11.6 fF | 0.2873 ns, 11.6 fF | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 38.4 ps, 23.6 ps | 38.4 ps, 24.0 ps | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.64% VDD, 2.98% VSS | 1.65% VDD, **3.04% VSS (miss)** | signoff `ir` |
| power | (figure) | 97.04 mW at SS on the workload | 97.04 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass; frozen netlist: 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586; 0.3747 on full books with chains | the same | bench |
| clock insertion and skew | at most 350 ps and 80 ps | 278.5/73.1 ps at SS, 189.5/55.8 ps at FF (extracted) | 278.5/73.5 ps at SS, 193.0/59.4 ps at FF (extracted) | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 6.72% | pass, pass, 6.72%; utilization 56.5% (reported) | own checks on the final netlist |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 45,179 synthesized, 6,874.5 um2 of standard cells | the same netlist | signoff |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins; reduced abstract accepted | 230 signal and 2 supply pins equal in both outlines | outline and routes from outside the slot pass; **`evt_data` hold at FF -10.1 ps through the Liberty model (miss)** | `make pins`, `make accept` |

CI (`make check`) passed in 28 min 42 s on a clean clone at commit 607db88 beside the release run's checks (31 min 56 s at commit f888479, 21 min 12 s at commit e1584b2 under lighter load).

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/bookcache.toml --only lock,design,bench,coverage,mutants` beside the flow from synthesis through global placement, then `signoff run --early` on the placed database, the floorplan and scan check (`flow/check_floorplan.tcl`) with its failing demonstration, and the project's own four-state, scan shift and SLVT checks, each with its failing demonstration.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `touchup`, `final` | one flow stage each, saving its database in build/bookcache/; `final` takes the touch-up's database (FINAL_FROM=eco or routed skips stages) |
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
