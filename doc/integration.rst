Integration notes
=================

Mafikeng-CCL is delivered as one flat hard block, ``ccl`` (top module ``ccl_top``), in ASAP7. It sits
between the segmentation accelerator, whose mask stream enters at the west edge, and the object consumer at
the east edge, with the register ring at the south edge and the core clock, reset and test pins at the north
edge. The block contains its 14 SRAM macros, its memory BIST and its scan chains, and it needs two clocks,
two resets and one supply pair from the SoC. What the block does at its ports and registers is given in the
Mafikeng-CCL interface description. The figures that depend on the layout are collected under Block
abstract.

**The block is not signed off.** The figures of this document come from run R1, the routed layout of the
trial RTL (commit b748919), and from run F1 of the frozen RTL (commit 2da2574), which reached global
routing. Each figure names its run.

Deliverables
------------

=============================== ==================================================================
View                            Contents
=============================== ==================================================================
GDS                             Layout of the routed block
LEF abstract                    Outline, signal and supply pins, obstructions on M1 to M7
Liberty                         Timing model of the ``func`` mode at the slow, typical and fast corners
Netlist                         Scan-inserted Verilog netlist of the routed block
SPEF                            Extracted parasitics at the slow, typical and fast corners
SDC                             Constraints for ``func``, ``shift`` and ``bist``
Chain list                      The 16 scan chains, each flop with its position and polarity
Register map                    The ring registers (Mafikeng-CCL interface, section Register ring)
=============================== ==================================================================

``make handoff`` writes the views into ``build/handoff`` from the final routed database, after ``signoff
run`` has extracted the parasitics. Each Liberty model is written in an OpenROAD session of its own corner,
with no driving cell on the clock ports. Its script has been run on R1's database for the LEF, the netlist,
the SDC and the slow-corner Liberty. The target as a whole has not been run. Both SRAM macro views of the
kit are typical-only, so every timing and power figure that includes an SRAM is an estimate.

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
ring reset drops the geometry request without a handshake, and the held word can change one ``ring_clk``
cycle later, which must outlast three ``clk`` cycles. The ``ring_clk`` period must therefore lie between 3
and 10 ``clk`` periods (about 89 to 297 MHz with ``clk`` at 891 MHz). The nominal ratio is 4.46. The
testbench runs at the nominal clocks only.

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

``ring_in_ready`` and ``ring_out_valid`` are each a flop ANDed with the synchronized ring reset, so they fall
as soon as ``ring_rst_n`` is asserted. The ring finds its frame boundaries by counting bytes, so all nodes
of one register ring must share one ring reset. The outcome of each reset at every port, and of a reset that
meets a transfer, is given in the interface description (sections Resets and Concurrent requests).

Ports
-----

The mask inputs go straight into flops at the west edge and ``s_mask_tready`` comes straight from a flop,
because only 358 ps of the period remain inside the block. The descriptor outputs come from the egress skid
buffer and the ring outputs from flops of the ring node. The constraints assume the following drivers and
loads at the pins, and the SoC must not drive or load them worse.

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
on all 16 chains of R3's placed netlist. No pattern set has been generated, and capture has not
been simulated. ``test_mode`` and ``scan_en`` must be held at 0 outside test.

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
core takes the next request. The test leaves the ring registers, the counters and the plane number as they
were, and the label table is initialised again before done. The testbench reads 14 pass bits on fault-free
models. A failing macro cannot be provoked from the ports, so the fail path has not been simulated.

Block abstract
--------------

The figures in this section change with each layout run. Where no run has produced a figure yet, it reads
``(figure of the release run)``.

Outline
~~~~~~~

========================= ================================== ==============
Item                      Value                              Run
========================= ================================== ==============
Die                       328.32 x 166.32 um                 R1, F1
Core                      324 x 162 um, origin (2.16, 2.16)  R1, F1
Utilization               50.6% routed, 51.5% global route   R1, F1
Obstructions              M1 to M7 over the whole outline    R1
Routing layers free above M7 (M8, M9)                        R1
========================= ================================== ==============

Pins
~~~~

The flow places the pins within a span of each edge, counted from the core origin. The last column gives
the stretch that R1's pins occupy, in die coordinates along the edge. Every signal pin is 0.024 x 0.084 um,
placed on a track grid of 0.096 um.

=========== ============================================ ===== ====== ============== ===================
Edge        Ports                                        Pins  Layer  Span (core)    R1 pins (die)
=========== ============================================ ===== ====== ============== ===================
West        ``s_mask_*``                                 68    M4     4 to 128 um    y 29.87 to 99.85 um
East        ``m_desc_*``                                 131   M4     92 to 158 um   y 94.19 to 126.92 um
South       ``ring_*`` (``ring_clk`` and ``ring_rst_n``  22    M5     4 to 126 um    x 126.06 to 128.08 um
            included)
North       ``clk``, ``rst_n``, ``test_mode``,           36    M5     94 to 318 um   x 96.20 to 320.08 um
            ``scan_en``, ``scan_in[15:0]``,
            ``scan_out[15:0]``
=========== ============================================ ===== ====== ============== ===================

In R1, ``clk`` lies at x = 300.88 um and ``ring_clk`` at x = 126.06 um.

Supply
~~~~~~

============= ======================================================================= ==========
Item          Value                                                                   Run
============= ======================================================================= ==========
Supply pins   ``VDD`` and ``VSS`` on M7, 31 straps each, 0.544 um wide, 10.8 um       R1
              pitch, running the core height (y 2.15 to 164.17 um)
M1, M2        Rails on the 0.54 um row pitch, 0.018 um wide                           R1, F1
M5            Straps at 5.4 um, 0.12 um wide, over the core and across every macro,   R1, F1
              joined to the macros' M4 supply pins
M6            Straps at 5.4 um, 0.288 um wide                                         R1, F1
M7            Straps at 10.8 um, 0.544 um wide, carrying the supply pins              R1, F1
============= ======================================================================= ==========

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Latency is the mean clock arrival at the registers, which is also the reference of the port budgets.

========================================== ======== ======== ======== ======
Figure                                     Slow     Typical  Fast     Run
========================================== ======== ======== ======== ======
``clk`` latency                            387 ps   293 ps   239 ps   R1
``ring_clk`` latency                       97 ps    72 ps    59 ps    R1
Port registers from the mean arrival       195 ps   167 ps   151 ps   R1
Worst clock slew                           478 ps   439 ps   419 ps   R1
========================================== ======== ======== ======== ======

Sign-off reports a clock skew (``clock_skew_ns``) of 238 ps for R1. The port registers that miss their
limit of 56 ps are the chain heads behind ``scan_in``, and the slow clock pins are two leaf buffers whose
nets also carry SRAM clock pins (see Open items).

Port budgets
~~~~~~~~~~~~

External delays count from the mean clock arrival at the port registers. Every minimum delay is 0.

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
``test_mode``, ``scan_en``             static       0             0             1
====================================== ============ ============= ============= =============

The scan budgets are 30% of the period of their clock. The resets reach only the reset synchronizers and
have no hold check.

======================================================== ============================= ======
Figure                                                   Value                         Run
======================================================== ============================= ======
Setup slack, every mode, slow corner                     +3.5 ps (``func`` and         R1
                                                         ``bist``, table
                                                         read-modify-write), +6,577 ps
                                                         (``shift``)
Hold slack, every mode and corner                        -10.8 ps, ``scan_in[11]`` to  R1
                                                         its first flop
Setup slack of each port group, slow corner              (figure of the release run)
======================================================== ============================= ======

Power and IR drop
~~~~~~~~~~~~~~~~~

The power comes from the sign-off power run on R1's routed netlist with extracted parasitics at the
typical corner, using the switching activity of the sustained workload run of the testbench. The macro
power comes from the kit's typical-only SRAM views and is an estimate. The static IR drop is computed from
the block's supply pins with that power.

=================================== ============================= ======
Figure                              Value                         Run
=================================== ============================= ======
Total power, workload, typical      142.8 mW                      R1
SRAM macros                         109.8 mW                      R1
Clock network                       14.4 mW                       R1
Leakage                             2.0 mW                        R1
Static IR drop, ``VDD``             2.63% (18.4 mV)               R1
Static IR drop, ``VSS``             1.93%                         R1
Power at the slow and fast corners  (figure of the release run)
=================================== ============================= ======

The IR-drop limit is 3% of the supply on each rail inside the block, counted from its supply pins. The
specification budgets 6 mW for each table macro and 2 mW for each line memory macro (60 mW in all), while
the power run gives 109.8 mW for the macros from their views. The SoC grid's own drop to the block's pins
adds to the block's drop and must be budgeted at the SoC level.

Open items
----------

The following items are open. The block abstract above gives the figures of R1, the layout of the trial
RTL before the front-end rework; run R3 of the reworked RTL (commit 1191fac) replaces them once it is
routed and signed off.

* Run R3 is routed and signed off except for setup, which misses by 11.2 ps at the slow corner in func and
  bist on 8 paths into the segment pair lanes. Hold, the clock checks (port registers), the electrical
  checks, routing, the DRC deck, LVS and IR drop (VDD 1.71%, VSS 1.70% at 136 mW) pass on it.
* Two table bank reads into the union engine keep only 22.3 and 26.6 ps of the 30 ps SRAM margin on R3's
  extracted parasitics (typical-only SRAM views).
* The hold ECO stage (``make eco``) is written but its detailed route has not been seen to finish; R3
  needs no hold repair.
* The sustained throughput of 0.9203 words per cycle meets the acceptance bar of 0.9 but not the 0.931 that
  64 planes in 5 ms need. Words wait for fold credits and, in bursts of pairs, for merge credits.
* The cell count (94,051 synthesized) is about twice the planned 50,000. The function is unchanged.
* Four mutants survive; none of them can be seen at the ports.
* Icarus does not compile the RTL as written, so the four-state reset run is made on the synthesized
  netlist.
* No bench run varies the clock ratio, and several overlapping requests at the ring registers have no
  bench run of their own (Mafikeng-CCL interface, section Concurrent requests).
