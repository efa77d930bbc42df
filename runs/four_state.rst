Four-state reset simulation
===========================

``make xprop-netlist NETLIST=build/ccl/1_2_yosys.v`` simulates the synthesized netlist in Icarus with the
kit's cell models, every flop and memory starting unknown, and fails if a control output is unknown after
reset or if the small plane it sends does not come out.

On the netlist of commit 13f2ca0 it failed::

    xprop: s_mask_tready unknown in 4403 cycles, first at 669834 ps
    xprop: m_desc_tvalid unknown in 4402 cycles, first at 670956 ps
    xprop: 5000 core and 1122 ring cycles, 13210 violations
    XPROP FAIL: netlist, unknown or missing outputs after reset (145 s)

Two power-up values reached control logic. The collar enable flop of each SRAM wrapper ran on the collar's
gated clock, whose enable included the flop itself, so in gate simulation it never left its unknown state and
the macros were never accessed. And the PE compare took the stale label bits of background columns, which the
none bit decides in hardware but which made the compare select unknown in gate simulation; the unknown was
then stored in the line memory and reached admission a line later. Neither changes hardware behaviour for any
power-up value, but both hide real faults from the four-state check. Commit 993213d clocks the collar enable
from the free clock and forces background keys to none.

A synthesis of the two changes alone with the same flow settings, in a scratch folder, then passed: one
descriptor (label 0, 8 pixels, x 0 to 3, y 0 to 1) and one end-of-plane record, no violation.

Commit 993213d also moved ``test_mode`` to the collar clock gates' test enable. The netlist that the flow
synthesized from it, in a clean checkout, fails again, later and on the descriptor side first::

    xprop: s_mask_tready unknown in 4385 cycles, first at 690030 ps
    xprop: m_desc_tvalid unknown in 4387 cycles, first at 687786 ps
    xprop: 5000 core and 1122 ring cycles, 13162 violations
    XPROP FAIL: netlist, unknown or missing outputs after reset (149 s)

The first reset flop to go unknown was ``u_back.fold_queue.write_pointer[1]``, on the first clock edge after
reset: its next state is ``n | ~n`` in gates, where ``n`` comes from the event counts of the compactor, which
have no reset and are masked by the push valid only inside the pointer arithmetic that synthesis merges. The
counts now read zero between events. A synthesis of the changed RTL with the flow's synthesis steps, in a
scratch folder, passed::

    xprop: 817 core and 183 ring cycles, 0 violations
    XPROP PASS

The netlist that the flow synthesized from commit b748919 in a clean checkout passed as well::

    xprop: descriptor label 0 pixels 8 x 0..3 y 0..1 plane 0
    xprop: end of plane objects 1 labels 1 overflow 0 errors 0000 plane 0
    xprop: 817 core and 183 ring cycles, 0 violations
    XPROP PASS: netlist, control outputs known after reset (49 s)

Unreset labels still reach the table bank grant behind a valid (the fold queue's head once it is empty,
resolve's collect label while resolve is idle), so a later mapping could expose them again. The check runs
in CI on the netlist that CI synthesizes, and in ``make signoff`` with the project's other own checks.
