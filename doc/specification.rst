Mafikeng-CCL specification
==========================

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes binary
mask planes of up to 1920 x 1080 pixels in raster order and, in one pass over each plane, gives every
8-connected object one descriptor with its label, pixel count and bounding box. An end-of-plane record
follows the descriptors of each plane. The block is a single flat level in ASAP7 with 14 SRAM macros and
about 93,000 cells, timed at 891 MHz at the slow corner (SS, 0.63 V, 100 C).

The core is a linear array of 32 processing elements (PEs), one for each column of a 32-pixel word. Each
PE exchanges the previous line's labels with its neighbours, and a label spreads along the array through
a segmented minimum, as in the linear processor arrays of the reference below. What the block shows at its
ports and registers is specified in the interface description (``doc/interface.rst``). The
integration notes (``doc/integration.rst``) cover what the SoC needs to instantiate the block.

Names
-----

============================== ==========================================================
Item                           Name
============================== ==========================================================
Level and sign-off config      ``ccl`` (``signoff/ccl.toml``, locked limits
                               ``signoff/ccl.limits.toml``)
Top module                     ``ccl_top``
Core clock and reset           ``clk`` (891 MHz), ``rst_n``
Ring clock and reset           ``ring_clk`` (200 MHz, asynchronous to ``clk``), ``ring_rst_n``
Timing modes                   ``func``, ``shift``, ``bist``
Port prefixes                  ``s_mask_``, ``m_desc_``, ``ring_in_``, ``ring_out_``
Sizing parameter               ``NUM_PE`` = 32
Bench figures                  ``words_per_cycle``, ``bist_cycles``
Line memory macros             LM0 to LM5 (``fakeregfile_64x64``, one read and one write port)
Label table macros             TB0 to TB7 (``fakeram_256x128``, one read/write port)
============================== ==========================================================

Units
-----

The mask stream enters at the west edge and the descriptors leave at the east edge. Between them the
front end labels pixels at one 32-pixel word per cycle, and the back end joins labels and collects their
statistics.

================= ======================================================================= ===============
Unit              Function                                                                Storage
================= ======================================================================= ===============
Ingress           Input flops and skid buffer, beat to two words, word, line and plane    flops
                  counters, stream checks, error flags, plane number
Admission         Admission register, line memory read ahead, narrow-plane hold, credit   flops
                  bounds and free counts
Line memory       Previous line, 64 words of 32 x (11-bit label + foreground bit)         LM0 to LM5
PE row            Neighbour window, run boundaries, touching minimum, fresh-label ranks,   flops
                  segment pairs packed into lanes, return of unused merge credits
Segmented bus     Segmented minimum across the 32 PEs, run-end value spread back          flops
Carry stage       Carry, fresh-label base, saturation at 2,048 labels, overflow           flops
Broadcast         Final label per PE, carry pair, line memory write                       flops
Event compactor   Folds packed into lanes, return of unused fold credits                  flops
Merge queue       FIFO of merge pairs for the union engine, drop of equal pairs, credit   flops
                  return
Fold queue        FIFO of folds with combining into the tail entry, credit return         flops
Label table       Parent, count and box of 2,048 labels in eight banks, two request       TB0 to TB7
                  ports, initialisation sweep
Union engine      Find, link of the larger root under the smaller, move of statistics at  flops
                  the link, compression of the pair's labels
Resolve           Descending walk over the table, fold into parent, emission of roots,    flops
                  clearing of entries
Egress            Descriptor and end-of-plane formatting, output skid buffer              flops
Ring node         Byte-wide daisy-chain node on ``ring_clk``, register map                flops
Crossings         Geometry and configuration link, status link                            flops,
                                                                                          synchronizers
Memory BIST       March C- on all 14 macros through collars on the macro pins             flops
================= ======================================================================= ===============

The front end (ingress, admission, line memory, PE row, segmented bus, carry stage, broadcast, event
compactor) is ``ccl_front``. The back end (merge and fold queues, label table, union engine, resolve,
egress) is ``ccl_back``. ``ccl_top`` holds the reset synchronizers, the ring node, the clock-domain
crossings, the BIST controller and the sequencing of initialisation, configuration and BIST. SRAMs, clock
gates and synchronizers are instantiated only through the wrappers ``ccl_table_ram``, ``ccl_line_ram``,
``ccl_clock_gate``, ``ccl_sync`` and ``ccl_reset_sync``.

Memories
--------

The line memory holds the labels of the previous line. A line memory word covers 32 columns. PE ``i``
keeps its label in bits 12i + 10 to 12i and its foreground bit in bit 12i + 11, and macro LMk holds bits
64k + 63 to 64k of the 384-bit word. A full line of 60 words fits the 64 entries. A read and a
write of one address in the same cycle return the old data. The first line of a plane treats the previous
line as background, and the line memory is not cleared between planes.

The label table holds one 128-bit entry per label. Bank ``label[2:0]`` holds the label at row
``label[10:3]``. An entry uses 76 of the 128 bits.

========= ========== ==============================================================
Bits      Field      Initial state
========= ========== ==============================================================
10:0      parent     The entry's own label
31:11     count      0 (21 bits hold up to 2,073,600 pixels)
42:32     xmin       2047
53:43     xmax       0
64:54     ymin       2047
75:65     ymax       0
127:76    unused     0
========= ========== ==============================================================

An empty box has its minimum above its maximum, which lets a fold widen it with plain compares.

Labeling
--------

These rules define the labels at the descriptor port. The Python reference model (``model/ccl_model.py``)
and the RTL agree on them bit for bit.

The plane has a width of ``W`` beats (1 to 30) and a height of ``H`` lines (1 to 1080). A line is ``2W``
words of 32 pixels, and pixel ``x`` lies in word ``x / 32`` at bit ``x mod 32``. Words are processed in
order ``w = 0 .. 2W - 1`` for each line ``y``. ``P[x]`` is the value stored for pixel ``x`` of the
previous line, a label or background. For line 0 all ``P[x]`` are background, and ``P[-1]`` and
``P[64W]`` are background on all lines. Missing and padded pixels are background.

1. A run is a maximal stretch of foreground pixels inside one word. Runs never cross a word edge.
2. The carry ``C`` of word ``w`` is the label stored for pixel ``32w - 1`` of the current line. There is
   no carry for word 0 or when that pixel is background or unlabeled.
3. The touching set of run ``[a, b]`` is the set of labels ``P[x]`` for ``a - 1 <= x <= b + 1``, together
   with ``C`` when the run starts at ``a = 32w`` and ``C`` exists.
4. A run whose touching set is not empty takes the smallest label in it, and every label of the set is
   joined with the run's label into one object. The merge pairs that carry these joins are given under
   Front-end pipeline.
5. A run with an empty touching set takes a fresh label. Fresh labels are given from 0 in raster order of run
   start, separately for each plane.
6. After 2,048 labels (0 to 2047) have been given out, a run that needs a fresh label is left unlabeled.
   Its pixels are stored as background and belong to no object, it gives no carry, and the plane's
   overflow flag is set.
7. The run's pixels are stored with its label, and its pixel count and box ``[a, b] x [y, y]`` are folded
   into that label.
8. An object is a set of labels joined by rule 4. Its descriptor carries the smallest label of the
   set, the total count and the bounding box of its labeled pixels.
9. Descriptors leave in descending label order, one per object, followed by the end-of-plane record.

Because the union engine links the larger root under the smaller, the root of an object is its
smallest label, and resolve needs no renumbering. The first word of a line starts without a carry and
with background at column -1, and the last word sees background at column ``64W``. Objects at the two
plane edges therefore never join across a line end.

Front-end pipeline
------------------

Beats enter through input flops and a skid buffer of four beats. The word register splits each beat into
its two words, or gives a background word where a short line is padded, and holds the word index, the line
and the first and last flags. The line memory read runs one word ahead of the PE row. As word ``w`` enters
the admission register, the previous line's word ``w + 1`` is read, and word ``w`` is kept from the read
before it. The right neighbour (column ``32w + 32``) is then present without a second read port. The read
slot of the last word of a line fetches word 0 for the next line, so a line costs exactly its word count.

In the table, cycle ``a`` is the cycle in which the word is held in the admission register.

=========== ======= =====================================================================================
Stage       Cycle   Work
=========== ======= =====================================================================================
Admission   a       Previous-line words ``w`` and ``w + 1`` and column -1, with line 0, column -1 of the
                    first word and column 32 of the last word taken as background, both credit bounds, admission when both free counts
                    cover them, segment boundaries that a run joins (columns -1 to 31)
1           a       Word, previous-line window of columns -1 to 32 (label and foreground) and boundaries
                    held in flops
2           a + 1   Minimum per PE over the previous line's columns ``i - 1`` to ``i + 1`` (12-bit key,
                    bit 11 set for none), run starts and ends, segmented minimum over distance 1.
                    Segment pairs: label copy across background, boundary at column 32, prefix count and
                    compaction into 17 lanes, return of unused merge credits. Segment pairs leave from flops.
3           a + 2   Distances 2, 4 and 8
4           a + 3   Distance 16, run-end value copied back across each run
5           a + 4   First-run mask, runs that need a fresh label, their rank in the word and their count
6 (carry)   a + 5   Carry against the first run's in-word minimum (12-bit compare and select, none is all
                    ones), fresh-label
                    base plus the fresh count with saturation, overflow, final label per PE, carry pair.
                    The line memory is written and the carry pair leaves from this stage's registers.
7           a + 6   Run ends and starts, prefix counts, lane distances, return of unused fold credits
8           a + 7   Compaction of the folds into lanes by a log shifter. Folds leave from flops.
=========== ======= =====================================================================================

Only the carry stage closes a loop. Everything it needs except the carry and the label base is computed
in the stages ahead of it, and the same stage selects the final label of every PE. The PE row never stalls
after admission, because a stall enable across 32 PEs and the carry loop would not close at 891 MHz.

Merge pairs are formed from the previous line alone, apart from one pair for the carry. A segment of the
window is a stretch of previous-line foreground that holds one label: segments end at background and at the
two word edges, between columns -1 and 0 and between columns 31 and 32. Two neighbouring segments are joined
when one current run touches both, which holds exactly when every current pixel between them is foreground,
or, at a word edge, when the pixel next to the edge is foreground. The pair of such a boundary is (label of
the left segment, label of the right segment). A run that touches ``k`` segments thus joins them with
``k - 1`` pairs of neighbours, and its own label, the smallest of them, is among them. The carry pair
(carry, first run's in-word minimum) joins a run continued from the word before. It is formed in the carry
stage, when the carry applies and the first run touches a previous-line pixel.

A boundary pair is dropped when its two labels are equal at a word edge, where this is common under a solid
line. Inside a word two segments hold one label only where the previous line joined them below an earlier
line, which is rare, so those pairs are sent and the merge FIFO drops a pair of equal labels as it leaves
the FIFO, which returns its credit. The carry pair is dropped when its labels are equal or the carry is
unlabeled. A word sends at most 17 segment pairs (a window has at most 18 segments) and one carry pair.

Folds are formed from the run ends, grouped by pairs of positions, at most 16 per word. Every admitted word
gives a fold record, even when its count is 0, and a record takes one FIFO entry for each fold it carries.
A fold lane carries the label and the first and last position in the word, and the record carries the word
index and the line once. At the fold FIFO input, ahead of any combining, each lane becomes a pixel count and
a box of columns and lines.

A plane narrower than the pipeline could read a line memory word before the previous line's write of that
word has been made. At one beat (two words) the read of word 0 for line ``L + 1`` falls in the slot of
line ``L``'s word 1, well before line ``L``'s word 0 reaches stage 6 and is written. A word and its read
therefore enter the admission register only when no word with the index it reads is held there or in
stages 1 to 6. Stage 6 still counts, because a read and a write of one address in the same cycle return
the old data. The next line waits with it. Only planes of one to four beats wait, and planes of five beats
and more lose no cycle.

Flow control
------------

Because the row cannot stall after admission, a word is admitted only when the merge and fold FIFOs can take
everything it can produce. Labels are not known at admission, so two upper bounds are computed as the word
enters the admission register, from the word's pixels and the previous line's foreground bits.

The fold bound is the number of runs in the word. For the merge bound the previous line's foreground in
columns ``32w - 1`` to ``32w + 31`` is divided into segments that each hold one label. A segment starts at
column ``32w - 1``, at column ``32w`` (a stored label can change at a word edge) and after each background
pixel. The carry applies when the word is not the first of its line and both its pixel 0 and the pixel
before it on the current line are foreground. The merge bound is the number of segments, plus one when the
carry applies, less one when some run touches a previous-line pixel or the carry and pixel 31 of the word
(column ``32w + 31``) is background.

The bound follows from the contacts of the word. Take as nodes the segments of the whole window (columns
``32w - 1`` to ``32w + 32``), the carry and the runs, and join each run to what it touches. Segments and
runs both follow the order of the line and two contacts never cross, which leaves the graph without a
cycle. The carry touches only the first run. In each tree that holds a run and a segment or the carry, the
segment pairs and the carry pair form a chain through its segments and the carry, so the pairs number at
most the segments and the carry, less one for each such tree. Column ``32w + 32`` can be touched only by the run that
holds pixel 31. When pixel 31 is background, the segment over column ``32w + 32`` sends no pair and is left
out. When pixel 31 is foreground, the saving of one is dropped instead, which pays for that segment. The
bound is therefore never below the pairs that the word sends. Column ``32w + 32`` arrives with the read in
the admission cycle, and leaving it out keeps admission a function of registers only.

A word under a previous line that is solid across three words, with labels 7, 5 and 3, and a carry of 4
sends the three pairs (7, 5), (5, 3) and (4, 3). Its bound is two segments (column ``32w - 1`` and
columns ``32w`` to ``32w + 31``) and the carry, with no saving because pixel 31 is foreground, which is
three.

The joined bound is the number of boundaries that a run joins in columns -1 to 31, found in the admission
cycle from registers, plus one when pixel 31 is foreground (for the boundary at column 32) and one when the
carry applies. Both bounds are upper bounds of what the word sends. The joined bound is too deep to decide
admission in the word's first cycle, so a word admitted at once reserves its entry bound, and a word that
waits is judged by, and reserves, the smaller of the two from its second cycle on. A background word under
alternating pixels has an entry bound of 16 and a joined bound of 0.

The largest merge bound is 18, within the 17 segment lanes and the carry lane, and the largest fold bound is
16, within the 16 fold lanes. A solid word under a solid line reserves three merge credits and one fold
credit, and a typical road-scene word needs one or none.

Each FIFO holds 32 entries, and the front end keeps both free counts, which start at 32. Admission subtracts
the fold bound and the merge reservation. Stage 2 returns the reservation less the segment pairs sent and less one held for the carry
pair when the carry applies and the first run touches a previous-line pixel. The carry stage returns that one
credit when the carry pair is dropped, and stage 7 returns the fold bound less the folds sent. The back end
returns one credit for each entry it frees, through a register. Within one push, folds in two to four lanes
that all carry one label are combined into one entry. A fold that is combined into the tail entry of the fold
FIFO returns its credit at once. The tail is combined only while the FIFO holds two entries or more, so a
fold is never added to an entry that leaves in the same cycle. Free, reserved, queued and returning
credits always add up to the depth. Assertions in the front end check in every run that neither free count
leaves 0 to 32 and that no word produces more than its bounds.

About eight words are in flight between admission and the return of their unused fold credits. Merge
credits come back sooner: a word holds its whole merge bound for two cycles and then at most the one
credit of its carry pair until broadcast. A solid area therefore holds about ten merge credits and runs at
one word per cycle while few pairs wait in the queue. A word under alternating pixels waits for its credits. The fold FIFO issues one fold per cycle, so a
stretch of words with many runs each also waits for fold credits.

Label table protocol
--------------------

Every change of an entry is a read-modify-write through its bank. The bank reads the entry in one cycle and
writes the modified fields back in the next. Each bank has two request ports. The fold port serves the fold
FIFO while the plane streams and the walk's folds during resolve. The access port serves the union engine
while the plane streams and the walk's reads during resolve.

=========== ========================================================= ==================================
Operation   Effect on the entry                                       Issued by
=========== ========================================================= ==================================
Fold        Add the count, widen the box                              Fold FIFO, union engine (move),
                                                                      walk
Read        None, the entry is returned                               Union engine (find hop)
Compress    Set the parent, keep the statistics                       Union engine
Link        Set the parent, clear the statistics and return them      Union engine
Walk        Return the entry and write back the initial state         Resolve
Init        Write the initial state to every row                      Sweep after reset and BIST
=========== ========================================================= ==================================

The macro has one port, and a cycle in which a bank writes back cannot also read. Each bank computes the
entry it writes from its own read data, and a request to the row being written takes that entry from the
bank's combining register instead of the macro, so a row of operations on one label issues one per cycle.
The entry is taken as written, never as read, and this holds for every kind of request. A request to
another row waits one cycle. When both ports ask for one bank in the same cycle, the access port goes first
while the plane streams and the fold port goes first during resolve. A winner that has to wait keeps the
bank, so the union engine is never starved. Operations on one entry take effect in the order in which its
bank accepts them. The initialisation sweep has the table to itself and writes one row per cycle in all
eight banks.

One union engine serves one merge pair at a time, in four to five cycles. It finds both roots by pointer
chasing, links the larger root under the smaller, moves the old root's count and box into the new root as
a fold, and compresses the start label of each find to point at the new root. A compress is skipped when
the label's parent already is the root, and a move with a count of 0 is skipped. The statistics moved are
those returned by the link's own read-modify-write, not by the find. The engine issues all its operations
through one queue in order. A link is queued ahead of the next pair's reads, and the move, which the
engine sends to the new root's bank itself without a credit, may follow them. A new link waits until the
previous move has been queued. No other agent changes a parent, and no parent can change between a find
and its link. Links always point from the larger label to the smaller, and ``parent < label`` holds for
all non-roots.

During streaming the fold FIFO and the union engine meet on the banks. Folds never change a parent. A fold
and a link on one entry may apply in either order, because the result is the same. A fold that reaches
the old root before its link is moved into the new root at the link, and a fold that arrives after the
link stays in that entry and is carried into the parent at resolve. No table operation is made before the
initialisation sweep has ended, and BIST leaves the table contents unknown until the sweep that follows it.

Protocol models
~~~~~~~~~~~~~~~

The merge and fold queues, the bank pipelines, the union engine and the walk are model-checked in Murphi at
the smallest size at which requests collide: four labels, two banks (bank = label mod 2) and a queue depth
of two. ``make model`` runs both models with rumur on one thread and fails if either reports an error or
does not finish within five minutes.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Model
     - Covers
     - Leaves out
   * - Messages (``ccl_messages``)
     - Operations between the front end, the queues, the union engine, the banks and the walk, with two
       words between admission and broadcast, in-order bank channels of depth two and a walk window of
       two. The front end reserves bounds of 0 to 2 (solid words use the full bound). Any word in flight
       may push merge pairs before its broadcast, up to what remains of its bound, and at its broadcast
       the oldest word pushes at most one carry pair and returns the rest. A pair holds any two allocated
       labels, in either order or equal, and an equal pair is dropped at the queue head with its credit
       returned. An unexpected message is an error: a fold into a walked entry, a link of a non-root or
       under a non-root, a compress of a root, a second walk read, a walk read while a fold to that label
       is pending, an equal pair at the union engine, and any access before initialisation. At walk start each object has one
       root, its smallest label. Descriptors match the folds, one per object, pixels are conserved, the
       table is clean after the walk, operations on one entry apply in order, free, reserved (what remains
       of the bounds of the words in flight), queued and returning credits add up to the depth, nothing
       deadlocks, and every credit comes back.
     - Egress back-pressure, reset in mid-plane, the line memory and the PE row, plane numbers and
       end-of-plane fields. The front end may send any pair of allocated labels, and a younger word's early
       pairs may come before an older word's, which is a superset of what real words send. A plane has at
       most three words, three folds (three labels) and three pairs, a fold is one pixel, and the box is
       reduced to a one-dimensional extent. With early pushes a fourth label does not finish within the
       time limit.
   * - Pipeline (``ccl_pipeline``)
     - Single-port bank RAM read in one cycle and written in the next, with the port busy during the write
       and finds that read without writing. Write-stage bypass, merge queue whose head drops an equal pair
       in any cycle, also while the union engine is busy, and gives any other pair, in either order, to
       the idle union engine, fold queue with tail
       combining, the union engine cycle by cycle with registered responses and priority over the fold
       queue at a bank, the walk at one read per cycle with a registered window of two slots, walk folds
       through the parent's bank with the parent's read held, and an egress register with random ready.
       No fold is lost or applied twice, each object has one root and one descriptor, the table is clean
       after the walk, and nothing deadlocks.
     - Credits, initialisation and BIST, pushes of more than one lane (one fold and one pair a cycle),
       more than four folds and three pairs a plane, wider windows and two-dimensional boxes. Early and
       carry pushes are not told apart, and the one equal pair sent is (0, 0), which stands for every
       equal pair because only its equality is read.

The credit bound of a word is taken as given in both models, not computed from pixels. The bound itself is
covered by the derivation under Flow control, the front end's assertions and the testbench.

The protocol rests on the following decisions, each held by the models.

1. A request to the row in the write stage takes the entry as written, never as read. With the read data,
   a fold is lost when folds to one label arrive in four consecutive cycles.
2. The bypass serves every kind of request, as the banks do. The pipeline model passes with it.
3. A fold is never combined into the tail entry that leaves the FIFO in the same cycle, and a combined fold
   returns its credit at once.
4. Credit returns from the back end are registered, so the credit sum counts the returning credits.
   Unused credits return directly from the front end.
5. The union engine compresses only the start label of each find, links the larger root under the smaller,
   and takes the statistics to move from the link. The next pair may start once the move has been issued,
   because each bank serves its requests in order. A link whose target is not a root is an error.
6. The walk starts only after the plane's last word has left the PE row, both queues are empty, the union
   engine is idle with its last move issued and the bank pipelines are empty.
7. With registered window slots, a child's fold into a parent in the window arrives in the same cycle as
   the parent's read data, and the slot adds both in that cycle.
8. The walk holds the parent's read while a fold to that parent is outstanding. With one port per bank the
   bank order already gives this, and a model without the hold also passed, but the hold is kept.
9. No table operation is made before the initialisation sweep ends.

Each counterexample that the models gave for another choice is listed, with the testbench case that covers
it, in the design review (``doc/design_review.rst``).

Resolve
-------

The walk starts after the plane's last word has left the PE row, once both FIFOs, the union engine (its
last move included) and both table ports are empty. While it runs, the heads of both FIFOs are held off
the banks. It walks the table from the highest allocated label down to 0, issuing one walk operation per
cycle, and keeps at most four labels between issue and processing, with a buffer of four entries for the
returned data. Labels are processed in descending order, and when a label is processed all labels above it
have been read and their statistics placed.

The total of a processed label is a three-operand merge of its entry, its window accumulator and a carry
from the label just above when that label's parent is this one. A root is then emitted as a descriptor. A
non-root with statistics passes them to its parent, which is always a smaller label. A parent one to four
labels down receives them through the carry register or the window of three accumulators, which shifts at
every step. A parent further down receives them as a fold through its bank. Such folds are added into a
collect register while they have the same target, and the collect register goes to the bank when another
target appears or the walk comes within one label of the target. While a fold is staged or collected, a
registered guard stops the walk from issuing the target label or the label below it. The fold therefore
reaches its bank before the walk reads the parent.

The walk writes each visited entry back to its initial state, and the next plane starts with a clean table.
Because links move statistics to the new root, most non-roots are empty at resolve, and the walk stays near
one label per cycle even when thousands of labels hang under one root. The fence runs of the testbench print
the resolve cycles, from the plane's last beat to its end-of-plane record, for 960 and 2,048 labels under
one root.

The end-of-plane record follows the last descriptor with the object count, the labels used, the overflow
flag, the error flags and the plane number. The mask port stays not ready from the plane's end until the
record has been handed to the egress.

Clocks, resets and modes
------------------------

======== =========== ============= ===========================================================================
Mode     ``clk``     ``ring_clk``  Test inputs
======== =========== ============= ===========================================================================
func     1.122 ns    5.0 ns        ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis, collars pass the
                                   function
shift    10.0 ns     10.0 ns       ``test_mode`` = 1 by case analysis, ``scan_en`` timed as an input on ``clk``
                                   (3.0 ns, 30% of the period, minimum 0)
bist     1.122 ns    5.0 ns        ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis, collars driven by
                                   the BIST controller
======== =========== ============= ===========================================================================

Uncertainty is 34 ps for setup and 10 ps for hold on both clocks, with 5% OCV on cells and nets and 10% on
the SRAM instances. ``clk`` and ``ring_clk`` are asynchronous. Each domain has one reset synchronizer in
``ccl_top`` (asynchronous assertion, synchronous release), and all other flops use synchronous resets,
because no ASAP7 scan flop has an asynchronous reset. A reset therefore takes effect only at a clock edge
behind the synchronizer, and each reset must last at least two edges of its own clock. The exceptions are
the handshake outputs ``s_mask_tready`` and ``m_desc_tvalid`` of the core and ``ring_in_ready`` and
``ring_out_valid`` of the ring node. Each is a flop ANDed with the inverted synchronized reset of its
domain, so it falls as soon as the reset pin is asserted, and no beat, record or byte is transferred at the
first clock edge after the assertion.

Four crossings join the domains, each built from held data and a four-phase request and acknowledge.

================= ================ =================================================================
Crossing          Direction        Contents
================= ================ =================================================================
Geometry          ``ring_clk`` to  Width and height as one word. The held data flops have no reset and
                  ``clk``          change only while request and synchronized acknowledge are both low.
Configuration     ``clk`` to       Request from the core after its reset. The node answers with a
request           ``ring_clk``     waiting commit if there is one, otherwise with ACTIVE_*.
BIST request      ``ring_clk`` to  Start of memory BIST, acknowledged through the status word
                  ``clk``
Status            ``clk`` to       Core status, counters and BIST results as one word, refreshed
                  ``ring_clk``     continuously
================= ================ =================================================================

A core reset alone clears the pipeline, the queues, the counters and the table (by a sweep of 256 cycles)
and leaves the ring registers as they were. It also raises the configuration request, and ready stays low
until a geometry word has arrived and the table is ready. After a core reset the status link waits 31 core
cycles before its first refresh, so that the ring never copies a torn word. This assumes that 31 core
cycles are longer than three ``ring_clk`` cycles, which holds at the nominal clocks (13.4 core cycles).

A ring reset alone returns the ring registers to their reset values, restarts the byte count and loses the
bytes held in the node. The held geometry word keeps its value. Once the acknowledge of a transfer in
progress has fallen, the node sends the default geometry as a new transfer. The core finishes a plane in
progress with the geometry it latched at the plane's start. The outcome of each reset at the ports is
given in the interface description.

Memory BIST and scan
--------------------

BIST is requested by a ring register and granted by the core only between planes, after the last
end-of-plane record has left. The core first holds ``s_mask_tready`` low for seven cycles and then grants
once the front end and the back end have both been idle for four cycles. A stream that stops in mid-plane
therefore holds the request off for as long as the plane stays open. ``s_mask_tready`` is low from the
grant until the table has been initialised again. The controller broadcasts March C- with all-zero and
all-one data to the 14 collars at once, through one register stage near each group of macros. The sequence
is {up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)}, ten
operations per word.

=================== ============ ===================== ==============
Group               Words        March C- cycles       Collars
=================== ============ ===================== ==============
Label table         256          2,560                 TB0 to TB7
Line memory         64           640                   LM0 to LM5
=================== ============ ===================== ==============

Each collar compares its macro's read data and keeps a sticky fail bit, and the pass bits are latched when
the test ends. March C- leaves all entries at zero, which is not the initial state, and the table is
initialised again (256 cycles) before done rises. Done follows 2,829 cycles after the grant in simulation
(one clear cycle, 2,561 for March C-, eight to drain the collars and hand them back, and the sweep), within
the 4,000 cycles allowed. The BIST run of the testbench prints ``FIGURE bist_cycles``, counted from the
request written on the ring to done read back. A core reset abandons a test, and the collars return to
the function within two cycles.

The collar registers the broadcast operation once and drives the macro inputs through one multiplexer
level. The read data goes to the function without a multiplexer.

Scan replaces all flops, collar flops included, and stitches 16 chains by location, each of at most 700
flops. The ``ring_clk`` flops have a separate chain, and no chain mixes clocks. The ASAP7 scan flop has only
an inverted output, and the chains invert at each flop. The flow swaps flops for scan flops with an
OpenDB script because ``scan_replace`` fails on ASAP7. No scan flop of the kit has an asynchronous set, so
the four reset synchronizer flops keep their flops and get a scan multiplexer in front of D, selected by
``scan_en``. The stitch cuts each clock's flops into equal wedges around their centre, so chain heads and
tails lie near the middle of the clock tree, and every scan port gets a buffer of its own. The only clock
gates are those of the collars.
``test_mode`` reaches their test enable (SE) through the ``test`` field of the BIST operation, which
``ccl_top`` sets after the register stages, so that no shifting flop lies on it. The collar enable flop runs
on the free clock, so the gate's enable is known from the first clock edge in reset.

Floorplan
---------

The core is sized from the macro area and the cell area after global routing, at 54% utilization.
Utilization is counted on the routed design as cells (taps, buffers and hold cells included, fill and decap
excluded) and macros over the core. The cell area after global routing is taken as the synthesized area
grown by 1.195, the growth that the RTL frozen before the front-end rework showed from synthesis (12,159 um2)
to global routing (14,400 um2) in run F1.

=============================================== ================
Item                                            Area (um2)
=============================================== ================
8 x ``fakeram_256x128`` (16.72 x 84.00 um)      11,236
6 x ``fakeregfile_64x64`` (8.36 x 28.00 um)     1,404
Synthesized cells (commit e1f1f3b)              10,906
Cells after scan, taps, tree, repair and hold   13,030
Macros and cells                                25,670
Core at 54%                                     47,540
=============================================== ================

A rectangle of 2:1 on the placement grid gives a core of 308.88 x 154.44 um (5,720 sites by 572 rows,
47,703 um2, 53.8%), of which the macros take 26%. The die adds a margin of 2.16 um on each side (313.20 x
158.76 um, 49,724 um2). The routed run gives the final utilization.

Both macro types have all their signal pins on one side. The macros are therefore placed in mirrored pairs
(one copy mirrored about the y axis) whose pin edges face a shared channel, and neighbouring pairs stand
back to back. Rows are cut 2 um around each macro.

================= ============================ ============ ============ ===================================
Group             Place                        Macros (um)  Channels     Row
================= ============================ ============ ============ ===================================
Line memory       North edge, from the west    6 x 8.36     3 x 12 um    86 um wide, 28 um tall
                  core edge
Label table       South edge, flush with the   8 x 16.72    4 x 15 um    194 um wide, 84 um tall
                  east core edge
================= ============================ ============ ============ ===================================

The PE row lies directly below the line memory. The 384 read bits and 384 write bits run only down the
channels, and the carry loop spans the same 86 um. The ingress sits against the west pins below the PE row,
because the mask port leaves only 358 ps inside the block. The bank pipelines and collars fill the table
channels and their mouths. The merge and fold queues, the union engine and resolve occupy the 70 um band
above the banks, and the egress sits at the east pins above them. West of the table row a strip of 115 um
remains for the ring node, placed at the south-west corner by its pins, and the BIST controller lies in
the centre. Macros are placed flush with the core edges so that no short rows remain beside them.
``scripts/check_floorplan.tcl`` checks the placed database against these settings.

================ ======= =================================================================
Pins             Edge    Span along the edge from the core origin
================ ======= =================================================================
``s_mask_*``     west    4 to 128 um, on M4
``m_desc_*``     east    92 to 150 um (above the table), on M4
``ring_*``       south   4 to 126 um, on M5
clock, reset     north   94 to 304 um, on M5
and test
================ ======= =================================================================

The macros' inputs need 50 ps of hold at all corners (an estimate, from typical-only views).
The 1,956 macro inputs (8 x 138 and 6 x 142) are driven by flops whose clock comes from the same register
tree that reaches the macro clock pins, tapped ahead of those flops, and the tree pays most of the hold. About
two hold buffers per input (some 4,000 cells) are budgeted in the channels.

The power grid has M1 and M2 rails on the 0.54 um row pitch, M5 straps at a 5.4 um pitch over the whole
core that also cross the macros and join their M4 supply pins, M6 straps at 5.4 um and M7 straps at 10.8
um. The block's supply pins ``VDD`` and ``VSS`` are on the M7 straps. Signals are routed on M2 to M7, within
the M1 to M7 allowed. The clock enters on the north edge.

The static IR-drop limit is 3% of the supply on each rail, with 6 mW for each ``fakeram_256x128`` and 2 mW
for each ``fakeregfile_64x64`` (60 mW for the 14 macros) added to the cell power of the workload run. The
design is flat, and the whole limit belongs to this level.

Timing budgets
--------------

The period is 1,122 ps, and 1,088 ps remain after the setup uncertainty. Port budgets count from the mean
clock arrival at the port registers.

================================ =============== ================ =====================================
Path                             External (ps)   Internal (ps)    Rule in the design
================================ =============== ================ =====================================
``s_mask_*`` in and out          730             358              Inputs go straight into flops at the
                                                                  west edge, ready is a flop ANDed with
                                                                  the synchronized core reset
``m_desc_*`` in and out          450             638              Outputs from the egress skid buffer,
                                                                  valid gated like ``s_mask_tready``
``ring_*`` in and out            2,500           2,466            Registered at the ring node
================================ =============== ================ =====================================

The label table read-modify-write is the tightest path inside the block. The macro's read data is valid
218 ps after the clock (240 ps with the 10% derate on a typical-only view), and its write setup is 50 ps on
the same clock pin. That leaves 1,088 - 240 - 50 = 798 ps from read data to write setup. Of this, 30 ps are
reserved as the setup slack that the functional SRAM paths must keep with the collars in place, and the
collar multiplexer takes one gate level. About 750 ps remain for the 21-bit add and the box compares of a
fold. Both SRAM views are typical-only, and all SRAM timing figures here are estimates.

The carry loop is a one-cycle loop across the PE row, about 86 um wide. It holds one 12-bit compare and
select and the fresh-label base adder, estimated at about 350 ps with its wire, well inside the period. The
routed run gives the slack of both paths.

The design is flat, so there is no timing across a hierarchy to close, and no budget is shared out between
levels.

Throughput
----------

A full plane is 64,800 words (60 words on each of 1,080 lines). When both FIFOs are empty as the last word
leaves the PE row, the walk starts 19 cycles after the plane's last beat, and the end-of-plane record
reaches the port N + 23 cycles after that beat for N allocated labels (21 for none). Folds and merge pairs
still queued hold the walk back until they have drained, at one fold per cycle and one pair every four to
five cycles. A plane with no stalls and nothing queued at its end therefore takes at most
64,800 + 2,048 + 23 = 66,871 cycles from its TUSER beat to its end-of-plane record. A frame of 64 planes in
5 ms has 4,455,000 cycles at 891 MHz, or 69,609 cycles a plane. The frame therefore fits only at
64,800 / 69,609 = 0.931 words per cycle or better, which leaves 4,809 cycles a plane for stalls and resolve
together.

The rate depends on the content. A word waits one cycle for each fold and four to five cycles for each merge
pair at the union engine, so a checkerboard, with 16 folds and about 15 pairs a word, takes about 93 cycles
a word (6.0 million cycles for a 1920 x 1080 plane).

The sustained run of the testbench measures words accepted over cycles from the first beat to the last
end-of-plane record, on four 1920 x 1080 synthetic road-scene planes of up to 2,000 objects, and prints
``FIGURE words_per_cycle``. The acceptance bar is 0.9, and at 0.9 a frame takes about 5.2 ms.

The design as built reaches 0.9205 words per cycle. This meets the acceptance bar but not the 0.931 that
64 planes in 5 ms need. The workload planes take 69,110 to 71,633 cycles each, of which resolve takes only
1,584 to 2,068. Over the four planes a word waits about 10,900 cycles for fold credits, because the fold FIFO
drains one fold per cycle, and about 4,000 for merge credits, where the merge FIFO fills behind the union
engine in bursts of pairs. Half of the pairs pushed are pairs of equal labels inside a word, which hold their
entries until they reach the FIFO head.

Size
----

The block synthesizes flat to 94,051 cells (10,972 um2) and 10,525 flops, with 14 macros (12,640 um2) and
13.5% LVT, 67.0% RVT and 19.6% SLVT cells. This is the size of the RTL after the front-end rework (commit
1191fac); the RTL frozen before it gave 100,841 cells (12,159 um2) and 14,080 flops, and the first synthesis
99,021 cells. The
planned size of 50,000 cells is corrected to the reworked figure, and the function is kept.

The figures per unit below come from the flow's synthesis with ``SYNTH_HIERARCHICAL`` set, so that each
unit is mapped on its own and nothing is shared or merged across units, of the frozen RTL and of the
reworked RTL before stage 2 was split with stage 3 (commit e1f1f3b). They add up to more cells than the flat synthesis, and the flop counts include registers that
the flat synthesis merges.

============================================ ========== ========== ========== ==========
Unit                                         Cells,     Flops,     Cells,     Flops,
                                             frozen     frozen     reworked   reworked
============================================ ========== ========== ========== ==========
Ingress                                      2,281      474        2,291      474
Admission                                    2,817      472        3,313      478
PE row with segmented bus and segment pairs  30,259     4,664      38,728     2,948
(segmented bus)                              14,249     1,258      13,910     1,258
(segment pairs)                              none       none       11,674     384
Carry stage                                  409        25         409        25
Broadcast                                    7,239      832        4,146      431
Event compactor                              17,389     2,173      4,423      693
Line memory collars                          1,164      90         1,164      90
Merge queue                                  10,000     744        9,488      744
Fold queue                                   20,438     1,948      20,435     1,948
Label table with collars                     18,324     976        17,797     976
Union engine                                 2,100      304        2,123      304
Resolve                                      6,344      798        6,379      798
Egress                                       1,354      278        1,354      278
Ring node                                    692        93         692        93
Crossings                                    891        193        891        193
Memory BIST                                  527        80         530        80
Top, glue and reset synchronizers            616        97         2,244      97
Sum                                          122,844    14,241     116,407    10,650
============================================ ========== ========== ========== ==========

Before the rework most flops held copies of the previous line's labels on their way to the merge pairs at
stage 8 (34 slots through stages 1 to 5, the broadcast and the compactor). The rework forms the pairs at
stage 2 from the window, so the label copies end there. The PE row with its segment pairs, the fold queue
and the label table now take most of the area. The fold queue is 32 entries deep with 16 write lanes, and
the merge queue 32 entries deep with 18 (17 segment lanes and the carry lane).

``NUM_PE`` is set by the memories, not by the cell count. A full line of 1920 / ``NUM_PE`` words must fit
the 64 line memory entries, so ``NUM_PE`` is at least 30. A word of 12 x ``NUM_PE`` bits must fit the 384
bits of six macros, so it is at most 32. Of 30 to 32, only 32 divides a 64-pixel beat.

Verification
------------

The Python reference model follows the labeling rules above and the stream rules of the interface
description. Labels, descriptor order and overflowed planes match the RTL. Its tests (``make model-test``)
cross-check it against a plain 8-connected flood fill. The self-checking testbench compares the block's
records with the model's for the cases under ``tests/cases``. Its runs, the review cases they cover and
the figures they print are listed in the design review (``doc/design_review.rst``).

Reference
---------

S. Kyo, "Architecture of the highly parallel array processor IMAPCAR and its technology outlook",
IPSJ SIG Computer Architecture, 165th meeting, 2007. Section 2 (the linear processor array and its
neighbour data reference) and section 3 (labeling built from propagation along the array). The rest of
the work is background.
