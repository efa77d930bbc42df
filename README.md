# Mafikeng-CCL

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes 1-bit mask
planes of up to 1920 x 1080 pixels on a 64-bit AXI4-Stream, labels their 8-connected objects in one raster
pass with a row of 32 processing elements, and sends one 128-bit descriptor per object (label, pixel count,
bounding box) and an end-of-plane record on a second AXI4-Stream. Configuration, status and memory BIST are
reached over an 8-bit daisy-chained register ring on its own clock. The block is one flat level in ASAP7 at
891 MHz with 14 SRAM macros (8 label table banks of 256 x 128, 6 line memory macros of 64 x 64).

![Routed layout, run R1](doc/images/ccl_routed.png)

The picture is the routed database of run R1 (trial RTL of commit b748919), drawn by
`scripts/layout_picture.py`: line memory along the north edge, label table banks along the south edge, front
end in blue, back end in green, ingress in orange, ring and crossings in magenta, BIST in red, unnamed
synthesis cells in white.

**The design is not signed off.** The first full pass (run R1) took the trial RTL through scan, clock tree,
routing, fill and GDS, and ran the complete sign-off on it; its misses are listed below and in
`signoff/pending`. The RTL is frozen at commit 2da2574 (`runs/rtl_freeze.rst`), with one change since, the
reset of resolve's object count for the four-state check (6d4fe38). Run F1 of the frozen RTL reached global
routing; its detailed routing and sign-off are the next run. The figures below name the run and the commit
they come from: R1 is the layout of the trial RTL (b748919) made by the flow of 94c9905, F1 is commit
2da2574 built from a clean checkout, and CI is the CI run of 990bcdc.

## Targets and results

Figures of R1 come from `signoff run signoff/ccl.toml` on its final database (extracted, slow, typical and
fast corners); figures of F1 and P-runs rest on placement estimates and are marked so. Both SRAM macros have
typical-only timing views, so every SRAM figure is an estimate.

| target | specification | measured | run | commit | state |
|---|---|---|---|---|---|
| core clock | 891 MHz (1,122 ps), every mode, slow corner | setup +3.5 ps (func, bist), extracted | R1 | b748919 | met on R1 |
| hold | every mode, fast and slow corners | -10.8 ps, `scan_in[11]` to its first flop; 18 endpoints at FF, 54 ps in all | R1 | b748919 | open |
| SRAM paths | 30 ps setup with collars | +3.5 ps (table read-modify-write, extracted); frozen RTL +41.4 ps placed, +5.9 ps after the tree (line memory read, estimate) | R1, F1 | b748919, 2da2574 | open |
| clock slew | Liberty and SDC limits | two leaf buffer inputs over 320 ps (478 ps), where SRAM clock pins were hung on the tree | R1 | b748919 | open |
| port buffers | a buffer at each switching port | 12 scan ports wired straight to flops by the stitch | R1 | b748919 | open |
| port registers | within 5% of the period of the mean clock arrival | 195 ps at the chain heads behind `scan_in` (limit 56 ps) | R1 | b748919 | open |
| ring clock | 200 MHz, asynchronous | setup +1,965 ps; crossings pass with the entries of 8e9498e (`--only crossings` on R1) | R1 | b748919 | met on R1 |
| scan shift | 100 MHz | setup +6,577 ps; shift simulation passes on every chain of the routed netlist | R1 | b748919 | met on R1 |
| scan chains | 16 chains of at most 700 flops, `ring_clk` apart | 15 chains of 894 to 895 and one of 187 on `ring_clk` (13,611 scan flops); frozen RTL 926 (14,076) | R1, F1 | b748919, 2da2574 | open: cannot fit |
| full scan | every flop, collars included | every flop but the four reset synchronizer flops (asynchronous set, no scan twin in the kit) | R1 | b748919 | open |
| sustained throughput | 0.9 words per cycle | 0.9229 (`FIGURE words_per_cycle`) | CI | 990bcdc | met |
| 64 planes in 5 ms | 0.931 words per cycle | 0.9229 | CI | 990bcdc | open |
| March C- on all 14 macros | at most 4,000 cycles, pass/fail per macro | 2,883 cycles, 14 pass bits read | CI | 990bcdc | met |
| size | about 50,000 cells (ceiling 100,000 in the limits) | 100,841 synthesized, 117,041 after global route | F1 | 2da2574 | over the plan (the specification gives the size as built) |
| SLVT share | at most 35% of cells | 11.2% routed (R1); 13.5% after global route (F1) | R1, F1 | b748919, 2da2574 | met |
| utilization | 54%, rectangle near 2:1 | 50.6% routed (R1), 51.5% after global route (F1), core 324 x 162 um (2:1) | R1, F1 | b748919, 2da2574 | met |
| signals | M1 to M7 | routed on M2 to M7; no router violation, open or short; DRC deck and LVS by connectivity pass | R1 | b748919 | met on R1 |
| static IR drop | 3% per rail, 6 mW per table macro, 2 mW per line macro | VDD 2.63%, VSS 1.93% at 142.8 mW (workload, typical corner) | R1 | b748919 | met on R1 |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.65% lines, 99.15% branches; 28 of 30 and 17 of 20 | CI | 990bcdc | met |
| four-state reset | no unknown control output after reset | passes on the netlist of 990bcdc; failed on 2da2574 (fixed in 6d4fe38) | CI | 990bcdc | met |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF FAIL: hold, port skew, clock slew, scan port buffers open; crossings, constant outputs and the chain view fixed in the configuration since; LVS, DRC deck, routing, grid, antenna, equivalence, gate simulation and power pass | R1 | b748919 | open |
| protocol model | no error, each model under 5 minutes | no error; 160 s and 43 s | `make model` | 89db490 | met |

The runs are recorded in `runs/` (`runs/first_full_run.rst` for this pass). CI (`.ci/run` in a clean
checkout with an empty `HOME`) passed on 990bcdc in about 39 minutes and on 7131296 in 43, of which the flow
through placement took 33 and 37, against an aim of 20. The chain list of the second run equals
`views/scan_chains.txt`.

### Open

- Run F1 of the frozen RTL (2da2574) is globally routed; its detailed routing, final views and sign-off are
  the next run. Two fixes found on R1 need a rerun from the clock tree or placement: the SRAM clock pins must
  not load the register tree's upper nets (clock slew), and the scan ports need buffers after stitching.
- Hold: one scan input path and 18 fast-corner endpoints miss by up to 10.8 ps on R1; they are for an ECO on
  the routed database, which is not written yet.
- Port registers: the chain heads behind `scan_in` count as port registers and lie up to 195 ps from the
  mean clock arrival; the stitch must pick heads near the mean arrival, or the scan inputs need a register
  of their own.
- SRAM margin: the frozen RTL meets 30 ps at placement, but after the clock tree four read paths (line memory
  into admission, two table banks into the union engine) fall to +5.9 to +29.2 ps on estimates, because the
  SRAM clock pins sit on the register tree's leaves and a read launches as late as the flops that capture it.
- Scan: 16 chains of at most 700 cannot hold the design's 14,076 scan flops; the four reset synchronizer flops
  are not scanned.
- Throughput 0.9229 meets the 0.9 acceptance bar but not the 0.931 that 64 planes in 5 ms need. The loss is
  fold-credit stalls at admission, since the fold queue drains one fold per cycle.
- The cell count is twice the planned 50,000 (the function is unchanged; the specification gives the size
  as built).
- Mutants: two former survivors are caught by better tests and three change nothing at the ports. The PE
  key compare survivor waits for the PE row rework (`runs/bench.rst`).
- Icarus does not compile the RTL as written, so the four-state run is made on the synthesized netlist.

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
| `make synth floorplan place cts grt route final` | the flow, one saved database per stage under `build/ccl`; `final` ends with the GDS |
| `make check-floorplan check-place report-timing` | the flow's own checks on a database (`CHECK_ODB=`) |
| `make xprop-netlist NETLIST=build/ccl/1_2_yosys.v` | four-state reset simulation of a netlist in Icarus |
| `make scan-shift` | shift simulation through every chain of the final database (`SCAN_ODB=` for another) |
| `make sram-slack` | setup slack of every SRAM read and write path on the final database and sign-off's slow-corner SPEF |
| `make views handoff` | renews the committed chain list; writes GDS, LEF, Liberty by corner, netlist, SPEF and SDC to `build/handoff` (its script was run on R1's database for the LEF, netlist, SDC and slow-corner Liberty; the target as a whole has not been run) |
| `make signoff` | the whole flow, `signoff run signoff/ccl.toml`, then the project's own checks (`make own-checks`: four-state run, floorplan and scan check, SRAM slack, scan shift) |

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
| `views/` | generated hand-off views that are committed (the scan chain list) |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | the flow: `flow/ccl/` for the block's settings and scripts, `flow/lib/` for shared Tcl |
| `scripts/` | the floorplan check, the CI driver and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and their records |
