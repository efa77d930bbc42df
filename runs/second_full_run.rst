Second full run
===============

Runs R2 and R3 build the reworked front end (``rtl_rework.rst``) with the new outline, the scan fixes and
the SRAM clock buffers. Each was made by ``make`` with ``CCL_BUILD`` outside the checkout, at four threads
(``CCL_THREADS=4``), in a worktree of the named commit.

R2: placement and clock tree of commit e1f1f3b
----------------------------------------------

R2 built the RTL of e1f1f3b with the flow of 2fe351e (the SRAM clock pins each on a buffer of their own,
fed from one level above the nearest leaf buffer's input).

Synthesis gave 93,382 cells (10,906 um2) and 10,518 flops. The stitch after global placement put the
4 reset synchronizer flops behind scan multiplexers and wrote 16 chains::

    scan_stitch: scan multiplexer added in front of 4 flops with an asynchronous set or reset
    scan_stitch: 10329 scan flops on clk around (136.1, 100.6) um
    scan_stitch: 189 scan flops on ring_clk around (139.1, 87.5) um
    scan_stitch: chain  0 on clk       689 flops, inverted out, 1215 um between flops, head (126.0, 100.4) ...
    scan_stitch: 16 chains written to .../scan_chains.txt, 32 scan port buffers

The floorplan and scan check passed every item on the placed database, among them::

    pass  scan: 16 chains, the longest 689 flops; target 16 chains of at most 700
    check_floorplan: all checks pass on /var/cache/ccl-r2/build/3_place.odb

The flow's timing report of the placed database (``make report-timing``) read::

    ccl_bist setup (slow corner): WNS -93.6 ps, TNS -32021.9 ps
         -93.6 ps  29 stages  u_front.u_pe_row.previous_foreground_1[22]$_DFF_P_/QN -> u_front.u_pe_row.u_bus.value_a[289]$_DFF_P_/D
         -90.6 ps  27 stages  u_front.u_pe_row.previous_foreground_1[22]$_DFF_P_/QN -> u_front.u_pe_row.u_pairs.pair_from[77]$_DFF_P_/D
    ccl_func hold (fast corner): WNS -6.9 ps, TNS -336.7 ps

Stage 2 held the touching minimum, two steps of the segmented minimum and the packing of the segment pairs,
which the rework had moved out of the admission cycle. This is beyond the 5% of the period (56 ps) that
placement may miss by, so commit 1191fac moved distance 2 of the segmented minimum into stage 3, took the
boundary at column 32 out of the log shifter, and kept the boundary count off the credit counter. The
bench passes on it with the same figures apart from 0.9203 words per cycle.

After the tree, the flow's repair began at -123.7 ps and reached -38.2 ps after 400 passes in about 20
minutes. R2 was stopped there, so that R3, with the fix, could have the machine.

A start of R2's clock tree stage at six threads found the synthesis stamp changed: each stamp holds the
flow's command line, thread count included, so the whole flow would have been redone. It was stopped
before it wrote anything, the synthesis stamp was set back by hand to its four-thread hash, and the stage
was started again at four threads. Commit 92e9dc2 gives detailed routing a thread count of its own.

R3: commit 1191fac
------------------

R3 builds the RTL of 1191fac (stage 2 split with stage 3) with the flow of 0827ac1, whose clock tree step
taps each SRAM clock from its measured read and write slack and checks the port registers against the mean
arrival. Its detailed routing runs at eight threads (``CCL_ROUTE_THREADS=8``).

Synthesis gave 94,051 cells (10,972 um2), 10,525 flops and 19.6% SLVT cells. The stitch wrote chain 0 with
690 flops, chains 1 to 14 with 689 and chain 15 with 189 on ``ring_clk`` (the committed
``views/scan_chains.txt``), with 32 scan port buffers, and the shift simulation passed on the placed
netlist::

    scan_shift: rst_n pulsed on 2 of 2 u_core_reset flops holding 0, ring_rst_n on 2 of 2 u_ring_reset flops holding 0
    SCAN_SHIFT PASS: every chain shifts with its listed length and inversion, and each reset sets its synchronizer flops at their listed positions (643 s)

Placed timing (``make report-timing``, ideal clocks)::

    ccl_func setup (slow corner): WNS -27.9 ps, TNS -1234.9 ps
         -27.9 ps  24 stages  u_back.label_table.g_bank[0].bank.ram.u_macro/rd_out[10] -> u_back.union_engine.queue_op[0]$_DFF_P_/D
         -27.9 ps  16 stages  u_front.u_broadcast.cast_label[131]$_SDFF_PN1_/QN -> u_front.u_event_compactor.group_shift_7[63]$_DFF_P_/D
    ccl_func hold (fast corner): WNS -7.0 ps, TNS -232.9 ps

Stage 2 no longer appears, and the worst path is within the 56 ps (5% of the period) that placement may
miss by. The clock tree step (29 minutes) found::

    cts_post: port registers of clk at slow: mean 392.3 ps, furthest -18.2 ps (u_back.egress.m_desc_tdata\[71\]$_DFFE_PP_)
    cts_post: port registers of clk at fast: mean 247.4 ps, furthest -12.4 ps (u_core_reset.first_stage$_DFF_PN1_)
    cts_post: port registers of ring_clk at slow: mean 124.7 ps, furthest +10.0 ps (u_ring_reset.first_stage$_DFF_PN1_)
    cts_post: 0 port registers on buffers of their own

Setup repair after the tree ended at +0.03 ps on the flow's SDC, and hold repair inserted 5,664 buffers to
reach its 15 ps margin. The project's SRAM slack script on that database (placement estimates, 30 ps
target) reads::

    sram_slack: FAIL u_back.label_table.g_bank[6].bank.ram.u_macro        read     16.1 ps  ... -> u_back.union_engine.queue_label[15]$_DFF_P_/D
    sram_slack: FAIL u_back.label_table.g_bank[7].bank.ram.u_macro        read      2.0 ps  ... -> u_back.union_engine.queue_label[15]$_DFF_P_/D
    sram_slack: worst 2.0 ps (u_back.label_table.g_bank[7].bank.ram.u_macro read), target 30 ps
    sram_slack: FAIL 3 of 28 path groups below target or untimed

The line memory reads, which missed on the frozen RTL, now keep 148 to 216 ps, because the read data ends
in flops at stage 1. The table reads into the union engine's request queue are the ones left: for banks 6
and 7 no tap of the tree leaves 30 ps on both the read and the write, and the flow's repair does not know
the read margin, since its SDC adds the 30 ps only where a macro captures. This stays open
(``sram_slack``) for a change of the union engine's read logic or of the repair's margin.

Global routing took 43 minutes. The first pass overflowed and three extra iterations cleared it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 3/30
    Total          5582141       1171931           20.99%             0 /  0 /  0

On global-route parasitics setup fell to -37.6 ps (1,171 endpoints, most in the PE row's stages 2 and 3),
and the repair brought it back to +0.05 ps on the flow's SDC; hold repair added 210 buffers. The floorplan
check passes every item on the global-routed database (``rtl_freeze.rst`` gives the area). Detailed routing
started at eight threads.

Four-state run
--------------

CI on commit eeb7081 failed the four-state run of the synthesized netlist (R3's netlist, the same file)::

    xprop: s_mask_tready unknown in 4382 cycles, first at 693396 ps
    xprop: m_desc_tvalid unknown in 4385 cycles, first at 690030 ps
    xprop: m_desc_tlast unknown in 4384 cycles, first at 691152 ps
    XPROP FAIL: netlist, unknown or missing outputs after reset (162 s), log in build/xprop/netlist/sim.log

The netlist of e1f1f3b passes (run again: 0 violations). Netlists of e1f1f3b with only the admission change
of 1191fac, or with only its segment pair and segmented bus changes, both fail with the same 13,154
violations, so neither change is the cause by its logic. A value dump of the failing run shows the plane
labeled and folded correctly, resolve starting with one label, and the first unknown control value in the
combining term of label table bank 0 in the first cycle of the walk, from where it reaches the access
port, the walk counters and the descriptor port. A trace of that term's fan-in through the netlist reaches
data registers that are never written in this run (the union engine's request queue, the fold queue head,
the walk's labels), which the logic masks with known valid bits in the RTL, and to resolve's in-flight
count.

A dump of the failing run then showed the top bit of resolve's in-flight count still unknown after the
walk's start, where the RTL clears the count: synthesis had built that clear from the count's own
feedback, as it had for the object count before (6d4fe38). Commit e376270 resets the count with the
block. The bench passes unchanged on it, and the four-state run of its netlist passes::

    xprop: 817 core and 183 ring cycles, 0 violations
    XPROP PASS: netlist, control outputs known after reset (45 s)

R3 keeps the RTL of 1191fac, so its own four-state run fails; the fix changes only the reset of one
register.

Detailed routing took 113 minutes at eight threads (peak 33.5 GB) and converged to no violation::

    [INFO DRT-0199]   Number of violations = 24716.
    [INFO DRT-0199]   Number of violations = 2522.
    ...
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:28:28, elapsed time = 01:41:24, memory = 30077.99 (MB), peak = 33526.37 (MB)

Sign-off of R3
--------------

``signoff run signoff/ccl.toml -j 12`` on R3's final database (started at the end of the flow, in a
worktree of befbf00 whose files match 1191fac's RTL and 0827ac1's flow) took 54 minutes and ended with
``SIGNOFF FAIL ccl (not signed off): 25 passed; failed: clocks, electrical; open: slack, record``
(``runs/excerpts/r3_signoff.txt``)::

    PASS  lvs          7 of 7 items passed, 714 s
    FAIL  electrical   19 of 20 items passed, 1033 s
            fail pending/*: nothing fails under the pending row ccl:electrical: remove the row
    OPEN  slack        61 of 63 items passed, 1046 s
            fail setup/func/SS: -0.011215 ns (at least 0), u_front.u_pe_row.stage_1[3]$_DFF_P_/QN to u_front.u_pe_row.u_pairs.pair_from[120]$_DFF_P_/D; 8 of 22628 endpoints miss, by 0.02571 ns in all
            fail setup/bist/SS: -0.011215 ns (at least 0), ...
    PASS  ir           2 of 2 items passed, 1401 s
    FAIL  clocks       24 of 25 items passed, 1766 s
            fail pending/*: nothing fails under the pending row ccl:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  routing      5 of 5 items passed, 2144 s

The rtl check (the RTL against the netlist, with scan held off) passed in 53 minutes. Every other check
passed: rebuilt, size, placement, structure, design, grid, coverage,
crossings, equivalence, bench, macros, power, parasitics, corners, gate simulation, SDC, constrained,
exceptions and mutants. The antenna check has no rules in the kit. The IR drop is 1.71% on VDD and 1.70%
on VSS at 136 mW. The electrical and clock misses of R1 are closed by the SRAM clock buffers, the scan port
buffers and the centred chain heads, so their pending rows were removed. Hold passes in every mode and
corner without the ECO stage.

The remaining miss is setup in stage 2, from stage 1's window flops through the label copy and the packing
of the segment pairs. It is 1% of the period on 8 endpoints, which an ECO resize on the routed database or
moving the last level of the packing into stage 3 can take back.

The project's own checks on R3's final database (``make own-checks``): the floorplan and scan check passes
every item (52.9% utilization, 12.2% SLVT, 16 chains of at most 690); the SRAM slack script on sign-off's
slow-corner parasitics fails two path groups, table bank 7 read at 22.3 ps and bank 0 read at 26.6 ps
against 30; the shift simulation passes on all 16 chains of the routed netlist, both resets included; the
four-state run fails on the netlist of 1191fac as described above (fixed in e376270)::

    SCAN_SHIFT PASS: every chain shifts with its listed length and inversion, and each reset sets its synchronizer flops at their listed positions (485 s)
    own checks failed: xprop-netlist sram-slack
