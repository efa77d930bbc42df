# Mafikeng-CCL

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes 1-bit mask
planes of up to 1920 x 1080 pixels on a 64-bit AXI4-Stream, labels their 8-connected objects in one raster
pass with a row of 32 processing elements, and sends one 128-bit descriptor per object (label, pixel count,
bounding box) and an end-of-plane record on a second AXI4-Stream. Configuration, status and memory BIST are
reached over an 8-bit daisy-chained register ring on its own clock. The block is one flat level in ASAP7 at
891 MHz with 14 SRAM macros (8 label table banks of 256 x 128, 6 line memory macros of 64 x 64).

![Placed layout, run P2](doc/images/ccl_placed.png)

The picture is the placed database of run P2 (RTL of commit 13f2ca0), drawn by `scripts/layout_picture.py`:
line memory along the north edge, label table banks along the south edge, front end in blue, back end in
green, ingress in orange, ring and crossings in magenta, BIST in red, unnamed synthesis cells in white.

**The design is not signed off.** It is placed, its clock tree is built and it is globally routed; detailed
routing, the final views and the full sign-off run are open. The open items are listed in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 891 MHz (1,122 ps) at SS, 0.63 V, 100 C | setup WNS +3.8 ps after the clock tree, +1.2 ps after global route (estimates) | C1, G1 | 13f2ca0 |
| hold, fast corner | 10 ps uncertainty | hold WNS +10.6 ps after the clock tree (estimate) | C1 | 13f2ca0 |
| placed timing | WNS no worse than -56 ps | -1.7 ps (func and bist); -10.2 ps on the current RTL | P2, P3 | 13f2ca0, b748919 |
| ring clock | 200 MHz, asynchronous | constrained, crossings bounded; not yet timed after routing | P2 | 13f2ca0 |
| scan shift | 100 MHz | setup WNS +6,772 ps, hold +10.6 ps after the clock tree | C1 | 13f2ca0 |
| sustained throughput | 0.9 words per cycle | 0.9229 (`FIGURE words_per_cycle`, RTL bench) | bench | 6f79e2b |
| 64 planes in 5 ms | 0.931 words per cycle | 0.9229: missed, see below | bench | 6f79e2b |
| March C- on all 14 macros | at most 4,000 cycles, pass/fail per macro | 2,883 cycles (`FIGURE bist_cycles`), 14 pass bits read | bench | 6f79e2b |
| size | about 50,000 cells (ceiling 100,000) | 97,290 synthesized, 101,315 after the clock tree | C1 | 13f2ca0 |
| SLVT share | at most 35% of cells | 21.8% synthesized, 15.8% after the clock tree | C1 | 13f2ca0 |
| utilization | 54%, rectangle near 2:1 | 49.8% after the clock tree on a 324 x 162 um core (2:1) | C1 | 13f2ca0 |
| SRAM path setup slack | 30 ps with collars | 3.8 ps on the table read-modify-write: open | C1 | 13f2ca0 |
| scan | 16 chains of at most 700 flops | 13,624 scan flops; 15 chains of 895 to 896 and one of 187 on a stitched copy: open | P2 | 13f2ca0 |
| signals | M1 to M7 | globally routed on M2 to M7, no overflow; detailed routing not finished | G1 | 13f2ca0 |
| static IR drop | 3% per rail | not measured yet | | |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; 99.65% lines, 99.13% branches; 27 of 30 and 17 of 20 | bench | 6f79e2b |
| protocol model | no error, each model under 5 minutes | no error; 160 s and 43 s | `make model` | 89db490 |

Figures marked as estimates rest on placement parasitics and on the typical-only SRAM timing views.
The runs are recorded in `runs/`. The clock tree and global route figures come from the RTL of commit
13f2ca0; the current RTL (three changes for the four-state check) has been placed (P3) but not taken further.

### Open

- Routing, antenna repair, fill, GDS and the complete sign-off run in every mode.
- Scan: 13,624 scan flops need at least 20 chains of 700, so the 16-chain target cannot be met by the design
  as it stands. `make scan-stitch` stitches a copy of the placed database by location into 15 chains of 895
  to 896 flops on `clk` and one of 187 on `ring_clk`, and `make scan-shift` shifts a pattern through every
  chain; the flow itself does not stitch yet, so the chain list is not a hand-off view yet.
- The label table's read-modify-write keeps 3.8 ps of setup slack after the clock tree, short of the 30 ps
  that every functional SRAM path must keep with the collars in place.
- Throughput 0.9229 meets the 0.9 acceptance bar but not the 0.931 that 64 planes in 5 ms need. The loss is
  fold-credit stalls at admission, since the fold queue drains one fold per cycle.
- The cell count is twice the planned 50,000 (the function is unchanged; the specification gives the size
  as built).
- The four-state reset simulation of the synthesized netlist (`make xprop-netlist`) failed on commits
  13f2ca0 and 993213d, on unknown power-up values that gate simulation could not resolve. Commit 993213d and
  the commit after it remove the three causes; the check passes on the netlist that the flow synthesizes from commit
  b748919 in a clean checkout, and runs in CI and in `make signoff`. Unreset labels still reach the
  table bank grant behind a valid, so another mapping could expose them again. Icarus does not compile the
  RTL as written, so the four-state run is made on the netlist.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with numpy and pytest,
and `rumur` for the protocol models (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants through `signoff`, the flow through detailed placement with its checks, `signoff run --early` on the placed database, and the four-state reset run of the synthesized netlist |
| `make bench` | `signoff run signoff/ccl.toml --only lock,design,bench` |
| `make model-test` | the reference model against a plain flood fill (pytest) |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make cases` | regenerates `tests/cases` from `tests/cases/generate.py` |
| `make synth floorplan place cts route final` | the flow, one saved database per stage under `build/ccl` |
| `make check-floorplan check-place report-timing` | the flow's own checks on a database (`CHECK_ODB=`) |
| `make xprop-netlist NETLIST=build/ccl/1_2_yosys.v` | four-state reset simulation of a netlist in Icarus |
| `make scan-stitch scan-shift` | scan chains on a copy of the placed database, and a shift through every chain |
| `make signoff` | the whole flow, `signoff run signoff/ccl.toml`, then the project's own checks (`make own-checks`) |

CI runs `.ci/run`, which installs the Python packages and calls `make ci`. A stage of the flow is redone when
the content of its inputs changes. `build/` may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and `rtl/macros/` with the models of the two SRAM macros |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the Python reference model, its tests, and `model/murphi/` with the protocol models |
| `tests/cases/` | generated cases and expected records, with their generator; a bad floorplan setting for the floorplan check |
| `tests/xprop/` | the four-state reset simulation |
| `tests/scan/` | the scan shift simulation |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | the flow: `flow/ccl/` for the block's settings and scripts, `flow/lib/` for shared Tcl |
| `scripts/` | the floorplan check, the CI driver and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and their records |
