RTL freeze
==========

The RTL is frozen at commit 2da2574 ("Fold each label table entry inside its own bank"). From that commit on,
a change to ``rtl/`` needs a reason from a report, a review or a failing test, and its commit message gives
it. Changes after the freeze:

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
