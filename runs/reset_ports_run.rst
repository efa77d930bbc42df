Gated stream ports and timed scan enable
========================================

Run R7 is the layout of the RTL of 7117c17 and the constraints of b1eae16, built in one worktree with
``build/`` linked to a folder outside the checkout that was emptied before synthesis, and the
specification's locked limits beside the worktree. ``make eco`` ran the flow at 7117c17; the worktree then
moved to 3bb73ff, c6186b1 and a504e60, whose flow inputs are the same, and ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` ran there. At a504e60 the ECO stage's inputs had changed, so it ran anew on
the flow's final database. The flow ran at four threads, and at eight for detailed routing, as in R5 and
R6. R7 is the first layout in which ``s_mask_tready`` and ``m_desc_tvalid`` are gated by the core reset
and in which sign-off times ``scan_en``.

Cause
-----

Two faults needed a change of the RTL and of the constraints, so the block was laid out again.

* ``s_mask_tready`` and ``m_desc_tvalid`` were flops with a synchronous reset only, so each fell at the
  first ``clk`` edge after ``rst_n`` fell, and a beat or a record could still be transferred at that edge.
  The bench did not see it, because its core monitor skipped that edge and its reset task cleared its
  counts there (``bench.rst``, section Core reset inside a cycle).
* The ``shift`` mode held ``scan_en`` at 1 by case analysis, and the flow's constraints false-path its
  setup, so no mode timed ``scan_en`` to the scan enable pins of the 10,521 scan flops and the scan
  multiplexers of the four reset synchronizer flops.

Changes
-------

* fafa21c: each of the two ports is its flop ANDed with the inverted synchronized core reset, as
  ``ring_in_ready`` and ``ring_out_valid`` are with the ring reset. The ``shift`` mode keeps its case
  analysis on ``test_mode`` alone and gives ``scan_en`` an input delay of 3,000 ps on ``clk`` (30% of the
  shift period, the budget of the scan data inputs) and a minimum of 0.
* c5fc3d2 to 5627e30: the bench checks both ports low from the assertion of ``rst_n`` and counts their
  transfers at every edge, and the test ``core_reset_edge`` fails on the RTL before fafa21c
  (``bench.rst``).
* ed3540a: ``make reset-assertion`` times ``rst_n`` through the synchronizer's asynchronous set to both
  ports at the slow corner on sign-off's parasitics, with the timer's preset and clear arcs enabled,
  against the reset's ``set_max_delay`` of 1,122 ps less the port's output budget. The sign-off timer
  does not trace asynchronous set arcs, so this check stands in for it (``signoff/pending``, row
  ``reset_assertion``).
* b1eae16: the constraint comments say why the reset's bound covers the two gated ports and that the path
  from the synchronizer through each gate keeps the port's budget.
* 7117c17: the resolve unit clears its count of reads in flight whenever the walk is idle. With the gated
  ports, synthesis built the count's clear from its own feedback, and the four-state reset run failed on
  the synthesized netlist (below).

Attempts
--------

The first layout of fafa21c ran ``make eco`` to the end on another machine in 88 minutes. The ECO stage
made no change. Its stage times and the figures marked "first layout" below come from it. Its sign-off
run was cut off with that machine, and none of its databases remain.

The second, of b1eae16 on this machine, was stopped in the clock tree stage when ``make ci`` on the same
commit failed the four-state reset run of the synthesized netlist::

    xprop: s_mask_tready unknown in 4382 cycles, first at 693396 ps
    xprop: m_desc_tvalid unknown in 4385 cycles, first at 690030 ps
    xprop: m_desc_tlast unknown in 4384 cycles, first at 691152 ps
    xprop: 5000 core and 1122 ring cycles, 13154 violations
    XPROP FAIL: netlist, unknown or missing outputs after reset (41 s)

A trace of the run's value dump through the netlist led from ``m_desc_tvalid`` through the egress valid
flop, the resolve unit's return buffer and the label table's access port to ``in_flight[2]`` of the
resolve unit, which was unknown from time 0 and stayed so through the reset. Its next state was
``NOR2(AOI211(A1, A2, B, Q), OA21(A1', A2, Q))``, which is 0 in reset for either value of ``Q`` but unknown
in a four-state simulation. Of the flops that synthesis mapped from a register with a synchronous reset, ``in_flight[2]`` was the only one still
unknown after the reset in this netlist and not in that of a098da5, which passed the same run with the
same tools (817 core cycles, 0 violations). After 7117c17 the run passes on the new netlist (0 violations).
``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants`` passed on 7117c17 with the
figures of R6 (99.52% lines, 99.00% branches, ``words_per_cycle`` 0.9203, ``bist_cycles`` 2,884).

Flow
----

The flow took 88 minutes from synthesis to the ECO stage's GDS, as the first layout did. After the tree,
setup repair reached its 20 ps margin and hold took 5,625 buffers (the first layout 5,576). Global routing
converged with no overflow at 21.6% of the routing resources, and its repair brought setup back to its
margin and added 256 hold buffers::

    [INFO RSZ-0032] Inserted 5625 hold buffers.
    Total          5582232       1206581           21.61%             0 /  0 /  0
    final |       0 |     420 |      194 |      2 |    20 |    +0.1% |   20.129 |        0.0 |        0.0 |      0 | u_back.label_table.g_bank\[7\].bank.ram.u_macro/wd_in[66]
    [INFO RSZ-0032] Inserted 256 hold buffers.

Detailed routing converged to no violation in seven passes (25,066, 2,486, 1,336, 46, 8, 8 and 0). On
sign-off's extraction of the final database the ECO stage read +1.6 ps of setup at the slow corner in
``func`` and ``bist`` with the flow's 30 ps SRAM margin, and no slew or capacitance violation. One swap in
place took that path to +11.3 ps, and nothing was routed::

    vt_swap: _099425_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L, u_back.label_table.g_bank[1].bank.ram.u_macro/wd_in[31] 1.6 -> 29.8 ps
    eco: 0 cells added, 0 resized, 1 swapped in place
    eco: 0 router violations on changed nets and cells (0 among untouched wires and cells), 0 antenna violations

===================== ======== ======== ========
Stage                 R6       first    R7
===================== ======== ======== ========
synthesis             474 s    202 s    221 s
floorplan             134 s    68 s     69 s
global placement      597 s    353 s    339 s
resize, placement     194 s    105 s    102 s
clock tree            1,278 s  653 s    631 s
global route          1,855 s  842 s    882 s
detailed route        6,029 s  2,431 s  2,464 s
final report          566 s    276 s    257 s
ECO stage             684 s    271 s    274 s
===================== ======== ======== ========

The first layout and R7 ran on machines that took about half of R6's time for each stage. The scan chain list of R7's placement
(3bb73ff) has the chain lengths of R6 in a new order.

Sign-off
--------

The first ``make signoff`` (c6186b1) failed the clock check alone, and the project's own checks passed::

    FAIL  clocks       21 of 24 items passed, 802 s
            fail slew/func/TT: 61.222 ps (at most 60), u_front.u_line_memory.g_macro[4].u_ram.collar[6]$_DFF_P_/CLK; 2 of 10525 pins over
    SIGNOFF FAIL ccl (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Two collar flops of line memory macro LM4, at (71, 152) and (71, 154) um, hang on a leaf net whose
BUFx12 stands at (99, 144) um. The buffer's output slew was 21.5 ps; the 28 um of wire to those two sinks
took it to 61.2 ps at the typical corner, where sign-off's clock check allows 60 ps on ASAP7. A larger
driver does not shorten that wire, so the ECO stage now gives such sinks a buffer of their own
(a504e60): ``flow/lib/clock_slew.tcl`` lists the register clock pins over 54 ps on sign-off's typical
extraction of the final database, and the stage inserts a BUFx4 (LVT) at the centre of each net's listed
sinks before its timing repair. On R7 it read the same two pins and 61.2 ps as sign-off, added one
buffer, and routed its two nets in one window without a violation on them::

    clock_slew: 2 of 10525 register clock pins over 54 ps at TT, worst 61.2 ps at u_front.u_line_memory.g_macro[4].u_ram.collar[6]$_DFF_P_/CLK
    eco: clock buffer eco_clock_buffer_0 at 71.307 153.09 on clknet_1_1__leaf_u_front.u_line_memory.g_macro[4].u_ram.collar_clk for 2 sinks
    eco: 1 cells added, 0 resized, 1 swapped in place
    eco: 0 router violations on changed nets and cells (64 among untouched wires and cells), 0 antenna violations

The 64 markers among untouched wires are those of the input database in the window's full-block check, as
on R4 (``flow/ccl/eco_finish.tcl``); sign-off's routing and DRC checks pass on the result. The stage took
294 s, the window's route 259 s.

``make signoff`` of a504e60 then gave SIGNOFF PASS with 29 checks (``runs/excerpts/r7_signoff.txt``) and
wrote ``runs/signoff.csv``, and every own check passed::

    PASS  clocks       24 of 24 items passed
    PASS  slack        63 of 63 items passed
    SIGNOFF PASS ccl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    XPROP PASS: netlist, control outputs known after reset (22 s)
    pass  utilization 53.2% (cells 12718 um2, macros 12640 um2, core 47703 um2), target 54%
    pass  SLVT 12.3% of 106575 cells, at most 35%
    sram_slack: worst 41.3 ps (u_back.label_table.g_bank[7].bank.ram.u_macro write), target 30 ps
    reset_assertion: pass rst_n -> s_mask_tready   319.1 ps, slack   72.9 ps, margin 0 ps
    reset_assertion: pass rst_n -> m_desc_tvalid   295.8 ps, slack  376.2 ps, margin 0 ps
    SCAN_SHIFT PASS: every chain shifts with its listed length and inversion, and each reset sets its synchronizer flops at their listed positions (285 s)
    own checks failed: none

Sign-off's gate-level runs (``gatesim``, 24 of 24) include the run ``core_reset`` with
``core_reset_edge`` on the synthesized and the final netlist. The mutant draw of R7 caught 27 of 30 and 19
of 20 (R6: 28 and 19); its survivors are ``rtl/ccl_pe.sv:27``, ``rtl/ccl_bist.sv:196``,
``rtl/ccl_clock_gate.sv:8`` and, in the control draw, ``rtl/ccl_ingress.sv:215``, each taken up in
``bench.rst``. The hand-off views written from R7's ECO database pass ``make handoff-check`` once the check
expects ``scan_en`` timed in ``shift`` (9f3e6c0; before, it failed on that item alone), and
``handoff-check-bad`` fails as it must.

==================================== ================ ================
Figure (sign-off, extracted)         R6               R7
==================================== ================ ================
Setup WNS, slow corner, func         +20.2 ps         +28.8 ps
Setup WNS, slow corner, shift        +6,696.7 ps      +1,698.4 ps (``scan_en``)
Hold WNS, fast corner                +2.5 ps          +2.1 ps
Clock slew, typical corner           34.8 ps          31.6 ps
Worst SRAM path (own script)         50.9 ps          41.3 ps
Output setup, ``s_mask_tready``      +134.9 ps        +80.7 ps
Cell area                            12,435 um2       12,534 um2
Synthesized cells                    93,987           95,139
IR drop, worst rail                  1.714%           1.714%
Verdict                              PASS             PASS
==================================== ================ ================

R6's shift slack did not include ``scan_en``, which its ``shift`` mode held at 1. The output setup of
``s_mask_tready`` now runs from the reset synchronizer through the port's gate.

Scan enable and reset assertion
-------------------------------

``make scan-enable-timing`` on R7's ECO database with sign-off's parasitics::

    scan_enable_timing: SS setup to clk      slack   1698.4 ps, pin to u_front.u_ingress.buffer[3][26]$_DFFE_PP_/SE 5172.4 ps, settle 4927.0 ps before the clk edge at the pin
    scan_enable_timing: SS setup to ring_clk slack   3533.6 ps, pin to u_ring_node.buffer[0][12]$_DFFE_PP_/SE 3103.8 ps, settle 3091.8 ps before the clk edge at the pin
    scan_enable_timing: FF hold to clk      slack    260.7 ps, pin to u_front.u_ingress.started[3]$_SDFFE_PP0P_/SE 297.4 ps, change from -55.0 ps after the clk edge at the pin
    scan_enable_timing: FF hold to ring_clk slack   1255.1 ps, pin to u_status_link.ring_status[24]$_SDFFE_PP0P_/SE 1140.0 ps, change from -1049.4 ps after the clk edge at the pin

The pin-to-enable delay of 5.2 ns at the slow corner comes from the enable's buffer tree over 10,525 scan
enable pins and 4 scan multiplexers; the first layout's global-route estimate had read about 4.1 ns. The
bounds go to the integration notes (section Scan). The report judges nothing, and fails when a database,
parasitics file or path is missing: in a checkout without a final database it stopped with
``scan_enable_timing: FAIL cannot read build/ccl/eco/6_final.odb``.

``make reset-assertion`` passed on the first layout (+81.7 ps and +363.7 ps) and failed there with
``RESET_MARGIN=100``, as it must; on R7 it gives +72.9 ps and +376.2 ps (above). The window that this
leaves for an assertion just before an edge is given in the integration notes (section Resets).

Release run
-----------

``signoff run signoff/ccl.toml --release -j 10 --out build/signoff/release`` ran on R7's build in the
same worktree at 9f3e6c0, which holds R7's record, and took about 18 minutes
(``runs/excerpts/r7_release.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 9f3e6c0 is therefore named release 1.2: the layout built from an empty build folder gives SIGNOFF
PASS in ``make signoff``, the project's own checks pass, and the release run gives SIGNOFF PASS.

Not run
-------

* ``core_reset_edge`` ran at the nominal clocks only, in sign-off's gate-level runs without cell delays;
  no run with delays put an assertion next to an edge.
* The assertion of ``rst_n`` is timed at the slow corner only, where it is slowest.
* The ``scan_en`` bound is static timing; no pattern set was generated and capture was not simulated.
* ``make model`` (the protocol models) was not run again.
