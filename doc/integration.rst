Integration notes
=================

Mafikeng-CCL is delivered as one flat hard block, ``ccl``, in ASAP7. It sits between the segmentation
accelerator, whose mask stream enters at the west edge, and the object consumer at the east edge, with the
register ring at the south edge. The block contains its 14 SRAM macros, its memory BIST and its scan
chains, and it needs two clocks, two resets and one supply pair from the SoC. The die is 328.32 x
166.32 um around a core of 324 x 162 um, sized from the first synthesis (about 99,000 cells).

Deliverables
------------

=============================== ==================================================================
View                            Contents
=============================== ==================================================================
GDS                             Layout of the routed block
LEF abstract                    Outline, pins, obstructions on M1 to M7
Liberty                         Timing model of the block at the slow, typical and fast corners
Netlist                         Scan-inserted Verilog netlist of the routed block
SPEF                            Extracted parasitics of the routed block
SDC                             Constraints for ``func``, ``shift`` and ``bist``
Chain list                      The 16 scan chains, with the flops of each in shift order and polarity
Register map                    The ring registers (``doc/interface.rst``)
=============================== ==================================================================

The views are built by ``make handoff`` from the final routed database into ``build/handoff``, after
``signoff run`` has extracted the parasitics. Each Liberty model is written in an OpenROAD session of its
own corner, with no driving cell on the clock ports. The two SRAM macro views of the kit are
typical-only, and all timing figures that include an SRAM path are estimates.

Clocks
------

============ ========== ============== ============== ==================================================
Clock        Edge       ``func``       ``shift``      Notes
============ ========== ============== ============== ==================================================
``clk``      north      1.122 ns       10.0 ns        Core, also 1.122 ns in ``bist``
``ring_clk`` south      5.0 ns         10.0 ns        Register ring, asynchronous to ``clk``
============ ========== ============== ============== ==================================================

Both clocks enter as pins and are not divided or generated inside the block. Each port is timed on a
clock that the SoC supplies directly. Uncertainty is 34 ps for setup and 10 ps for hold. The clocks may
have any phase relation, and every crossing between them is synchronized inside the block. The insertion
delay of each clock comes from the routed run and is part of the Liberty view.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low and asserted
asynchronously, and each is released inside the block through its own synchronizer. The clock of a domain
must run while its reset is asserted, because the flops behind the synchronizer have synchronous resets,
and each reset must last at least two rising edges of its own clock. At power-on the core outputs are
defined from the second rising edge of ``clk`` with ``rst_n`` low.
The two resets may be asserted in any order or alone. The outcome of each is given in the interface
description.

The ring finds its frame boundaries by counting bytes, so all nodes of one register ring must share one ring
reset.

Ports and budgets
-----------------

Budgets are external delays counted from the mean clock arrival at the block's port registers.

==================== ======= ====================================================== ============ ========= =====
Interface            Edge    Ports                                                  Clock        Budget    Pins
==================== ======= ====================================================== ============ ========= =====
Mask stream          west    ``s_mask_tdata[63:0]``, ``s_mask_tvalid``,             ``clk``      730 ps in 68
                             ``s_mask_tready``, ``s_mask_tuser``, ``s_mask_tlast``               and out
Descriptor stream    east    ``m_desc_tdata[127:0]``, ``m_desc_tvalid``,            ``clk``      450 ps in 131
                             ``m_desc_tready``, ``m_desc_tlast``                                 and out
Register ring        south   ``ring_in_data[7:0]``, ``ring_in_valid``,              ``ring_clk`` 2.5 ns in 22
                             ``ring_in_ready``, ``ring_out_data[7:0]``,                          and out
                             ``ring_out_valid``, ``ring_out_ready``, ``ring_clk``,
                             ``ring_rst_n``
Core clock and reset north   ``clk``, ``rst_n``                                                            2
Test                 north   ``test_mode``, ``scan_en``, ``scan_in[15:0]``,         static in              34
                             ``scan_out[15:0]``                                     ``func``,
                                                                                    ``bist``
==================== ======= ====================================================== ============ ========= =====

Pins lie on M4 at the west and east edges and on M5 at the north and south edges, within the spans given in
the floorplan of the specification. The mask inputs go straight into flops at the west edge and
``s_mask_tready`` comes straight from a flop, because 730 ps of the period are spent outside the block. The
descriptor outputs come from the egress skid buffer, and the ring outputs come from flops of the ring
node. ``ring_in_ready`` and ``ring_out_valid`` each pass one AND gate with the node's synchronized reset
after their flop, so they fall as soon as ``ring_rst_n`` is asserted.

The constraints assume the following drivers and loads at the pins, and the SoC must not drive or load
them worse.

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

Scan and modes
--------------

===== =============== ============ ============ ==========================================================
Mode  ``test_mode``   ``scan_en``  Clocks       Use
===== =============== ============ ============ ==========================================================
func  0               0            1.122 / 5 ns Normal operation
shift 1               1            10 / 10 ns   Scan shift at 100 MHz on both clocks
bist  0               0            1.122 / 5 ns March C- on all macros, started over the ring
===== =============== ============ ============ ==========================================================

Every flop, the collar flops included, is a scan flop, except the two flops of each reset synchronizer,
which have an asynchronous set that no scan flop of the kit offers. The flops are stitched by location after
global placement between ``scan_in[k]`` and ``scan_out[k]``: chains 0 to 14 hold the ``clk`` flops and
chain 15 the ``ring_clk`` flops, so no chain mixes clocks. The specification asks for chains of at most 700
flops, which 16 chains cannot give for the 13,611 scan flops of the design, so the ``clk`` chains are about
895 flops long. The chain list (``views/scan_chains.txt``, written by ``flow/lib/scan_stitch.tcl``) gives
each flop's chain, position and polarity. The ASAP7 scan flop has only an inverted output, so a value is inverted
at every flop along a chain, and the pattern tool must take the polarity of each position from the chain
list. ``test_mode`` drives the test enable of the collar clock gates without passing a flop, which keeps all
flops clocked during shift and capture. In capture the collar multiplexers follow the scanned value of their
enable flop. ``test_mode`` and ``scan_en`` must be held at 0 outside test.

Memory BIST needs no test pins. It is requested and read over the ring, and mask beats offered while it
runs wait at the port, because ``s_mask_tready`` stays low.

Supply and layers
-----------------

The supply pins ``VDD`` and ``VSS`` lie on the block's M7 straps. The grid inside the block has M1 and M2
rails, M5 straps that join the macros' M4 supply pins, and M6 and M7 straps. The block uses M1 to M7, so
the SoC can route over it only above M7.

The static IR drop inside the block is held to 3% of the supply on each rail, measured from the block's
supply pins with 60 mW for the 14 macros and the cell power of the workload run. The SoC grid's own drop to
these pins adds to it and must be budgeted at the SoC level. The block's power figure comes from the
sign-off power run on the routed netlist and is not repeated here.
