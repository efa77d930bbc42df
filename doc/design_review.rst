Design review
=============

The architecture of Mafikeng-CCL was reviewed before its RTL was written, by engineers who had no part in
it and worked only from the statement of work and the architecture description. They worked concrete cases
through it and reported only faults that they could show with a failing case. The findings R1 to R9 came
from the first review and S1 to S5 from a second review of the same description. Each fix is part of the specification
(``doc/specification.rst``) and the interface description (``doc/interface.rst``).

The covering runs are runs of the self-checking testbench (``+test=NAME``) on the cases under
``tests/cases``, ``make model`` for the Murphi models, ``make model-test`` for the reference model, and the
floorplan and sign-off checks of the physical flow. Each run reports its own pass or fail, and results are
not repeated here.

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
     - ``+test=directed`` (case ``r1_solid_half``), ``+test=workload`` (case ``workload_road``,
       ``FIGURE words_per_cycle`` of 0.9 or better), ``make model`` (credits add up to the depth, no
       deadlock on solid words)
   * - R2
     - A U whose arms take labels 0 and 1, with 1 linked under 0 by its bar. The walk reads label 1 in cycle
       t and label 0 in cycle t + 1, but the fold from 1 into 0 is known only in cycle t + 2. Label 0 leaves
       with 44 of its 54 pixels, and the late fold lands in the next plane's label 0.
     - High
     - The walk keeps its last reads in a window of accumulators and adds folds into the window. An entry
       leaves only after every label above it has been read and its fold placed.
     - ``+test=directed`` (case ``shape_u``, the U and then a one-pixel plane, 54 then 1 pixels),
       ``make model`` (pipeline model with one walk read per cycle)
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
     - ``+test=bist`` (TUSER beats 0 to 20 cycles after the request and in the first cycle after done, 14
       pass bits, the next plane matches, ``FIGURE bist_cycles`` at most 4,000)
   * - R5
     - The height is changed from 1080 to 256 by two byte writes, and a plane start between them latches 312
       lines. After a core reset alone, a crossing based on a toggle leaves the core on the default geometry
       whenever the number of writes was even.
     - High
     - Shadow registers and a commit register. The geometry crosses as one word by request and
       acknowledge, and the core requests it again after its own reset, before ready rises.
     - ``+test=geometry`` (plane start between the two height writes), ``+test=core_reset`` (core reset
       after one and after two writes, TUSER beat in the first ready cycle)
   * - R6
     - With a 30 x 1080 geometry the source abandons plane N at line 500 and sends plane N + 1 with TUSER.
       Counting lines alone absorbs 580 lines of plane N + 1 into plane N, and every later plane is shifted.
     - High
     - TUSER always starts a plane and closes a short one as background with a flag. TLAST always ends a
       line, with padding or dropping and a flag. Beats are dropped until TUSER only after a reset or a
       completed plane.
     - ``+test=errors`` (cases ``r6_early_tlast``, ``r6_late_tlast``, ``r6_missing_tuser``,
       ``r6_extra_tuser`` and ``r6_back_to_back``, each followed by a good plane), ``+test=core_reset``
       (core reset in mid-plane)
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
     - Utilization is counted on the routed design, and the first core is sized for 1.3 times the
       synthesized cell area (about 285 x 142 um). The outline is set from the first full pass at RTL
       freeze. Macro clock pins are tapped ahead of their driving flops, and about two hold buffers per
       input are budgeted.
     - Floorplan check on the placed design, placement figures of the routed sign-off run, hold buffer count
       of the fast-corner repair
   * - S1
     - The previous line is solid across words w - 1, w and w + 1 with labels 7, 5 and 3, and the current
       line carries label 4 into word w. The word sends (7, 3), (5, 3) and (4, 3), but a bound counted from
       foreground bits alone reserves two credits. The third pair overwrites a queued pair, and an object
       whose only join was lost gets two descriptors.
     - High
     - The merge bound adds one for each word edge of the window with foreground on both sides. A solid
       word reserves four merge credits, and the FIFO depth covers it.
     - ``+test=directed`` (case ``r1_word_edge``, labels 7, 5 and 3 above one word with carry 4), credit
       and lane assertions in the front end during every run
   * - S2
     - A ring reset alone returns the ring registers to the defaults while the core keeps 1920 x 1080. A
       ring reset during a transfer can change the held word while the core samples it, giving a width or
       height that nobody wrote.
     - High
     - The held data flops have no reset and change only while request and synchronized acknowledge are
       both low, so a transfer in progress completes. After every ring reset the node sends the default
       geometry as a new transfer.
     - ``+test=ring_reset`` (reset in mid-traffic and mid-transfer, ACTIVE_* read back the defaults, the
       plane in progress keeps its geometry, the next plane uses the defaults)
   * - S3
     - The ring input had no ready. The node stays in reset for about two ``ring_clk`` cycles after the pin
       rises, so the first bytes of a write started in the first cycle after reset are lost, and a later
       byte is taken as a header.
     - High
     - Registered ready on both ring links, low while the node is in reset. A byte moves only when valid
       and ready are both high.
     - ``+test=ring_reset`` (multi-byte write in the first cycle after reset), bench assertion that
       ``ring_in_ready`` is low while ``ring_rst_n`` is low
   * - S4
     - With a geometry of two beats by four lines, line 1 ends by TLAST on its first beat. One rule pads the
       line and continues, another drops beats until TUSER after any error. The descriptors differ, and in
       the second reading the last plane of a frame never gets its end-of-plane record.
     - Medium
     - A line-length error only sets its flag, and the plane continues. Dropping until TUSER follows only
       a reset or a completed plane.
     - ``+test=errors`` (cases ``r6_early_tlast`` and ``r6_late_tlast``, short and long lines followed
       by further lines of the same plane), ``make model-test`` (stream rules)
   * - S5
     - At one beat of width, the read of word 0 for line L + 1 is made in line L's last-word slot, before
       line L's word 0 is written. With line 0 empty and a pixel at column 10 on lines 1 and 2, line 2 sees
       background above and one object gives two descriptors.
     - High
     - The read of word 0 for the next line, and the start of that line, wait until the current line's word
       0 has been written.
     - ``+test=directed`` (cases ``narrow_w1``, ``narrow_w2`` and ``narrow_w3``, a pixel at column 10 on
       lines 1 and 2 under an empty line 0, one descriptor)

The first review also recomputed the port budgets (358, 638 and 2,466 ps inside the block), the table
read-modify-write (about 798 ps from read data to write setup on one clock pin), the carry loop (about
350 ps), the 76 of 128 entry bits, the 2,560 cycles of March C-, the pins on each edge and the 60 mW of
macro power, and found them within budget. No static IR-drop failure could be shown from the
architecture's figures.
