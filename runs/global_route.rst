Global route of the trial netlist
=================================

Run G1 continued run C1 (RTL of commit 13f2ca0) through global routing on M2 to M7, with timing repair on
global-route parasitics at both corners, hold repair with a 15 ps margin, and antenna repair::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1086729        359382           33.07%             0 /  0 /  0
    M3             1442969        464810           32.21%             0 /  0 /  0
    M4             1114275        167617           15.04%             0 /  0 /  0
    M5             1203920        105715            8.78%             0 /  0 /  0
    M6              892637        103957           11.65%             0 /  0 /  0
    M7              894225          4405            0.49%             0 /  0 /  0
    Total          6634755       1205886           18.18%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 863912 um

Setup repair started from 35 endpoints at -41.8 ps, all on the label table's read-modify-write, and ended at
+1.2 ps by resizing 18 cells and adding 3 buffers. Hold repair found 461 endpoints, most of them line memory
address and data inputs fed from the PE row and the collars, and added 805 buffers (+0.2% area) to reach
+15.0 ps against its 15 ps margin. Antenna repair found no violation::

    [INFO RSZ-0032] Inserted 805 hold buffers.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Global routing leaves most of the upper layers free, so congestion is not what limits the channels between
the macro pairs. The setup slack on the read-modify-write is still far from the 30 ps that the specification
asks of every functional SRAM path.

Detailed routing was started on this database and stopped by hand before it could finish. Its first pass
ended with ``[INFO DRT-0199] Number of violations = 33869`` after about 45 minutes on 6 threads (the machine
was shared with other runs), and the second pass stood at 30% with 25,461 violations when it was stopped. No
routed database came out of it, and no figure of it is used elsewhere.
