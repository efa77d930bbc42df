Design review
=============

The architecture of Mafikeng-CCL was reviewed before its RTL was written, from the statement of work and
the architecture description alone. Concrete cases were worked through it, and only faults that a failing
case could show were reported. The findings R1 to R9 came
from the first review and S1 to S5 from a second review of the same description. The rows M1 to M5 are
counterexamples that the Murphi models gave for other choices while the label table protocol was settled.
Each fix is part of the specification (``doc/specification.rst``) and the interface description
(``doc/interface.rst``).

The covering runs are the tests of the self-checking testbench (``+test=directed``, ``workload``,
``bist``, ``core_reset``, ``core_reset_edge``, ``ring_reset``, ``geometry``, ``errors``, ``overflow``,
``fences``, ``backpressure``, ``registers``, ``commit_overlap``, and ``backpressure`` with ``+seed=2``), run
in the twelve runs of ``design.json``, on the cases under ``tests/cases``,
``make model`` for the Murphi models, ``make model-test`` for the reference model, the floorplan check
``scripts/check_floorplan.tcl`` and the sign-off checks of the physical flow. Each run reports its own pass
or fail.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An all-foreground word under a line that could hold 17 runs reserved 17 merge credits from its own
       pixels. Credits were held for about six stages and unused ones never came back, so a road plane with
       a solid lower half ran at about 0.55 words per cycle, and a FIFO of fewer than 34 entries deadlocked
       on two solid words.
     - High
     - The line memory read runs one word ahead, independent of admission. The bound comes from the
       previous line's stored foreground runs in the window, and unused credits return right after the
       broadcast stage.
     - ``+test=directed`` (cases ``r1_solid_half`` and ``r1_word_edge``), ``+test=workload`` (case
       ``workload_road``, ``FIGURE words_per_cycle`` of 0.9 or better), ``+test=backpressure``,
       ``make model`` (credits add up to the depth, no deadlock on solid words)
   * - R2
     - A U whose arms take labels 0 and 1, with 1 linked under 0 by its bar. The walk reads label 1 in cycle
       t and label 0 in cycle t + 1, but the fold from 1 into 0 is known only in cycle t + 2. Label 0 leaves
       with 44 of its 54 pixels, and the late fold lands in the next plane's label 0.
     - High
     - The walk keeps its last reads in a window of accumulators and adds folds into the window. An entry
       leaves only after every label above it has been read and its fold placed.
     - ``+test=directed`` (case ``shape_u``, the U and then a one-pixel plane, 54 then 1 pixels),
       ``make model`` (pipeline model with one walk read per cycle. Without the window it finds a fold
       into an entry that the walk has already cleared.)
   * - R3
     - Object A ends at pixel (1919, 599) and object B starts at (0, 600). The carry from line 599's last
       word and the column -1 value held from line 598 join them into one descriptor.
     - High
     - The first word of every line starts with no carry and with background at column -1. The last word
       sees background at column 64W.
     - ``+test=directed`` (cases ``r3_line_edge`` and ``r3_line_edge_wide``, right-edge object on line
       y, left-edge object on lines y + 1 and y + 2, two descriptors)
   * - R4
     - The ring sees the core idle through a status word 9 to 13 core cycles old. A TUSER beat offered five
       cycles after BIST starts is admitted, its writes land between March elements, healthy macros fail and
       the plane's descriptors are wrong. Done could also rise before the table was initialised again.
     - High
     - The core grants BIST only between planes, holds ``s_mask_tready`` low from the grant until the table
       is initialised again, and raises done only then.
     - ``+test=bist`` (TUSER beats 0, 1, 3, 8, 14 and 20 cycles after the request and in the first cycle
       after done, a request while an end-of-plane record waits at a stalled port, 14 pass bits, the next
       plane matches, done between 2,816 and 4,000 cycles, BIST_CONTROL bits 2 and 3 read 0 on every poll
       before done, ``FIGURE bist_cycles``)
   * - R5
     - The height is changed from 1080 to 256 by two byte writes, and a plane start between them latches 312
       lines. After a core reset alone, a crossing based on a toggle leaves the core on the default geometry
       whenever the number of writes was even.
     - High
     - Shadow registers and a commit register. The geometry crosses as one word by request and
       acknowledge, and the core requests it again after its own reset, before ready rises.
     - ``+test=geometry`` (plane starts between the two height writes use the committed geometry, a commit
       during a long plane applies from the next plane, commits of width 0 and 31 and of height 0 and
       1081 are rejected), ``+test=core_reset`` (core reset after one and after two writes, TUSER beat in
       the first ready cycle)
   * - R6
     - With a 30 x 1080 geometry the source abandons plane N at line 500 and sends plane N + 1 with TUSER.
       Counting lines alone absorbs 580 lines of plane N + 1 into plane N, and every later plane is shifted.
     - High
     - TUSER always starts a plane and closes a short one as background with a flag. TLAST always ends a
       line, with padding or dropping and a flag. Beats are dropped until TUSER only after a reset or a
       completed plane.
     - ``+test=errors`` (cases ``r6_early_tlast``, ``r6_late_tlast``, ``r6_missing_tuser``,
       ``r6_extra_tuser`` and ``r6_back_to_back``, each followed by a good plane, plane numbers past 255),
       ``+test=core_reset`` (core reset in mid-plane, beats without TUSER after the reset),
       ``+test=core_reset_edge`` (a TUSER beat offered in the cycle in which ``rst_n`` falls is held
       and starts plane 0 with all its records and no flag), ``+test=backpressure``
       (``r6_extra_tuser`` and ``r6_back_to_back`` under stalls)
   * - R7
     - A rail over 40 to 120 posts sends that many folds per line to one entry at two cycles each, 6,000 to
       36,000 cycles a plane (0.63 to 0.89 words per cycle).
     - Medium
     - The fold FIFO adds a fold into its tail entry when the labels match, and a combining register in
       front of each bank applies further folds to the entry in flight.
     - ``+test=fences`` (case ``r7_rail_posts``, 120 folds a line to one label), ``+test=workload``
       (``FIGURE words_per_cycle``)
   * - R8
     - 960 one-pixel posts joined by a bar are all linked directly under label 0. At resolve each of them
       folds into bank 0 at two cycles, 2,158 cycles for the plane and 4,606 at 2,048 labels.
     - Medium
     - The union engine moves the old root's statistics into the new root at each link, and the walk's
       window absorbs folds into nearby parents, so the walk stays near one label per cycle.
     - ``+test=fences`` (cases ``r8_fence_960`` and ``r8_fence_2048``, resolve cycles printed, records
       match the model)
   * - R9
     - A core sized so that synthesized cells and macros make 54% reaches 56% at placement after scan and
       taps, and 58 to 61% after routing. About 1,950 macro inputs need 50 ps of hold at every corner, some
       4,000 to 10,000 buffers that no budget held.
     - Medium
     - Utilization is counted on the routed design, and the core is sized for 1.3 times the cell area of
       the first synthesis plus the macros at 54% (324 x 162 um). Macro clock pins are tapped ahead of their
       driving flops, and about two hold buffers per input are budgeted.
     - ``scripts/check_floorplan.tcl`` on the placed design, placement figures of the routed sign-off run,
       hold buffer count of the fast-corner repair
   * - S1
     - The previous line is solid across words w - 1, w and w + 1 with labels 7, 5 and 3, and the current
       line carries label 4 into word w. The word sends (7, 3), (5, 3) and (4, 3), but a bound counted from
       foreground bits alone reserves two credits. The third pair overwrites a queued pair, and an object
       whose only join was lost gets two descriptors.
     - High
     - Fixed in the RTL. The merge bound counts a new segment at the word edge of the window, where a
       stored label can change, and drops its saving of one when pixel 31 is foreground, because the
       segment over column 32w + 32 is not counted. The word of the case reserves three credits for its
       three pairs.
     - ``+test=directed`` (case ``r1_word_edge``, labels 7, 5 and 3 above one word with carry 4), credit
       and lane assertions in the front end during every run
   * - S2
     - A ring reset alone returns the ring registers to the defaults while the core keeps 1920 x 1080. A
       ring reset during a transfer can change the held word while the core samples it, giving a width or
       height that nobody wrote.
     - High
     - Fixed in the RTL. The held data flops have no reset and change only while request and synchronized
       acknowledge are both low, so a transfer in progress completes. After every ring reset the node
       sends the default geometry as a new transfer.
     - ``+test=ring_reset`` (reset during a plane, in mid-frame and during a geometry transfer, after one
       and after two writes, and for one cycle. ACTIVE_* read back the defaults, the plane in progress
       keeps its geometry and the next plane runs at 30 x 1080.)
   * - S3
     - The ring input had no ready. The node stays in reset for about two ``ring_clk`` cycles after the pin
       rises, so the first bytes of a write started in the first cycle after reset are lost, and a later
       byte is taken as a header.
     - High
     - Fixed in the RTL. Registered ready on both ring links, low while the node is in reset. A byte moves
       only when valid and ready are both high.
     - ``+test=ring_reset`` (three-byte write in the first cycle after reset, none of it lost), and the
       bench monitor that ``ring_in_ready`` is low while ``ring_rst_n`` is low
   * - S4
     - With a geometry of two beats by four lines, line 1 ends by TLAST on its first beat. One rule pads the
       line and continues, another drops beats until TUSER after any error. The descriptors differ, and in
       the second reading the last plane of a frame never gets its end-of-plane record.
     - Medium
     - Fixed in the specification. A line-length error only sets its flag, and the plane continues. Dropping until TUSER follows only a reset or a completed plane.
     - ``+test=errors`` (cases ``r6_early_tlast`` and ``r6_late_tlast``, short and long lines followed
       by further lines of the same plane), ``make model-test`` (stream rules)
   * - S5
     - At one beat of width, the read of word 0 for line L + 1 is made in line L's last-word slot, before
       line L's word 0 is written. With line 0 empty and a pixel at column 10 on lines 1 and 2, line 2 sees
       background above and one object gives two descriptors.
     - High
     - Fixed in the RTL. A word and its read wait while a word with the index it reads is held in the
       admission register or stages 1 to 6, which holds the read of word 0 and the start of the next line
       until the current line's word 0 has been written.
     - ``+test=directed`` (cases ``narrow_w1``, ``narrow_w2`` and ``narrow_w3``, a pixel at column 10 on
       lines 1 and 2 under an empty line 0, one descriptor)
   * - M1
     - A window slot of the walk keeps only the parent's read data in the cycle in which a child's fold for
       that parent arrives. The child's pixels are lost, and pixels are not conserved.
     - High
     - The slot adds the fold and the read data in the same cycle.
     - ``make model`` (pipeline model), ``+test=directed`` (case ``resolve_window``, children whose boxes
       reach below their parent's pixels)
   * - M2
     - The fold FIFO combines a fold into its tail entry in the cycle in which that entry is popped, and
       the fold is lost.
     - High
     - The tail is combined only while the FIFO holds two entries or more.
     - ``make model`` (both models), ``+test=fences`` (case ``r7_rail_posts``, many folds to one label)
   * - M3
     - The write-stage bypass hands on the entry as it was read. With folds to one label in four
       consecutive cycles, a fold is lost.
     - High
     - The bypass hands on the entry as written, for every kind of request.
     - ``make model`` (pipeline model), ``+test=fences`` (case ``r7_rail_posts``)
   * - M4
     - The walk starts while the union engine still holds a pair. When the merge comes in the plane's last
       word, an object has a second root and gives two descriptors.
     - High
     - The walk starts only when both FIFOs are empty, the union engine is idle with its last move issued
       and the bank pipelines are empty.
     - ``make model`` (message model), ``+test=directed`` (case ``shape_u``, whose bar joins the arms on
       the last line)
   * - M5
     - A fold combined into the tail entry keeps its credit, and free, reserved, queued and returning
       credits no longer add up to the depth.
     - High
     - A combined fold returns its credit at once.
     - ``make model`` (message model), credit assertions in the front end during every run,
       ``+test=fences`` (case ``r7_rail_posts``)

The first review also recomputed the port budgets (358, 638 and 2,466 ps inside the block), the table
read-modify-write (about 798 ps from read data to write setup on one clock pin), the carry loop (about
350 ps), the 76 of 128 entry bits, the 2,560 cycles of March C-, the pins on each edge and the 60 mW of
macro power, and found them within budget. No static IR-drop failure could be shown from the
architecture's figures.

Review of the front-end rework
------------------------------

After the RTL freeze the front end was reworked to bring the flops within the scan chains (merge pairs of
neighbouring previous-line segments from stage 2 and a carry pair from the carry stage, fold lanes with
positions). A third review read only the statement of work and the changed specification, worked concrete
cases by hand and checked the merge bound and the joins against rules 3 and 4 on 300,000 random windows with
a throwaway script. It found no serious fault in the merge scheme. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - If a fold entry kept only the first and last position, two runs of one label combined in one push
       (pixels 0 to 2 and 6 to 9 under label 0) would count 10 pixels for 7, and a run continued into the
       next word could not be combined into the tail entry.
     - Serious if built so; a gap in the text
     - Each lane becomes a count and a box of columns and lines at the fold FIFO input, ahead of any
       combining, and a record takes one entry for each fold it carries. The RTL did this already.
     - ``+test=fences`` (case ``comb_under_bar``: teeth of 2 to 8 runs of one label under a bar, after words
       of alternating pixels), credit assertions in the front end
   * - T2
     - The Admission row forced only line 0 and column -1 of the first word to background. Column 32 of a
       line's last word reads the line's own word 0, so lines at columns 0 and 64W - 1 would join through a
       boundary pair at column 32.
     - Serious if built so; a gap in the text
     - The row now names column 32 of the last word, which the RTL already forces to background.
     - ``+test=directed`` (cases ``edge_columns_w1``, ``w2``, ``w3``, ``w5`` and ``w30``)
   * - T3
     - The protocol models still pushed a word's pairs at once and returned its unused credits at one point.
     - Minor
     - Both models changed first: early pushes, the carry push at broadcast, pairs in either order or equal,
       the drop of an equal pair at the merge FIFO head.
     - ``make model``
   * - T4
     - The size section still gave 20 merge lanes, and the units table placed merge pairs in the event
       compactor.
     - Minor
     - Text corrected: 17 segment lanes and one carry lane.
     - None (text)
   * - T5
     - The carry stage's compare was given as 11 bits, which would let "no touching label" pass as label 0.
     - Minor
     - The compare is 12 bits and none is all ones, as in the RTL.
     - ``+test=directed`` (case ``carry_fresh_run``, a run across a word edge with nothing above it, label
       2047 in the third plane)

The review also noted that equal pairs inside a word are common where a one-pixel hole closes
(``closed_u_in_word`` and ``closed_u_word_edge`` cover them) and that the entry bound is loose for a
background word under alternating pixels, which led to the smaller reservation described under Flow
control.

Figures from the runs
---------------------

The twelve bench runs pass on the reworked front end and printed the figures below (``runs/bench.rst``
gives the figures of earlier commits). Resolve cycles are counted from the plane's last beat to its
end-of-plane record, so they include the union engine's backlog at the end of the plane. The pairs of
neighbouring segments reach a fence's root through more links than the earlier pairs, each post to the
run's label, so the union engine ends the fence planes later.

=========================================== =============== ==========================================
Figure                                      Value           Run
=========================================== =============== ==========================================
``words_per_cycle``                         0.9205          ``+test=workload``
``bist_cycles``                             2,884           ``+test=bist``
Resolve cycles, 960 labels under one root   2,197           ``+test=fences`` (``r8_fence_960``)
Resolve cycles, 2,048 labels under one root 2,218           ``+test=fences`` (``r8_fence_2048``)
Resolve cycles of the workload planes       1,584 to 2,068  ``+test=workload``
=========================================== =============== ==========================================

The ``words_per_cycle`` figure meets the acceptance bar of 0.9 but not the 0.931 that a frame of 64 planes
in 5 ms needs (see the throughput section of the specification).

The bench does not check the scan outputs, the BIST failure paths (a macro fault cannot be provoked from
the ports), the saturation of OVERFLOW_PLANES or unknown values, because it runs on two-state Verilator,
and no gate-level run has been made.
