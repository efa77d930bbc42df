Trial netlist through placement and clock tree
==============================================

The full design was synthesized at the slow corner with LVT, RVT and SLVT cells, every flop swapped for
its scan twin by ``flow/lib/scan_swap.tcl``, and placed on the floorplan of ``flow/ccl/plan.mk`` at the
specification's clock of 1,122 ps, with 34 ps of setup uncertainty, 5% derates and 10% on the SRAMs.

Synthesis
---------

The first synthesis (run P1, on the RTL as it stood before the first commit) reported::

    99021 2.44E+04 cells
    cells 99007 (taps, fill and decap aside: 0)
    cell area 12047.1 um2
    macros 14, area 12640.3 um2

This is twice the 50,000 cells that the plan estimated. The function was kept and the planned size
corrected in the specification. Trial synthesis of each unit put most of the difference in the event
compactor (14,951 cells), the fold queue (16,376) and the merge queue (7,963), whose 32-entry depth and 16
and 20 write lanes follow from the credit bounds. The core was enlarged from 285 x 142 um to 324 x 162 um
for this area at 54%.

Run P2 (RTL of commit 13f2ca0) gave 97,290 cells, 11,724 um2 before and 12,717 um2 after the scan swap,
13,624 scan flops, and 16.1% LVT, 62.2% RVT and 21.8% SLVT cells.

Placement
---------

P1 placed with two classes of failure::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_status_link.ring_status[25]$_SDFFE_PP0P_
                                   -452.53   slack (VIOLATED)

    Startpoint: u_back.label_table.g_bank[1].bank.ram.u_macro
    Endpoint: u_back.label_table.g_bank[0].bank.ram.u_macro
         ... 8 x MAJx2_ASAP7_75t_SL ...
                                   -276.69   slack (VIOLATED)

The first was a constraint fault. The flow's SDC leaves ``scan_en`` free so that repair sees the shift
paths, and it timed the static enable into ``ring_clk`` flops against the core clock. The flow SDC now
times only the hold of ``test_mode`` and ``scan_en``, and leaves their setup to the ``shift`` mode.
The second was the label table's read-modify-write: the fold's 21-bit count add had been mapped as a
ripple chain of majority cells after 300 ps of bypass selection. The count adder and the box compares were
rewritten as parallel-prefix logic (``rtl/ccl_stats_merge.sv``).

P2 then placed at::

    ccl_func setup (slow corner): WNS -1.7 ps, TNS -1.7 ps
          -1.7 ps  19 stages  u_back.label_table.g_bank[0].bank.ram.u_macro/rd_out[17]
                              -> u_back.label_table.g_bank[0].bank.ram.u_macro/wd_in[30]
    ccl_func hold (fast corner): WNS -16.1 ps, TNS -777.1 ps
         -16.1 ps   2 stages  u_back.label_table.g_bank[3].bank.ram.collar[9]$_DFF_P_/QN
                              -> u_back.label_table.g_bank[3].bank.ram.u_macro/addr_in[6]

Hold before the clock tree is not meaningful, since the macro clock pins are hung on the register tree only
by the clock tree stage.

Clock tree
----------

Run C1 continued P2 through the clock tree, with the SRAM clock pins taken off before the tree and hung one
level above the nearest leaf buffer after it, the SDC sourced again and timing repaired::

    ccl_func setup (slow corner): WNS 3.8 ps, TNS 0.0 ps
           3.8 ps  19 stages  u_back.label_table.g_bank[7].bank.ram.u_macro/rd_out[13]
                              -> u_back.label_table.g_bank[0].bank.ram.u_macro/wd_in[30]
    ccl_func hold (fast corner): WNS 10.6 ps, TNS 0.0 ps
    ccl_shift setup (slow corner): WNS 6771.6 ps, TNS 0.0 ps
    ccl_shift hold (fast corner): WNS 10.6 ps, TNS 0.0 ps

The tree and hold repair took the design to 101,315 cells, 4,883 of them hold buffers, with 15.8% SLVT
cells and 49.8% utilization (cells, taps and macros over the core).

===================== ========= ========= =========
Figure                P1        P2        C1
===================== ========= ========= =========
Setup WNS, func       -452.5 ps -1.7 ps   +3.8 ps
Hold WNS, func        not read  -16.1 ps  +10.6 ps
Cells after the stage not read  94,057    101,315
Utilization           not read  48.3%     49.8%
===================== ========= ========= =========

Placement of the current RTL
----------------------------

Run P3 is the placement that CI made of commit b748919 (the three four-state fixes and ``test_mode`` on the
collar gates) in a clean checkout, read by ``make report-timing``::

    ccl_func setup (slow corner): WNS -10.2 ps, TNS -15.7 ps
         -10.2 ps  22 stages  u_back.label_table.g_bank[0].bank.ram.u_macro/rd_out[14]
                              -> u_back.label_table.g_bank[3].bank.ram.u_macro/wd_in[29]
    ccl_func hold (fast corner): WNS -11.2 ps, TNS -501.6 ps
    ccl_shift setup (slow corner): WNS 6952.8 ps, TNS 0.0 ps

The same read-modify-write path limits it, three stages longer than in P2; it has not been taken through the
clock tree.

Open after these runs
---------------------

- The table's read-modify-write keeps 3.8 ps of setup slack, short of the 30 ps that the specification asks
  of every functional SRAM path with the collars in place.
- Scan chains are not stitched. The 13,624 scan flops do not fit the specification's 16 chains of at most
  700 flops (11,200).
- Nothing here is routed. Slack rests on placement estimates and typical-only SRAM views.

Floorplan check
---------------

``make check-floorplan`` on the placed database passes. With the deliberately wrong settings of
``tests/cases/floorplan_swapped_edges.mk`` (mask and descriptor streams on swapped edges) it reports
``pins: 199 off their planned edge`` and exits 1. On an earlier placement it also caught the line memory
lying 28 nm outside the core, because ``place_macro`` had rounded to the track; ``flow/ccl/macros.tcl`` now
rounds down to the M4 track.
