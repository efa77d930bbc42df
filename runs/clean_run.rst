Clean run and release 1.1
=========================

Run R6 is ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a new worktree of commit a098da5, with
``build/`` linked to an empty folder outside the checkout and the specification's locked limits beside the
worktree. The flow ran at four threads, and at eight for detailed routing, as in R5. It is the first
``make signoff`` from an empty build folder of the code that E4 signed off on R5's databases.

Flow
----

Every stage gave the database that R5 gave, bit for bit (``sha1sum`` of ``1_synth.odb``,
``3_3_place_gp.odb``, ``4_cts.odb``, ``5_2_route.odb`` and ``6_final.odb`` equal), and the ECO stage's
``eco/6_final.odb`` equals E4's. The logs repeat R5's lines::

    [INFO RSZ-0032] Inserted 5608 hold buffers.
    Total          5582221       1192423           21.36%             0 /  0 /  0
    detailed routing violations by pass: 24364 2410 1413 42 5 5 0
    vt_swap: _166507_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L, u_back.label_table.fold_port.stage_stats[9]$_DFFE_PP_/D -5.4 -> 33.5 ps
    vt_swap: _099548_ AO33x2_ASAP7_75t_R -> AO33x2_ASAP7_75t_L, u_back.union_engine.queue_label[10]$_DFF_P_/D 0.1 -> 20.9 ps
    eco: 0 cells added, 0 resized, 2 swapped in place
    eco: 0 router violations on changed nets and cells (0 among untouched wires and cells), 0 antenna violations

===================== ======== ========
Stage                 R5       R6
===================== ======== ========
synthesis             368 s    474 s
floorplan             127 s    134 s
global placement      887 s    597 s
resize, placement     265 s    194 s
clock tree            1,328 s  1,278 s
global route          1,854 s  1,855 s
detailed route        5,898 s  6,029 s
final report          420 s    566 s
ECO stage             413 s    684 s
===================== ======== ========

Synthesis, floorplan and global placement of R6 ran beside a ``make ci`` (``ci_time.rst``), and R5's global
placement beside other work.

Sign-off
--------

``signoff run`` on the ECO stage's layout gave SIGNOFF PASS with 29 checks, the same figures as E4
(``runs/excerpts/r6_signoff.txt``), and left ``runs/signoff.csv`` unchanged::

    PASS  slack        63 of 63 items passed, 737 s
    PASS  drc          3 of 3 items passed, 1943 s
    PASS  rtl          7 of 7 items passed, 2697 s
    SIGNOFF PASS ccl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed::

    XPROP PASS: netlist, control outputs known after reset (45 s)
    pass  utilization 53.0% (cells 12619 um2, macros 12640 um2, core 47703 um2), target 54%
    pass  SLVT 13.3% of 105788 cells, at most 35%
    sram_slack: worst 50.9 ps (u_back.label_table.g_bank[5].bank.ram.u_macro read), target 30 ps
    SCAN_SHIFT PASS: every chain shifts with its listed length and inversion, and each reset sets its synchronizer flops at their listed positions (460 s)
    own checks failed: none

``make signoff`` ended with exit status 0 after 270 minutes.

Release run
-----------

``signoff run signoff/ccl.toml --release -j 10 --out build/signoff/release`` ran on R6's build in the same
worktree at a098da5 and took 55 minutes beside the project's own checks (``runs/excerpts/r6_release.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 3276 s
    SIGNOFF PASS ccl: 30 passed; not applicable: frozen, antenna, levels, faults

Commit a098da5 is therefore named release 1.1: its ``make signoff`` from an empty build folder and its
release run both give SIGNOFF PASS. The layout picture drawn from R6's database is the one drawn from E4's.

==================================== ================ ================
Figure (sign-off, extracted)         E4               R6
==================================== ================ ================
Setup WNS, slow corner               +20.2 ps         +20.2 ps
Hold WNS, fast corner                +2.5 ps          +2.5 ps
Worst SRAM path (own script)         50.9 ps          50.9 ps
Cell area                            12,435 um2       12,435 um2
IR drop, worst rail                  1.714%           1.714%
Verdict                              PASS             PASS
==================================== ================ ================
