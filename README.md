# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series, takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge. The best four levels of each book sit in four 256x128 SRAM banks, books in flight in a register tier of 8 flop entries, and up to 32 further levels in leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. Two chain engines beside the deep stage pass levels from leaf to leaf. The block is built flat in ASAP7 at 800 MHz and delivered in two outlines, `bookcache` and `bookcache_reduced`.

![routed design](runs/routed_small.png)

The picture is the placement view of run 28's final layout. Root banks, top banks with the register tier between them, and leaf banks lie west to east, and the empty north strip is the one that the reduced outline gives up.

## Releases

A release is the commit at which its release run was made, one `make signoff` from an empty build/ followed by `make views`. A later commit records the run.

| release | made at | recorded in | run | `bookcache` | `bookcache_reduced` |
|---|---|---|---|---|---|
| 1.0 | ca0daaa | 4af8fcf | 20 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.0.1 | d7331e0 | dbfd69a | 25 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.1 | 0e09688 | 39575bd | 28 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |

Release 1.1 adds the chain engines, with the register tier cut from 12 to 8 entries, and setup repair on the extracted parasitics. Release 1.0.1 changed only the flow and the testbench of release 1.0.

## Status

Release 1.1 is the signed-off design. Main holds the work toward release 1.2:

- the lock update, by which the limits gain the goal `bench_chain_mix_rate` at least 0.8 (run 28 reads 0.8239);
- the flow commits cfe3345 and 4b97925, which move the repair round's swaps ahead of any added cell and read the extraction again after them, proven by run 29 below;
- spare cells for metal-only changes, 51 clusters of 13 cells, 663 spare cells or 1.23% of the function's cells and 98.1 um2 (specification, Spare cells; run 30, to global route);
- a fanout limit of 32 loads in the constraints (run 28f, to global route);
- hold buffers at the sram inputs after global routing, hold floors of 8 ps after routing, and a Vt trim of the clock on the final routes (commit 51f3ba6);
- clock-gate enables of the leaf write registers and the free map from registered state, off the leaf read data that set run 28's worst path (commit c76c584).

The specification sets hand-off margins beyond the targets for release 1.2 (setup at least +15 ps at SS, hold at least +8 ps at FF, skew at most 75 ps), to be read from its release run.

Run 29, a whole reference run of main's head at 252c86b on the base outline, gives SIGNOFF PASS with setup +9.6 ps at SS and no Vt-swap repair, hold +5.0 ps at FF and skew 74.8 ps at SS, so commits cfe3345 and 4b97925 hold (run 29).

Run 31, one `make signoff` of both outlines at commit c76c584 from an empty build, which holds all of the above, is under way. Its base outline gives SIGNOFF PASS (28 passed) with setup +15.5 ps at SS, hold +7.9 ps at FF (0.1 ps short of the hand-off margin), static drop 2.58% and 97.48 mW, and the Vt-swap stage made no setup repair. The reduced outline, the own checks, `make views` and `signoff run --release` had not finished when this was written.

No target that sign-off measures is open, and signoff/pending lists nothing. The floorplan check prints the reduced outline's utilization band (55% +- 2) as a listed miss, since the strip stays at its 68 rows. The RTL was frozen at commit 5a46657 and has changed since for the entry data select (commit 6f92327), the chain engines (review finding A1) and the clock-gate enables (commit c76c584).

Weaknesses, not misses:

- Setup, hold and skew margins are thinner than release 1.0.1's +14.3 ps, +8.0 ps and 72.4 ps (run 28, Not checked, and weak points).
- The Vt-swap stage still gave the last 4.0 ps of setup (run 28, Layout).
- A touch-up reroute loses the swaps' gain on nets whose cells the legalizer moved (9.5 of 9.9 ps in run 28) and, spread, on rerouted neighbours; keeping the moved nets' guides did not raise the worst slack in a replay (run 28t).
- Swaps made after the split of slow nets gain only on the estimate, for a cause not traced (run 27, Trial on run 26's routed database).
- Detailed routing does not repeat, and DRT-1231 stopped a first try in runs 19, 20, 26 and 28 (run 28, Layout).
- A touch-up round that crashes ends the touch-up with that round's input (run 27, The fix).
- Routed, the clock tree reads 94.9 ps of skew before the repair round, whose estimate then read 6.2 ps under the extraction (run 28, Clock skew in the repair round).
- A hold miss from a scan flop's QN straight to the next SI has no cell to slow (run 23, Fix).
- Hold repair after the clock tree stops at its 5% buffer cap (run 28, Layout).
- The chain engine repeats the deep stage's root decode, left as it was reviewed (rtl/bookcache_chain.sv).
- The reduced outline reaches 57.7% utilization in run 28 and 57.1% at placement with the spare cells in run 30, above the band of 55% +- 2 (specification, Reduced outline).
- The split of slow nets after routing groups loads by x alone (run 28, Split of slow nets). The constraints now limit every net to 32 loads, judged only up to global route (run 28f).

The figures below are from release run 28.

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 | +4.1 ps | +4.4 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 | +18.5 ps at SS, +3.5 ps at FF | the same | signoff `slack` |
| slew, capacitance (worst corner) | at most 0.32 ns, 23.04 fF | 0.2895 ns at FF, 13.06 fF at FF | 0.2897 ns at FF, 13.06 fF at FF | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 37.8 ps, 14.5 ps | the same | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.41% VDD, 2.58% VSS | 1.41% VDD, 2.62% VSS | signoff `ir` |
| power | (figure) | 97.22 mW at SS on the workload | 97.22 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass, frozen netlist 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586 | the same | bench |
| chain mix throughput | at least 0.8 per cycle | 0.8239 (release 1.0.1: 0.3747) | the same | bench |
| clock insertion and skew | at most 350 ps and 80 ps | 284.2/76.1 ps at SS, 192.8/54.1 ps at FF (extracted) | the same | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 3.86% | the same | own checks |
| utilization | 50% and 55% planned | 52.5% | 57.7% (reported) | signoff |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 51,476 synthesized, 7,492.1 um2 of standard cells | the same netlist | signoff |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins, reduced abstract accepted | 230 signal and 2 supply pins, equal | accepted (least port hold `upd_data` +53.9 ps at FF, an estimate from the Liberty model) | `make pins`, `make accept` |

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/bookcache.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, then `signoff run --early` on the placed database, the floorplan and scan check and the own four-state, scan shift and SLVT checks, each with its failing demonstration. It passed in 19 min 51 s at commit c76c584, beside a whole run on eight threads (12 min 50 s at 856211d on a quieter machine).

Each flow stage has a target (`make synth` to `make final`) that keeps its database in build/, a link to a cache folder, and runs again when a stamp of its inputs' contents changes. `make signoff` builds and signs off both outlines, with the own checks and the top level's acceptance, `make views` writes the hand-off views, and `make model` runs the Murphi models outside CI.

## Tools

The installed `signoff` command is the project's sign-off, and only SIGNOFF PASS counts. The flow uses OpenROAD-flow-scripts with the installed ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick and rumur (installed by `make model` from Debian's packages if missing).

## Documents

The BookCache specification gives the design, its floorplan, clocking and targets, BookCache interface the ports, BookCache integration the notes for the top level, and BookCache design review the review table. runs/ holds the table of runs and a record of each run that decided something, cited above by run number and section.
