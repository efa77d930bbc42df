# Mafikeng-CCL

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes 1-bit mask
planes of up to 1920 x 1080 pixels on a 64-bit AXI4-Stream, labels their 8-connected objects in one raster
pass with a row of 32 processing elements, and sends one 128-bit descriptor per object (label, pixel count,
bounding box) and an end-of-plane record on a second AXI4-Stream. Configuration, status and memory BIST are
reached over an 8-bit daisy-chained register ring on its own clock. The block is one flat level in ASAP7 at
891 MHz with 14 SRAM macros (8 label table banks of 256 x 128, 6 line memory macros of 64 x 64), memory
BIST and full scan.

![Routed layout, run R6](doc/images/ccl_routed.png)

The picture is the routed database of run R6 (commit a098da5), drawn by `scripts/layout_picture.py`: line
memory along the north edge, label table banks along the south edge, front end in blue, back end in green,
ingress in orange, ring and crossings in magenta, BIST in red, unnamed synthesis cells in white.

**Release 1.1 is commit a098da5, and it is signed off.** `make signoff` of a098da5 from an empty build
folder (run R6, `runs/clean_run.rst`, 270 minutes) gives SIGNOFF PASS: 29 checks pass in `func`, `shift`
and `bist` at SS, TT and FF, and the project's own checks pass (four-state run, floorplan and scan check,
SRAM slack, scan shift). `signoff run --release` on R6's build gives SIGNOFF PASS with 30 checks, the lock
and the record among them (`runs/excerpts/r6_release.txt`). R6's databases equal those of runs R5 and E4
bit for bit, so its figures are E4's. Two targets of the specification stay open: 0.931 words per cycle
for 64 planes in 5 ms (0.9203 measured), and CI at about 20 minutes (see Open). Commits after a098da5
change only the testbench, `design.json` and documents (see Closed and open).

## Targets and results

R6 is `make signoff SIGNOFF_FLAGS="--record -j 12"` of commit a098da5 from an empty build folder
(`runs/clean_run.rst`). Its figures marked "extracted" come from that `signoff run` on the ECO stage's
layout at the slow, typical and fast corners; `runs/excerpts/r6_signoff.txt` is an excerpt of its report.
Both SRAM macros have typical-only timing views, so every SRAM, power and IR-drop figure is an estimate.
"bench" is the bench, coverage and mutant run inside R6's sign-off.

| target | specification | measured | run | commit | state |
|---|---|---|---|---|---|
| core clock | 891 MHz (1,122 ps), every mode, slow corner | setup +20.2 ps in func and bist at SS, +6,696.7 ps in shift, extracted | R6 | a098da5 | met |
| hold | every mode and corner | +2.5 ps at FF, +9.4 ps at TT, +20.4 ps at SS, extracted | R6 | a098da5 | met |
| SRAM paths | 30 ps setup with collars | 50.9 ps or more on every read and write (`make sram-slack`, extracted, typical-only views) | R6 | a098da5 | met |
| slew and capacitance | Liberty limits | pass at every corner in every mode; clock slew 34.8 ps | R6 | a098da5 | met |
| port buffers | a buffer at each switching port | passes | R6 | a098da5 | met |
| port registers | within 5% of the period of the mean clock arrival | port skew 13.1 ps against 56.1 ps; clocks check passes in every mode and corner | R6 | a098da5 | met |
| ring clock | 200 MHz, asynchronous | setup met; crossings pass | R6 | a098da5 | met |
| scan shift | 100 MHz | shift mode met, extracted; shift simulation passes on all 16 chains of the routed netlist, resets included | R6 | a098da5 | met |
| scan chains | 16 chains of at most 700 flops, `ring_clk` apart | 16 chains, the longest 690 (10,525 scan cells) | R6 | a098da5 | met |
| full scan | every flop, collars included | 10,521 scan flops and the 4 reset synchronizer flops behind scan multiplexers | R6 | a098da5 | met |
| sustained throughput | 0.9 words per cycle | 0.9203 (`FIGURE words_per_cycle`) | R6 | a098da5 | met |
| 64 planes in 5 ms | 0.931 words per cycle | 0.9203 | R6 | a098da5 | open |
| March C- on all 14 macros | at most 4,000 cycles, pass/fail per macro | 2,884 cycles, 14 pass bits read | R6 | a098da5 | met |
| size | about 50,000 cells planned (ceiling 100,000 in the limits) | 93,987 synthesized, 10,525 flops | R6 | a098da5 | within the ceiling, over the plan (the specification gives the size as built) |
| SLVT share | at most 35% of cells | 13.3% of 105,788 cells, routed | R6 | a098da5 | met |
| utilization | 54%, rectangle near 2:1 | 53.0% (cells 12,619 um2, macros 12,640 um2), core 308.88 x 154.44 um (2:1) | R6 | a098da5 | met |
| die area (goal) | at most 52,200 um2 | 49,724 um2 (313.20 x 158.76 um) | R6 | a098da5 | met |
| signals | M1 to M7 | routed with no router violation; routing, DRC deck and LVS by connectivity pass | R6 | a098da5 | met |
| static IR drop | 3% per rail | 1.714% (12.0 mV) at 136.2 mW (workload, typical corner, estimate) | R6 | a098da5 | met |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.52% lines, 99.00% branches; 28 of 30 and 19 of 20 | R6 | a098da5 | met |
| four-state reset | no unknown control output after reset | passes on the synthesized netlist | R6 | a098da5 | met |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS: 29 checks pass; release run 30 | R6 | a098da5 | met |
| protocol model | no error, each model under 5 minutes | no error; 200 s and 140 s | `make model` | 68e2bce | met |
| CI | about 20 minutes, every step passing | 8 of 8 steps passed in 23 minutes (1,372 s, CI run of 27403b0), 1,526 s on the CI machine for a098da5; three attempts (`runs/ci_time.rst`) | `.ci/run` | a098da5 | open |

## Closed and open

Closed with run R6 (commit a098da5, release 1.1):

- The clean run: `make signoff` of a098da5 from an empty build folder gives SIGNOFF PASS and the own
  checks pass, and the release run on its build gives SIGNOFF PASS with 30 checks.

Closed with runs R5 and E4 (commits a8b50d7 to 8b3956e):

- Slew: R4 left 60 pins over the 320 ps limit on nets that the flow's global-route estimates had put under
  it, by up to 1.37 times. The flow now repairs slew and capacitance with margins of 30% and 20%, and R5
  meets the limit at every corner after extraction. Two earlier attempts fell short: the flow's repair
  without a margin (R4) and the ECO stage's repair on R4's extracted wires (E3).
- `make signoff` runs the ECO stage on the flow's final database and signs off its layout. The stage
  repairs setup by Vt swaps that keep each cell's outline and wires, so on E4 it routed nothing. Its check
  of routed windows counts only markers on changed nets and cells, and fails on E3's windows as it must.
- Setup: R5 missed by 5.4 ps on one endpoint of the label table's fold port after extraction; one swap in
  the ECO stage gives +20.2 ps on E4.
- SRAM margin: every SRAM path keeps 50.9 ps or more on E4 (30 ps asked); R4 had kept 20.7 ps.
- The line memory BIST mutant's proof at the BIST controller and the line collar now closes by
  k-induction with the march order as invariants (`make mutant-proofs`, `runs/bench.rst`).

Open:

- Throughput 0.9203 meets the 0.9 acceptance bar but not the 0.931 that 64 planes in 5 ms need. Words
  wait for fold credits (the fold FIFO drains one fold a cycle) and for merge credits behind the union
  engine. Three changes to the merge reservation gained little (`runs/rtl_rework.rst`).
- CI takes about 23 to 25 minutes against an aim of 20, after three attempts (`runs/ci_time.rst`): the
  flow stops at global placement with the checks beside it, eight jobs gave nothing, and a routability
  target gained one minute with another placement and was not kept. Synthesis (ABC on one thread) and
  global placement are 19 of the minutes.
- The line memory BIST mutant (`rtl/ccl_bist.sv:196`) survives in the mutant run. That no plane reads the
  all-ones words it leaves without masking them rests on argument alone.
- The ECO stage's window route stops on a pin without access (DRT-1231) when the router needs the
  untouched nets around it; on R5 it stopped so for two hold buffers and, before the swaps moved ahead of
  the incremental global route, for 11 nets of two swapped cells. A stage that adds cells can still stop
  so.
- The GDS has filler and decap cells but no metal fill, because the kit's flow gives no fill rules.
- The cell count is about twice the planned 50,000; the specification gives the size as built.
- After release 1.1 the testbench gained `commit_overlap` and runs at ring clock periods of 3.1 and 9.9
  core periods (`runs/bench.rst`). `signoff run --only lock,design,bench,coverage,mutants` passes on them
  with unchanged figures; they have not been through a `make signoff`. Overlaps around BIST and status
  refreshes still have no run of their own.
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
