CI time
=======

CI aims at 20 minutes. It runs the flow through global placement and scan stitching, the placement checks
and ``signoff run --early`` on the placed database, and beside the flow the model tests, the four-state
run and ``signoff run --only lock,design,bench,coverage,mutants`` (``scripts/run_ci.sh``). The critical
path is the flow, because every other step ends while the flow still runs.

Where the time goes
-------------------

The figures below are those of a ``make ci`` of a098da5 with one change (see the third attempt), run in a
worktree of its own while run R6 synthesized and placed beside it, both at four threads.

==================================== ======== ===============================================
Step                                 Time     Note
==================================== ======== ===============================================
synthesis                            483 s    ABC alone 348 s, on one thread
floorplan                            111 s
global placement                     544 s    of which timing-driven placement 404 s at 170% CPU
placement checks                     213 s    beside the early sign-off run
early sign-off run                   264 s    ends after the placement checks
bench, coverage, mutants             707 s    beside the flow
whole run                            1,412 s  8 of 8 steps pass
==================================== ======== ===============================================

Synthesis, floorplan and global placement take 19 of the 23.5 minutes. ABC maps the flat netlist in one
run on one thread, and the placer used 1.7 of its four threads on average over 96,336 cells.

Attempts
--------

1. The flow in CI stops at global placement and scan stitching, and the function checks run beside it
   (f3b2911). A rehearsal took 39 minutes beside a detailed route. After the RTL rework, CI took 1,372 s
   on the CI machine (27403b0) and 1,570 s with ``.ci/run`` and an empty home on this machine (21eac8d).
2. Eight jobs and eight flow threads in place of four took 1,467 s beside run R5's global route, no faster
   than four, because the long steps run mostly on one thread. Not kept.
3. The placer's routability mode ran four rounds on R5's placement and R6's (the two are equal), none
   better than its first measurement (weighted congestion 1.0418), and reverted to that first state.
   With ``-routability_target_rc_metric 1.05`` it stopped after the first round (73 routability iterations
   in place of 425)::

       Took 464 seconds: global_placement ... -routability_driven -timing_driven ...   (R6)
       Took 404 seconds: global_placement ... -routability_target_rc_metric 1.05      (trial)
       ci: 8 passed, 0 failed in 1412 s

   One minute is gained, and the placement differs from the one that the flow signs off, so the setting
   was not kept.

The aim stays open at about 23.5 minutes. A shorter CI needs a faster synthesis (ABC on one thread) or a
placement that uses the cores, neither of which a setting of the flow gives.
