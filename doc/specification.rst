Mafikeng-CCL specification
==========================

Mafikeng-CCL is the connected-component labeling engine of an automotive vision SoC. It takes binary
mask planes of up to 1920 x 1080 pixels in raster order and, in one pass over each plane, gives every
8-connected object one descriptor with its label, pixel count and bounding box. An end-of-plane record
follows the descriptors of each plane. The block is a single flat level in ASAP7 with 14 SRAM macros and
about 50,000 cells, timed at 891 MHz at the slow corner (SS, 0.63 V, 100 C).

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

=============== ========================================================================= ===============
Unit            Function                                                                  Storage
=============== ========================================================================= ===============
Ingress         Input registers and skid buffer, beat to two words, word, line and plane   flops
                counters, stream checks, admission by credit
Line memory     Previous line, 64 words of 32 x (11-bit label + foreground bit)           LM0 to LM5
PE row          Neighbour window, run boundaries, touching minimum, fresh-label offsets,   flops
                run statistics
Segmented bus   Segmented minimum across the 32 PEs and the carry register                flops
Merge queue     Compaction of merge pairs and folds into two FIFOs, credit return,         flops
                combining of folds to one label
Label table     Parent, count and box of 2,048 labels in eight banks, initialisation       TB0 to TB7
                sweep
Union engine    Find, link of the larger root under the smaller, move of statistics at     flops
                the link, compression of the pair's labels
Resolve         Descending walk over the table, fold into parent, emission of roots,       flops
                clearing of entries
Egress          Descriptor and end-of-plane formatting, output skid buffer                flops
Ring node       Byte-wide daisy-chain node on ``ring_clk``, register map, crossings        flops,
                                                                                           synchronizers
Memory BIST     March C- on all 14 macros through collars on the macro pins                flops
=============== ========================================================================= ===============

The front end (ingress, line memory, PE row, segmented bus, carry and broadcast stages, credit counters)
is ``ccl_front``. The back end (merge queue, label table, union engine, resolve, egress) is ``ccl_back``.
``ccl_top`` holds the reset synchronizers, the ring node, the clock-domain crossings, the BIST controller
and the sequencing of initialisation, configuration and BIST. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers ``ccl_table_ram``, ``ccl_line_ram``, ``ccl_clock_gate``,
``ccl_sync`` and ``ccl_reset_sync``.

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
4. A run whose touching set is not empty takes the smallest label in it. Every other label ``t`` of the
   set is joined with the run's label ``L`` as a merge pair ``(t, L)``. Repeated pairs are harmless.
5. A run with an empty touching set takes a fresh label. Fresh labels are given from 0 in raster order of run
   start, separately for each plane.
6. After 2,048 labels (0 to 2047) have been given out, a run that needs a fresh label is left unlabeled.
   Its pixels are stored as background and belong to no object, it gives no carry, and the plane's
   overflow flag is set.
7. The run's pixels are stored with its label, and its pixel count and box ``[a, b] x [y, y]`` are folded
   into that label.
8. An object is a set of labels joined by merge pairs. Its descriptor carries the smallest label of the
   set, the total count and the bounding box of its labeled pixels.
9. Descriptors leave in descending label order, one per object, followed by the end-of-plane record.

Because the union engine links the larger root under the smaller, the root of an object is its
smallest label, and resolve needs no renumbering. The first word of a line starts without a carry and
with background at column -1, and the last word sees background at column ``64W``. Objects at the two
plane edges therefore never join across a line end.

Front-end pipeline
------------------

The line memory read runs one word ahead of the PE row. When word ``w`` enters the ingress word register,
the previous line's word ``w + 1`` is read. The right neighbour (column ``32w + 32``) is then present
without a second read port. The read slot of the last word of a line fetches word 0 for the next line,
so a line costs exactly its word count.

============ ========================================================================================
Stage        Work
============ ========================================================================================
Admission    Word register, previous-line words ``w`` and ``w + 1`` present, credit bounds, admission
             when both credit counts cover them
1            Neighbour window per PE, run boundaries, touching minimum, merge slots per position
2 to 4       Segmented minimum across the word in log depth (distances 1 and 2, 4 and 8, 16), run end
             value spread back across each run
5            Runs that need a fresh label and their rank in the word
6 (carry)    Carry against the first run's in-word minimum (11-bit compare and select), fresh-label
             base and overflow
7            Final label per PE, line memory write, merge pairs and fold flags
8            Compaction distances, return of unused credits
9            Merge pairs and folds in lanes 0 upwards, handed to the back end
============ ========================================================================================

Only the carry stage closes a loop. Everything it needs except the carry and the label base is computed
in the stages ahead of it, and its result is spread to the PEs in stage 7. The PE row never stalls after
admission, because a stall enable across 32 PEs and the carry loop would not close at 891 MHz.

A plane narrower than the pipeline could read a line memory word before the previous line's write of that
word has been made. At one beat (two words) the read of word 0 for line ``L + 1`` falls in the slot of
line ``L``'s word 1, before line ``L``'s word 0 reaches stage 7 and is written. A word therefore enters
the admission register only when no word with the index it reads is held there or in stages 1 to 7. The
next line waits with it. With eight words in flight ahead of the write, only planes of one to four beats
wait, and planes of five beats and more lose no cycle.

Flow control
------------

Because the row cannot stall after admission, a word is admitted only when the merge and fold FIFOs can take
everything it can produce. The admission stage computes two upper bounds from the word's pixels and the
previous line's foreground bits, because labels are not known there.

Call a segment a maximal stretch of one label in the previous line's window (columns ``32w - 1`` to
``32w + 32``). A stored label can change only at a word edge, and the segments are therefore the previous
line's runs inside the word plus one for each of the columns ``32w - 1`` and ``32w + 32`` that is
foreground. The
merge bound is the number of segments plus one for the carry, less one when any run of the word touches a
label. The fold bound is the number of runs in the word.

The merge bound holds because the segments, the carry and the runs of the word form a forest when each is
joined to what it touches. Segments and runs both follow the order of the line, and two contacts never
cross, which leaves the graph without a cycle. The carry touches only the first run. A run sends a pair to
every label it touches except the one it takes. The pairs therefore number at most the edges of the forest
less the runs, which is at most the segments and the carry less one for each tree that holds a run. A word
under a previous line that is solid across three words, with labels 7, 5 and 3, and a carry of 4 produces
the three pairs (7, 3), (5, 3) and (4, 3). Its bound is three segments plus the carry, less one, which is
three.

The largest merge bound is 18, within the 20 merge lanes, and the largest fold bound is 16. A solid word
under a solid line reserves three merge credits and one fold credit, and a typical road-scene word needs
one or none.

Each FIFO holds 32 entries. The front end keeps both free counts. Admission subtracts the bounds, stage 8
returns the difference between the bounds and what the word produced, and the back end returns one credit
for each entry it frees. A fold that is combined into the tail entry of the fold FIFO frees its credit at
once. Free, reserved and queued credits always add up to the depth, and assertions in the front end check
that neither free count leaves 0 to 32. About nine words are in flight between admission and the return
of their unused credits. A solid area therefore holds about 27 merge credits and runs at one word per
cycle while few pairs wait in the queue. A word under alternating pixels waits for its credits.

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

The macro has one port, and a cycle in which a bank writes back cannot also read. A request to the row
being written takes the entry from that port's combining register instead of the macro, which lets a row
of operations on one label issue one per cycle. A request to another row waits one cycle. When both ports
ask for one bank in the same cycle, the access port goes first while the plane streams and the fold port
goes first during resolve. The fold FIFO also adds a new fold into its tail entry when both carry the
same label.

One union engine serves one merge pair at a time. It finds both roots by pointer chasing, links the
larger root under the smaller, moves the old root's count and box into the new root as a fold, and then
compresses the two labels of the pair to point at the new root. The statistics moved are those returned
by the link's own read-modify-write, not by the find. A fold that reaches the old root between the find
and the link moves with them. No other agent changes a parent, and no parent can change between a find
and its link. Links always point from the larger label to the smaller, and ``parent < label`` holds for
all non-roots.

During streaming the fold FIFO and the union engine meet on the banks. A fold and a link on one entry may
apply in either order, because the result is the same. A fold that reaches an entry after its link stays
in that entry and is carried into the parent at resolve. The walk starts only after both FIFOs, the union
engine and all bank pipelines have drained. During resolve it meets only its own folds.

Resolve
-------

After the plane's last word, once all queues and bank pipelines are empty, resolve walks the table from the
highest allocated label down to 0. It issues one walk operation per cycle and keeps at most four labels
between issue and processing. Labels are processed in descending order, and when a label is processed all
labels above it have been read and their statistics placed.

A processed label adds the statistics that its children have placed for it to its own. A root is then
emitted as a descriptor. A non-root with statistics passes them to its parent, which is always a smaller
label. A parent at most four labels down receives them through a window of three accumulators and a carry
register. A parent further down receives them as a fold through its bank. That parent has not been read
yet, because at most four labels are in flight. The fold has priority on the bank and is written before
the walk reads the parent. The walk stops processing until the fold has been taken.

The walk writes each visited entry back to its initial state, and the next plane starts with a clean table.
Because links move statistics to the new root, most non-roots are empty at resolve, and the walk stays near
one label per cycle even when thousands of labels hang under one root. The fence runs of the testbench print
the resolve cycles for 960 and 2,048 labels under one root.

The end-of-plane record follows the last descriptor with the object count, the labels used, the overflow
flag, the error flags and the plane number. The mask port stays not ready from the plane's end until the
record has been handed to the egress.

Clocks, resets and modes
------------------------

======== =========== ============= =======================================================================
Mode     ``clk``     ``ring_clk``  Case analysis
======== =========== ============= =======================================================================
func     1.122 ns    5.0 ns        ``test_mode`` = 0, ``scan_en`` = 0, collars pass the function
shift    10.0 ns     10.0 ns       ``test_mode`` = 1, ``scan_en`` = 1
bist     1.122 ns    5.0 ns        ``test_mode`` = 0, ``scan_en`` = 0, collars driven by the BIST controller
======== =========== ============= =======================================================================

Uncertainty is 34 ps for setup and 10 ps for hold on both clocks, with 5% OCV on cells and nets and 10% on
the SRAM instances. ``clk`` and ``ring_clk`` are asynchronous. Each domain has one reset synchronizer in
``ccl_top`` (asynchronous assertion, synchronous release), and all other flops use synchronous resets,
because no ASAP7 scan flop has an asynchronous reset.

Four crossings join the domains, each built from held data and a four-phase request and acknowledge.

================= ================ =================================================================
Crossing          Direction        Contents
================= ================ =================================================================
Geometry          ``ring_clk`` to  Width and height as one word. The held data flops have no reset and
                  ``clk``          change only while request and synchronized acknowledge are both low.
Configuration     ``clk`` to       Request from the core after its reset, answered by a geometry
request           ``ring_clk``     transfer of the active values
BIST request      ``ring_clk`` to  Start of memory BIST, acknowledged through the status word
                  ``clk``
Status            ``clk`` to       Core status, counters and BIST results as one word, refreshed
                  ``ring_clk``     continuously
================= ================ =================================================================

A core reset alone clears the pipeline, the queues, the counters and the table (by a sweep of 256 cycles)
and leaves the ring registers as they were. A ring reset alone returns the ring registers to their reset
values and then sends the default geometry to the core as a new transfer. The core finishes a plane in
progress with the geometry it latched at the plane's start. The outcome of each reset at the ports is
given in the interface description.

Memory BIST and scan
--------------------

BIST is requested by a ring register and granted by the core only between planes, after the last
end-of-plane record has left. ``s_mask_tready`` is low from the grant until the table has been initialised
again. The controller broadcasts March C- with all-zero and all-one data to the 14 collars at once, through
a register stage near each group of macros. The sequence is {up or down (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); up or down (r0)}, ten operations per word.

=================== ============ ===================== ==============
Group               Words        March C- cycles       Collars
=================== ============ ===================== ==============
Label table         256          2,560                 TB0 to TB7
Line memory         64           640                   LM0 to LM5
=================== ============ ===================== ==============

Each collar compares its macro's read data and keeps a sticky fail bit. March C- leaves all entries at
zero, which is not the initial state, and the table is initialised again (256 cycles) before done rises.
Done follows about 2,850 cycles after the grant (2,560 + 256 plus the register stages and the grant), within
the 4,000 cycles allowed. The BIST run of the testbench prints ``FIGURE bist_cycles``, counted from the
request on the ring to done read back.

The collar registers the broadcast operation once and drives the macro inputs through one multiplexer
level. The read data goes to the function without a multiplexer.

Scan replaces all flops, collar flops included, and stitches 16 chains by location, each of at most 700
flops. The ``ring_clk`` flops have a separate chain, and no chain mixes clocks. The ASAP7 scan flop has only
an inverted output, and the chains invert at each flop. The flow swaps flops for scan flops with an
OpenDB script because ``scan_replace`` fails on ASAP7. The only clock gates are those of the collars.
``test_mode`` reaches them through the enable of the BIST operation, which keeps all flops clocked
during shift.

Floorplan
---------

The core is sized from the macro area and the expected cell area at 54% utilization, counted on the routed
design as cells (taps, buffers and hold cells included, fill and decap excluded) and macros over the core.

=============================================== ================
Item                                            Area (um2)
=============================================== ================
8 x ``fakeram_256x128`` (16.72 x 84.00 um)      11,236
6 x ``fakeregfile_64x64`` (8.36 x 28.00 um)     1,404
Synthesized cells (first estimate)              7,000
Cells after scan, taps, repair and hold, x 1.3  9,100
Macros and cells                                21,740
Core at 54%                                     40,260
=============================================== ================

A rectangle near 2:1 gives a core of 285.0 x 142.0 um (40,470 um2, 53.7%), of which the macros take 31%.
The die adds a margin of 2.16 um on each side (289.3 x 146.3 um). The outline is set again at RTL freeze
from the routed cell area of the first full pass.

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
channels and their mouths. The merge queue, union engine and resolve occupy the 58 um band above the banks,
and the egress sits at the east pins above them. West of the table row a strip of 91 um remains for the
ring node, placed at the south-west corner by its pins, and the BIST controller lies in the centre. Macros
are placed flush with the core edges so that no short rows remain beside them.

================ ======= =================================================================
Pins             Edge    Span along the edge from the core origin
================ ======= =================================================================
``s_mask_*``     west    4 to 106 um, on M4
``m_desc_*``     east    90 to 140 um (above the table), on M4
``ring_*``       south   4 to 88 um, on M5
clock, reset     north   94 to 280 um, on M5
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
                                                                  west edge, ready comes from a flop
``m_desc_*`` in and out          450             638              Outputs from the egress skid buffer
``ring_*`` in and out            2,500           2,466            Registered at the ring node
================================ =============== ================ =====================================

The label table read-modify-write is the tightest path inside the block. The macro's read data is valid
218 ps after the clock (240 ps with the 10% derate on a typical-only view), and its write setup is 50 ps on
the same clock pin. That leaves 1,088 - 240 - 50 = 798 ps from read data to write setup. Of this, 30 ps are
reserved as the setup slack that the functional SRAM paths must keep with the collars in place, and the
collar multiplexer takes one gate level. About 750 ps remain for the 21-bit add and the box compares of a
fold. Both SRAM views are typical-only, and all SRAM timing figures here are estimates.

The carry loop is a one-cycle loop across the PE row, about 86 um wide. It holds one 11-bit compare and
select and the fresh-label base adder, estimated at about 350 ps with its wire, well inside the period. The
routed run gives the slack of both paths.

The design is flat, so there is no timing across a hierarchy to close, and no budget is shared out between
levels.

Throughput
----------

A full plane is 64,800 words (60 words on each of 1,080 lines). Resolve adds about one cycle per allocated
label, 2,048 at most, and a plane with no stalls takes at most 66,848 cycles. A frame of 64 planes in 5 ms
has 4,455,000 cycles at 891 MHz, or 69,609 cycles a plane. The frame therefore fits only at 64,800 / 69,609
= 0.931 words per cycle or better, which leaves 4,809 cycles a plane for stalls and resolve together.

The sustained run of the testbench measures words accepted over cycles from the first beat to the last
end-of-plane record, on four 1920 x 1080 synthetic road-scene planes of up to 2,000 objects, and prints
``FIGURE words_per_cycle``. The acceptance bar is 0.9. At 0.9 a frame takes about 5.2 ms, and the 5 ms
frame needs the 0.931 figure.

Size
----

============================================ ========
Unit                                         Cells
============================================ ========
PE row and segmented bus                     18,000
Label table pipelines                        9,000
Merge queue                                  6,000
Memory BIST                                  4,000
Union engine and resolve                     3,000
Ring node                                    2,000
Ingress, egress and memory wrappers          4,000
Total before hold buffers                    46,000
Hold buffers on macro inputs                 4,000
============================================ ========

The estimate holds about 8,000 flops. The synthesis run gives the cell count and the SLVT share (at most
35% of cells).

``NUM_PE`` is set by the memories, not by the cell count. A full line of 1920 / ``NUM_PE`` words must fit
the 64 line memory entries, so ``NUM_PE`` is at least 30. A word of 12 x ``NUM_PE`` bits must fit the 384
bits of six macros, so it is at most 32. Of 30 to 32, only 32 divides a 64-pixel beat. If the first
synthesis lands far from 50,000 cells, the planned size is corrected and the function is kept.

Protocol model
--------------

The merge queue, the bank pipelines, the union engine and the walk are model-checked in Murphi at the
smallest size at which requests collide: four labels, two banks and a queue depth of two. ``make model``
runs both models with rumur and fails if either fails or does not finish within five minutes.

=================== ==============================================================================
Model               Checks
=================== ==============================================================================
Messages            Operations between the queues, the union engine, the banks and the walk, with
                    entry states and admission credits. An unexpected message is an error. Each
                    object ends with one root and one descriptor, counts and extents are conserved,
                    operations on one entry apply in order, free, reserved and queued credits add up
                    to the depth, and nothing deadlocks, solid words included.
Pipeline            Bank pipelines, combining registers and the walk's window cycle by cycle, with
                    the walk issuing one read per cycle. No fold is lost or applied twice, a fold to
                    a parent that the walk has already read cannot give a short count, and the table
                    is clean after the walk.
=================== ==============================================================================

The models are kept small. A plane in them has only a few words, folds and merge pairs, the box is reduced
to a count and a one-dimensional extent, and each word's credit bound is taken as given rather than computed
from pixels. The bound itself is covered by the derivation above, the front end's assertions and the
testbench. A counterexample from either model becomes a testbench case.

Verification
------------

The Python reference model follows the labeling rules above and the stream rules of the interface
description. Labels, descriptor order and overflowed planes match the RTL. Its tests cross-check it
against a plain 8-connected flood fill. The self-checking testbench compares the block's records with the
model's for the cases under ``tests/cases``. Its runs and the review cases they cover are listed in the
design review (``doc/design_review.rst``).

Reference
---------

S. Kyo, "Architecture of the highly parallel array processor IMAPCAR and its technology outlook",
IPSJ SIG Computer Architecture, 165th meeting, 2007. Section 2 (the linear processor array and its
neighbour data reference) and section 3 (labeling built from propagation along the array). The rest of
the work is background.
