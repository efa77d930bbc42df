First full run
==============

The first full pass took the block through scan stitching, the clock tree, global and detailed routing,
fill and GDS, and ran the complete sign-off on the result. It was made in two layouts. Run R1 carried the
trial netlist (RTL of commit b748919) to GDS and through ``signoff run``, so that every remaining miss is
measured. Its reports called for the label table change of commit 2da2574, at which the RTL is frozen, and
run F1 rebuilt that commit from a clean checkout through global routing. All runs use 8 threads.

Scan stitching in the flow
--------------------------

Since commit 8789739 the flow stitches the chains after global placement (``flow/ccl/post_global_place.tcl``),
and ``scan_in[15]`` and ``scan_out[15]``, which belong to the ``ring_clk`` chain, count from that clock. The
placement of that commit (P4) then showed a path that cannot be met::

    ccl_func setup (slow corner): WNS -664.8 ps, TNS -668.8 ps
        -664.8 ps   4 stages  scan_in[15] -> u_config_link.u_wanted_sync.first_stage$_DFF_P_/SI

The crossing bound on the synchronizers named the first-stage flops as a whole, so it also bounded the scan
input of the flop that starts chain 15 to one core period, against a 1.5 ns input budget on ``ring_clk``.
The same exception removed the hold check from the chain paths into every first stage in ``shift`` mode.
Commit 94c9905 names the D pins only. That commit also gave the SRAM clock pins 30 ps more setup
uncertainty in the flow's own SDC, so that repair works towards the specification's SRAM margin.

The clock tree of 94c9905 still reported the path (``-716.8 ps`` in its repair). ORFS keeps the constraints
as read at synthesis in ``1_synth.sdc`` and loads that copy in every later stage, and the stamps had counted
the SDC as an input of the floorplan only, so the floorplan, placement and tree of R1 used the constraints
of 8789739, with those of 94c9905 sourced again on top after the tree. Commit 2641cea makes the SDC files
inputs of synthesis. R1 is therefore rebuilt exactly only from 8789739 for synthesis and 94c9905 for the
later stages, and its layout is a measurement rather than a product.

Detailed routing
----------------

The first detailed route of the floorplan (run G1, commit 13f2ca0) ended its first pass with 33,869
violations, 80% of them on M2, while global routing had used 33% of M2 and M3 and under 12% of M4 to M7.
Global routing of R1 takes 0.55 of M2, 0.45 of M3 and 0.15 of M4 to M7 (``flow/ccl/global_route.tcl``),
which moved 25% of the M2 wire up and left 25,813 violations after the first pass and 2,433 after the
second:

======================= ============ ============
Detailed routing        G1           R1
======================= ============ ============
M2 wire after pass 0    184,615 um   139,405 um
M4 to M7 wire           243,491 um   353,679 um
Violations after pass 0 33,869       25,813
Violations after pass 1 not reached  2,433
Peak memory             33.8 GB      36.9 GB
======================= ============ ============

Sign-off of R1
--------------

R1 reached GDS after 10 minutes of clock tree, 19 of global routing, 110 of detailed routing and fill,
and 9 for the final report. ORFS's final stage writes no GDS, so the GDS of R1 was streamed by ``do-gds``
by hand; since commit a5402b3 ``make final`` does it. ``signoff run signoff/ccl.toml`` at commit 94c9905
took 50 minutes on 8 jobs and ended ``SIGNOFF FAIL`` (``runs/excerpts/r1_signoff.txt``). Setup is met in
every mode and corner, and the layout checks pass: no router violation, open or short, LVS by connectivity,
the DRC deck on 113 windows, the supply grid, and static IR drop within 3%:

=========== ========================================= ======================================================
Check       Result                                    Tool line
=========== ========================================= ======================================================
slack       setup +3.5 ps (func and bist, SS);        ``fail hold/func/SS: -0.010754 ns (at least 0),
            hold -10.8 ps                             scan_in[11] to u_back.fold_queue.entry_label[192]/SI``
clocks      port registers 195 ps from the mean       ``fail port_skew/func/SS/clk: 0.1951 ns (at most
                                                      0.0561) ... 6 of 290 port registers over``
electrical  clock slew 478 ps at two leaf buffers;    ``fail slew/func/SS: 2 pins over; worst
            12 scan ports without a buffer            clkbuf_leaf_507_clk_regs/A 0.4778 ns (at most 0.32)``
crossings   96 crossings unlisted                     ``fail unlisted/func: 96 crossings with no
                                                      [[crossing]] entry``
structure   42 constant outputs unlisted              ``fail constant_output: 42 constant outputs not
                                                      listed``
rebuilt     the chain list was not committed          ``error run: rebuilt.committed: there is no file
                                                      views/scan_chains.txt``
ir          VDD 2.63%, VSS 1.93% (at most 3%)         ``pass 2.6263 % (at most 3), 18.4 mV at hold14361``
power       142.8 mW on the workload, typical corner  ``pass 142.8 mW on the run test=workload``
=========== ========================================= ======================================================

Every other failure in that run was a pending row with nothing left under it (placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, gatesim, equiv, rtl); those rows are gone. The
record check stays open until a full run of the frozen RTL writes ``runs/signoff.csv``.

Diagnosis:

- The hold misses sit on the short scan paths: ``scan_in[11]`` feeds its first flop with a 0 ps minimum input
  delay, and repair at global route left them at its 15 ps margin on global-route estimates, which the
  extracted parasitics used up. An ECO stage on the routed database is needed; none is written yet.
- The port registers that miss the skew limit are the chain heads behind ``scan_in``. In ``func`` the scan
  inputs still have timing arcs to the flops, so their first flops count as port registers, and the stitch
  picks the chain heads by location, with no regard to their clock arrival (0.58 ns against a mean of 0.39).
- The two slow clock pins are leaf buffers whose input nets also carry SRAM clock pins: ``cts_post.tcl``
  hangs each SRAM on an existing tree net and nothing rebuffers that net afterwards.
- The stitch connects ``scan_in`` and ``scan_out`` straight to flop pins, after the flow has buffered the
  ports.
- The 96 crossings and 42 constant outputs needed only entries in ``signoff/ccl.toml`` (commit 8e9498e);
  with them ``signoff run --only crossings,structure`` passes on R1.

The project's own checks on R1: ``make floorplan-final`` passes (utilization 50.6%, aspect 2.00:1, SLVT 11.2%
of 113,770 cells, every pin and macro as planned, signals on M7 and below) with the scan chains and the
unscanned reset synchronizers open; ``make scan-shift`` passes on all 16 chains of the routed netlist in 244 s;
``make sram-slack`` on the slow-corner SPEF fails, 13 of 28 SRAM path groups under 30 ps, worst +3.5 ps on the
table read-modify-write. The four-state run of the R1 netlist was not repeated here (it passed on a synthesis of
b748919 in CI).

Label table change
------------------

On the placement of b748919 every one of the eight label table banks missed the 30 ps SRAM margin
(``make sram-slack`` on placement estimates, worst -10.2 ps from bank 0 read data to bank 3 write data).
About 185 ps of that path went into the one-hot OR of the eight banks' read data and 94 ps into buffering
the new entry back to all banks. Commit 2da2574 computes each write entry inside its own bank; the change is
cycle-identical (the bench figures are unchanged, and a side-by-side run of the two label tables over
400,255 random cycles matched every output and macro row).

=========================================== ============== ==============
Placement, slow corner (estimates)          b748919 (P3)   2da2574 (F1)
=========================================== ============== ==============
Table read data to write data               -10.2 ps       +110.0 ps
Worst SRAM path (``make sram-slack``)       -10.2 ps       +41.4 ps
Synthesized cells                           97,053         100,841
=========================================== ============== ==============

Run F1
------

F1 is ``make grt`` of commit 2da2574 in a clean checkout. Global routing has no overflow, and its repair
ended at +1.3 ps setup (against the flow's SDC, with the extra 30 ps at the SRAM inputs) and +15.0 ps hold
after 507 hold buffers; antenna repair found no violation::

    [INFO GRT-0096] Final congestion report:
    M2              600905        254732           42.39%             0 /  0 /  0
    M3              983261        404203           41.11%             0 /  0 /  0
    M4             1242364        278003           22.38%             0 /  0 /  0
    M5             1360521        208486           15.32%             0 /  0 /  0
    M6             1019242        127526           12.51%             0 /  0 /  0
    M7             1024515         13901            1.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 932867 um
    [INFO ANT-0002] Found 0 net violations.

``make report-timing`` and ``make sram-slack`` on its stages, with placement estimates of the parasitics:

============ ========== ========== =========== ========== =============================================
Stage        func setup func hold  shift hold  SRAM worst Limiting SRAM path
============ ========== ========== =========== ========== =============================================
Placement    +41.4 ps   -8.4 ps    -1.7 ps     +41.4 ps   table bank 6 read
Clock tree   +3.6 ps    +3.7 ps    +3.7 ps     +5.9 ps    line memory 5 read to admission
Global route +5.9 ps    +4.1 ps    +4.1 ps     +5.9 ps    line memory 5 read to admission
============ ========== ========== =========== ========== =============================================

After the tree, four SRAM read paths fall below 30 ps: line memory macros 4 and 5 into the admission
unit's merge bound (+17.8 and +5.9 ps) and table banks 0 and 7 into the union engine (+20.9 and +29.2 ps).
The write paths keep their margin, because the flow's SDC asks 30 ps more of them; the read paths end at
flops and get no such margin, and the macros' clock pins hang on the leaves of the register tree, so a
read starts as late as the flops that capture it. The chains are 14 of 926 flops, one of 925 and one of
187 on ``ring_clk`` (14,076 scan flops). Detailed routing of F1 was not started in this pass, because the
machine's memory (47 GB) holds one detailed route at a time and R1's was running.
