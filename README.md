# BookCache

BookCache is a tiered order-book engine block for an options market-data chip. It keeps the bid and ask books of 512 option series (1,024 books), takes 64-bit level updates from the feed decoder on its west edge and sends a 144-bit top-of-book event to the trigger block on its east edge for every accepted packet. The best four levels of each book sit in a top tier of four 256x128 SRAM banks, eight to twelve books in flight are held in a register tier of flops, and up to 32 further levels per book sit in a deep tier of 8-level leaf blocks in four 256x256 banks, reached through a root word per book in four more 256x128 banks. It is built flat as one level, `bookcache`, in ASAP7 at 800 MHz.

![placed design](runs/placed_small.png)

The picture is the placed design of run 06 (runs/05_placement.rst), scaled down from runs/placed.png with ImageMagick.

## Status

FIGURES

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
| `make clock-tree` | insertion and skew over every clock sink at SS and FF |

build/ is meant to be a link to a cache folder; it is never committed.

## Tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts with the ASAP7 platform as installed ($FLOW_HOME), OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, ImageMagick for the scaled picture, and rumur for `make model` (installed by that target from Debian's packages if missing).

## Documents

The specification is doc/specification.rst, the ports and the outcome where requests meet are in doc/interface.rst, integration notes in doc/integration.rst and the review table in doc/design_review.rst. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something.
