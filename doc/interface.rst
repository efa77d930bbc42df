Mafikeng-CCL interface
======================

Mafikeng-CCL receives binary mask planes on a 64-bit AXI4-Stream slave and sends one 128-bit descriptor
for each 8-connected object of a plane on an AXI4-Stream master, followed by an end-of-plane record.
Geometry, BIST control and status are reached through an 8-bit daisy-chained register ring on its own
clock. This description covers everything that can be seen at the ports and registers of ``ccl_top``. The
labels in the descriptors follow the labeling rules of the Mafikeng-CCL specification, section Labeling.

Ports
-----

=================== ===== ===== ============ ==============================================================
Port                Dir   Width Clock        Function
=================== ===== ===== ============ ==============================================================
``clk``             in    1                  Core clock, 891 MHz
``rst_n``           in    1                  Core reset, active low, asserted asynchronously,
                                             released through a synchronizer
``ring_clk``        in    1                  Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1                  Ring reset, active low, asserted asynchronously,
                                             released through a synchronizer
``s_mask_tdata``    in    64    ``clk``      Pixels, pixel ``x`` of a beat at bit ``x mod 64``
``s_mask_tvalid``   in    1     ``clk``      Beat valid
``s_mask_tready``   out   1     ``clk``      Beat accepted, a flop gated by the core reset, low from the
                                             assertion of ``rst_n``
``s_mask_tuser``    in    1     ``clk``      Plane start
``s_mask_tlast``    in    1     ``clk``      Line end
``m_desc_tdata``    out   128   ``clk``      Descriptor or end-of-plane record
``m_desc_tvalid``   out   1     ``clk``      Record valid, gated like ``s_mask_tready``
``m_desc_tready``   in    1     ``clk``      Record accepted
``m_desc_tlast``    out   1     ``clk``      1 on the end-of-plane record only
``ring_in_data``    in    8     ``ring_clk`` Byte from the upstream node
``ring_in_valid``   in    1     ``ring_clk`` Byte valid
``ring_in_ready``   out   1     ``ring_clk`` Byte accepted, a flop gated by the node's reset, low from the
                                             assertion of ``ring_rst_n`` until the node leaves reset
``ring_out_data``   out   8     ``ring_clk`` Byte to the downstream node
``ring_out_valid``  out   1     ``ring_clk`` Byte valid, gated like ``ring_in_ready``
``ring_out_ready``  in    1     ``ring_clk`` Byte accepted by the downstream node
``test_mode``       in    1     static       1 in scan, opens the collar clock gates
``scan_en``         in    1     ``clk``      Scan shift enable, timed on ``clk`` in the shift mode
``scan_in``         in    16    ``clk``,     Scan chain inputs
                                ``ring_clk``
``scan_out``        out   16    ``clk``,     Scan chain outputs
                                ``ring_clk``
=================== ===== ===== ============ ==============================================================

A transfer takes place on a stream or ring link in a cycle of its clock where valid and ready are both
high. A sender does not wait for ready before raising valid and holds its data and side-band bits while
valid is high and ready is low. ``test_mode`` and ``scan_en`` must be 0 in functional operation and in
BIST. The scan ports are described in the integration notes, section Scan.

Mask stream
-----------

The plane geometry is a width of ``W`` beats (1 to 30) and a height of ``H`` lines (1 to 1080), set over
the ring. A line is ``W`` beats, and the last beat of a line carries ``s_mask_tlast``. The first beat of a
plane carries ``s_mask_tuser``. Beat ``b`` of a line holds pixels ``64b`` to ``64b + 63``, and the core
splits it into word ``2b`` (bits 31 to 0) and word ``2b + 1`` (bits 63 to 32). A pixel is foreground when
its bit is 1. The core latches the geometry at each plane start and uses it for the whole plane. A plane
starts when its TUSER beat leaves the ingress input buffer, two cycles after the beat was accepted at the
port or later when earlier beats still wait in the buffer.

A well-formed plane is ``H`` lines of ``W`` beats, with TUSER on its first beat and TLAST on the last beat
of every line. The core checks the stream against the latched geometry and always recovers at the next
TUSER.

1. After a core reset and after a completed plane, the ingress is waiting. Beats without TUSER are accepted
   and dropped, with no effect from their TLAST, and the flag ``dropped`` is set for the next plane. A beat
   with TUSER starts a plane as beat 0 of line 0.
2. In a plane, a beat with TUSER first closes the current plane. The rest of the current line and all later
   lines are taken as background, and ``short_plane`` is set on the closed plane. The beat then starts the
   next plane.
3. TLAST always ends a line. If it comes before beat ``W - 1``, the rest of the line is background and
   ``short_line`` is set. The plane continues with the next line.
4. Beats after beat ``W - 1`` of a line, its TLAST beat included, are dropped, and ``long_line`` is set.
   The line ends at its TLAST.
5. A plane completes when its ``H``-th line ends. The ingress is then waiting.

A beat with both TUSER and TLAST starts a plane and ends its line 0, which is a short line unless the
width is one beat. A line-length error sets its flag and changes nothing else, so the plane's later lines
are labeled normally. Only a reset or a completed plane makes the ingress wait for TUSER.

``s_mask_tready`` is low in the following cases:

* from the assertion of ``rst_n`` until the core has received its geometry from the ring and the table
  initialisation of 256 cycles has ended,
* from the completion or closing of a plane until resolve has queued that plane's end-of-plane record
  for the descriptor port,
* while a BIST request waits between planes, and from the BIST grant until BIST done,
* while the input buffer is full, counting the beats on their way into it, because the core takes one
  word (half a beat) a cycle and a word can wait for fold and merge credits or, in planes of one to four
  beats, for the line memory (Mafikeng-CCL specification, sections Front-end pipeline and Flow control).

Outside a reset ``s_mask_tready`` follows a flop, and the ingress holds a few beats in its input buffer.
Beats can therefore be accepted after the beat that completes or closes a plane, or just before a hold
takes effect. They wait in the buffer and are handled in order under the rules above once the block is
ready again. A beat with TUSER that arrives while ready is low waits at the port and is accepted when ready
rises.

Error flags
~~~~~~~~~~~

Each flag is sticky for its plane and is reported in that plane's end-of-plane record and in LAST_FLAGS.

===== ================ ===================================================================
Bit   Flag             Set when
===== ================ ===================================================================
0     ``short_plane``  The plane was closed by TUSER before its ``H``-th line ended
1     ``short_line``   A line ended by TLAST before beat ``W - 1``
2     ``long_line``    Beats arrived after beat ``W - 1`` of a line and were dropped
3     ``dropped``      Beats without TUSER were dropped before this plane started
===== ================ ===================================================================

Descriptor stream
-----------------

For every plane the block sends one descriptor for each object, in descending label order, and then one
end-of-plane record with ``m_desc_tlast`` set. A plane without objects gives the end-of-plane record alone.
The label of a descriptor is the object's root, its smallest provisional label. All bits marked zero are 0.

Object descriptor (``m_desc_tlast`` = 0):

=========== ================================================================
Bits        Field
=========== ================================================================
10:0        Label
15:11       Zero
36:16       Pixel count (1 to 2,073,600)
47:37       Zero
58:48       ``xmin``
63:59       Zero
74:64       ``xmax``
79:75       Zero
90:80       ``ymin``
95:91       Zero
106:96      ``ymax``
111:107     Zero
119:112     Plane number
126:120     Zero
127         Record type, 0 for a descriptor
=========== ================================================================

End-of-plane record (``m_desc_tlast`` = 1):

=========== ================================================================
Bits        Field
=========== ================================================================
11:0        Object count, the descriptors sent for this plane
15:12       Zero
27:16       Labels used (0 to 2,048)
31:28       Zero
32          Overflow
36:33       Error flags (33 ``short_plane``, 34 ``short_line``, 35 ``long_line``,
            36 ``dropped``)
111:37      Zero
119:112     Plane number
126:120     Zero
127         Record type, 1 for an end-of-plane record
=========== ================================================================

The plane number counts the planes started since the core reset, from 0, modulo 256. Overflow is set when a
run needed a fresh label after labels 0 to 2047 had been given out. Such runs are left unlabeled, so the
descriptors of an overflowed plane cover only its labeled pixels, and the reference model gives them
exactly.

``m_desc_tvalid`` falls as soon as ``rst_n`` is asserted and stays low until the table initialisation after
the reset has ended.

Register ring
-------------

The ring carries frames of three bytes: header, address and data.

======= ====================================================================================
Bits    Header field
======= ====================================================================================
7       Read (1) or write (0)
6       Response, set by the node that executed the frame
5:0     Hop count
======= ====================================================================================

A frame with response 0 and hop count 0 is executed by the node that receives it. A write stores the data
byte, and a read replaces the data byte with the register's value. The node then forwards the frame with
the response bit set. A frame with response 0 and a hop count above 0 is forwarded with the hop count
reduced by one. A response frame is forwarded unchanged. Frames leave in the order they arrived, and the
forwarding latency is not specified. The node holds at most three bytes, two in its input buffer and one
in its output register.

The node finds frame boundaries by counting accepted bytes modulo three from the end of its reset, so the
first byte accepted after a ring reset is a header. A read takes the register's value in the cycle in which
the node forwards the data byte. Addresses not listed below read 0 and ignore writes, and writes to
read-only registers are ignored. Both still return a response frame. Reading a register has no side
effect.

Register map
~~~~~~~~~~~~

The reset value is the value read after a ring reset. The registers from 0x10 up are copies of a status
word from the core (see Status), and they hold their reset value after a ring reset only until the first
refresh. Bits not listed read 0 and ignore writes. Access W1 means that a write with bit 0 set starts an
action and that a write with bit 0 clear has no effect. The default geometry is 30 beats by 1,080 lines.

.. list-table::
   :header-rows: 1
   :widths: 7 17 7 7 36 26

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
     - Side effects
   * - 0x00
     - ID
     - RO
     - 0xCC
     - [7:0] block identifier
     - None
   * - 0x01
     - REVISION
     - RO
     - 0x01
     - [7:0] revision
     - None
   * - 0x02
     - WIDTH
     - RW
     - 0x1E
     - [4:0] shadow width in beats
     - None. The core sees the shadow geometry only through COMMIT.
   * - 0x03
     - HEIGHT_LOW
     - RW
     - 0x38
     - [7:0] shadow height, bits 7 to 0
     - None
   * - 0x04
     - HEIGHT_HIGH
     - RW
     - 0x04
     - [2:0] shadow height, bits 10 to 8
     - None
   * - 0x05
     - COMMIT
     - W1
     - 0x00
     - Read: [0] busy, a commit waits in the node or a geometry transfer is in progress. [1] the last
       commit was rejected.
     - A write checks the shadow geometry and either captures it for a transfer or rejects it.
   * - 0x06
     - ACTIVE_WIDTH
     - RO
     - 0x1E
     - [4:0] width of the last completed transfer
     - None
   * - 0x07
     - ACTIVE_HEIGHT_LOW
     - RO
     - 0x38
     - [7:0] height of the last completed transfer, bits 7 to 0
     - None
   * - 0x08
     - ACTIVE_HEIGHT_HIGH
     - RO
     - 0x04
     - [2:0] height of the last completed transfer, bits 10 to 8
     - None
   * - 0x10
     - BIST_CONTROL
     - W1
     - 0x00
     - Read: [0] requested, from the write until the grant. [1] running, from the grant until done.
       [2] done. [3] a macro failed, valid with done.
     - A write requests BIST, and bits 2 and 3 read 0 from the write until the next done. Bits 1 to 3
       are cleared by a core reset.
   * - 0x11
     - BIST_PASS_TABLE
     - RO
     - 0x00
     - Bit k: table bank TBk passed, valid with done
     - None. Cleared by a core reset and in the core when it takes a request.
   * - 0x12
     - BIST_PASS_LINE
     - RO
     - 0x00
     - [5:0] bit k: line memory LMk passed, valid with done
     - None. Cleared like BIST_PASS_TABLE.
   * - 0x18
     - STATUS
     - RO
     - 0x00
     - [0] core ready: geometry received, table initialised and no BIST running. [1] plane in progress,
       from the plane start until resolve has handed the end-of-plane record to the egress.
     - None
   * - 0x19
     - LAST_FLAGS
     - RO
     - 0x00
     - [3:0] error flags and [4] overflow of the last end-of-plane record accepted on the descriptor port
     - None. Cleared by a core reset.
   * - 0x1A
     - LAST_OBJECTS_LOW
     - RO
     - 0x00
     - [7:0] object count of the same record
     - None. Cleared by a core reset.
   * - 0x1B
     - LAST_OBJECTS_HIGH
     - RO
     - 0x00
     - [3:0] object count of the same record, bits 11 to 8
     - None. Cleared by a core reset.
   * - 0x1C
     - PLANES_LOW
     - RO
     - 0x00
     - [7:0] end-of-plane records accepted since the core reset, modulo 65,536
     - None. Cleared by a core reset.
   * - 0x1D
     - PLANES_HIGH
     - RO
     - 0x00
     - [7:0] the same count, bits 15 to 8
     - None. Cleared by a core reset.
   * - 0x1E
     - OVERFLOW_PLANES
     - RO
     - 0x00
     - [7:0] records with overflow since the core reset, saturating at 255
     - None. Cleared by a core reset.
   * - 0x1F
     - ERROR_PLANES
     - RO
     - 0x00
     - [7:0] records with any error flag since the core reset, saturating at 255
     - None. Cleared by a core reset.

Geometry
~~~~~~~~

The geometry is written into the shadow registers WIDTH, HEIGHT_LOW and HEIGHT_HIGH, which have no effect
on the core. A write of 1 to COMMIT bit 0 checks the shadow values as they stand after all earlier frames.
If the width is not 1 to 30 or the height is not 1 to 1080, the commit is rejected, COMMIT bit 1 is set,
and nothing else changes. Otherwise bit 1 is cleared and the shadow values are captured as one word, which
waits in the node. One word can wait, and a later commit replaces it.

A geometry transfer carries one word to the core. The node starts a transfer when the crossing is free and
it has a reason to send: a waiting commit, the default geometry after a ring reset, or the core's request
after a core reset. It sends the waiting commit if there is one, and otherwise ACTIVE_*. Either word also
serves the other reasons. The core takes the word and acknowledges it, and the transfer completes when the
node sees the acknowledge. ACTIVE_WIDTH, ACTIVE_HEIGHT_LOW and ACTIVE_HEIGHT_HIGH then show the word, and
COMMIT bit 0 clears unless another commit waits. Because the core takes the word before the node sees the
acknowledge, a plane whose TUSER beat is accepted after the new values read back from ACTIVE_* uses them.

Status
~~~~~~

The registers from 0x10 up are copies of one status word from the core, except BIST_CONTROL bit 0 and the
masking of its bits 2 and 3, which the node adds. The core loads the word into held flops and hands it to
``ring_clk`` by request and acknowledge, and it loads the next word as soon as the four-phase handshake of
the last one has ended. Outside a reset, a change of the status word therefore reaches the registers within
10 ``ring_clk`` and 8 ``clk`` cycles. A read returns one refresh, and the bits of one register always come
from the same refresh. A value split over two registers (PLANES, LAST_OBJECTS) is read in two frames and
can come from two refreshes.

After a core reset the core waits 31 ``clk`` cycles before its first refresh, so that the node never copies
a word that is changing. Until that refresh the node keeps the last word it copied before the reset. A ring
reset returns the copy to the reset values until the next refresh.

Memory BIST
-----------

Writing 1 to BIST_CONTROL bit 0 requests BIST. The node holds the request until the core reports it taken
through the status word. A new request makes BIST_CONTROL bits 2 and 3 read 0 at once, and the pass bits
clear when the core takes the request. Once the core has taken it, ``s_mask_tready`` is low whenever no
plane is in progress, so a plane that has started runs to its end and a new one is held off. The core
grants the test once it has held the mask port for seven cycles, the front end and the back end have been
idle for four, the last end-of-plane record has been accepted on the descriptor port, and the table is
initialised. A
stream that stops in mid-plane holds the grant off until the plane completes or is closed by TUSER.

From the grant the test runs March C- on all 14 macros at once, initialises the label table again and sets
done, within 4,000 ``clk`` cycles. BIST_PASS_TABLE and BIST_PASS_LINE then hold one pass bit per macro,
BIST_CONTROL bit 3 is set if any macro failed, and ``s_mask_tready`` rises again. The bench measures 2,883
cycles from the request written on the ring to done read back (``FIGURE bist_cycles``).

A BIST run does not change the ring registers, the plane number or the counters. The next plane after BIST
is labeled as if no test had run.

Resets
------

``rst_n`` and ``ring_rst_n`` are independent, and either can be asserted alone in any state. Each domain
leaves reset two edges of its own clock after its pin is released, and no port accepts a transfer while the
logic behind it is in reset. A reset must last at least two rising edges of its own clock. At power-on the
outputs of the core domain are defined from the second rising edge of ``clk`` with ``rst_n`` low. The
outcomes below hold for the clock ratios given in the integration notes, section Clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - Core reset alone
     - The pipeline, queues, counters, plane number and table are cleared, and any plane in progress is
       lost without an end-of-plane record. ``s_mask_tready`` and ``m_desc_tvalid`` fall as soon as
       ``rst_n`` is asserted, so no beat or record is transferred at the first ``clk`` edge after the
       assertion. A record waiting on the descriptor port is withdrawn, and a BIST run in progress is
       abandoned. After release the core initialises the table (256 cycles) and requests the geometry from
       the ring node, which answers with a waiting commit if there is one and with ACTIVE_* otherwise.
       ``s_mask_tready`` rises when both are done. The ingress is then waiting, and a beat with TUSER in
       the first cycle that ready is high starts plane 0. The ring registers keep their values, and the
       status copies show the cleared counters from the first refresh after the reset.
   * - Ring reset alone
     - All ring registers return to their reset values, including the shadow and ACTIVE_* geometry, and a
       waiting commit and a BIST request that the core has not yet taken are dropped. ``ring_in_ready``
       and ``ring_out_valid`` fall as soon as ``ring_rst_n`` is asserted and stay low until the node leaves
       reset. Bytes held in the node are lost. A geometry transfer in progress is either taken by the core
       with the word it held or not seen by the core, and it is never torn. Once its acknowledge has
       fallen, the node sends the default geometry as a new transfer, so the core and ACTIVE_* agree. A
       plane in progress finishes with the geometry it latched, and a BIST run that the core has taken runs
       to its end. A byte offered in the first cycle that ``ring_in_ready`` is high is accepted as a header.
   * - Both resets
     - The core waits for the default geometry, which the node sends after its reset. The status copies
       read the reset values until the first refresh.

Frame alignment on the ring is kept by counting bytes, so a frame that was partly sent or partly forwarded
when a node's reset was asserted is lost, and a neighbour that was not reset may stay misaligned. All nodes
of one ring must therefore be reset together.

Concurrent requests
-------------------

The table lists every place where two requests can meet on one register, one resource or one cycle, with
the outcome or the statement that the order is free. Each outcome follows from the RTL. The last column
names the testbench runs (``+test=`` of the self-checking testbench) whose checks cover the case, or says
that none does. ``commit_overlap`` runs at the nominal clocks and with the ``ring_clk`` period at 3.1 and
9.9 ``clk`` periods. Where it checks the geometry of the core, it waits until COMMIT bit 0 reads 0, reads
ACTIVE_* and requires the expected commit there, and then sends a one-pixel plane at that geometry with
the pixel in its last column and line, whose records must match.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Case
     - Outcome
     - Bench run
   * - Shadow register written while a plane runs
     - No effect on the plane or the core. The value reaches the core only through a later commit.
     - ``ring_reset`` (shadow writes in mid-plane, the plane's records match), ``geometry`` (plane
       starts between two height writes use the committed geometry)
   * - COMMIT written while a plane runs
     - The plane keeps the geometry it latched at its start. The transfer completes during the plane,
       ACTIVE_* shows the new values, and the next plane start uses them.
     - ``geometry`` (commit 100 beats into a plane, STATUS reads 0x03, the next plane at the new
       geometry)
   * - Plane start in the cycle in which the core takes a transfer
     - Order free. The plane uses the old or the new geometry, never a mix, because width and height are
       taken at one ``clk`` edge. A plane whose TUSER beat is accepted after ACTIVE_* reads back the new
       values uses them.
     - ``commit_overlap`` (TUSER offered one ``clk`` cycle later on each pass, from one ring cycle after the
       COMMIT byte until the new geometry has been seen four times after the old. The records of the plane
       and of the plane after it must match the old or the new geometry, and the sweep fails unless it sees
       both.) ``geometry`` and ``registers`` start each plane after ACTIVE_* reads back.
   * - COMMIT while a TUSER beat waits in the input buffer
     - The beat leaves the buffer once the previous plane's end-of-plane record has been queued and the
       beats ahead of it have been handled. The plane takes the geometry that the core holds at that point,
       which can be the new one even when the beat was accepted at the port before the COMMIT write.
     - None
   * - COMMIT written while a transfer is in progress
     - The word is captured at the write and waits (COMMIT bit 0 stays 1). It is sent when the transfer
       has completed and its acknowledge has fallen.
     - ``commit_overlap`` (a second commit six ring cycles after the first in one burst, and commits
       written while the core is held in reset, where COMMIT reads 0x01 after the first. The core ends
       with the second or last commit.)
   * - COMMIT written while another commit waits
     - The new word replaces the waiting one. If the node starts sending the waiting word in the cycle of
       the write, both are sent in order. The core ends with the last accepted commit.
     - ``commit_overlap`` (three commits six ring cycles apart in one burst, and a third commit written
       during a core reset while the second waits. The core ends with the third, and ACTIVE_* is polled
       until COMMIT bit 0 reads 0 and must never show the replaced word.)
   * - Rejected COMMIT while a valid commit waits
     - COMMIT bit 1 is set, and the waiting commit is still sent.
     - ``commit_overlap`` (width 0 committed behind a valid commit in one burst, and during a core
       reset while a commit waits, where COMMIT reads 0x03. The waiting commit reaches ACTIVE_* and the
       core, and COMMIT then reads 0x02.) Rejection alone: ``geometry`` (width 0 and 31, height 0 and
       1081), ``registers`` (height 1081).
   * - COMMIT and the core's geometry request after a core reset
     - One transfer carries the commit and answers the request.
     - ``commit_overlap`` (COMMIT written during the reset, and at eight times from 12 ring cycles before
       ``s_mask_tready`` rises to 2 after. The core ends with the commit.) The number of transfers cannot
       be seen at the ports and is not checked.
   * - Core reset during a geometry transfer
     - If the node still holds the transfer, the core takes the word after its reset. The core's request
       may then bring a second transfer of ACTIVE_* (or of a waiting commit). The core ends with the
       geometry that ACTIVE_* shows once COMMIT bit 0 reads 0.
     - ``commit_overlap`` (core reset asserted 0 to 9 steps after the COMMIT byte, each step one ring
       cycle rounded up to whole ``clk`` cycles. ACTIVE_* must show the commit, and the core must use
       it.) ``core_reset`` resets the core only after transfers have completed.
   * - Ring reset during a geometry transfer, or with a commit waiting
     - Order free. The core either takes the held word or does not see the transfer, and the word is
       never torn. A waiting commit is dropped. The default geometry follows in both cases.
     - ``ring_reset`` (commit and a partial frame just before the reset, ACTIVE_* reads the defaults, the
       next plane runs at 30 x 1080)
   * - COMMIT written just after a ring reset
     - Order free. If the commit is captured before the default transfer starts, it is sent instead of the
       defaults. Otherwise it follows them. The core ends with the committed geometry in both cases.
     - None
   * - Geometry transfer during BIST
     - Independent. The core takes the word while the test runs, and the first plane after done uses it.
     - None
   * - BIST request while a plane runs
     - The plane and its end-of-plane record finish first, then the test runs.
     - ``bist`` (planes offered 0 to 20 cycles after the request's last byte, the early ones before the
       core sees the request)
   * - BIST request and a TUSER beat at about the same time
     - Order free. Either the plane runs first and the test follows its end-of-plane record, or the test
       runs first and the beat waits until ``s_mask_tready`` rises after done. The plane's records are the
       same in both cases.
     - ``bist`` (TUSER beats 0, 1, 3, 8, 14 and 20 cycles after the request)
   * - BIST request while records wait at a stalled descriptor port
     - The grant waits until the end-of-plane record has been accepted.
     - ``bist`` (port stalled for 300 cycles)
   * - BIST request while the stream stops in mid-plane
     - The request waits until the plane completes or is closed by TUSER. There is no time-out.
     - None
   * - BIST request written while a request waits or a test runs
     - One further test runs after the current one has ended. Further writes before that test is taken
       merge into it.
     - None
   * - BIST request while the core is in reset or initialises its table
     - The request waits in the node. The core takes it after the reset and grants once the table is
       initialised, and the test ends with a second initialisation.
     - None
   * - Core reset during BIST
     - The test is abandoned, and the collars return to the function within two cycles. The table is
       initialised as after any core reset, and BIST_CONTROL reads neither running nor done from the first
       refresh after the reset. If the node had not yet seen the request taken, the core takes it again
       after the reset and the test runs from the start.
     - None
   * - Ring reset during BIST
     - A test that the core has taken runs to its end, and its result is read after the next refresh. A
       request that the core has not yet taken may be lost (order free).
     - None
   * - Plane offered in the first cycle after done is read back
     - Accepted as soon as ``s_mask_tready`` is high, and labeled as if no test had run.
     - ``bist``
   * - Register read in the cycle in which a status refresh arrives
     - Order free. The read returns the old or the new word, never a mix within one register.
     - None aims at that cycle.
   * - PLANES or LAST_OBJECTS read in two frames while a record is accepted
     - The two halves can come from two refreshes. A consistent value is read while STATUS bit 1 is 0 and
       no record waits at the descriptor port, or by reading the high byte before and after the low byte.
     - None. ``errors`` reads PLANES past 255 with the block idle.
   * - STATUS bit 1 and the LAST_* registers at the end of a plane
     - STATUS bit 1 falls when resolve hands the end-of-plane record to the egress. LAST_*, PLANES and the
       plane counters change only when the record is accepted, so with a stalled port STATUS can show the
       plane ended while LAST_* still shows the plane before.
     - None aims at it. Every run compares the status registers after its records have been accepted.
   * - Status read while the core is in reset
     - The read returns the last word the node copied before the reset, in which STATUS can still show the
       core ready or a plane in progress. The first refresh after the reset follows 31 ``clk`` cycles and
       one handshake after release. It shows cleared counters and STATUS bit 0 at 0 until the geometry and
       the table are ready.
     - None
   * - Status read while the ring is in reset
     - No frame can be accepted, because ``ring_in_ready`` is low. After release the status registers read
       their reset values until the first refresh, which arrives within 10 ``ring_clk`` and 8 ``clk`` cycles of
       the synchronized release.
       A read in the first frame after release may return either (order free).
     - ``ring_reset`` (``ring_in_ready`` low during reset). None reads status in the first frame after
       release.
   * - Two frames for one register
     - Executed in ring order. A read after a write returns the written value.
     - ``registers`` (a burst of twelve frames against a downstream link that is ready 20% of the time)
   * - Frames for other nodes among frames for this node
     - Forwarded in ring order with the hop count reduced by one. Response frames pass unchanged.
     - ``registers``
   * - Write to a read-only or unknown address
     - Ignored, with a response frame.
     - ``registers``
   * - Byte offered in the first cycle after a ring reset
     - Accepted as the header of a frame.
     - ``ring_reset``
   * - TUSER beat while ``s_mask_tready`` is low (reset, resolve, initialisation, BIST), or offered with
       ready high when ``rst_n`` is asserted
     - Held by the source and accepted when ready rises. It then starts the next plane. Ready falls at the
       assertion, so the beat is not transferred at the first ``clk`` edge after it.
     - ``core_reset`` (beat offered during the reset and accepted in the first ready cycle),
       ``core_reset_edge`` (``rst_n`` asserted in mid-cycle with the beat offered and ready high, and the
       beat starts plane 0 with complete records), ``bist``
   * - Core reset in mid-plane or with records waiting
     - The plane is lost without an end-of-plane record, ``m_desc_tvalid`` falls at the assertion, no
       record is transferred at the first ``clk`` edge after it, and the next plane is plane 0.
     - ``core_reset``, ``core_reset_edge`` (``rst_n`` asserted in mid-cycle with a record offered to an
       always-ready port, and no record taken at that edge)
   * - Ring reset in mid-plane
     - The plane finishes with the geometry it latched and its records are complete.
     - ``ring_reset``
   * - ``m_desc_tready`` low for a long time
     - Records wait in the egress and resolve stops. No record is lost, and ``s_mask_tready`` stays low
       until the end-of-plane record has been handed to the egress.
     - ``backpressure``, ``bist``
   * - Both resets together
     - The core waits for the default geometry.
     - Every run starts this way, with the ring released first, and a run of several tests resets both
       again between them while the block is idle. None asserts both in mid-traffic.
