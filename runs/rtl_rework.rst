Front-end rework
================

The frozen RTL of commit 2da2574 synthesized to 14,076 scan flops, 13,889 of them on ``clk``. The
specification's 16 chains of at most 700 flops hold 10,500 on ``clk`` with the ``ring_clk`` flops on a chain
of their own, so the front end was reworked with the function unchanged, aiming at 10,400 flops on ``clk``.

Where the flops were
--------------------

A Yosys run to coarse cells (``read_slang``, ``synth -run begin:fine``, ``opt -full``) of the frozen RTL,
with the flops summed by register name, gave 14,016 flops. The largest groups were all copies of the
previous line's labels that travelled down the pipeline for the merge pairs:

============================================ ==========
Register                                     Flops
============================================ ==========
PE row stages 1 to 4 (word, 34 merge slots)  1,848
Merge slots at stage 5 (``row_slot_from``)   374
Broadcast pair sources (``cast_pair_from``)  385
Compactor stage 7 pairs (from, to, shift)    895
Compactor merge lanes (20 x 22 bits)         440
Touching minimum at stage 1 (``touch_1``)    384
Fold lanes with full columns and counts      609
============================================ ==========

The slot of a position named the previous-line label that a run touches, and its partner, the run's final
label, was known only at the carry stage. Both had to reach stage 8.

The change
----------

A run that touches ``k`` previous-line segments can be joined to all of them by ``k - 1`` pairs between
neighbouring segments, and those pairs depend on the previous line and the current pixels alone. The front
end now forms them in the cycle after admission from the window it already holds, and sends them from stage
2. Only the carry pair (carry, first run's in-word minimum) waits for the carry stage. The labeling rules,
the objects and the descriptors are the same, because both sets of pairs join exactly the touching set of
each run.

- Admission finds the boundaries between neighbouring segments that a run joins, from its registers alone.
  Stage 1 holds the word's window (34 labels and foreground bits) instead of 34 pre-selected slots.
- Stage 2 copies each segment's label across the background that a run bridges, adds the boundary at
  column 32, and packs up to 17 pairs into lanes. The PE's three-way minimum moved from the admission
  cycle to stage 2, so ``touch_1`` is gone and the line memory read now ends in flops.
- The broadcast stage forms the carry pair. The event compactor handles folds only, and a fold lane carries
  the first and last position; the back end forms the count and the columns at the fold FIFO input.
- Pairs of two equal labels at a word edge are dropped before the lanes. Inside a word they are dropped at
  the merge FIFO head, which returns their credit.
- Unused merge credits return at stage 2, and the carry pair's reserved credit at the carry stage. Each
  word reserves the smaller of its entry bound and the count of joined boundaries, plus one for column 32
  and one for the carry, and a word that waits is judged by that count from its second cycle on.

The Murphi message and pipeline models were changed first (early pushes of any word in flight, the carry
push at broadcast, pairs in either order or equal, the drop at the head).

Results
-------

====================================================== ================ ================
Figure                                                 Frozen (2da2574) Reworked
====================================================== ================ ================
Flops, coarse Yosys count (both clocks)                14,016           10,265
Flops after the flow's synthesis (both clocks)         14,080           10,518
Cells after the flow's synthesis                       100,841          93,382
Cell area after the flow's synthesis                   12,159 um2       10,906 um2
``words_per_cycle`` (``+test=workload``)               0.9229           0.9205
``bist_cycles``                                        2,883            2,884
====================================================== ================ ================

The bench passes on the reworked RTL, with the runs and cases added since the freeze (resets in
mid-traffic and the first transfer after each reset, the review cases of the rework).

Throughput
----------

A profiling build of the bench (counters in the admission unit, not committed) split the cycles in which
a held word waits, over the four workload planes:

============================================= ========== ========== ============================
Build                                         Merge      Fold       Merge pairs pushed (dropped)
============================================= ========== ========== ============================
Frozen RTL                                    3,304      10,555     not counted
Rework, entry bound reserved                  4,115      10,836     3,827 (1,864 equal)
Rework, smaller bound reserved                4,035      10,869     3,827 (1,864 equal)
Rework, waiting word judged by the smaller    3,966      10,853     3,827 (1,864 equal)
============================================= ========== ========== ============================

The two changes to the reservation gained little, because a word waits on merge credits where the queue
is full behind the union engine, not where credits are only reserved: at the waiting cycles the joined
bound was 7 to 12 for most words, as large as the entry bound. Half of the pushed pairs are pairs of
equal labels inside a word, which occupy queue entries until they reach the head. Fold credits, which the
fold FIFO drains at one fold a cycle, cost most. The figure stays at 0.9205, above the acceptance bar of
0.9 and below the 0.931 of 64 planes in 5 ms.
