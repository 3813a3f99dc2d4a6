# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![routed design](runs/routed_small.png)

The picture is the placement view of run 16's final layout (runs/16_release.rst, commit 607db88), from the flow's final report, scaled down with ImageMagick: root banks, top banks with the register tier between them, and leaf banks, west to east; the empty strip along the north edge is the one the reduced outline gives up. runs/placed_small.png is the placed design of run 06.

## Status

Neither outline is signed off by the latest release run, and release 1.0 is not marked.

Run 18 (runs/18_release.rst) is the release run from an empty build/ in a fresh clone. It started as one `make signoff` at commit a94fef1, which stopped at the touch-up's detailed route (DRT-0206 on an untouched net beside a new buffer). After the touch-up fix, a second `make signoff` at commit 7abb708 redid the touch-up and every later stage. The base sign-off then failed, which stopped that make before the reduced sign-off, so `make reduced-signoff` and the own checks ran as a third and fourth command at the same commit. The Makefile now runs both outlines and the checks even when one fails. Every figure below is from run 18 at commit 7abb708 unless another run is named, and runs/signoff.csv holds both outlines' figures from it.

Both outlines fail one check: `electrical`, on two scan-enable pins of the leaf bank clock gates at 0.3202 ns of slew at SS, against 0.32. Every other check of both configurations passes. The touch-up repaired slews on the repair round's extracted routes. To avoid the DRT-0206 stop, it then routed every net on a cell beside its changed cells again, the 71-pin scan-enable branch among them, and it did not extract and repair after that. The touch-up now keeps nets of more than eight pins out of that set (commit a213a0a). On a copy of run 18's build, the touch-up then routed clean and sign-off's `electrical` check alone read 0.2812 ns worst slew at SS; no whole run has shown it yet, so the pending rows stay. `make views` built all ten views of both outlines from run 18's final databases.

Run 16 (commit 607db88, four make invocations) gave SIGNOFF PASS for the base outline with every own check passing. Its reduced outline failed the VSS drop (3.04%). That miss is fixed in run 18: the reduced outline's M8 and M9 straps are 2.0 um wide (run 17, VSS 2.72%), and `make accept` now times each corner in a session of its own. Its FF hold miss on `evt_data` (-10.1 ps) came from the check, which had applied the slow model's clock tree arc at FF (runs/17_reduced_grid.rst).

RTL freeze is declared at commit 5a46657; the one later RTL change (commit 6f92327, the entry data select) gives run 14's setup report as its reason.

Open, each in signoff/pending with its cause:

- `bookcache:electrical:slew/func/SS` and `slew/shift/SS`, and the same two rows for `bookcache_reduced`: 0.3202 ns on u_leaf/u_clock_gate/u_icg_2/SE and 0.3200 ns on u_icg/SE (limit 0.32), as above, with the fix of commit a213a0a tried by the electrical check alone.
- `chain_mix_rate` (review finding A1): 0.3747 updates per cycle on books held at 36 levels with chains. The specification's throughput target is set on the stated mix, which measures 0.9586. Running chains beside the pipeline would change the architecture after the RTL freeze, and no attempt has been made.

Known weaknesses, not misses:

- Detailed routing does not repeat at a fixed thread count. Run 18's routes, from global routes equal to run 16's, came out 65 um longer, and the repair round then read -31.2 ps before repair where run 16 read -33.8 ps.
- The repair round's clock skew round reached 73.6 ps in run 18 (estimated), over its own 72 ps target. A form that tries one move at a time and also slows the earliest taps read 71.0 ps on run 16's database outside the flow, and is not in the flow.
- Hold repair after the clock tree stops at its 5% buffer cap (2,866 hold buffers in run 16); the repair round and global route finish the hold repair.
- flow/eco.tcl keeps its own copies of the guide save and restore and of the cell locking that flow/guides.tcl and flow/touchup.tcl now hold, since changing it redoes the repair round.
- The latency test's eviction helper may not evict (doc/design_review.rst).

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | +6.7 ps | +7.3 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | +18.1 ps at SS, +7.8 ps at FF | +18.1 ps at SS, +3.6 ps at FF | signoff `slack` |
| slew, capacitance | at most 0.32 ns, 23.04 fF | **0.3202 ns (miss, 2 pins)**, 12.8 fF | **0.3202 ns (miss, 2 pins)**, 12.7 fF | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 38.9 ps, 23.6 ps | 38.9 ps, 25.0 ps | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.64% VDD, 2.98% VSS | 1.58% VDD, 2.72% VSS | signoff `ir` |
| power | (figure) | 97.03 mW at SS on the workload | 97.03 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass; frozen netlist: 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586; 0.3747 on full books with chains | the same | bench |
| clock insertion and skew | at most 350 ps and 80 ps | 275.6/72.0 ps at SS, 187.4/54.8 ps at FF (extracted) | 274.6/71.7 ps at SS, 193.3/60.1 ps at FF (extracted) | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 6.78% | pass, pass, 6.78%; utilization 56.5% (reported) | own checks on the final netlist |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 45,179 synthesized, 6,873.3 um2 of standard cells | the same netlist | signoff |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins; reduced abstract accepted | 230 signal and 2 supply pins equal in both outlines | accepted: outline, routes from outside the slot and port budgets at SS and FF (`evt_data` hold +60.4 ps at FF through the Liberty model, an estimate) | `make pins`, `make accept` |

CI (`make check`) passed in 28 min 45 s on a clean clone at commit 7dbf535 beside run 18 (28 min 42 s at commit 607db88, 21 min 12 s at commit e1584b2 under lighter load).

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
