# Mafikeng-CCL

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes 1-bit mask
planes of up to 1920 x 1080 pixels on a 64-bit AXI4-Stream, labels their 8-connected objects in one raster
pass with a row of 32 processing elements, and sends one 128-bit descriptor per object (label, pixel count,
bounding box) and an end-of-plane record on a second AXI4-Stream. Configuration, status and memory BIST are
reached over an 8-bit daisy-chained register ring on its own clock. The block is one flat level in ASAP7 at
891 MHz with 14 SRAM macros (8 label table banks of 256 x 128, 6 line memory macros of 64 x 64), memory
BIST and full scan.

![Routed layout, run R4](doc/images/ccl_routed.png)

The picture is the routed database of run R4 (commit af78172), drawn by `scripts/layout_picture.py`: line
memory along the north edge, label table banks along the south edge, front end in blue, back end in green,
ingress in orange, ring and crossings in magenta, BIST in red, unnamed synthesis cells in white.

**The design is not signed off.** Release 1.0 is commit af78172. Its release run is R4, `make signoff` in a
clean checkout: the flow reached GDS with no router violation, and `signoff run` passed 27 checks, setup
and hold among them in every mode and corner, and failed one, the slew limit on five nets (60 pins over
320 ps at the slow corner, worst 381.5 ps). The project's own SRAM slack check also misses: one table bank
read keeps 20.7 ps of its 30 ps. `signoff run --release` on R4 gave SIGNOFF FAIL, with 29 checks passed and electrical failed (`runs/excerpts/r4_release.txt`). The ECO stage, which
now repairs slew on the extracted wires, was run on R4's database by hand (run E3): sign-off of its
layout passes every check but electrical, with slew met at the slow and typical corners and 37 pins over
the limit at the fast corner (worst 339.9 ps), and its SRAM paths keep 47.4 ps. E3 is no release: `make
signoff` does not run the ECO stage, and the stage's own route check failed (see Open).

## Targets and results

R4 is `make signoff SIGNOFF_FLAGS="--record -j 12"` in a clean checkout of commit af78172 (`runs/closure_run.rst`).
Its figures marked "extracted" come from that `signoff run` on the final database at the slow, typical and
fast corners; `runs/excerpts/r4_signoff.txt` is an excerpt of its report. Both SRAM macros have
typical-only timing views, so every SRAM, power and IR-drop figure is an estimate. "bench" is the bench,
coverage and mutant run of the same commit inside R4's sign-off.

| target | specification | measured | run | commit | state |
|---|---|---|---|---|---|
| core clock | 891 MHz (1,122 ps), every mode, slow corner | setup +20.7 ps in func and bist at SS, +6,708.8 ps in shift, extracted | R4 | af78172 | met |
| hold | every mode and corner | +1.0 ps at FF, +17.9 ps at TT, +33.5 ps at SS, extracted, with no ECO | R4 | af78172 | met |
| SRAM paths | 30 ps setup with collars | 20.7 ps on table bank 5's read into the union engine's request queue, every other path group 60.9 ps or more (`make sram-slack`, extracted, typical-only views) | R4 | af78172 | open |
| slew and capacitance | Liberty limits | slew: 60 pins over 320 ps at SS (47 at TT, 58 at FF) on five nets, worst 381.5 ps; capacitance passes; clock slew 35.4 ps | R4 | af78172 | open |
| slew, after the ECO stage | Liberty limits | SS and TT pass; 37 pins over at FF, worst 339.9 ps; SRAM paths 47.4 ps or more; setup fell to +2.1 ps at SS on a buffered net | E3 | 0191108 | open |
| port buffers | a buffer at each switching port | passes | R4 | af78172 | met |
| port registers | within 5% of the period of the mean clock arrival | port skew 28.1 ps against 56.1 ps; clocks check passes in every mode and corner | R4 | af78172 | met |
| ring clock | 200 MHz, asynchronous | setup met; crossings pass | R4 | af78172 | met |
| scan shift | 100 MHz | shift mode met, extracted; shift simulation passes on all 16 chains of the routed netlist, resets included | R4 | af78172 | met |
| scan chains | 16 chains of at most 700 flops, `ring_clk` apart | 15 chains of 689 to 690 on `clk`, one of 189 on `ring_clk` (10,525 flops) | R4 | af78172 | met |
| full scan | every flop, collars included | 10,521 scan flops and the 4 reset synchronizer flops behind scan multiplexers | R4 | af78172 | met |
| sustained throughput | 0.9 words per cycle | 0.9203 (`FIGURE words_per_cycle`) | R4 | af78172 | met |
| 64 planes in 5 ms | 0.931 words per cycle | 0.9203 | R4 | af78172 | open |
| March C- on all 14 macros | at most 4,000 cycles, pass/fail per macro | 2,884 cycles, 14 pass bits read | R4 | af78172 | met |
| size | about 50,000 cells planned (ceiling 100,000 in the limits) | 94,001 synthesized, 85,770 without buffers and ties, 10,525 flops | R4 | af78172 | within the ceiling, over the plan (the specification gives the size as built) |
| SLVT share | at most 35% of cells | 13.2% of 105,599 cells, routed | R4 | af78172 | met |
| utilization | 54%, rectangle near 2:1 | 52.9% (cells 12,594 um2, macros 12,640 um2), core 308.88 x 154.44 um (2:1) | R4 | af78172 | met |
| die area (goal) | at most 52,200 um2 | 49,724 um2 (313.20 x 158.76 um) | R4 | af78172 | met |
| signals | M1 to M7 | routed with no router violation; routing, DRC deck and LVS by connectivity pass | R4 | af78172 | met |
| static IR drop | 3% per rail | VDD 1.714%, VSS 1.705% at 136.2 mW (workload, typical corner, estimate) | R4 | af78172 | met |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.52% lines, 99.00% branches; 28 of 30 and 19 of 20 | R4 | af78172 | met |
| four-state reset | no unknown control output after reset | passes on R4's synthesized netlist | R4 | af78172 | met |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF FAIL: 27 checks pass, electrical fails (slew) | R4 | af78172 | open |
| protocol model | no error, each model under 5 minutes | no error; 200 s and 140 s | `make model` | 68e2bce | met |
| CI | about 20 minutes, every step passing | 27 minutes (1,625 s), 8 of 8 steps passed, beside R4's clock tree and global route | `.ci/run` | af78172 | open |

## Closed and open

Closed in this pass, with run R4 (commit af78172):

- Setup at the slow corner, missed by 11.2 ps on R3: the flow now repairs to 20 ps of setup slack, and R4
  keeps +20.7 ps after extraction.
- Hold in every mode and corner without an ECO, the port registers, the clock checks, the scan chains and
  full scan, the floorplan, the IR drop and the function checks, all read on R4.
- After R4 (commits 7c7f994 to fdff62d, tests only): the PE key compare's mutants that make label 2047 compare as none are caught by a
  new case, and those left change no record for the reason given in `runs/bench.rst`; the ingress and
  collar clock gate survivors are proved equivalent at the ports (`make mutant-proofs`).
- The hand-off views and their check (`make handoff`), first written from R3 (`runs/handoff_views.rst`).

Open:

- Slew: 60 pins over the 320 ps limit on five nets of R4 (a placement buffer driving 122 sinks, two INVx1,
  an AOI21x1 and a scan flop). The flow repairs slew on global-route estimates, and these nets came out up
  to 19% over once extracted. The ECO stage now repairs slew on sign-off's parasitics before setup. Its run
  on R4 (E3, `runs/closure_run.rst`) cleared the slow and typical corners and left 37 pins at the fast
  corner, behind the buffers it added on the 122-sink net, whose new wires it judged on estimates. Two
  attempts so far: the flow's repair and this ECO; a slew margin in the flow's own repair is the next.
- The ECO stage's check of its routed windows in the full block counts markers that sign-off does not (37
  on R4's own routed database in one window), so it failed E3 with 444, of which 10 lie on rerouted nets,
  while sign-off's routing, DRC and LVS checks passed E3. Until that check is mended the stage fails, and
  `make signoff` does not run it.
- SRAM margin: table bank 5's read into the union engine keeps 20.7 ps of the 30 ps on R4. On global-route
  estimates the worst SRAM path kept 58.2 ps, so the loss is again the step from estimates to extracted
  wires. The ECO stage repairs setup with the same margin on the extracted wires.
- Throughput 0.9203 meets the 0.9 acceptance bar but not the 0.931 that 64 planes in 5 ms need. Words
  wait for fold credits (the fold FIFO drains one fold a cycle) and for merge credits behind the union
  engine. Three changes to the merge reservation gained little (`runs/rtl_rework.rst`).
- The line memory BIST mutant (`rtl/ccl_bist.sv:196`) survives. Its proof now closes at the ports of the
  BIST controller and the line collar (`make mutant-proofs`), so March C- passes on it as on the design, but
  that no plane reads the all-ones words it leaves without masking them rests on argument alone.
- CI takes 27 minutes against an aim of 20; global placement is 12 of them.
- The GDS has filler and decap cells but no metal fill, because the kit's flow gives no fill rules.
- The cell count is about twice the planned 50,000; the specification gives the size as built.
- Icarus does not compile the RTL as written, so the four-state run is made on the synthesized netlist.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off command, which must be on `PATH`),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform under
`$PDK_ROOT`), Verilator, Icarus Verilog, Python 3 with numpy and pytest, and `rumur` for the protocol models
(Debian package `rumur`). `build/` may be a link to a cache folder; a stage of the flow is redone when the
content of its inputs or its thread count changes.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs what it needs and calls it): the flow through global placement and scan stitching with its checks, `signoff run --early` on that database, and beside the flow the model tests, the bench, coverage and mutants, and the four-state reset run of the synthesized netlist |
| `make signoff` | the whole flow to GDS, the ECO stage on its extracted parasitics (`make eco`), `signoff run signoff/ccl.toml` on the ECO stage's layout, then the project's own checks (`make own-checks`: four-state run, floorplan and scan check, SRAM slack, scan shift); `SIGNOFF_FLAGS="--record"` writes `runs/signoff.csv` |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff` (below), then `handoff-check` and `handoff-check-bad` |
| `make synth floorplan place cts grt route final` | the flow, one saved database per stage under `build/ccl`, at four threads (`CCL_THREADS`) and eight for detailed routing (`CCL_ROUTE_THREADS`) |
| `make bench` | `signoff run signoff/ccl.toml --only lock,design,bench` |
| `make model-test`, `make model` | the reference model against a plain flood fill (pytest); both Murphi models (outside CI, about 6 minutes) |
| `make cases` | regenerates `tests/cases` from `tests/cases/generate.py` |
| `make mutant-proofs mutant-controls` | SymbiYosys proofs that surviving mutants change nothing at the ports, and controls that must fail (`make mutant-proofs-open` runs any proof still undecided, none at present) |
| `make eco` | the ECO stage on the flow's final database into `build/ccl/eco`, on sign-off's extraction of it: slew repair where a limit is broken, setup repair by Vt swaps in place, then sizing and buffers, hold repair, and a route of the changed nets in windows; part of `make signoff` |
| `make check-floorplan check-place report-timing` | the flow's own checks on a database (`CHECK_ODB=`) |
| `make xprop-netlist scan-shift sram-slack` | four-state reset run of a netlist (`NETLIST=`), shift simulation through every chain of the final database, SRAM path slack on sign-off's slow-corner SPEF |
| `make views` | renews the committed chain list `views/scan_chains.txt` from the placement |

`make handoff` writes to `build/handoff`: the GDS (`ccl.gds`, filler and decap cells, no metal fill), the
LEF abstract (`ccl.lef`), Liberty timing models at SS, TT and FF (`ccl_SS.lib` and the others, marked as
estimates), the scan-inserted netlist (`ccl.v`), sign-off's SPEF at the three corners, the SDC of `func`,
`shift` and `bist`, and the chain list. Only the chain list is committed. The block abstract, the pin map
and the integration procedure are in `doc/integration.rst`; the ports and the ring register map are in
`doc/interface.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and `rtl/macros/` with the models of the two SRAM macros |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the Python reference model, its tests, and `model/murphi/` with the protocol models |
| `tests/` | generated cases with their generator (`tests/cases`), the four-state run (`tests/xprop`), the scan shift simulation (`tests/scan`) |
| `views/` | the committed hand-off view (the scan chain list) |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | the flow: `flow/ccl/` for the block's settings and scripts, `flow/lib/` for shared Tcl |
| `scripts/` | the floorplan check, the hand-off check, the CI driver, the sign-off excerpt and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, their records and report excerpts |
