# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series, takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge. The best four levels of each book sit in four 256x128 SRAM banks, books in flight in a register tier of 8 flop entries, and up to 32 further levels in leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. Two chain engines beside the deep stage pass levels from leaf to leaf. The block is built flat in ASAP7 at 800 MHz and delivered in two outlines, `bookcache` and `bookcache_reduced`.

![routed design](runs/routed_small.png)

The picture is the placement view of run 32's final layout. Root banks, top banks with the register tier between them, and leaf banks lie west to east, and the empty north strip is the one that the reduced outline gives up.

## Releases

A release is the commit at which its release run was made, one `make signoff` from an empty build/ followed by `make views`. A later commit records the run.

| release | made at | recorded in | run | `bookcache` | `bookcache_reduced` |
|---|---|---|---|---|---|
| 1.0 | ca0daaa | 4af8fcf | 20 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.0.1 | d7331e0 | dbfd69a | 25 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.1 | 0e09688 | 39575bd | 28 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.2 | c76c584 | 4469fd3 | 31 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.3 | 14336e2 | 47d2dda | 32 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| 1.4 | c350714 | 767fcc1 | 35 | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |

Release 1.4 gives the reduced outline the base's touch-up rounds and Vt swaps on its own routes, since a `make signoff` of release 1.3's flow on other machines read hold at FF of -2.9 ps there. Release 1.3 times `scan_en` in shift mode at its 4 ns budget, setup and hold at SS and FF, to every scan flop and clock gate. Release 1.2 adds spare cells for metal-only changes, a fanout limit, clock-gate enables from registered state and hold and skew margins at their causes. Release 1.1 adds the chain engines, with the register tier cut from 12 to 8 entries, and setup repair on the extracted parasitics. Release 1.0.1 changed only the flow and the testbench of release 1.0.

## Status

Release 1.4 (commit c350714, run 35) is the signed-off design. One `make signoff` at that commit, in a fresh clone whose build/ started empty, built both outlines from synthesis, signed both off (SIGNOFF PASS, 28 and 29 passed), ran the own checks, `make pins` and `make accept`, and exited 0 after 6 h 59 min on eight threads, with the base's views and a second reduced sign-off beside it. A `signoff run signoff/bookcache_reduced.toml` on the same build, with its own --out, also gives SIGNOFF PASS for the reduced outline (30 passed). `make views-base` wrote the base outline's views beside the reduced outline's stages, and `make views` after the run wrote the rest of the reduced outline's views and exited 0. Every figure below is from run 35 (runs/35_release.rst). `signoff run --release` on that build gives SIGNOFF PASS for both (29 and 30 passed, the record check included), the two run side by side with seven jobs each and finishing at 04:03.

A `make signoff` at f965e3e, with release 1.3's flow, failed on other machines on the reduced outline's hold at FF, -2.9 ps on 13 endpoints from the register tier's root words to root bank 1's write data. The reduced outline took its final database straight from the reroute of the strip's nets, with no timing repair, and detailed routing does not repeat. Since commit 8d4dc3d the reduced routes get the base's touch-up rounds and Vt swaps before the final stage. Run 35's reroute read hold +9.4 ps at FF before them and +10.1 ps after; run 34's, which stopped before its sign-off ended, read -4.5 ps of setup and +4.4 ps of hold before and +11.9 ps and +9.6 ps after, on the flow's extraction.

The specification's hand-off margins are met on both outlines in run 35: setup +20.8 ps and +20.9 ps at SS, hold +9.9 ps and +10.1 ps at FF. Shift mode times all 6,384 pins that `scan_en` reaches: the least setup slack is +5.26 ns and the least hold slack +12.8 ps at SS. The base layers carry 52 clusters of spare cells, 780 cells with their ties (specification, Spare cells).

No target that sign-off measures is open in run 35, and signoff/pending lists nothing. The floorplan check prints the reduced outline's utilization band (55% +- 2) as a listed miss, since the strip stays at its 68 rows. Timing figures whose worst path ends at or starts from a macro rest on its typical-only view and are marked as estimates. The RTL was frozen at commit 5a46657 and has changed since for the entry data select (commit 6f92327), the chain engines (review finding A1) and the clock-gate enables (commit c76c584).

Weaknesses, not misses:

- A touch-up reroute loses the swaps' gain on nets whose cells the legalizer moved (9.5 of 9.9 ps in run 28) and, spread, on rerouted neighbours; keeping the moved nets' guides did not raise the worst slack in a replay (run 28t).
- Swaps made after the split of slow nets gain only on the estimate, for a cause not traced (run 27, Trial on run 26's routed database).
- Global routing's sram hold hook gave 239 buffers in run 32 and 258 in run 31 on inputs that differ in nothing the functional constraints time; the cause was not traced (run 32, Flow).
- Detailed routing does not repeat, and DRT-1231 stopped a first try in runs 19, 20, 26 and 28 (run 28, Layout). The reduced outline's margins follow its reroute: its touch-up's first round repairs setup and hold under 10 ps, and its own reroutes can take some back. Run 34's reduced touch-up ended at setup +11.9 ps on the flow's extraction, under the hand-off margin of +15 ps; its sign-off did not run to the end (run 35, Results).
- A touch-up round that crashes ends the touch-up with that round's input (run 27, The fix).
- Routed, the clock tree reads about 95 ps of skew before the repair round's rounds (run 28, Clock skew in the repair round).
- A hold miss from a scan flop's QN straight to the next SI has no cell to slow (run 23, Fix).
- Hold repair after the clock tree stops at its 5% buffer cap (run 28, Layout).
- CI passes its 20-minute aim on a quiet machine only (27 min 42 s beside two sign-off runs at 5e5653d); which target grew since 856211d was not traced.
- The chain engine repeats the deep stage's root decode, left as it was reviewed (rtl/bookcache_chain.sv).
- The reduced outline reaches 58.0% utilization with the spare cells in run 35, above the band of 55% +- 2 (specification, Reduced outline).
- The fanout limit's buffer trees lengthen the leaf bank select paths: placement read +10.6 ps on ideal clocks, against +14.6 ps in run 28 (run 31, Flow), and both outlines' worst setup path is one of them (run 35, Results). The split of slow nets after routing still groups loads by x alone (run 28, Split of slow nets).

The figures below are from release run 35, except where a row names run 32.

| target | limit | base `bookcache` | reduced `bookcache_reduced` | source |
|---|---|---|---|---|
| core clock, setup at SS | 1.25 ns, slack at least 0 (hand-off: +15 ps) | +20.8 ps | +20.9 ps | signoff `slack` |
| hold at SS and FF | slack at least 0 (hand-off: +8 ps at FF) | +12.8 ps at SS (shift, from `scan_en`), +9.9 ps at FF | +12.9 ps at SS (shift, from `scan_en`), +10.1 ps at FF | signoff `slack` |
| `scan_en` in shift (4 ns budget) | slack at least 0 | setup +5.26 ns, hold +12.8 ps at SS, 6,384 pins (run 32's list: runs/32_scan_en_paths.csv) | setup +5.26 ns, hold +12.9 ps at SS | signoff `slack` |
| slew, capacitance, fanout (worst corner) | at most 0.32 ns, 23.04 fF, 32 loads | 0.2902 ns at SS, 12.29 fF at FF, 32 | the same | signoff `electrical` |
| clock slew, port skew | 60 ps, 62.5 ps | 39.3 ps, 13.2 ps | 39.4 ps, 13.3 ps | signoff `clocks` |
| static IR drop | at most 3% per rail | 1.46% VDD, 2.58% VSS | 1.47% VDD, 2.62% VSS | signoff `ir` |
| power | (figure) | 97.46 mW at SS on the workload | 97.46 mW | signoff `power` |
| equivalence, DRC, LVS, routing | pass, clean | pass | pass, frozen netlist 0 changes | signoff |
| update-to-event latency | at most 7 cycles | 5 | 5 | bench |
| spread and mix throughput | 1.0 and 0.8 per cycle | 1.0 and 0.9586 | the same | bench |
| chain mix throughput | at least 0.8 per cycle | 0.8239 | the same | bench, signoff `goals` |
| clock insertion and skew | at most 350 ps and 80 ps (hand-off: 75 ps at SS) | 285.8/71.8 ps at SS, 191.9/50.6 ps at FF (extracted) | 285.8/71.9 ps at SS, 191.9/50.7 ps at FF | `scripts/clock_tree.sh` |
| scan shift, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 3.75% | the same | own checks |
| utilization | 50% and 55% planned | 52.7% | 58.0% (listed miss of the floorplan band) | signoff |
| die area | at most 58,500 um2 (reduced: 53,219) | 58,463 um2 (285.66 by 204.66 um) | 53,218 um2 (285.66 by 186.30 um) | signoff `goals` |
| cells | about 51,000 | 51,600 synthesized, 7,633.1 um2 of standard cells with 780 spare and tie cells | the same netlist | signoff |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | pass | pass | signoff |
| pins, top-level acceptance | equal pins, reduced abstract accepted | 230 signal and 2 supply pins, equal | accepted (least port hold `upd_data` +54.8 ps at FF, an estimate from the Liberty model) | `make pins`, `make accept` |

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/bookcache.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, then `signoff run --early` on the placed database, the floorplan and scan check and the own four-state, scan shift and SLVT checks, each with its failing demonstration. It passed in 15 min 51 s at commit c350714 and in 18 min 15 s at commit d109a79, each on a quiet machine, within the 20 minutes it aims at. Beside other runs it took longer: 19 min 2 s at 14336e2 and 27 min 42 s at 5e5653d, beside run 32's two release runs. It took 20 min 42 s at 69749b0, and 12 min 50 s at 856211d, before the fanout limit and the spare cells.

Each flow stage has a target (`make synth` to `make final`) that keeps its database in build/, a link to a cache folder, and runs again when a stamp of its inputs' contents changes. `make signoff` builds and signs off both outlines, with the own checks and the top level's acceptance, `make views` writes the hand-off views, and `make model` runs the Murphi models outside CI.

## Tools

The installed `signoff` command is the project's sign-off, and only SIGNOFF PASS counts. The flow uses OpenROAD-flow-scripts with the installed ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick and rumur (installed by `make model` from Debian's packages if missing).

## Documents

The BookCache specification gives the design, its floorplan, clocking and targets, BookCache interface the ports, BookCache integration the notes for the top level, and BookCache design review the review table. runs/ holds the table of runs and a record of each run that decided something, cited above by run number and section.
