Runs
====

Each row is one run of the flow on the full design, at 891 MHz. Slack is at the slow corner for setup and
the fast corner for hold, in the ``func`` mode (``bist`` gave the same figures), from the flow's own timing
report (``make report-timing``) on placement-estimated parasitics with typical-only SRAM views, so every
figure is an estimate until sign-off extracts the routed layout. Area is standard-cell area without fill.

===== ========== =============== ========== ========== ========== ======== ===== ============ ===========
Run   RTL commit Stage reached   Setup WNS  Setup TNS  Hold WNS   Overflow DRC   Cell area    Record
===== ========== =============== ========== ========== ========== ======== ===== ============ ===========
P1    (working)  placement       -452.5 ps  -178.2 ns  not read   none     none  12,047 um2   trial_placement.rst
P2    13f2ca0    placement       -1.7 ps    -1.7 ps    -16.1 ps   none     none  12,717 um2   trial_placement.rst
C1    13f2ca0    clock tree      +3.8 ps    0          +10.6 ps   none     none  see record   trial_placement.rst
G1    13f2ca0    global route    +1.2 ps    0          +15.0 ps   0        none  +0.2%        global_route.rst
P3    b748919    placement       -10.2 ps   -15.7 ps   -11.2 ps   none     none  not read     trial_placement.rst
S1    13f2ca0    scan (copy)     not timed  not timed  not timed  none     none  unchanged    scan_stitch.rst
===== ========== =============== ========== ========== ========== ======== ===== ============ ===========

The bench figures come from ``signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants`` and
are kept in ``bench.rst``. ``make model`` (commit 89db490) found no error: 4,973,037 states in 160 s for
the message model and 544,363 in 43 s for the pipeline model.
