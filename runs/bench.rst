Bench, coverage and mutants
===========================

The bench (``tb/ccl_tb.sv``, twelve runs) was run on the RTL by ``signoff run signoff/ccl.toml --only
lock,design,bench,coverage,mutants``. The figures below are from the RTL of commit 6f79e2b; commit 993213d
changed the collar enable and the PE key masking, and its bench run (``--only lock,design,bench``) gave the
same figures.

==================================== ============= ============= ============= ===============
Figure                               13f2ca0       6f79e2b       990bcdc       bar
==================================== ============= ============= ============= ===============
``bench_words_per_cycle``            0.9229        0.9229        0.9229        at least 0.9
``bench_bist_cycles``                2,883         2,883         2,883         at most 4,000
lines covered                        not read      99.65%        99.65%        90%
branches covered                     not read      99.13%        99.15%        90%
mutants caught, general draw         25 of 30      27 of 30      28 of 30      26 of 30
mutants caught, control draw         16 of 20      17 of 20      17 of 20      14 of 20
==================================== ============= ============= ============= ===============

The column 990bcdc is the CI run of that commit in a clean checkout (``.ci/run`` with an empty ``HOME``),
which holds the frozen RTL of 2da2574 and the reset of resolve's object count.

The first mutant run failed the general draw::

    FAIL  mutants      1 of 2 items passed, 440 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 14 (all): rtl/ccl_stats_merge.sv:38: 'a[i] == b[i]' inverted, in the logic of
                  u_back.resolve.total_merge.sum
            note: survivor 25 (all): rtl/ccl_reset_sync.sv:11: u_ring_reset.second_stage is never reset

Two better tests followed. A monitor checks ``ring_in_ready`` and ``ring_out_valid`` low before the next
``ring_clk`` edge after ``ring_rst_n`` falls, which the interface requires of an asynchronous reset and which
the late ring reset broke. The generated case ``resolve_window`` joins labels whose boxes the resolve window
must merge across entries with equal upper bits, and ``random_dense`` adds three dense random planes. Both
survivors, and survivor 90 of the control draw, are now caught.

Still surviving, with the reason as far as it was worked out (no proof was run):

- ``rtl/ccl_pe.sv:29``, one bit of a PE's key compare stuck: PE 20 compares previous-line columns that lie
  in one word, which hold one label when both are foreground, and the none bit decides otherwise.
- ``rtl/ccl_bist.sv:196``, the line memory BIST data bit inverted: write and expected data invert together,
  so March C- still passes, and no plane reads what BIST leaves in the line memory.
- ``rtl/ccl_clock_gate.sv:8``, a collar clock gate enable stuck at 1: a power-saving enable whose extra
  clocks load an idle operation. In the run of 990bcdc the draw set this mutant aside instead.
- Control draw ``rtl/ccl_bist.sv:168``, ``rtl/ccl_resolve.sv:248`` (``rtl/ccl_resolve.sv:245`` before the
  reset of the object count moved it) and ``rtl/ccl_ingress.sv:215``: not examined yet, and no better test
  has been written for them.

Resolve cycles from ``+test=fences`` (last beat to end-of-plane record): 1,817 for 960 labels and 2,157 for
2,048 labels; the four workload planes took 2,068, 1,880, 2,065 and 1,584. The workload planes took 68,804 to
71,422 cycles for 64,800 words each. The loss is admission waiting for fold credits, since the fold queue
drains one fold per cycle; 0.9229 words per cycle meets the acceptance bar of 0.9 but not the 0.931 that 64
planes in 5 ms need.
