# Mafikeng-CCL

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes 1-bit mask
planes of up to 1920 x 1080 pixels on a 64-bit AXI4-Stream, labels their 8-connected objects in one raster
pass with a row of 32 processing elements, and sends one 128-bit descriptor per object (label, pixel count,
bounding box) and an end-of-plane record on a second AXI4-Stream. Configuration, status and memory BIST are
reached over an 8-bit daisy-chained register ring on its own clock. The block is one flat level in ASAP7 at
891 MHz with 14 SRAM macros (8 label table banks of 256 x 128, 6 line memory macros of 64 x 64), memory
BIST and full scan.

![Routed layout, run R7](doc/images/ccl_routed.png)

The picture is the ECO stage's routed database of run R7 (signed off at a504e60), drawn by
`scripts/layout_picture.py`: line memory along the north edge, label table banks along the south edge,
front end in blue, back end in green, ingress in orange, ring and crossings in magenta, BIST in red,
unnamed synthesis cells in white.

**Release 1.2 is commit 9f3e6c0, and it is signed off.** Run R7 (`runs/reset_ports_run.rst`) built the
layout from an empty build folder: the flow of 7117c17, whose inputs up to the final database equal those of 9f3e6c0, then
`make signoff SIGNOFF_FLAGS="--record -j 12"` of a504e60, which ran the ECO stage anew and gives SIGNOFF
PASS: 29 checks pass in `func`, `shift` and `bist` at SS, TT and FF, and the project's own checks pass
(four-state run, floorplan and scan check, SRAM slack, reset assertion, scan shift). `signoff run
--release` on R7's build at 9f3e6c0 gives SIGNOFF PASS with 30 checks, the lock and the
record among them (`runs/excerpts/r7_release.txt`). R7 is the first layout in which `s_mask_tready` and
`m_desc_tvalid` fall at the assertion of `rst_n`, and in which sign-off times `scan_en` (in `shift`).
Commits after 9f3e6c0 change documents, run records and one check of the bench's BIST run, which
is not an input of the layout (`runs/bench.rst`, section BIST flags from the request to done). Two targets of the specification stay open:
0.931 words per cycle for 64 planes in 5 ms (0.9203 measured), and CI at about 20 minutes on the CI machine
(see Open). One item is open against the sign-off command itself (`signoff/pending`, row
`reset_assertion`): it does not time `rst_n` through the reset synchronizer's asynchronous set, so
`make reset-assertion` stands in for it.

## Targets and results

R7's figures marked "extracted" come from its `signoff run` on the ECO stage's layout at the slow, typical
and fast corners; `runs/excerpts/r7_signoff.txt` is an excerpt of its report. Both SRAM macros have
typical-only timing views, so every SRAM, power and IR-drop figure is an estimate. "bench" is the bench,
coverage and mutant run inside R7's sign-off.

| target | specification | measured | run | commit | state |
|---|---|---|---|---|---|
| core clock | 891 MHz (1,122 ps), every mode, slow corner | setup +28.8 ps in func and bist at SS, +1,698.4 ps in shift (`scan_en` now timed), extracted | R7 | a504e60 | met |
| hold | every mode and corner | +2.1 ps at FF, +17.8 ps at TT, +29.1 ps at SS, extracted | R7 | a504e60 | met |
| SRAM paths | 30 ps setup with collars | 41.3 ps or more on every read and write (`make sram-slack`, extracted, typical-only views) | R7 | a504e60 | met |
| slew and capacitance | Liberty limits | pass at every corner in every mode; clock slew 31.6 ps at the typical corner (limit 60 ps) | R7 | a504e60 | met |
| port buffers | a buffer at each switching port | passes | R7 | a504e60 | met |
| port registers | within 5% of the period of the mean clock arrival | port skew 17.4 ps against 56.1 ps in func and bist (48.7 ps against 500 ps in shift); clocks check passes in every mode and corner | R7 | a504e60 | met |
| stream ports in reset | no transfer while the logic behind a port is in reset | `s_mask_tready` and `m_desc_tvalid` gated by the synchronized reset; `core_reset_edge` passes on RTL and in sign-off's gate-level runs; they fall 319.1 ps and 295.8 ps after `rst_n` at SS (`make reset-assertion`) | R7 | a504e60 | met |
| ring clock | 200 MHz, asynchronous | setup met; crossings pass | R7 | a504e60 | met |
| scan shift | 100 MHz | shift mode met with `scan_en` timed (3,000 ps budget, slack +1,698.4 ps), extracted; shift simulation passes on all 16 chains of the routed netlist, resets included | R7 | a504e60 | met |
| scan chains | 16 chains of at most 700 flops, `ring_clk` apart | 16 chains, the longest 690 (10,525 scan cells) | R7 | a504e60 | met |
| full scan | every flop, collars included | 10,521 scan flops and the 4 reset synchronizer flops behind scan multiplexers | R7 | a504e60 | met |
| sustained throughput | 0.9 words per cycle | 0.9203 (`FIGURE words_per_cycle`) | R7 | a504e60 | met |
| 64 planes in 5 ms | 0.931 words per cycle | 0.9203 | R7 | a504e60 | open |
| March C- on all 14 macros | at most 4,000 cycles, pass/fail per macro | 2,884 cycles, 14 pass bits read | R7 | a504e60 | met |
| size | about 50,000 cells planned (ceiling 100,000 in the limits) | 95,139 synthesized, 10,525 flops | R7 | a504e60 | within the ceiling, over the plan (the specification gives the size as built) |
| SLVT share | at most 35% of cells | 12.3% of 106,575 cells, routed | R7 | a504e60 | met |
| utilization | 54%, rectangle near 2:1 | 53.2% (cells 12,718 um2, macros 12,640 um2), core 308.88 x 154.44 um (2:1) | R7 | a504e60 | met |
| die area (goal) | at most 52,200 um2 | 49,724 um2 (313.20 x 158.76 um) | R7 | a504e60 | met |
| signals | M1 to M7 | routed with no router violation; routing, DRC deck and LVS by connectivity pass | R7 | a504e60 | met |
| static IR drop | 3% per rail | 1.714% (12.0 mV) at 136.1 mW (workload, typical corner, estimate) | R7 | a504e60 | met |
| bench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 99.52% lines, 99.00% branches; 27 of 30 and 19 of 20 | R7 | a504e60 | met |
| four-state reset | no unknown control output after reset | passes on the synthesized netlist | R7 | a504e60 | met |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS: 29 checks pass; release run 30 | R7 | a504e60, 9f3e6c0 | met |
| protocol model | no error, each model under 5 minutes | no error; 200 s and 140 s | `make model` | 68e2bce | met |
| CI | about 20 minutes, every step passing | 8 of 8 steps passed in 1,526 s on the CI machine for a098da5 (`runs/ci_time.rst`); `.ci/run` with an empty home passed 8 of 8 in 769 s for 7117c17 and 917 s for d3818de on the machine of R7, which is faster; no CI-machine time for the current commits | `.ci/run` | d3818de | open |

## Closed and open

Closed with run R7 (commits fafa21c to 9f3e6c0, release 1.2):

- Stream ports in a core reset: `s_mask_tready` and `m_desc_tvalid` are each a flop ANDed with the
  inverted synchronized core reset, so neither transfers at the first `clk` edge after `rst_n` falls.
  The bench test `core_reset_edge` fails on the RTL before fafa21c and passes now. The path from
  the synchronizer through each gate keeps the port's budget, and `make reset-assertion` times the
  assertion from `rst_n` (above). The integration notes give the window in which an assertion just before
  an edge can still show a port high to a neighbour (section Resets).
- `scan_en` is timed in the `shift` mode as an input on `clk` with a 3,000 ps budget, and sign-off passes
  it; `make scan-enable-timing` gives the pattern procedure's bound (settled 4,927 ps before the `clk` edge
  at the pin, free to change from the edge on; integration notes, section Scan).
- Four-state reset run: with the gated ports, synthesis built the clear of the resolve unit's in-flight
  count from its own feedback and the run failed; the count is now cleared whenever the walk is idle
  (7117c17), and the run passes.
- Clock slew: R7's flow left two collar flops at 61.2 ps of clock slew at the typical corner (limit 60);
  the ECO stage now gives such sinks a clock buffer of their own (a504e60), which routed clean.
- Documents: the ring node holds three bytes, resolve ends 23 cycles after the last allocated label (a
  plane with no stalls takes at most 66,871 cycles), long lines drop their TLAST beat, ready is also low
  on a full input buffer, the content-dependent rate, the geometry of a plane whose TUSER beat waits, the
  bound of a status refresh, the BIST bits cleared by a core reset, and the `ring_clk` range with both
  ends included.
- The ECO stage is generic and runs in every `make signoff`; no script or patch in the tree belongs to an
  earlier layout alone.

Closed after release 1.2: the BIST run fails any poll of BIST_CONTROL that reads bit 2 (done) or bit 3
(failed) set between the request and the test's own done, as the interface requires. A `failed` or `done`
flag set instead of cleared when the controller takes a request (`rtl/ccl_bist.sv` lines 128 and 127)
passed every run before and now fails `+test=bist`. `signoff run --only lock,design,bench,coverage,mutants`
with this bench passes with R7's figures.

Closed with run R6 (commit a098da5, release 1.1) and earlier: the clean run from an empty build folder,
slew repair with margins, the ECO stage in `make signoff`, and the line memory BIST mutant's proof at the
controller (`runs/clean_run.rst`, `runs/slew_closure.rst`).

Open:

- Throughput 0.9203 meets the 0.9 acceptance bar but not the 0.931 that 64 planes in 5 ms need. Words
  wait for fold credits (the fold FIFO drains one fold a cycle) and for merge credits behind the union
  engine. Three changes to the merge reservation gained little (`runs/rtl_rework.rst`).
- CI took 23 to 25 minutes on the CI machine against an aim of 20, after three attempts
  (`runs/ci_time.rst`). On the faster machine of R7 `.ci/run` took 769 s and 917 s; the CI machine's
  time for the current commits is not known.
- `signoff/pending` row `reset_assertion` (tool): the sign-off timer does not trace asynchronous set arcs,
  so the assertion of `rst_n` through the synchronizer to the two gated ports is timed only by
  `make reset-assertion`, at the slow corner.
- The line memory BIST mutant (`rtl/ccl_bist.sv:196`) survives in the mutant run. That no plane reads the
  all-ones words it leaves without masking them rests on argument alone. R7's draw also leaves
  `rtl/ccl_pe.sv:27`, `rtl/ccl_clock_gate.sv:8` and `rtl/ccl_ingress.sv:215`, each examined in
  `runs/bench.rst`.
- The ECO stage's window route can stop on a pin without access (DRT-1231) when the router needs the
  untouched nets around it (seen on R5). R7's one clock buffer routed in one window.
- The GDS has filler and decap cells but no metal fill, because the kit's flow gives no fill rules.
- The cell count is about twice the planned 50,000; the specification gives the size as built.
- Bench weaknesses: `core_reset_edge` draws its assertion points between 6% and 96% of a cycle and
  nothing within about 45 ps of an edge, and runs at the nominal clocks only; the bench's `ring_clk` range
  check rejects a period of exactly 3.000 `clk` periods through rounding, though the design allows it.
  Overlaps around BIST and status refreshes still have no run of their own.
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
| `make signoff` | the whole flow to GDS, the ECO stage on its extracted parasitics (`make eco`), `signoff run signoff/ccl.toml` on the ECO stage's layout, then the project's own checks (`make own-checks`: four-state run, floorplan and scan check, SRAM slack, reset assertion, scan shift); `SIGNOFF_FLAGS="--record"` writes `runs/signoff.csv` |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff` (below), then `handoff-check` and `handoff-check-bad` |
| `make synth floorplan place cts grt route final` | the flow, one saved database per stage under `build/ccl`, at four threads (`CCL_THREADS`) and eight for detailed routing (`CCL_ROUTE_THREADS`) |
| `make bench` | `signoff run signoff/ccl.toml --only lock,design,bench` |
| `make model-test`, `make model` | the reference model against a plain flood fill (pytest); both Murphi models (outside CI, about 6 minutes) |
| `make cases` | regenerates `tests/cases` from `tests/cases/generate.py` |
| `make mutant-proofs mutant-controls` | SymbiYosys proofs that surviving mutants change nothing at the ports, and controls that must fail (`make mutant-proofs-open` runs any proof still undecided, none at present) |
| `make eco` | the ECO stage on the flow's final database into `build/ccl/eco`, on sign-off's extraction of it: slew repair where a limit is broken, setup repair by Vt swaps in place, a clock buffer beside register clock pins over 54 ps of slew at the typical corner, then sizing and buffers, hold repair, and a route of the changed nets in windows; part of `make signoff` |
| `make check-floorplan check-place report-timing` | the flow's own checks on a database (`CHECK_ODB=`) |
| `make xprop-netlist scan-shift sram-slack` | four-state reset run of a netlist (`NETLIST=`), shift simulation through every chain of the final database, SRAM path slack on sign-off's slow-corner SPEF |
| `make reset-assertion scan-enable-timing` | the assertion of `rst_n` through the core reset synchronizer to `s_mask_tready` and `m_desc_tvalid` at the slow corner, judged against the reset's bound less each port's budget (`RESET_MARGIN=` in ps); the report of `scan_en` in `shift` for the pattern procedure (no verdict); both on the final database with sign-off's parasitics |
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
