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
