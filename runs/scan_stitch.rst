Scan stitching on a copy of the placed database
===============================================

``make scan-stitch`` runs ``flow/lib/scan_stitch.tcl`` on a copy of ``build/ccl/3_place.odb`` (run P2, RTL of
commit 13f2ca0). Each clock's scan flops are split from west to east into stripes of equal count, one per
chain, 15 on ``clk`` and one on ``ring_clk``, and each stripe is walked as a serpentine that starts and ends
at the north edge. A synchronizer's first stage is stitched right ahead of its second stage, and no chain
starts or ends on a flop behind a collar clock gate. The four reset synchronizer flops with an asynchronous
set have no scan twin and stay out of the chains::

    scan_stitch: chain  0 on clk       896 flops, true out, 1534 um between flops
    ...
    scan_stitch: chain 14 on clk       895 flops, inverted out, 1500 um between flops
    scan_stitch: chain 15 on ring_clk  187 flops, inverted out, 380 um between flops

The specification's 16 chains of at most 700 flops hold 11,200 flops, and the design has 13,624, so the
target is missed by the design as it stands: the longest chain is 896.

On that stitched copy ``make scan-shift`` passed::

    scan_shift: chain 12 length  895 inverted out, 0 of 66 bits wrong
    scan_shift: chain 15 length  187 inverted out, 0 of 774 bits wrong
    scan_shift: 13624 flops in 16 chains, 960 shift cycles
    SCAN_SHIFT PASS: every chain shifts with its listed length and inversion (322 s)

``make scan-shift`` writes the stitched netlist, builds cell models from the kit's Liberty at run time, and
shifts a different pseudo-random pattern through every chain in Icarus with ``scan_en`` and ``test_mode``
at 1, checking each ``scan_out`` against the length and inversion in the chain list. In a scratch copy with
one scan input opened (chain 5, position 400) it reported ``65 of 65 bits wrong`` on that chain and
``SCAN_SHIFT FAIL: 1 chains``; with ``scan_out[3]`` and ``scan_out[4]`` swapped both chains failed.

Not done yet: the flow does not run the stitch as its hook after global placement, so the routed layout will
have no chains until it does; the scan pins are placed before the stitch; ``scan_in[15]`` and
``scan_out[15]`` are timed against ``clk`` in the SDC although their chain is on ``ring_clk``.

Since commit 8789739 the flow itself stitches the chains after global placement, and the copy-based targets
``make scan-stitch`` are gone; ``make scan-shift`` runs on the flow's final database and its chain list.
On the routed database of run R1 it passed on all 16 chains (``first_full_run.rst``).
