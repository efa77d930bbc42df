Bench, coverage and mutants
===========================

The bench (``tb/ccl_tb.sv``, twelve runs) was run on the RTL by ``signoff run signoff/ccl.toml --only
lock,design,bench,coverage,mutants``. The figures below are from the RTL of commit 6f79e2b; commit 993213d
changed the collar enable and the PE key masking, and its bench run (``--only lock,design,bench``) gave the
same figures.

==================================== ============= ============= ============= ============= ===============
Figure                               13f2ca0       6f79e2b       990bcdc       this bench    bar
==================================== ============= ============= ============= ============= ===============
``bench_words_per_cycle``            0.9229        0.9229        0.9229        0.9229        at least 0.9
``bench_bist_cycles``                2,883         2,883         2,883         2,883         at most 4,000
lines covered                        not read      99.65%        99.65%        99.65%        90%
branches covered                     not read      99.13%        99.15%        99.15%        90%
mutants caught, general draw         25 of 30      27 of 30      28 of 30      28 of 30      26 of 30
mutants caught, control draw         16 of 20      17 of 20      17 of 20      19 of 20      14 of 20
==================================== ============= ============= ============= ============= ===============

The column "this bench" is the bench of the sections below on the RTL of cd4091e (``--only coverage,mutants``
and ``--only lock,design,bench``, both passed). The column 990bcdc is the CI run of that commit in a clean
checkout (``.ci/run`` with an empty ``HOME``), which holds the frozen RTL of 2da2574 and the reset of
resolve's object count.

The first mutant run failed the general draw::

    FAIL  mutants      1 of 2 items passed, 440 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 14 (all): rtl/ccl_stats_merge.sv:38: 'a[i] == b[i]' inverted, in the logic of
                  u_back.resolve.total_merge.sum
            note: survivor 25 (all): rtl/ccl_reset_sync.sv:11: u_ring_reset.second_stage is never reset

Two better tests followed. A monitor checks ``ring_in_ready`` and ``ring_out_valid`` low before the next
``ring_clk`` edge after ``ring_rst_n`` falls, which the interface requires of an asynchronous reset and which
the late ring reset broke. The generated case ``resolve_window`` joins labels whose boxes the resolve window
must merge across entries with equal upper bits, and ``random_dense`` adds three dense random planes. Both
survivors, and survivor 90 of the control draw, are now caught.

Five survivors remained after these tests. Each was applied by hand to a copy of the RTL and run through
all twelve runs. Two are now caught by better tests, and three change nothing that the ports can show.

=========================== ======= ============================================== ==========================
Mutant                      Draw    Effect                                         Verdict
=========================== ======= ============================================== ==========================
``rtl/ccl_bist.sv:168``     control ``hold`` stays high one cycle after BIST done, caught by ``+test=bist``
                                    so ``s_mask_tready`` rises one cycle late
``rtl/ccl_resolve.sv:248``  control the collect register is offered to the bank    caught by ``+test=fences``
                                    every cycle, so folds to one distant root are
                                    not added up and hold off the walk's reads of
                                    that bank
``rtl/ccl_bist.sv:196``     general March C- on the line memory writes and expects equivalent at the ports
                                    the inverted background and leaves all ones
``rtl/ccl_clock_gate.sv:8`` general a collar clock gate is always open             equivalent at the ports
``rtl/ccl_ingress.sv:215``  control ``start_pending`` is set in every waiting      equivalent at the ports
                                    cycle
``rtl/ccl_pe.sv:29``        general one bit of a PE's key compare stuck            not examined, the PE row
                                                                                   is being reworked
=========================== ======= ============================================== ==========================

The BIST run now measures how long ``s_mask_tready`` stays low around a BIST requested while the block is
idle, and expects exactly 2,836 cycles, the seven cycles of hold before the grant and the 2,829 from the grant
to done that the specification gives. The mutant gives 2,837. The fence run adds the generated case
``resolve_far_folds``, 479 teeth joined at line 3 by one-pixel bridges that touch them diagonally, which then
grow on alone for the remaining 20 lines. Every tooth is linked under tooth 0 before most of its pixels are
folded in, so resolve sends 474 folds to label 0 from more than four labels away. The run requires one cycle
per label plus 192 (a full fold FIFO and eight words of folds in flight at the last beat, and the start and
end of the walk). The design takes 595 cycles against a limit of 671, the mutant 889.

The sign-off mutant run on this bench caught both in its own draw (91 by ``test=bist``, 103 by
``test=fences``), left 12 and 110 as survivors, and set aside this draw's collar gate mutant, which holds the
test enable at 1. The three others are left with their reasons. No proof closed for them: a Yosys induction of
the ingress against its mutant ran ten minutes without closing, because plain induction does not know that the
two copies differ only while the ingress waits.

- ``rtl/ccl_bist.sv:196``: write data and expected data are inverted together, so every collar still
  passes. The only lasting change is the content of the line memory after BIST, and no plane reads it,
  because line 0 of every plane takes the previous line as background (foreground bits are masked at
  admission, and a background key is forced to none), and every later line reads only words that the
  line before it wrote.
- ``rtl/ccl_clock_gate.sv:8``: the collar registers take their operation on every cycle instead of only
  while BIST runs. The macro multiplexers are selected by the enable flop on the free clock, which the
  mutant does not touch, and outside BIST the collar loads an idle operation, so the compare flag is
  0 and the sticky fail bit keeps its value until the clear of the next BIST. The pass bits are latched
  only at the end of a complete test. It is a power-saving enable whose extra loads nothing uses.
- ``rtl/ccl_ingress.sv:215``: ``start_pending`` is read only through the plane-close condition, which
  requires the active or skipping state. Every exit from the waiting state sets ``start_pending``
  in the design as well, so the two agree whenever it is read.

Checks added for the resets
---------------------------

``+test=core_reset`` now also resets the core while a plane streams and a burst of 24 ring frames is in
flight across both edges of ``rst_n``. Every frame must be answered with the register values kept. A
transfer is then required on every link in its first cycle after the release: the TUSER beat in the
first cycle that ``s_mask_tready`` is high, the first record on ``m_desc`` in its first valid cycle, and
a byte on ``ring_in`` and on ``ring_out`` in the first ``ring_clk`` cycle after ``rst_n`` rises.

``+test=ring_reset`` now ends with the generated case ``ring_reset_links``. An empty plane's end-of-plane
record waits at a stalled descriptor port while the ring is reset. In the first ``clk`` cycle after
``ring_rst_n`` rises, the record is accepted and the TUSER beat of the next plane moves, and on the ring a
header goes in in the first cycle that ``ring_in_ready`` is high and the first response byte leaves in
its first valid cycle. That plane is closed by TUSER at line 10, so it gives the same records under the
committed geometry and under the default one that the ring reset sends. ``ring_out_valid`` is also
checked low at every ``ring_clk`` edge while ``ring_rst_n`` is low. The check for the first-cycle
transfers was seen to fail when the bench left the descriptor port stalled past the release.

The simulated time of the twelve runs grew from 805 us to 842 us. Figures are unchanged
(``bench_words_per_cycle`` 0.9229, ``bench_bist_cycles`` 2,883).

Cases for merge pairs and fold lanes
------------------------------------

Nine generated cases exercise the parts of the front end that form merge pairs and fold entries. They were
run on the RTL of cd4091e with ``--only lock,design,bench`` (passed, figures unchanged).

======================== ========= ===============================================================
Case                     Run       Planes
======================== ========= ===============================================================
``edge_columns_w1`` to   directed  Lines on columns 0 and ``64W - 1`` of every line, at W of 1, 2, 3,
``edge_columns_w30``               5 and 30: both from line 0, the right one a line earlier, two
                                   pixels wide, and on alternate lines. Each line is its own object.
``closed_u_in_word``     directed  600 rings whose arms take the label of their top bar, closed by one
                                   pixel under a one-column hole, so the bridge touches two segments of
                                   one label inside one word.
``closed_u_word_edge``   directed  The same at every word edge, with the hole from column ``32w - 2``
                                   to ``32w + 1``.
``carry_fresh_run``      directed  Runs that cross a word edge with nothing above them after label 0
                                   is given, the last of them taking label 2047.
``comb_under_bar``       fences    Bars over two or three words with teeth of 2 to 8 runs of one label
                                   per word (1110 repeated in a middle word), between words of
                                   alternating pixels (stripes in two planes, a checkerboard in one).
======================== ========= ===============================================================

The bench cannot read the fold FIFO, so the comb relies on the front end's credit assertions and on the
run ending. In the two striped planes every stripe word reserves 16 fold credits and sends no merge pair.
The planes streamed in 2,872 and 2,512 cycles, more than the 2,304 and 1,536 folds of the stripe words
alone take at one fold per cycle, so admission waited on fold credits and the teeth words were pushed
behind queued stripe folds. The FIFO occupancy at each push of teeth was not observed. Three mutants were applied by hand to copies of the RTL. An 11-bit carry
compare in ``ccl_carry_stage`` is caught only by ``carry_fresh_run`` (label 2047 loses the part right of
the edge). Dropping the mask of column 32 in the last word, or of column -1 in word 0, in
``ccl_admission`` is caught by ``shape_edge_pixels`` and ``r1_word_edge`` first, and by
``edge_columns_w1`` when the directed run holds only the new cases. The simulated time of the twelve runs
grew from 842 us to 885 us.

Not checked: the bench cannot make a macro fail BIST, since it may not reach inside the design and no port
can corrupt a macro, so a pass bit of 0 and BIST_CONTROL bit 3 are never seen. The 14 pass bits are
read back as all ones after every BIST run.

Resolve cycles from ``+test=fences`` (last beat to end-of-plane record): 1,817 for 960 labels and 2,157 for
2,048 labels; the four workload planes took 2,068, 1,880, 2,065 and 1,584. The workload planes took 68,804 to
71,422 cycles for 64,800 words each. The loss is admission waiting for fold credits, since the fold queue
drains one fold per cycle; 0.9229 words per cycle meets the acceptance bar of 0.9 but not the 0.931 that 64
planes in 5 ms need.

Survivors of the reworked front end
-----------------------------------

The mutant run on the reworked RTL (commit 2fe351e) caught 25 of 30 in the general draw, one short of the
bar. Its survivors were a fold lane's pixel count, a partial sum of the joined-boundary count at
admission, one bit of PE 20's key compare, and the BIST and collar gate mutants of the earlier run. Two
cases were added, and each new check was run by hand on a copy of the RTL with the mutant applied.

=========================== ================================================ ===========================
Mutant                      Effect                                           Verdict
=========================== ================================================ ===========================
``rtl/ccl_back.sv:104``     bit 3 of fold lane 8's pixel count stuck at 0,   caught by ``+test=directed``
                            so the ninth run of a word loses 8 pixels when   (``fold_lane_counts``)
                            it has 8 to 15
``rtl/ccl_bit_count.sv:21`` the joined-boundary count adds one whenever      caught by ``+test=fences``
                            boundary 10 is not joined, so a word reserves    (``reserve_shift_odd`` and
                            one merge credit more than the rule gives        ``reserve_shift_even``)
``rtl/ccl_pe.sv:27``        PE 20 compares column 19 with bit 3 set          equivalent at the ports
``rtl/ccl_bist.sv:196``     as before                                        equivalent at the ports
``rtl/ccl_clock_gate.sv:8`` as before                                        equivalent at the ports
=========================== ================================================ ===========================

``fold_lane_counts`` holds every word of ``k`` one-pixel runs followed by a run of 8 to ``32 - 2k``
pixels, for ``k`` from 0 to 12, so each of the lanes 0 to 12 carries pixel counts with bit 3 set. Lanes 13
to 15 never can, because the run in lane ``k`` starts at column ``2k`` or later. A second plane mirrors
every word. On the mutant the first such run in lane 8 gives a descriptor with a count of 7 instead of 15.

The boundary mutant changes only how soon words are admitted. The specification gives credits as counts of
segments, runs and joined boundaries, never as positions in the word, so a plane shifted by one column
inside its words must stream in exactly as many cycles. ``reserve_shift_odd`` and ``reserve_shift_even``
are such twins: in every word a bar, 15 teeth that take its label, and a run under the first eight teeth,
which sends seven equal pairs with an entry bound of 14. The words wait on merge credits while the equal
pairs drain at the FIFO head. The fence run requires equal cycles from the first beat to the end-of-plane
record. Both twins take 1,080 cycles on the design; on the mutant the odd twin, whose boundary 10 is never
joined, takes 1,082. Each twin is a case of its own because a plane's first beat can wait in the input
buffer while the plane before it resolves, which first made the twins differ by 136 cycles on the design.

PE 20's compare changes its minimum only where column 19 holds a label below column 20's and bit 3 of it
is 0. Columns 19 and 20 lie in one line memory word, written once by one word's broadcast. Two foreground
pixels next to each other belong to one run and are stored with one label, an unlabeled run is stored as
background, and background forces the key to none (all ones). So the two keys are either equal, or one of
them is none, and setting bit 3 of a label never lifts it to none. Line 0 masks the previous line, and every
later line reads only words the line before it wrote. The proof of the mutant run does not close because
it cuts out the line memory macros, whose read data is then free.

The specification says that admission decides with the entry bound. The RTL judges a waiting word by its
reservation from its second cycle on, as recorded for the front-end rework, and the reserve-shift twins
wait in this way. The twin check does not depend on which rule applies.

With these cases, ``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants`` on the RTL of
2fe351e passed bench, coverage and mutants. The general draw caught 27 of 30 (90%, bar 85%), with 15 caught
by ``test=directed`` and 29 by ``test=fences``, and the control draw caught 19 of 20. The survivors are the
three general mutants shown above to be equivalent at the ports and the ingress mutant of the control draw
(``start_pending``). The twelve runs took 396 s of wall time together on a loaded machine.

Not checked: the reserve-shift check was run by hand on the mutant with one plane per case before the twins
were split into two cases, and the final form only in the mutant run. No exact cycle count of a plane is
checked, since the specification does not give the merge FIFO's latency from push to head.

Survivors taken up again
------------------------

The PE's key compare, left unexamined above, and the three survivors called equivalent at the ports were
taken up again on the RTL of af78172. The key compare was applied by hand in a copy of the RTL and run
through the bench, which led to a new case. The other three were given formal proofs under
``tests/mutants`` (``make mutant-proofs``).

=========================== ============================================= ===================================
Survivor                    What was run                                  Outcome
=========================== ============================================= ===================================
``rtl/ccl_pe.sv:27`` and 28 31 stuck bits of the key compare in PEs 0,    12 caught only by
(now two lines)             20 and 31, each through the twelve runs       ``+test=overflow``
                                                                          (``last_label_steps``), 4 caught
                                                                          by earlier runs, 15 survive and
                                                                          are equivalent at the ports by
                                                                          the reason below
``rtl/ccl_ingress.sv:215``  ``ingress_start_pending``, k-induction        proved equivalent in 6 s
``rtl/ccl_clock_gate.sv:8`` ``collar_gate_line`` and                      proved equivalent in 3 s and 2 s
                            ``collar_gate_table``, PDR
``rtl/ccl_bist.sv:196``     ``bist_line_background``, k-induction with    proved equivalent in 2 s, and the
                            the march order as invariants, and            part without the pass bits in
                            ``bist_line_pins``, PDR                       99 s
=========================== ============================================= ===================================

Key compare of the PE
~~~~~~~~~~~~~~~~~~~~~

Each PE holds two 12-bit compares. ``key[0] < key[1]`` gives the lower key of columns ``i - 1`` and ``i``,
and ``key[2] < low`` sets column ``i + 1`` against it. Bits 10 to 0 of a key hold the label, and bit 11 is
set for none, with the label bits forced to ones. A copy of ``ccl_pe`` took the PE, the operand, the bit
and the stuck value from plusargs, so one build with the bench's own Verilator command served every
mutant, and each mutant ran the twelve runs of ``design.json``. The copy also counted the cycles in which the
mutated PE's touching label differed from the design's while its pixel was foreground.

A stuck label bit (bits 10 to 0) cannot move a label past none in either direction. It can only make the
PE take the larger of two labels in its window, and that label is still one the run touches. The segment
pairs join the two, and the object keeps its smallest label, count and box. In the first compare of PEs 1
to 31 the two columns lie in one line memory word, so their keys are equal or one is none, as found for
PE 20 above. Bit 11 is different, because label 2047 and none both have all label bits set. Held at 1 in a
label operand ahead of none, or at 0 in a none operand after a label, it makes label 2047 compare as none.
The PE then reports no touching label, the run asks for a fresh label after the last one has been given
out, and its pixels are left unlabeled. No case of the bench had label 2047 diagonally over a lone pixel.

================================================ =========== ==========================================
Stuck bit                                        PEs         Outcome
================================================ =========== ==========================================
bit 11 of ``key[0]`` at 1, first compare         0, 20, 31   caught only by ``last_label_steps``
bit 11 of ``key[1]`` at 0, first compare         0, 20, 31   caught only by ``last_label_steps``
bit 11 of ``key[2]`` at 1, second compare        0, 20, 31   caught only by ``last_label_steps``
bit 11 of ``low`` at 0, second compare           0, 20, 31   caught only by ``last_label_steps``
compare result at 0 or at 1, either compare      20          caught by four to eight runs
bit 11 of ``key[0]`` or ``key[2]`` at 0          0, 20       survive, value unchanged
bit 11 of ``key[1]`` or ``low`` at 1             0, 20       survive, larger label only (``low`` gave
                                                             a different label in 8,839 cycles in PE 0
                                                             and 12,827 in PE 20)
label bit 3 of ``key[0]`` at 1                   0, 20       survive, no different label
label bit 3 of ``key[2]`` at 1, of ``low`` at 0  20          survive, no different label
label bit 0 of ``key[1]`` at 0                   0           survive, no different label
label bit 10 of ``key[2]`` at 1, of ``low`` at 0 31          survive, larger label only (1,021 and 6,180
                                                             cycles)
================================================ =========== ==========================================

The generated case ``last_label_steps`` (two planes of 30 x 73) gives labels 0 to 2046 to dots on lines 0, 2
and 4, and then carries label 2047 down a staircase of single pixels, 33 steps one way and 33 back, from
column 300 in the first plane and column 1000 in the second. Every PE of a word, PE 0 and PE 31 across a
word edge included, then takes the last label from a diagonal neighbour with none above itself and on its
other side. It runs after ``overflow_dots`` in ``+test=overflow``. Every earlier run passed with each of
the twelve mutants, and each fails on the first plane of the new case, for example PE 0 with bit 11 of
``key[1]`` at 0::

    BENCH FAIL cycle 14261: case last_label_steps record 0 mismatch: expected descriptor plane 2: label 2047
    count 67 x 300..333 y 6..72 zero fields ok, received descriptor plane 2: label 2047 count 20 x 300..319
    y 6..25 zero fields ok

The same was seen through sign-off. In a copy of the worktree, ``ccl_pe_row`` passed each PE its index
and ``ccl_pe`` held bit 11 of ``low`` at 0 in PE 20 alone. ``signoff run signoff/ccl.toml --only
lock,design,bench`` failed in that run alone::

    FAIL  bench        15 of 16 items passed, 323 s
            fail run/test=overflow: BENCH FAIL cycle 14261: case last_label_steps record 0 mismatch: expected
            descriptor plane 2: label 2047 count 67 x 300..333 y 6..72 zero fields ok, received descriptor
            plane 2: label 2047 count 58 x 300..333 y 6..63 zero fields ok

Proofs
~~~~~~

Each proof builds a miter of the design and a copy of the RTL that holds the mutant as one text change. It
runs SymbiYosys and reports the proof as proved, counterexample or undecided, with its time. A time-out
counts as undecided, and the target fails. Each proof also has a control, a mutant that the ports do show,
whose bounded run must end in a counterexample (``make mutant-controls``). The RTL's own assertions are
dropped in the miters, because the miters' inputs are free.

``ingress_start_pending`` compares two ``ccl_ingress`` with free inputs, started from one arbitrary state.
The k-induction (smtbmc with yices, depth 2) is strengthened by the invariant that the reason above gives:
every register is equal in the two copies, except that ``start_pending`` may differ in the waiting state.
It proved the mutant in 6 s. The control never clears ``start_pending``, and its bounded run shows a port
mismatch after two cycles.

``collar_gate_line`` and ``collar_gate_table`` hold the BIST controller, the register stages of ``ccl_top``
and one collar of each copy. The macros are cut, so their read data is a free input shared by both copies,
and their pins are compared. The kit's clock gate is modeled as a latch and an AND gate, every clock edge
is a step of its own (SymbiYosys multiclock), all registers start at 0, and reset and ``test_mode`` are free.
The collar's fail bit does differ. After a core reset in mid-march the design's gated collar can keep a set
``checking`` flag, while the mutant's collar keeps loading and can set its fail bit. With the fail bits
compared in every cycle, the miter gave such a counterexample at step 167. ``ccl_bist`` reads the fail bits
only where it latches the pass bits at the end of RELEASE, after a CLEAR that clears both, so one
controller serves both copies and the fail bits are compared there. ABC's PDR proved the line collar in 3 s
and the table collar in 2 s. The control closes the gate for good, and the macro pins differ at steps 31
and 29.

``bist_line_background`` holds, for the design and for the mutant each, the BIST controller, the register
stage and one line memory collar. The design's macro is cut as above. The mutant's macro returns the same read
data, inverted for every word whose last write was inverted, which a 64-bit register of the miter tracks. The
miter requires equal controller outputs apart from the line operation's data bit, equal macro pins apart from
the write data, and write data that is equal, or inverted while the collar drives the macro. ABC's PDR was
stopped undecided after 1,400 s at frame 338, and again after 3,600 s at frame 376 in a second run. The pass
bits and the fail flag depend on the order of March C-, which writes every word in its first element before
any read, and PDR did not find that invariant in the time. ``bist_line_pins`` is the same miter without those
two outputs, and PDR proved it in 169 s, and in 359 s when repeated through the make target. The miter now
states the march order as invariants of its own, described below, and k-induction proves it with the pass
bits and the fail flag. The controls of both invert the functional write data and fail in the first step.

The mutant therefore changes only the data bit of the line operation and the write data of the line memory
while BIST drives it, and March C- passes on it as on the design. One part of the reason above still
rests on argument alone: that no plane reads a line memory word left by BIST without masking it. That part
needs the whole front end with the line memory contents, and no miter of that size was tried.

Invariants of the line March C- miter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The invariants are assertions of the miter, so they are proved along with its conclusion, and no assumption
was added. The RTL and the conclusion at the ports are unchanged. The controls compile the miter without the
invariants (``PORTS_ONLY``), so each still fails on a port. The invariants say that:

- every register of the two controllers, the register stages and the collars is equal in both copies, apart
  from the data bit, which is inverted wherever its stage is enabled, and the expected and fail bits, which
  the last item covers;
- an enabled collar was loaded at the last clock edge, so its gate latch is open;
- while the line march runs, the controller is in MARCH and the element is at most 5;
- the clear runs one stage ahead of the first write, and when element 0 stands at word ``a``, the operation
  register, the register stage and the collar hold the writes of words ``a-1``, ``a-2`` and ``a-3``, and
  every lower word has landed inverted;
- the last three writes of element 0 land in the first three steps of element 1, after which every word holds
  inverted data until DRAIN ends, and the collar reads only in that span;
- DRAIN empties the pipeline one stage a cycle, so RELEASE holds no read;
- once the clear has reached the collar, a checked read finds inverted data against an inverted expected bit,
  so both fail bits, and their register stages one cycle later, are equal.

The invariants were first checked in two ``yosys`` simulations of the miter, each a BIST run cut by a core
reset (in element 0 and in element 2) and then a full run. An invariant that ended element 1's early span one
step too soon failed there, and the exact one passed. PDR was then given the invariants. A first set, which
only said that every word written is inverted or has its write in one of the three stages, was stopped
undecided after 330 s at frame 59, and the exact set after 190 s at frame 63. k-induction (smtbmc with yices)
gave a counterexample to induction in each of five runs of a few seconds, and these named the invariants that
were missing: the equal controller registers, the staged fail bits of the other five line macros, the open
gate latch, the emptying in DRAIN, the clear ahead of the first write, and the element bound (element 7 wraps
to 0 with the march still busy). With all of them, induction closes at depths 2 to 6, and the target runs
depth 4::

    bist_line_background (line March C- data inverted): proved after 2 s
    summary: successful proof by k-induction.
    bist_line_background (functional line write data inverted): counterexample after 1 s
      failed assertion at background_miter.sv:180.7-180.31

=================================== ============================ ============================
Figure                              Before                       With the invariants
=================================== ============================ ============================
``bist_line_background``            undecided after 3,600 s,     proved in 2 s, k-induction
                                    PDR at frame 376             at depth 4
``bist_line_pins``                  proved in 169 s and 359 s    proved in 99 s
``make mutant-proofs-open``         fails                        passes, with no proof left
``make mutant-controls``            5 counterexamples            5 counterexamples
=================================== ============================ ============================

``bist_line_pins`` is built as before, without the invariants, and stays in ``make mutant-proofs`` as a check
of the ports apart from them. Its miter is unchanged, and its runtimes differ with the machine's load.

Not checked: the front end's reads of the words that BIST leaves, as said above. Like the collar proofs, this
proof starts from all registers at 0 in both copies, with equal macro contents. k-induction needs no run as
deep as a march, so the only run of this miter that latches the pass bits at the end of a march is the
simulation above. A probe that also stopped the checks of the mutant's collar ended undecided on a broken
invariant in 3 s, as it should.

Figures
~~~~~~~

``signoff run signoff/ccl.toml --only lock,design,bench`` on the RTL of af78172 with the new case passed.

=============================== =============== ===============
Figure                          Before          With the case
=============================== =============== ===============
``bench_words_per_cycle``       0.9203          0.9203
``bench_bist_cycles``           2,884           2,884
``+test=overflow``, simulated   9 us            28 us
Twelve runs, simulated          918 us          937 us
=============================== =============== ===============

``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants -j 3`` on the same RTL passed
bench, coverage and mutants, with 99.52% of lines and 99.00% of branches covered. The general draw caught
28 of 30 and the control draw 19 of 20. The draw's PE mutant is the label bit of PE 20 shown above to be
equivalent at the ports, so the new case catches nothing in this draw that earlier runs missed. The draw set
aside a collar gate mutant that holds the test enable at 1::

    PASS  mutants      2 of 2 items passed, 867 s
            note: survivor 5 (all): rtl/ccl_pe.sv:27: u_front.u_pe_row.g_pe[20].u_pe.key[3] stuck at 1 in
                  'key[0] < key[1]', in the logic of u_front.u_pe_row.g_pe[20].u_pe.low
            note: survivor 13 (all): rtl/ccl_bist.sv:196: u_bist.line_op[3] inverted
            note: survivor 110 (control): rtl/ccl_ingress.sv:215: the case match for 'if (head_valid &
                  head_user) begin' stuck at 1, in the logic of u_front.u_ingress.start_pending

Bit 3 of ``line_op`` is its data bit, the March C- background of the line memory.

Not run: the inverted modes of the compare operands, and the PEs other than 0, 20 and 31, whose middle PEs
see the same window as PE 20. The mutants were applied through plusargs in a simulation copy, not through
the sign-off mutant run, except where noted above.

Overlapping commits and the clock ratio
---------------------------------------

Six rows of the interface's table of concurrent requests had no run, and every run used the nominal clocks.
The bench now has the test ``commit_overlap`` for those rows, a plusarg ``+ring_period_ns`` for the
``ring_clk`` period (5.0 ns unless given, so the earlier runs keep their clocks), and ``+test=`` lists of
several tests, between which both domains are reset while the block is idle. Signoff allows twelve runs, so
``registers``, ``geometry`` and ``commit_overlap`` share one run and ``errors`` and ``overflow`` another.
The two runs that this frees repeat ``registers`` and ``commit_overlap`` at ``ring_clk`` periods of
3.478 ns and 11.108 ns, which are 3.1 and 9.9 ``clk`` periods, just inside the range of 3 to 10 that the
integration notes give. The bench fails a run whose ring period lies outside that range.

Each part of ``commit_overlap`` ends by waiting for COMMIT bit 0 to read 0, reading ACTIVE_*, which must
hold the commit that the interface names, and sending a one-pixel plane at the geometry read, with the
pixel in the last column and line. The plane's records must match, so a core that kept another width or
height fails.

====================================== ========================================================= ===============================
Part                                   What is driven                                            Checked
====================================== ========================================================= ===============================
Commit during a transfer               Two commits six ring cycles apart in one burst            Core ends with the second
Commit while a commit waits            Three commits six ring cycles apart in one burst          Core ends with the third
Rejected commit behind a valid one     Width 0 committed right after a valid commit              COMMIT bit 1, the valid commit
                                                                                                 is still sent
Commits held by a core reset           With ``rst_n`` low, commits of heights 12, 13 and 14 and  COMMIT reads 0x01, 0x01, 0x03,
                                       a rejected one. The first cannot complete, the second     ACTIVE_* unchanged during the
                                       waits and is replaced by the third                        reset, never 13 after it, then
                                                                                                 14, and COMMIT reads 0x02
Core reset during a transfer           ``rst_n`` asserted 0 to 9 steps of one ring cycle         Core ends with the commit
                                       (rounded up to whole ``clk`` cycles) after the COMMIT
                                       byte, held for four rising edges
Commit against the geometry request    COMMIT written at eight times from 12 ring cycles before  Core ends with the commit
                                       ``s_mask_tready`` rises after a core reset to 2 after
Plane start against a transfer         TUSER one ``clk`` cycle later on each pass, from one      Records match the old or the
                                       ring cycle after the COMMIT byte, alternating 1 x 3 and   new geometry, never a mix, and
                                       2 x 2 until the new geometry is seen four times after     both are seen
                                       the old
====================================== ========================================================= ===============================

The plane start sweep follows each plane with a second one that starts after COMMIT bit 0 reads 0. Under
the old 2 x 2 a 1 x 3 plane has short lines and leaves one beat that is dropped and flagged on the next
plane, and under the old 1 x 3 a 2 x 2 plane has long lines and is closed by the next TUSER. A mix of old
and new width and height gives other flags, so all four outcomes differ in the two end-of-plane records.
``check_status`` follows the core resets, so the status crossing is read after every group of them.

``signoff run signoff/ccl.toml --only design,bench`` on the bench of this section passed, with the figures
unchanged (``bench_words_per_cycle`` 0.9203, ``bench_bist_cycles`` 2,884). The runs that were not changed
took the same number of cycles as before. Processor time is from that run, on a loaded machine.

============================================================ ========= =========== ==============
Run                                                          Simulated ``clk``     Processor time
                                                                       cycles
============================================================ ========= =========== ==============
``+test=registers,geometry,commit_overlap``                  37 us     32,668      14.8 s
``+test=errors,overflow``                                    54 us     47,944      23.7 s
``+test=registers,commit_overlap +ring_period_ns=3.478``     20 us     17,504      8.7 s
``+test=registers,commit_overlap +ring_period_ns=11.108``    39 us     34,878      16.7 s
All twelve runs                                              1,012 us              422 s
============================================================ ========= =========== ==============

The three runs of ``commit_overlap`` printed::

    ring period 3.478 ns, 3.10 core clock periods
    core ready 261 cycles after release, COMMIT written 212 218 228 234 243 252 259 268 cycles after release
    plane start against a transfer: 2 planes at the old geometry (TUSER up to 7 cycles after the COMMIT byte), 4 at the new (from 8 cycles)

    core ready 261 cycles after release, COMMIT written 200 209 218 231 240 249 258 272 cycles after release
    plane start against a transfer: 2 planes at the old geometry (TUSER up to 9 cycles after the COMMIT byte), 4 at the new (from 11 cycles)

    ring period 11.108 ns, 9.90 core clock periods
    core ready 261 cycles after release, COMMIT written 143 164 183 203 223 243 262 282 cycles after release
    plane start against a transfer: 6 planes at the old geometry (TUSER up to 21 cycles after the COMMIT byte), 4 at the new (from 22 cycles)

The design passed every new check. The geometry changed between TUSER offsets one cycle apart at both ends
of the ratio, so planes were started in the cycle in which the core took the transfer or next to it. In a
copy of the bench with a wrong expectation each new check failed, for example::

    BENCH FAIL cycle 1795: commits while the core is in reset: ACTIVE_HEIGHT_LOW reads 14, a commit that was replaced
    BENCH FAIL cycle 11387: 1 x 3 plane started 8 cycles after COMMIT matches neither the old nor the new geometry
    BENCH FAIL cycle 11229: plane start sweep saw 0 planes at the old and 0 at the new geometry, so it missed the transfer
    BENCH FAIL cycle 338: ring period 3.300 ns is outside 3 to 10 core clock periods

The wrong expectations were the first or middle commit of a burst instead of the last, the replaced commit
instead of the third after the core reset, COMMIT read as 0x00 instead of 0x01 or 0x02, the geometry before
the commit in the core reset and request sweeps, a plane one beat wider than ACTIVE_*, a wrong flag for
the old geometry, a sweep started after the transfer, a record still expected at the reset between two
tests, and a ring period of 2.94 ``clk`` periods. ``core_reset`` and ``ring_reset`` were also run by hand
at both ring periods and passed (22 to 27 s and 77 to 81 s of processor time). They are not in
``design.json``, because no run is free and ``ring_reset`` alone takes longer than all the runs together
should.

Not checked: the bench cannot see the crossing, so whether a burst's second commit met the first transfer,
or a commit met the core's request, is not known for any one pass. The sweeps place them across the span
in which they can meet. That one transfer carries both the commit and the answer to the request is not
checked, and neither is the case in which the node starts sending a waiting word in the cycle of the next
write. ``geometry``, ``core_reset`` and ``ring_reset`` run at the nominal clocks only.

Core reset inside a cycle
-------------------------

Commit fafa21c drives ``s_mask_tready`` and ``m_desc_tvalid`` as flops ANDed with the inverted synchronized
core reset, so both fall when ``rst_n`` is asserted. In e9ffbc8 both were flops with a synchronous reset
only, and a beat or a record could still move at the first ``clk`` edge after ``rst_n`` fell. The bench
passed on those ports, because its core monitor skipped that edge and ``core_reset_now`` clears the bench's
counts there, so a transfer at that edge was neither checked nor counted.

The core monitor now requires both ports low at every ``clk`` edge while ``rst_n`` is low, 2% of a period
after each fall, and whenever either rises while ``rst_n`` is low. It also counts the transfers of both
ports at every edge, in reset as well. The test ``core_reset_edge`` shares a run with ``core_reset``, so
the runs stay at twelve. It uses the generated case ``reset_edge``, one 8 x 4 plane of 86 small objects
that resolve hands over in a long run of valid cycles, and lets ``rst_n`` fall at 10%, 50% and 90% of a
cycle and at a point drawn from the seed (44.6% at seed 1).

=============== ========================================================== ======================================
Part            What is driven                                             Checked
=============== ========================================================== ======================================
Records waiting Records stream to a consumer that is always ready.         ``m_desc_tvalid`` low halfway from the
                ``rst_n`` falls in a cycle in which ``m_desc_tvalid`` is   fall to the next edge, and no record
                1, at descriptors 0, 30 and 60 and at the end-of-plane     handed over at that edge
                record, and stays low for 2, 4, 6 and 3 edges
TUSER beat      The block is idle and ready. The TUSER beat is raised 2%   No beat moves at that edge. The beat
                into a cycle and ``rst_n`` falls before the next edge, low moves in the first cycle in which
                for 6, 2, 3 and 5 edges. The source holds the beat until a ``s_mask_tready`` is high and starts
                transfer and then offers the rest of the plane             plane 0, all 32 beats are accepted,
                                                                           all 87 records match, and the status
                                                                           registers show no flag
=============== ========================================================== ======================================

The test was run alone (``+test=core_reset_edge``) on a copy of e9ffbc8 outside the repository with this
bench and case. It stopped at the first point::

    BENCH FAIL cycle 754: m_desc_tvalid not low right after rst_n fell

With ``+verilator+error+limit+1000`` it ran to the end with 41 errors, the same ten at every point and the
missing records at the end. At 10%, after the line above::

    BENCH FAIL cycle 754: rst_n fell at 10% of the cycle: s_mask_tready 0 m_desc_tvalid 1 before the next edge
    BENCH FAIL cycle 755: m_desc_tvalid not low while rst_n is low
    BENCH FAIL cycle 755: record 0 handed over at the first clk edge after rst_n fell at 10% of the cycle
    BENCH FAIL cycle 1017: s_mask_tready not low right after rst_n fell
    BENCH FAIL cycle 1017: rst_n fell at 10% of the cycle: s_mask_tready 1 m_desc_tvalid 0 before the next edge
    BENCH FAIL cycle 1018: s_mask_tready not low while rst_n is low
    BENCH FAIL cycle 1018: TUSER beat transferred at the first clk edge after rst_n fell at 10% of the cycle
    BENCH FAIL cycle 3313: case reset_edge: 0 of 87 records received after 2000 cycles
    BENCH FAIL cycle 3313: 31 of 32 beats accepted after the core reset

The beat taken at the edge never reached the ingress input buffer. The ingress was therefore waiting when the
source went on, dropped the other 31 beats and sent no record for the plane. On the same ports the new
monitor alone also fails ``+test=core_reset``, at its first reset in mid-plane (cycle 11309, "s_mask_tready
not low right after rst_n fell").

On fafa21c the test passes in 5,743 cycles, and prints at each point::

    rst_n fell at 10.0% of a cycle with descriptor 0 on m_desc: 0 records at the edge, low for 2 edges
    rst_n fell at 10.0% of the cycle of a TUSER beat: 0 beats at the edge, low for 6 edges, 87 of 87 records

Each gate was also removed alone in a copy of fafa21c's RTL. The test fails on both, at cycle 1017 on
``s_mask_tready`` and at cycle 754 on ``m_desc_tvalid``.

``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants -j 8`` on fafa21c with this bench
passed::

    PASS  coverage     3 of 3 items passed, 41 s
    PASS  bench        16 of 16 items passed, 190 s
            note: the runs took 329 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 259 s
            note: survivor 5 (all): rtl/ccl_pe.sv:27: u_front.u_pe_row.g_pe[20].u_pe.key[3] stuck at 1 in
                  'key[0] < key[1]', in the logic of u_front.u_pe_row.g_pe[20].u_pe.low
            note: survivor 13 (all): rtl/ccl_bist.sv:196: u_bist.line_op[3] inverted
            note: survivor 110 (control): rtl/ccl_ingress.sv:215: the case match for 'if (head_valid &
                  head_user) begin' stuck at 1, in the logic of u_front.u_ingress.start_pending

========================== ============== ==================
Figure                     Before         With the new test
========================== ============== ==================
lines covered              99.52%         99.52%
branches covered           99.00%         99.00%
mutants, general draw      28 of 30       28 of 30
mutants, control draw      19 of 20       19 of 20
``bench_words_per_cycle``  0.9203         0.9203
``bench_bist_cycles``      2,884          2,884
Core reset run, simulated  67 us          73 us
Twelve runs, simulated     1,012 us       1,018 us
Twelve runs, processor     352 s          329 s
========================== ============== ==================

The coverage and mutant figures before are those of af78172 (section Figures above), and the others are
those of fafa21c with the bench as it was (``--only lock,design,bench``). Processor time follows the load of
the machine, and the core reset run took 20.9 s before and 18.6 s with the new test. The draw holds no
mutant of the two gates, and its survivors are the three examined above.

Not checked: the run left out gatesim, so the test has not been run on a netlist. The drawn point lies
between 6% and 96% of the cycle, so no fall closer than 45 ps before an edge is tried. The test runs at the
nominal clocks only.
