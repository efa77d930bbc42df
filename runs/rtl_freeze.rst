RTL freeze
==========

The RTL was first frozen at commit 2da2574 ("Fold each label table entry inside its own bank") and is frozen
again at 1191fac after the front-end rework (see the last section). From a freeze on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, and its commit message gives it. Changes after the
first freeze:

========= ============================================ ==========================================================
Commit    Change                                       Reason
========= ============================================ ==========================================================
6d4fe38   Reset of the object count in resolve         The four-state reset run of the netlist synthesized from
                                                       2da2574 failed (``objects`` unknown in the end-of-plane
                                                       record), see ``first_full_run.rst``
========= ============================================ ==========================================================

Area at the freeze
------------------

Run F1 built commit 2da2574 from a clean checkout through global routing (``make grt``). The floorplan check
on its global-routed database reads::

    pass  utilization 51.5% (cells 14400 um2, macros 12640 um2, core 52488 um2), target 54%
    pass  aspect ratio 2.00:1 (core), target 2:1 within 10%
    pass  SLVT 13.5% of 117041 cells, at most 35%

Detailed routing adds filler cells only, so the standard-cell area of 14,400 um2 (117,041 cells, clock tree,
hold and repair buffers included) and the macro area of 12,640 um2 stand for the routed block. At 54%
utilization the core needs 50,074 um2, which at 2:1 is 316.5 x 158.2 um. The core of the plan is 324 x 162 um
(52,488 um2), 4.8% more, and the die is 2.16 um larger on each side. The cell area
at synthesis was 12,159 um2 (100,841 cells) and 13,185 um2 after the scan swap, so the back end added 9% in
clock, hold and repair buffers.

These figures rest on the typical-only SRAM views and on placement estimates of the parasitics; the full run
of the frozen RTL through detailed routing and sign-off is still to be made.

Re-freeze after the front-end rework
------------------------------------

The front end was reworked after the freeze to bring the flops within the scan chains
(``rtl_rework.rst``), and the RTL is frozen again at commit 1191fac ("Split stage 2's work with stage 3 and
keep the popcount off the free count"). Later changes to ``rtl/`` need a reason from a report, a review or a
failing test, as before.

========= ============================================ ==========================================================
Commit    Change                                       Reason
========= ============================================ ==========================================================
e1f1f3b   Merge pairs from the previous line at stage  14,076 scan flops could not fit 16 chains of at most 700
          2, fold lanes with positions                 (run F1); 10,518 after it
1191fac   Stage 2 split with stage 3, the column 32    Placement of e1f1f3b (run R2) left stage 2 at -93.6 ps at
          boundary out of the log shifter, the         the slow corner
          boundary count off the free count
e376270   Reset of resolve's in-flight count           The four-state run of the netlist of 1191fac failed on
                                                       the count's unknown top bit at the walk's start
========= ============================================ ==========================================================

Run R3 built 1191fac through global routing. The floorplan check on its global-routed database reads::

    pass  utilization 52.9% (cells 12576 um2, macros 12640 um2, core 47703 um2), target 54%
    pass  aspect ratio 2.00:1 (core), target 2:1 within 10%
    pass  SLVT 12.2% of 105443 cells, at most 35%
    pass  scan: 16 chains, the longest 690 flops; target 16 chains of at most 700

The standard-cell area of 12,576 um2 (105,443 cells, clock tree, hold and repair buffers included) and the
macro area of 12,640 um2 need a core of 46,696 um2 at 54%, which at 2:1 is 305.6 x 152.8 um. The outline of
the plan, derived from the synthesized area before the split, is 308.88 x 154.44 um (47,703 um2), 2.2%
more, and the die is 313.20 x 158.76 um (49,724 um2). The cell area at synthesis was 10,972 um2 (94,051
cells), so the back end added 14.6%. These figures rest on the typical-only SRAM views and on estimates of
the parasitics; the routed figure comes from R3's detailed routing.
