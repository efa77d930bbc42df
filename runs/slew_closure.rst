Slew closure run
================

Run R5 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean worktree of commit a8b50d7, with
``build/`` linked to an empty folder outside the checkout. Its RTL is that of R4 (e376270); the one change
to the flow is the slew and capacitance margin of its repair. The flow ran at four threads, and at eight
for detailed routing.

Cause
-----

R4 failed sign-off on the slew limit alone: 60 pins over 320 ps at the slow corner on five nets. Its flow
had repaired slew to the limit on its own estimates. The flow's global-route estimates of R4's routed
database (``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` with the flow's layer values, the
slow-corner views and the ``func`` constraints) read, for the worst sinks of two of those nets:

=========================================== =============== ======================== =====
Net (R4)                                    Estimate        Sign-off, extracted (SS) Ratio
=========================================== =============== ======================== =====
placement buffer ``place13296``, 122 sinks  282.5 ps        354.2 ps                 1.25
INVx1 ``_093236_``, sink ``_095990_/A1``    278.9 ps        381.5 ps                 1.37
=========================================== =============== ======================== =====

Both nets passed the limit on the estimates, so the flow's repair left them. The extraction of the
122-sink net holds 9.3 kohm in 317 resistors and 17.7 fF of wire, where the estimate put 24.5 fF of wire;
on E3, behind the ECO stage's new BUFx24 with a 15 ps output slew, its worst sink still saw 112.8 ps of
wire delay at the fast corner. Long nets
with many pins on the lower layers thus come out up to 1.37 times slower in slew than the estimate says.

The ECO stage's repair on E3 had the same fault in a smaller form: it repaired the extracted wires to 272
ps (a 15% margin), but the nets it made are judged on estimates, and the buffered 122-sink net then read
320 ps at the slow corner and 340 ps at the fast corner once extracted.

Fixes
-----

* The flow's repair now aims 30% under the slew limit and 20% under the capacitance limit
  (``SLEW_MARGIN`` and ``CAP_MARGIN`` in ``flow/ccl/config.mk``): 224 ps on the estimates, which is 307 ps
  at the worst ratio above. At placement the repair found 56 slew violations and inserted 118 buffers in
  51 nets, where R4's had found 19 and inserted 37.
* ``make signoff`` now runs the ECO stage on the flow's final database and signs off the stage's layout
  (``build/ccl/eco/6_final``). The stage reads sign-off's own extraction of the final database.
* The stage repairs slew only when the extracted wires break a limit, since its margin would otherwise
  take every net between 70% and 100% of a limit; on R4's database it counted 74 violations over the six
  scenes. Its margin is now 30%, as the flow's.
* Setup repair in the stage starts with threshold-voltage swaps of cells whose faster flavour has the same
  outline, pins and obstructions (``flow/lib/vt_swap.tcl``), so that the cell keeps its place and its
  wires and nothing is routed again. ``repair_timing -sequence vt_swap`` ended the session with a
  segmentation fault on R4's database (exit 139), so the stage makes its own swaps: each round takes the
  worst setup path of the slow scenes and swaps its slowest stage, and takes the swap back if the path is
  no better or hold in the fast scenes falls below its margin. On R4's database, in a session that did the
  stage's steps up to there, one swap (``_094525_``, OA21x2 from RVT to LVT) took table bank 5's read into
  the union engine from -9.3 to +11.4 ps with the 30 ps SRAM margin, that is from 20.7 to 41.4 ps, in
  4 seconds.
* The stage's check of its routed windows in the full block now counts only markers with a changed net
  or a new or resized cell among their sources (the stage writes them to ``eco_changes.txt``), and lists
  the others, whose shapes are those of the input database. Run on E3's repaired database and routed
  windows (windows 0 and 2 checked, all wires written back), it found 10 markers on changed nets, 70 among
  untouched wires, and failed the stage as it must::

      eco: 10 router violations on changed nets and cells (70 among untouched wires and cells), 0 antenna violations
      Error: eco_finish.tcl, 129 eco: 0 unrouted nets, 10 router and 0 antenna violations

Flow
----

Synthesis took 368 s, floorplan 127 s, global placement 887 s, resizing and detailed placement 265 s.
After the tree, setup repair reached its 20 ps margin and hold took 5,608 buffers::

    final |       0 |      67 |       81 |      0 |     4 |    +0.0% |   20.134 |        0.0 |        0.0 |      0 | u_back.label_table.g_bank\[3\].bank.ram.u_macro/wd_in[67]
    [INFO RSZ-0032] Inserted 5608 hold buffers.

Global routing converged with no overflow at 21.4% of the routing resources. Its repair, now with the
margins, found 54 slew violations and one of capacitance and inserted 84 buffers in 52 nets (R4: 4 and 8),
and brought setup back to its margin::

    Total          5582221       1192423           21.36%             0 /  0 /  0
    final |       0 |     268 |      296 |      4 |    25 |    +0.1% |   20.202 |        0.0 |        0.0 |      0 | u_back.label_table.g_bank\[7\].bank.ram.u_macro/wd_in[31]

Detailed routing converged to no violation in seven passes (24,364, 2,410, 1,413, 42, 5, 5 and 0) in
5,898 s. The final report took 420 s and the GDS 20 s.

Sign-off of R5
--------------

``signoff run`` on R5's final database passed the slew limit at every corner in every mode, and failed on
two counts (``runs/excerpts/r5_signoff.txt``)::

    FAIL  electrical   19 of 20 items passed, 919 s
            fail pending/*: nothing fails under the pending row ccl:electrical: remove the row
    FAIL  slack        61 of 63 items passed, 928 s
            fail setup/func/SS: -0.005395 ns (at least 0), u_back.label_table.fold_port.stage_writes[3]$_SDFF_PP0_/QN to u_back.label_table.fold_port.stage_stats[9]$_DFFE_PP_/D; 1 of 22628 endpoints miss, by 0.005395 ns in all
    SIGNOFF FAIL ccl (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The electrical failure is the pending row of the slew miss, which the run no longer has; commit 762fd5e
removes the row. One endpoint, in the label table's fold port, misses setup by 5.4 ps at the slow corner in
``func`` and ``bist``, where the flow's 20 ps margin on global-route estimates did not cover the step to
the extracted wires. Hold keeps +2.5 ps at the fast corner. The project's own checks all passed: the
four-state run (34 s), the floorplan and scan check, the SRAM slack script (worst 30.1 ps, table bank 6's
read, against 30 ps) and the scan shift simulation (328 s). ``make signoff`` took 231 minutes.

E4: the ECO stage in make signoff
---------------------------------

E4 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in R5's worktree, moved to commit 8b3956e once R5 had
ended. Between a8b50d7 and 8b3956e only the ECO stage, the make targets of sign-off, the pending list and
documents changed, so the stamps of every flow stage matched and R5's databases stood; the ECO stage and
sign-off ran anew. Sign-off's extraction of R5's final database took about 10 minutes.

Two earlier starts of the stage on R5 failed in its window route. The first, at the 5 ps hold margin, added
two hold buffers for paths at +2.5 ps; the second, at 0 ps, added none but still had 11 nets without wires,
the nets of the two swapped cells, which the incremental global route had taken up. In both the window's
route stopped on a pin without access::

    eco: window 0 (188670 7980 285000 115140), 18961 cells, 11 nets to route
    Error: eco_route.tcl, 118 DRT-1231

The stage now swaps before the incremental global route starts (8b3956e), and repairs hold only where it
misses (762fd5e). On E4 it read no slew or capacitance violation on the extracted wires, made two swaps and
routed nothing::

    vt_swap: _166507_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L, u_back.label_table.fold_port.stage_stats[9]$_DFFE_PP_/D -5.4 -> 33.5 ps
    vt_swap: _099548_ AO33x2_ASAP7_75t_R -> AO33x2_ASAP7_75t_L, u_back.union_engine.queue_label[10]$_DFF_P_/D 0.1 -> 20.9 ps
    eco: 0 slew and capacitance violations on the extracted wires
    [INFO RSZ-0033] No hold violations found.
    eco: 0 cells added, 0 resized, 2 swapped in place
    eco: 0 nets changed, 0 nets to reroute
    eco: 0 router violations on changed nets and cells (0 among untouched wires and cells), 0 antenna violations

The figures of the second swap include the flow's 30 ps SRAM margin. The stage took 413 s, its check and
fill 45 s and the GDS 19 s.

``signoff run`` on the ECO stage's layout gave ``SIGNOFF PASS ccl: 29 passed; not applicable: frozen,
antenna, levels, faults, record`` in 28 minutes (``runs/excerpts/e4_signoff.txt``), and wrote
``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 633 s
    PASS  slack        63 of 63 items passed, 637 s
    PASS  routing      5 of 5 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1590 s
    SIGNOFF PASS ccl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then passed on the ECO stage's database::

    XPROP PASS: netlist, control outputs known after reset (41 s)
    pass  utilization 53.0% (cells 12619 um2, macros 12640 um2, core 47703 um2), target 54%
    pass  SLVT 13.3% of 105788 cells, at most 35%
    pass  scan: 16 chains, the longest 690 flops; target 16 chains of at most 700
    sram_slack: worst 50.9 ps (u_back.label_table.g_bank[5].bank.ram.u_macro read), target 30 ps
    SCAN_SHIFT PASS: every chain shifts with its listed length and inversion, and each reset sets its synchronizer flops at their listed positions (368 s)
    own checks failed: none

``make signoff`` ended with exit status 0 after 54 minutes.

==================================== ================ ================ ================
Figure (sign-off, extracted)         R4               R5               E4
==================================== ================ ================ ================
Slew, pins over 320 ps               60 SS, 47 TT,    none             none
                                     58 FF
Setup WNS, slow corner               +20.7 ps         -5.4 ps          +20.2 ps
Hold WNS, fast corner                +1.0 ps          +2.5 ps          +2.5 ps
Worst SRAM path (own script)         20.7 ps          30.1 ps          50.9 ps
Cell area                            12,410 um2       12,435 um2       12,435 um2
IR drop, worst rail                  1.714%           1.714%           1.714%
Verdict                              FAIL             FAIL             PASS
==================================== ================ ================ ================

Not run on E4: a ``make signoff`` of 8b3956e from an empty build folder. E4's flow stages are R5's, whose inputs the stamps found unchanged, and the
flow repeated exactly at these thread counts when R4 was started twice.

Hand-off views of E4
--------------------

``make handoff-views handoff-check handoff-check-bad`` in the same worktree, with E4's sign-off parasitics,
wrote the GDS, LEF, netlist, Liberty views at SS, TT and FF, SPEF and SDC from the ECO stage's database in
4 minutes 44 seconds. Every item of the check passed, and the check failed on the LEF without
``s_mask_tvalid`` as it must::

    check_handoff: all checks pass on build/handoff
    FAIL  LEF: every top port has a pin (256 of 257; missing s_mask_tvalid)
    handoff-check-bad: pass, the check fails on a LEF without s_mask_tvalid

The pins lie where R4's did. The block abstract in the integration notes now gives E4's figures.

Release run on E4
-----------------

``signoff run signoff/ccl.toml --release -j 10 --out build/signoff/release`` ran on E4's build after the
worktree had moved to 698b257 (records and pending list only), with the specification's locked limits beside
the worktree, and took 41 minutes (``runs/excerpts/e4_release.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, antenna, levels, faults

The build began from R5's flow databases rather than empty, so this run names no release.
