Integration notes
=================

Mafikeng-CCL is delivered as one flat hard block, ``ccl`` (top module ``ccl_top``), in ASAP7. It sits
between the segmentation accelerator, whose mask stream enters at the west edge, and the object consumer at
the east edge, with the register ring at the south edge and the core clock, reset and test pins at the north
edge. The block contains its 14 SRAM macros, its memory BIST and its scan chains, and it needs two clocks,
two resets and one supply pair from the SoC. What the block does at its ports and registers is given in the
Mafikeng-CCL interface description. The figures that depend on the layout are collected under Block
abstract.

Release 1.2 is commit 9f3e6c0. Run R7 built its layout from an empty build folder, its ``make signoff``
gives SIGNOFF PASS, and the release run on that build gives SIGNOFF PASS. The figures of the block abstract
come from R7's sign-off run and from the hand-off views written from the ECO stage's database that it
signed off, and those views pass the hand-off check. Figures elsewhere name their run.

Deliverables
------------

=============== ========================= ====================================================================
View            File in ``build/handoff`` Contents
=============== ========================= ====================================================================
GDS             ``ccl.gds``               Layout streamed from the final database, filler and decap cells
                                          included
LEF abstract    ``ccl.lef``               Outline, signal pins, ``VDD`` and ``VSS`` on M7, obstructions on M1
                                          to M7
Liberty         ``ccl_SS.lib``,           Timing model of the ``func`` mode at each corner, with the routed
                ``ccl_TT.lib``,           block's parasitics (estimates)
                ``ccl_FF.lib``
Netlist         ``ccl.v``                 Scan-inserted Verilog netlist of the routed block, without the
                                          physical-only cells
SPEF            ``ccl_SS.spef``,          Sign-off's extraction of the routed block
                ``ccl_TT.spef``,
                ``ccl_FF.spef``
SDC             ``ccl_func.sdc``,         Constraints of each mode as sign-off reads them, with every value
                ``ccl_shift.sdc``,        resolved
                ``ccl_bist.sdc``
Chain list      ``ccl_scan_chains.txt``   The 16 scan chains, each flop with its position and polarity
Register map                              The ring registers (Mafikeng-CCL interface, section Register ring)
=============== ========================= ====================================================================

``make handoff`` builds the final database and then runs ``make handoff-views``, ``make handoff-check`` and
``make handoff-check-bad``. ``handoff-views`` has no flow prerequisite. It reads ``build/ccl/6_final.odb``,
``6_final.gds`` and ``scan_chains.txt`` as they stand, with the parasitics that ``signoff run`` has extracted
into ``build/signoff/ccl/parasitics``, so the views can be written from a database built elsewhere.
``handoff-check`` holds the views to the floorplan settings and to the ports of ``ccl_top``
(``scripts/check_handoff.py``), and ``handoff-check-bad`` shows that the check fails on a LEF abstract with
one pin removed (``tests/cases/handoff_pin_removed.sed``).

Each view is written in an OpenROAD session of its own, because read constraints add up and, with several
corners loaded, the fast model would take the slow clock-to-output. The netlist is the one that sign-off
reads. The ASAP7 flow places filler and decap cells but no metal fill, because the platform names no fill
configuration and the flow's density fill step then copies the routed database unchanged.

In each SDC the port budgets of a clock refer to one register (``-reference_pin``), the one nearest the
mean clock arrival at the slow corner. Sign-off takes the register nearest the mean at each corner it
times. On R3 the slow corner's register lies 5.4 ps after the mean at the fast corner, so port paths timed
at the fast corner with the written SDC differ from sign-off's by up to 5.4 ps.

The LEF writer covers every used layer with one rectangle over the whole outline, pins included, which
leaves a router no access to them. The obstruction of each metal layer is therefore cut back by one track
pitch around every pin shape on that layer. The Vt implant layers stay covered over the whole outline.

Each Liberty model is written by ``write_timing_model`` from the ``func`` SDC at its own corner, with
these differences from sign-off's timing:

* The SDC's driving cells on ``clk`` and ``ring_clk`` are left out, because the model counts a clock port's
  driving cell into every arc and the SoC drives these pins from its own tree. On R3 at the typical corner
  the driving cell moved the clock tree latency and the setup and hold arcs by about 6 ps.
* The model carries no OCV derate and no SRAM derate, because ``write_timing_model`` sets the SDC's
  derates aside while it builds the model. The SoC's timing applies its own.
* The supplies are given as ``pg_pin`` groups and the area is the outline's.

The models give the block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin. OpenSTA adds that latency to the clock-to-output arcs only when the SoC's clocks are
propagated, so the SoC must time the block with propagated clocks. The capacitance of each output pin is
the block's own wire load on that port, which OpenSTA adds to the SoC's load on the net.

The header of each model says that it is an estimate, because both SRAM macros have typical-only views.
The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The ``shift``
and ``bist`` modes have no timing model of their own. ``bist`` has the clocks and port budgets of
``func``.

Clocks
------

============ ======== ============ ============ ============ ===============================================
Clock        Edge     ``func``     ``bist``     ``shift``    Use
============ ======== ============ ============ ============ ===============================================
``clk``      north    1.122 ns     1.122 ns     10.0 ns      Core, both streams, BIST
``ring_clk`` south    5.0 ns       5.0 ns       10.0 ns      Register ring node and the ring side of the
                                                             crossings
============ ======== ============ ============ ============ ===============================================

Both clocks enter as pins, and neither is divided or generated inside the block. Every port is timed on
the clock that the SoC supplies with it. Uncertainty is 34 ps for setup and 10 ps for hold, with 5% OCV on
cells and nets and 10% on the SRAM instances.

``clk`` and ``ring_clk`` are asynchronous and may have any phase relation. Every signal between them
passes a two-flop synchronizer, and every word passes as held data under a request and acknowledge, so the
crossings need no timing relation in normal operation. Two cases rely on the ratio of the periods. After a
core reset the status crossing waits 31 ``clk`` cycles, which must outlast three ``ring_clk`` cycles. A
ring reset drops the geometry request without a handshake. The core can still take the held word at up to
the third ``clk`` edge after the drop, which comes less than three ``clk`` periods later, and the word can
change one ``ring_clk`` cycle after the drop, so that cycle must last at least three ``clk`` periods. The
``ring_clk`` period must therefore be from 3 to 10 ``clk`` periods, both included (about 89 to 297 MHz
with ``clk`` at 891 MHz). The nominal ratio is 4.46. The testbench sets the ``ring_clk`` period with
``+ring_period_ns`` (5.0 ns by default) and fails outside this range. Two of its runs repeat ``registers``
and ``commit_overlap`` at 3.478 ns and 11.108 ns (3.1 and 9.9 ``clk`` periods), which covers commits,
status reads and core resets during and around geometry transfers at both ends. All other runs,
``core_reset`` and ``ring_reset`` included, use the nominal clocks.

In ``shift`` both clocks run at 100 MHz. Chain 15 holds all ``ring_clk`` flops and no chain mixes the two
clocks, so the phase between them does not matter for shifting. The shift simulation drives both clocks
from one source.

Resets
------

Both resets are active low and asserted asynchronously. Each is released through its own synchronizer, two
edges of its own clock after the pin rises, and all other flops have synchronous resets, because no ASAP7
scan flop has an asynchronous reset. The clock of a domain must therefore run while its reset is asserted,
and each reset must last at least two rising edges of its own clock. At power-on the core outputs are
defined from the second rising edge of ``clk`` with ``rst_n`` low. The resets may be asserted in any order
or alone.

=============== ============================================================== ==============================
Reset           Effect                                                         Ports usable again
=============== ============================================================== ==============================
``rst_n``       Clears the pipeline, queues, table, counters and plane         ``s_mask_tready`` rises after
                number, abandons a plane or a BIST run, withdraws a waiting    the 256-cycle table
                record. Keeps the ring registers and the geometry they hold.   initialisation and the
                                                                               geometry transfer that the
                                                                               core requests
``ring_rst_n``  Returns every ring register to its reset value, drops a        ``ring_in_ready`` rises on the
                waiting commit, an untaken BIST request and the bytes held     first ``ring_clk`` edge after
                in the node, and sends the default geometry to the core. A     the synchronizer releases
                plane in progress keeps its geometry.
=============== ============================================================== ==============================

``s_mask_tready`` and ``m_desc_tvalid`` are each a flop ANDed with the synchronized core reset, and
``ring_in_ready`` and ``ring_out_valid`` each a flop ANDed with the synchronized ring reset. Each of them
falls as soon as its reset pin is asserted, so no transfer is made at the first edge after the assertion.
At the slow corner on run R7's extracted parasitics, ``s_mask_tready`` falls at most 319.1 ps and
``m_desc_tvalid`` at most 295.8 ps after ``rst_n`` (``make reset-assertion``). An assertion less than
1,049 ps (``s_mask_tready``, with its 730 ps budget) or 746 ps (``m_desc_tvalid``, 450 ps) before a ``clk``
edge at the block's registers can still show the port high to the neighbour at that edge, while the
block's side of the transfer is cleared by the reset at that edge. The SoC must therefore reset the source
and the consumer with the block, or discard a transfer at the first edge after the assertion.
The ring finds its frame boundaries by counting bytes, so all nodes of one register ring must share one ring
reset. The outcome of each reset at every port, and of a reset that meets a transfer, is given in the
interface description (sections Resets and Concurrent requests).

Ports
-----

The mask inputs go straight into flops at the west edge, and ``s_mask_tready`` is a flop and one AND gate
with the synchronized core reset, because only 358 ps of the period remain inside the block. The
descriptor outputs come from the egress skid buffer, with ``m_desc_tvalid`` gated like ``s_mask_tready``,
and the ring outputs from flops of the ring node. The constraints assume the following drivers and loads
at the pins, and the SoC must not drive or load them worse.

=============================== ======================= ===========
Pins                            Driving cell            Load (fF)
=============================== ======================= ===========
``clk``, ``ring_clk``           ``BUFx8_ASAP7_75t_R``
Mask and descriptor inputs      ``BUFx4_ASAP7_75t_R``
Mask and descriptor outputs                             4
Ring, scan, test and reset      ``BUFx2_ASAP7_75t_R``
inputs
Ring and scan outputs                                   3
=============================== ======================= ===========

Scan
----

===== =============== ============ ==========================================================
Mode  ``test_mode``   ``scan_en``  Use
===== =============== ============ ==========================================================
func  0               0            Normal operation
shift 1               1            Scan shift at 100 MHz on both clocks
bist  0               0            March C- on all macros, started over the ring
===== =============== ============ ==========================================================

Every flop is on a chain, the collar flops included. The kit has no scan flop with an asynchronous set, so
each of the four reset synchronizer flops has a scan multiplexer (an AO22 selected by ``scan_en``) in front
of its D input, and ``rst_n`` and ``ring_rst_n`` must be held high while the chains shift. The flow stitches
the flops by location after global placement, from ``scan_in[k]`` to ``scan_out[k]``, with each clock's
flops cut into equal wedges around their centre so that chain heads and tails lie near the middle of the
clock tree. Every scan port has a buffer of its own. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``ring_clk`` flops. The committed chain list (``views/scan_chains.txt``) gives the following lengths.

================ ============ ============== ====================================
Chains           Clock        Flops each     ``scan_out`` against ``scan_in``
================ ============ ============== ====================================
0                ``clk``      690            true
1 to 14          ``clk``      689            inverted
15               ``ring_clk`` 189            inverted
================ ============ ============== ====================================

The chains hold 10,525 flops, within the specification's 700 per chain. The ASAP7 scan flop has only an
inverted output, so a value is inverted at every flop along a chain. Each row of the chain list gives the
chain, the clock, the position (1 next to ``scan_in``), the instance and the polarity (``+`` where the flop
holds the value shifted in, ``-`` where it holds its inverse), and the pattern tool must take the polarity
of each position from it.

During shift, ``test_mode`` and ``scan_en`` are held at 1. ``test_mode`` drives the test enable of the
collar clock gates without passing a flop, which keeps every flop clocked during shift and capture, and in
capture the collar multiplexers follow the scanned value of their enable flop. The shift simulation
(``make scan-shift``) holds every functional input at 0 and ``rst_n`` and ``ring_rst_n`` high, except for
one short pulse on each, which must set the synchronizer flops at their listed chain positions. It passed
on all 16 chains of R7's routed netlist (and of R4's and E4's). No pattern set has been generated, and
capture has not been simulated. ``test_mode`` and ``scan_en`` must be held at 0 outside test.

``scan_en`` reaches the scan enable pin of every scan flop and the scan multiplexers of the reset
synchronizers, through a buffer tree of its own. The ``shift`` mode times it as an input on ``clk`` with a
budget of 3,000 ps and a minimum of 0, and sign-off passes it at every corner. For the pattern procedure,
``make scan-enable-timing`` gives these bounds on run R7's extracted parasitics (the pin to the farthest
scan enable takes 5,172 ps at the slow corner):

=========================== =================================== ============================================
Bound                       Figure                              Worst path
=========================== =================================== ============================================
Latest change before the    4,927 ps before the edge at the     To a scan enable pin in the ingress, setup
``clk`` edge that is to     pin (slow corner)                   slack +1,698.4 ps
take it
Earliest change after the   55 ps before that edge, so any      To a scan enable pin in the ingress, hold
edge before it              time from the edge on (fast         slack +260.7 ps
                            corner)
=========================== =================================== ============================================

A change of ``scan_en`` between shift and capture must therefore come at or after one ``clk`` edge at the
pin and at least 4,927 ps before the edge that is to take it, which at the 100 MHz shift clock is within the
first 5.07 ns of the cycle. The bound holds for the chain 15 flops on ``ring_clk`` as well, when both clocks
come from one source as in the shift simulation (3,092 ps before a ``ring_clk`` edge).

Memory BIST
-----------

BIST needs no test pins and runs in the ``bist`` mode at 891 MHz. The procedure over the ring is:

1. Write 0x01 to BIST_CONTROL (0x10). A plane in progress finishes first, and ``s_mask_tready`` stays low
   from then until the test is done.
2. Read BIST_CONTROL until bit 2 (done) is 1 and bit 0 (requested) is 0. The test takes at most 4,000
   ``clk`` cycles from the grant. The testbench measured 2,883 cycles from the write to done read back
   (CI run of commit 990bcdc).
3. Read bit 3 of BIST_CONTROL (any macro failed), BIST_PASS_TABLE (0x11) and BIST_PASS_LINE (0x12).

========================= ===== ============================================= ==================
Register                  Bit   Macro instance                                Place
========================= ===== ============================================= ==================
BIST_PASS_TABLE           k     ``u_back.label_table.g_bank[k].bank.ram``     TBk, south row
                                ``.u_macro`` (``fakeram_256x128``)
BIST_PASS_LINE            k     ``u_front.u_line_memory.g_macro[k].u_ram``    LMk, north row
                                ``.u_macro`` (``fakeregfile_64x64``)
========================= ===== ============================================= ==================

A pass bit of 1 means that the macro passed March C-. The bits are valid while done is 1 and clear when the
core takes the next request or is reset. The test leaves the ring registers, the counters and the plane
number as they were, and the label table is initialised again before done. The testbench reads 14 pass
bits on fault-free models. A failing macro cannot be provoked from the ports, so the fail path has not been
simulated.

Block abstract
--------------

The figures of this section come from run R7 (commit a504e60 with the RTL of 7117c17, run record Gated
stream ports and timed scan enable), its sign-off run, which gives SIGNOFF PASS, and the hand-off views
written from the ECO stage's database that it signed off.

Outline
~~~~~~~

================= ======================================================================================
Item              Value
================= ======================================================================================
Die               313.20 x 158.76 um (49,724 um2), origin (0, 0)
Core              308.88 x 154.44 um, origin (2.16, 2.16)
Utilization       53.2% of the core, routed
Obstructions      M1 to M7 over the whole outline, cut back by one track pitch around each pin shape on
                  its layer, and the Vt implant layers over the whole outline
Free layers       M8 and M9 over the whole block
================= ======================================================================================

Pins
~~~~

Every signal pin lies on the die edge of its port group and is 0.084 um deep and 0.024 um wide, at
least 0.096 um from the next. The flow places each group within a span of its edge, counted from the core
origin. The table is generated from R7's LEF abstract by ``scripts/check_handoff.py --pin-table``, apart
from the span column, which is the floorplan setting.

=========== ============================================ ===== ====== ============= =======================
Edge        Ports                                        Pins  Layer  Span (core)   R7 pins (die)
=========== ============================================ ===== ====== ============= =======================
West        ``s_mask_tdata[63:0]``, ``s_mask_tlast``,    68    M4     4 to 128 um   y 6.24 to 83.93 um  
            ``s_mask_tready``, ``s_mask_tuser``,
            ``s_mask_tvalid``
East        ``m_desc_tdata[127:0]``, ``m_desc_tlast``,   131   M4     92 to 150 um  y 94.18 to 136.15 um
            ``m_desc_tready``, ``m_desc_tvalid``
South       ``ring_clk``, ``ring_in_data[7:0]``,         22    M5     4 to 126 um   x 126.05 to 128.09 um
            ``ring_in_ready``, ``ring_in_valid``,
            ``ring_out_data[7:0]``, ``ring_out_ready``,
            ``ring_out_valid``, ``ring_rst_n``
North       ``clk``, ``rst_n``, ``scan_en``,             36    M5     94 to 304 um  x 96.19 to 306.17 um
            ``scan_in[15:0]``, ``scan_out[15:0]``,
            ``test_mode``
=========== ============================================ ===== ====== ============= =======================

``clk`` lies at x = 286.96 um on the north edge and ``ring_clk`` at x = 126.06 um on the south edge.

Supply
~~~~~~

The block has one supply pair. ``VDD`` and ``VSS`` are pins on the M7 straps, 29 of each, 0.544 um wide at
a 10.8 um pitch, running the core height (y 2.151 to 156.609 um), with each ``VSS`` strap 0.16 um west of
its ``VDD`` strap. The SoC grid must join them from M8.

=========== ====================================================================================
Layer       Grid
=========== ====================================================================================
M1, M2      Rails on the 0.54 um row pitch, 0.018 um wide
M5          Straps at 5.4 um, 0.12 um wide, over the core and across every macro, joined to the
            macros' M4 supply pins
M6          Straps at 5.4 um, 0.288 um wide
M7          Straps at 10.8 um, 0.544 um wide, carrying the supply pins
=========== ====================================================================================

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Latency is the mean clock arrival at the registers, with the SDC's driving cell on the clock pin, and it
is the reference of the port budgets. The port register spread is the largest distance of a register
behind a port from that mean. The figures come from R7's sign-off run (``func`` mode, extracted), apart
from the tree latency of the Liberty models, which runs from the clock pin, without a driving cell, to the
earliest and the latest register.

================================================ ============== ============== ==============
Figure                                           SS             TT             FF
================================================ ============== ============== ==============
``clk`` latency                                  349.7 ps       267.3 ps       220.6 ps
``ring_clk`` latency                             116.1 ps       88.1 ps        72.7 ps
``clk`` port register spread (limit 56.1 ps)     17.4 ps        14.0 ps        13.1 ps
``ring_clk`` port register spread (limit 250 ps) 8.6 ps         7.2 ps         6.6 ps
``clk`` tree latency in the model, rising        262 to 395 ps  206 to 310 ps  173 to 262 ps
``ring_clk`` tree latency in the model, rising   92 to 112 ps   72 to 89 ps    60 to 76 ps
================================================ ============== ============== ==============

The worst clock slew at a register is 31.6 ps at the typical corner, and sign-off reports a clock skew
(``clock_skew_ns``) of 84.5 ps. In ``shift`` the spread of the scan port registers, every chain's flops
among them, is 48.7 ps at the slow corner against 500 ps. The clock pins carry no driving cell in the models, so the SoC's tree
must allow for the model's latency from its own driver onwards.

Port budgets
~~~~~~~~~~~~

External delays count from the mean clock arrival at the registers (``-reference_pin`` in the SDC, on the
register nearest that mean at the slow corner). Every minimum delay is 0.

====================================== ============ ============= ============= =============
Ports                                  Clock        ``func``      ``bist``      ``shift``
====================================== ============ ============= ============= =============
``s_mask_*`` in and out                ``clk``      730 ps        730 ps        730 ps
``m_desc_*`` in and out                ``clk``      450 ps        450 ps        450 ps
``ring_*`` in and out                  ``ring_clk`` 2,500 ps      2,500 ps      2,500 ps
``scan_in[14:0]``, ``scan_out[14:0]``  ``clk``      336.6 ps      336.6 ps      3,000 ps
``scan_in[15]``, ``scan_out[15]``      ``ring_clk`` 1,500 ps      1,500 ps      3,000 ps
``rst_n``, ``ring_rst_n``              own clock    0, assertion  0, assertion  0, assertion
                                                    within        within        within
                                                    1,122 ps      1,122 ps      10,000 ps
``test_mode``                          static       0             0             1
``scan_en``                            ``clk``      0             0             3,000 ps
====================================== ============ ============= ============= =============

The scan budgets, that of ``scan_en`` included, are 30% of the period of their clock. The resets reach only
the reset synchronizers and have no hold check.

Sign-off's slack of R7, with every port budget above applied:

================================== ======================== ======================== ======================
Figure                             ``func``                 ``bist``                 ``shift``
================================== ======================== ======================== ======================
Setup, slow corner                 +28.8 ps                 +28.8 ps                 +1,698.4 ps
                                                                                     (``scan_en``)
Hold, worst corner (fast)          +2.1 ps                  +2.1 ps                  +2.1 ps
Output setup, slow corner          +80.7 ps                 +80.7 ps                 +6,735.4 ps
                                   (``s_mask_tready``)      (``s_mask_tready``)      (``scan_out[13]``)
Output hold, fast corner           +41.9 ps                 +41.9 ps                 +41.9 ps
                                   (``m_desc_tdata[101]``)  (``m_desc_tdata[101]``)  (``m_desc_tdata[101]``)
Reset recovery, slow corner        +1,090 ps                +1,090 ps                +9,968 ps
                                   (``rst_n``)              (``rst_n``)              (``rst_n``)
================================== ======================== ======================== ======================

The worst setup path at the slow corner in ``func`` runs inside the PE row, into its segmented bus. In
``shift`` it is ``scan_en`` to a scan enable pin in the ingress (section Scan). The worst output setup in
``func`` and ``bist`` is the path from the core reset synchronizer through the gate of ``s_mask_tready``.
The worst hold path at the fast corner runs from a collar flop of line memory macro LM4 into its read
address. The worst input path at the typical and fast corners runs from ``s_mask_tdata[35]`` into the
ingress (+181.0 ps and +227.9 ps).

Power and IR drop
~~~~~~~~~~~~~~~~~

The power comes from sign-off's power run on R7's routed netlist with extracted parasitics at the typical
corner, using the switching activity of the sustained workload run of the testbench (317 us of
simulated time). The SRAM power is what the kit's typical-only views state, so every power and IR-drop
figure is an estimate. Power at the slow and fast corners has not been run.

=================================== ============================================
Figure                              Value
=================================== ============================================
Total power, workload, typical      136.1 mW
SRAM macros                         109.8 mW
Clock network                       11.7 mW
Sequential cells                    11.5 mW
Combinational cells                 3.3 mW
Leakage, included above             2.0 mW
=================================== ============================================

The static drop is computed with that power from the 29 pin shapes of each rail, taken as ideal sources.
The limit is 3% of the supply on each rail inside the block. The drop of the SoC grid to these pins adds
to it and must be budgeted at the SoC level.

======== ================= ====================================================================
Rail     Static drop       Worst place
======== ================= ====================================================================
``VDD``  1.71% (12.0 mV)   Line memory macro LM4 (63.78, 142.51 um)
``VSS``  1.70% (11.9 mV)   Line memory macro LM4 (63.78, 142.51 um)
======== ================= ====================================================================

Test interface
~~~~~~~~~~~~~~

Scan and memory BIST are reached as described under Scan and Memory BIST above. BIST needs no test pin.

===================== ======= ============================================================================
Pins                  Edge    Use
===================== ======= ============================================================================
``test_mode``         North   1 in scan shift and capture, opens the collar clock gates; 0 otherwise
``scan_en``           North   1 in scan shift; 0 in capture and otherwise
``scan_in[14:0]``     North   Heads of chains 0 to 14, on ``clk``
``scan_out[14:0]``    North   Tails of chains 0 to 14, on ``clk``
``scan_in[15]``,      North   Head and tail of chain 15, on ``ring_clk``
``scan_out[15]``
===================== ======= ============================================================================

The chain list of R7 (``ccl_scan_chains.txt``) holds 10,525 flops in chains of 690, 689 and 189 flops.
It belongs to R7's netlist and equals the committed ``views/scan_chains.txt``, which ``make views`` renews
from the placement of the RTL being built.

Open items
----------

The following items are open. The block abstract above gives the figures of run R7, and release 1.2
(commit 9f3e6c0, run R7) is signed off.

* The sustained throughput of 0.9203 words per cycle meets the acceptance bar of 0.9 but not the 0.931 that
  64 planes in 5 ms need. Words wait for fold credits and, in bursts of pairs, for merge credits.
* The cell count (95,139 synthesized) is about twice the planned 50,000. The function is unchanged.
* The GDS holds filler and decap cells but no metal fill, which the SoC's fill must supply.
* The line memory BIST mutant survives in the mutant run. Its proof at the BIST controller and collar
  closes; that no plane reads the words it leaves rests on argument. R7's draw also leaves a stuck bit of
  a PE's key compare, whose equivalence at the ports rests on argument, and a collar clock gate and the
  ingress start flag, which are proved equivalent at the ports.
* The sign-off command does not time ``rst_n`` through the reset synchronizer's asynchronous set, so the
  fall of ``s_mask_tready`` and ``m_desc_tvalid`` after the assertion is timed only by the project's
  ``make reset-assertion``, at the slow corner.
* Icarus does not compile the RTL as written, so the four-state reset run is made on the synthesized
  netlist.
* Only ``registers`` and ``commit_overlap`` run at the ends of the clock ratio. Overlapping requests
  around BIST and status refreshes, and a commit just after a ring reset, still have no bench run of their
  own (Mafikeng-CCL interface, section Concurrent requests).
