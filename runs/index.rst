Runs
====

Each row is one run of the flow on the full design, at 891 MHz. Slack is at the slow corner for setup and
the fast corner for hold, in the ``func`` mode (``bist`` gave the same figures). Runs up to F1 are read by
the flow's own timing report (``make report-timing``) on placement-estimated parasitics; R1 is read by
``signoff run`` on extracted parasitics, where hold is the worst of every mode and corner. E1 is read by the
ECO stage on R1's extracted parasitics, with global-route estimates for its new nets, before detailed routing;
E2 likewise on R3's, with the SRAM margin of the flow SDC.
The SRAM views are typical-only, so every figure that includes an SRAM path is an estimate. Area is
standard-cell area without fill. P4 is the placement of commit 8789739 (RTL of b748919); R1 is its layout
with the flow of 94c9905, made as described in ``first_full_run.rst``.

===== ========== =============== ========== ========== ========== ======== ===== ============ ===========
Run   RTL commit Stage reached   Setup WNS  Setup TNS  Hold WNS   Overflow DRC   Cell area    Record
===== ========== =============== ========== ========== ========== ======== ===== ============ ===========
P1    (working)  placement       -452.5 ps  -178.2 ns  not read   none     none  12,047 um2   trial_placement.rst
P2    13f2ca0    placement       -1.7 ps    -1.7 ps    -16.1 ps   none     none  12,717 um2   trial_placement.rst
C1    13f2ca0    clock tree      +3.8 ps    0          +10.6 ps   none     none  see record   trial_placement.rst
G1    13f2ca0    global route    +1.2 ps    0          +15.0 ps   0        none  +0.2%        global_route.rst
P3    b748919    placement       -10.2 ps   -15.7 ps   -11.2 ps   none     none  not read     trial_placement.rst
S1    13f2ca0    scan (copy)     not timed  not timed  not timed  none     none  unchanged    scan_stitch.rst
P4    b748919    placement       -664.8 ps  -668.8 ps  -7.4 ps    none     none  not read     first_full_run.rst
R1    b748919    sign-off        +3.5 ps    0          -10.8 ps   0        0     13,944 um2   first_full_run.rst
F1    2da2574    global route    +5.9 ps    0          +4.1 ps    0        none  14,400 um2   first_full_run.rst
E1    b748919    ECO, global     +3.5 ps    0          +5.1 ps    none     none  +31 buffers  hold_eco.rst
R2    e1f1f3b    clock tree      -93.6 ps   -32.0 ns   -6.9 ps    none     none  10,906 um2   second_full_run.rst
R3    1191fac    sign-off        -11.2 ps   -25.7 ps   met        0        0     12,576 um2   second_full_run.rst
E2    1191fac    ECO, global     +5.6 ps    0          +6.7 ps    none     none  +4 buffers   eco_r3.rst
R4    e376270    sign-off        +20.7 ps   0          +1.0 ps    0        0     12,410 um2   closure_run.rst
E3    e376270    sign-off (ECO)  +2.1 ps    0          +1.1 ps    0        0     12,413 um2   closure_run.rst
R5    e376270    sign-off        -5.4 ps    -5.4 ps    +2.5 ps    0        0     12,435 um2   slew_closure.rst
E4    e376270    sign-off (ECO)  +20.2 ps   0          +2.5 ps    0        0     12,435 um2   slew_closure.rst
R6    e376270    sign-off (ECO)  +20.2 ps   0          +2.5 ps    0        0     12,435 um2   clean_run.rst
R7    7117c17    sign-off (ECO)  +28.8 ps   0          +2.1 ps    0        0     12,534 um2   reset_ports_run.rst
===== ========== =============== ========== ========== ========== ======== ===== ============ ===========

The bench figures come from ``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants`` and
are kept in ``bench.rst``. ``make model`` (commit 68e2bce) found no error: 3,949,312 states in 200 s for
the message model and 2,808,494 in 140 s for the pipeline model, on a loaded machine.

R2's setup and hold figures are those of its placement (it was stopped in the clock tree's repair), and its
cell area is the synthesized area. R3's are the flow's own after the repair at global routing, where the
hold WNS is the repair's 15 ps margin on estimates, up to detailed routing; its row gives sign-off's setup
on extracted parasitics, where hold passes in every mode and corner.

R4 is the closure run, ``make signoff`` in a clean checkout of af78172 (RTL of e376270); its figures are
sign-off's on extracted parasitics, and it misses only the slew limit. E3 is the ECO stage run on R4's final
database, read by sign-off; it misses the slew limit at the fast corner only.

R5 is ``make signoff`` in a clean checkout of a8b50d7, whose flow repairs slew and capacitance with margins;
it meets the slew limit and misses setup by 5.4 ps on one endpoint. E4 is ``make signoff`` of 8b3956e on R5's flow
databases, with the ECO stage in it, and gives SIGNOFF PASS.

R6 is ``make signoff`` from an empty build folder of a098da5 (release 1.1). Every database equals R5's, and
the ECO stage's equals E4's, so its figures are E4's.

R7 is the layout of the gated stream ports and of the constraints that time ``scan_en`` in ``shift``,
from a build folder emptied before synthesis; its ``make signoff`` of a504e60, with the ECO stage's new
clock buffer for two sinks over the clock slew limit, gives SIGNOFF PASS. Its ``shift`` setup slack
(+1,698.4 ps) is that of ``scan_en``, which earlier runs did not time.

The hand-off views written from R3's final database, the faults found in them and the check that holds
them are recorded in ``handoff_views.rst``.
