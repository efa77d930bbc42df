Mafikeng-CCL interface
======================

Mafikeng-CCL receives binary mask planes on a 64-bit AXI4-Stream slave and sends one 128-bit descriptor
for each 8-connected object of a plane on an AXI4-Stream master, followed by an end-of-plane record.
Geometry, BIST control and status are reached through an 8-bit daisy-chained register ring on its own
clock. This description covers everything that can be seen at the ports and registers of ``ccl_top``. The
labels in the descriptors follow the labeling rules of the specification (``doc/specification.rst``,
section Labeling).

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
``s_mask_tready``   out   1     ``clk``      Beat accepted, driven from a flop
``s_mask_tuser``    in    1     ``clk``      Plane start
``s_mask_tlast``    in    1     ``clk``      Line end
``m_desc_tdata``    out   128   ``clk``      Descriptor or end-of-plane record
``m_desc_tvalid``   out   1     ``clk``      Record valid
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
``scan_en``         in    1     static       Scan shift enable
``scan_in``         in    16    ``clk``,     Scan chain inputs
                                ``ring_clk``
``scan_out``        out   16    ``clk``,     Scan chain outputs
                                ``ring_clk``
=================== ===== ===== ============ ==============================================================

A transfer takes place on a stream or ring link in a cycle of its clock where valid and ready are both
high. A sender does not wait for ready before raising valid and holds its data and side-band bits while
valid is high and ready is low. ``test_mode`` and ``scan_en`` must be 0 in functional operation and in
BIST. The scan ports are described in the integration notes (``doc/integration.rst``).

Mask stream
-----------

The plane geometry is a width of ``W`` beats (1 to 30) and a height of ``H`` lines (1 to 1080), set over
the ring. A line is ``W`` beats, and the last beat of a line carries ``s_mask_tlast``. The first beat of a
plane carries ``s_mask_tuser``. Beat ``b`` of a line holds pixels ``64b`` to ``64b + 63``, and the core
splits it into word ``2b`` (bits 31 to 0) and word ``2b + 1`` (bits 63 to 32). A pixel is foreground when
its bit is 1. The core latches the geometry at each plane start and uses it for the whole plane.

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
4. Beats after beat ``W - 1`` of a line and before its TLAST are dropped, and ``long_line`` is set. The
   line ends at its TLAST.
5. A plane completes when its ``H``-th line ends. The ingress is then waiting.

A beat with both TUSER and TLAST starts a plane and ends its line 0, which is a short line unless the
width is one beat. A line-length error sets its flag and changes nothing else, so the plane's later lines
are labeled normally. Only a reset or a completed plane makes the ingress drop beats.

``s_mask_tready`` is low in the following cases:

* while the core is in reset, until the core has received its geometry from the ring and the table
  initialisation of 256 cycles has ended,
* from the completion or closing of a plane until resolve has queued that plane's end-of-plane record
  for the descriptor port,
* from a BIST grant until BIST done.

``s_mask_tready`` comes from a flop, and the ingress holds a few beats in its input buffer. Beats can
therefore be accepted after the beat that completes or closes a plane, or just before a hold takes effect.
They wait in the buffer and are handled in order under the rules above once the block is ready again. A beat with TUSER that arrives while ready is low waits at the port and is accepted
when ready rises.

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

``m_desc_tvalid`` is low during a core reset and until the table initialisation after it has ended.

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
forwarding latency is not specified.

The node finds frame boundaries by counting accepted bytes modulo three from the end of its reset. The first
byte accepted after a ring reset is a header. Addresses not listed below read 0 and ignore writes, and
writes to read-only registers are ignored. Both still return a response frame.

Register map
~~~~~~~~~~~~

Access W1 means that writing 1 to bit 0 starts an action. The read value of such a register shows status.

====== ====================== ====== ======= ==================================================================
Addr   Name                   Access Reset   Contents
====== ====================== ====== ======= ==================================================================
0x00   ID                     RO     0xCC    Block identifier
0x01   REVISION               RO     0x01    Revision
0x02   WIDTH                  RW     0x1E    [4:0] shadow width in beats
0x03   HEIGHT_LOW             RW     0x38    [7:0] shadow height bits 7 to 0
0x04   HEIGHT_HIGH            RW     0x04    [2:0] shadow height bits 10 to 8
0x05   COMMIT                 W1     0x00    Write bit 0 = 1 to send the shadow geometry to the core.
                                             Read: [0] commit waiting or transfer pending, [1] last
                                             commit rejected
0x06   ACTIVE_WIDTH           RO     0x1E    [4:0] width of the last completed transfer
0x07   ACTIVE_HEIGHT_LOW      RO     0x38    [7:0] height bits 7 to 0 of the last completed transfer
0x08   ACTIVE_HEIGHT_HIGH     RO     0x04    [2:0] height bits 10 to 8 of the last completed transfer
0x10   BIST_CONTROL           W1     0x00    Write bit 0 = 1 to request BIST. Read: [0] request pending,
                                             [1] running, [2] done, [3] any macro failed
0x11   BIST_PASS_TABLE        RO     0x00    Bit k: table bank TBk passed, valid when done
0x12   BIST_PASS_LINE         RO     0x00    [5:0] bit k: line memory LMk passed, valid when done
0x18   STATUS                 RO     0x00    [0] core ready (configured, table initialised, no BIST
                                             running), [1] plane in progress
0x19   LAST_FLAGS             RO     0x00    [3:0] error flags of the last plane, [4] its overflow
0x1A   LAST_OBJECTS_LOW       RO     0x00    [7:0] object count of the last plane
0x1B   LAST_OBJECTS_HIGH      RO     0x00    [3:0] object count of the last plane, bits 11 to 8
0x1C   PLANES_LOW             RO     0x00    [7:0] end-of-plane records sent since the core reset
0x1D   PLANES_HIGH            RO     0x00    [7:0] the same count, bits 15 to 8
0x1E   OVERFLOW_PLANES        RO     0x00    Planes with overflow since the core reset, saturating at 255
0x1F   ERROR_PLANES           RO     0x00    Planes with any error flag since the core reset, saturating at
                                             255
====== ====================== ====== ======= ==================================================================

Unused bits read 0. The default geometry is 30 beats by 1,080 lines.

Geometry
~~~~~~~~

The geometry is written into the shadow registers WIDTH, HEIGHT_LOW and HEIGHT_HIGH, which have no effect
on the core. Writing 1 to bit 0 of COMMIT checks the shadow values. If the width is not 1 to 30 or the
height is not 1 to 1080, the commit is rejected, COMMIT bit 1 is set, and nothing is sent. Otherwise
COMMIT bit 1 is cleared, bit 0 is set, and the shadow values are captured at the write. The captured word
crosses to the core as soon as no other transfer is in progress, and it goes ahead of a geometry request
from the core, which it also answers. When the
transfer completes, bit 0 clears and ACTIVE_WIDTH, ACTIVE_HEIGHT_LOW and ACTIVE_HEIGHT_HIGH show the new
geometry, which the core then holds for its next plane start. A plane that starts after the new values read
back from ACTIVE_* uses them.

Status
~~~~~~

Registers from 0x10 up, except BIST_CONTROL bit 0, are copies of a status word that crosses from ``clk``
to ``ring_clk`` as one word and is refreshed continuously. A read returns one refresh of that word, and the
fields of one register always come from the same refresh. The counters and last-plane registers are
cleared by a core reset. A ring reset returns the ring's copy to the reset values until the next refresh.

Memory BIST
-----------

Writing 1 to bit 0 of BIST_CONTROL requests BIST, and bit 0 reads 1 while the request is pending. A new
request clears done and the fail bit at once, and the pass bits when the core takes it. The core lowers
``s_mask_tready`` and grants the request when no plane is in progress and the last end-of-plane record has
been accepted on the descriptor port. A plane whose TUSER beat was accepted before the grant
runs to its end-of-plane record first, and a stream that stops in mid-plane holds the request off until
the plane completes or is closed. The test then runs March C- on all 14 macros at once, initialises
the label table again and sets done, within 4,000 core cycles of the grant. BIST_PASS_TABLE and
BIST_PASS_LINE then hold one pass bit per macro, BIST_CONTROL bit 3 is set if any macro failed, and
``s_mask_tready`` rises again.

A BIST run does not change the ring registers, the plane number or the counters. The next plane after BIST
is labeled as if no test had run.

Resets
------

``rst_n`` and ``ring_rst_n`` are independent, and either can be asserted alone in any state. Each domain
leaves reset a few cycles of its own clock after its pin is released, and no port accepts a transfer while
the logic behind it is in reset. A reset must last at least two rising edges of its own clock. At power-on
the outputs of the core domain are defined from the second rising edge of ``clk`` with ``rst_n`` low.

============================== =====================================================================
Reset                          Outcome
============================== =====================================================================
Core reset alone               The pipeline, queues, counters, plane number and table are cleared, and
                               any plane in progress is lost without an end-of-plane record.
                               ``s_mask_tready`` and ``m_desc_tvalid`` are low, a record waiting on
                               the descriptor port is withdrawn, and a BIST run in progress is
                               abandoned. After release the core initialises the table (256 cycles)
                               and requests the geometry again from the ring node, which answers with
                               a waiting commit if there is one and with ACTIVE_* otherwise.
                               ``s_mask_tready`` rises when both are done. The ingress is then
                               waiting, and a beat with TUSER in the first cycle that ready is high
                               starts plane 0. Ring registers keep their values, and the
                               status copies show the cleared counters after the next refresh.
Ring reset alone               All ring registers return to their reset values, including the shadow
                               and ACTIVE_* geometry, and a waiting commit is dropped.
                               ``ring_in_ready`` and ``ring_out_valid`` fall as soon as ``ring_rst_n``
                               is asserted and stay low until the node leaves reset. Bytes held in the
                               node are lost. A geometry transfer in progress is either taken by the
                               core with the word it held or abandoned, and it is not torn. Once its
                               acknowledge has fallen, the node sends the default geometry as a new
                               transfer, so the core and ACTIVE_* agree. A plane in progress finishes
                               with the geometry it latched, and the next plane that starts after the
                               transfer uses the default. A byte offered in the first cycle that
                               ``ring_in_ready`` is high is accepted as a header.
Both resets                    The core waits for its geometry, which is the default. The ring's
                               status copies read the reset values until the first refresh.
============================== =====================================================================

Frame alignment on the ring is kept by counting bytes, so a frame that was partly sent or partly forwarded
when a node's reset was asserted is lost, and a neighbour that was not reset may stay misaligned. All nodes
of one ring must therefore be reset together.

Concurrent requests
-------------------

The table lists every place where two requests can meet on one register, one resource or one cycle, with
the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Geometry transfer completes while a plane is in progress
     - The plane keeps the geometry it latched. The new one applies from the next plane start.
   * - Plane start while a geometry transfer is pending
     - Order free. The plane uses either the old or the new geometry, never a mix of the two. A plane
       started after ACTIVE_* reads back the new values uses them.
   * - Shadow register written while a transfer is pending
     - The transfer is not affected. The new value needs a new commit.
   * - COMMIT written while a transfer is pending
     - The shadow values are captured at the write, wait until the transfer has completed and are then
       sent. A later commit replaces the waiting word. The core ends with the last committed geometry.
   * - COMMIT written just after a ring reset
     - Order free. If the commit is captured before the default transfer starts, it is sent instead of the
       defaults. Otherwise it follows the defaults. The core ends with the committed geometry in both
       cases.
   * - COMMIT with a geometry out of range
     - Rejected, COMMIT bit 1 set, core and ACTIVE_* unchanged.
   * - Ring reset during a geometry transfer
     - Order free. The core either takes the held word or does not see the transfer. The default geometry
       follows in both cases, and the core does not take a torn word.
   * - Core reset during a geometry transfer
     - The core takes the transfer after its reset. Its request for the geometry may bring a second
       transfer of the same values.
   * - BIST request while a plane is in progress
     - The plane and its end-of-plane record finish first, then BIST runs. A plane that stops in
       mid-stream holds BIST off until it completes or is closed by TUSER.
   * - BIST request and a TUSER beat at about the same time
     - Order free. Either the plane runs first and BIST follows its end-of-plane record, or BIST runs first
       and the beat waits until ready rises after done. The plane's records are the same in both
       cases.
   * - BIST request written while BIST is pending or running
     - The request is kept, and one further test runs after the current one has ended.
   * - Core reset during BIST
     - The test is abandoned, and the collars return to the function within two cycles. BIST_CONTROL
       shows neither running nor done after the next refresh. The
       table is initialised as after any core reset. If the ring had not yet seen the request taken,
       the core takes it again after the reset and the test runs from the start.
   * - Ring reset during BIST
     - A test that the core has taken runs to its end. A request that the core has not yet seen may be lost
       (order free). The ring's copy of the BIST status reads the reset values until the next
       refresh.
   * - Register read in the cycle a status refresh arrives
     - Order free. The read returns the old or the new word, never a mix.
   * - Two frames for one register
     - Executed in ring order.
   * - TUSER beat while ready is low (resolve, initialisation, BIST)
     - Held by the source and accepted when ready rises. It then starts the next plane.
   * - ``m_desc_tready`` low for a long time
     - Records wait in the egress and resolve stops. No record is lost, and the mask port stays not ready
       until the end-of-plane record has been queued.
