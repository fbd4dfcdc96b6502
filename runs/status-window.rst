STATUS phase at the end of a solve
==================================

STATUS bits 4:2 give the phase of the path being served. The sequencer
stays in its solve state for one cycle after the solver has gone back to
idle at the end of back-substitution, because it leaves that state on the
next edge, on solver_done or solver_diag_error. Up to commit bb8ac62 the
phase decode showed SEED whenever the solver was idle in the solve state,
which is right only in a solve's first cycle. A STATUS read whose access fell
in that one cycle returned phase 3 for a path that had left SEED, after a
normal solve and after a diagonal error alike. From commit 5e60656 the
decode shows BACKSUB while solver_done or solver_diag_error is high. Both
signals come only from back-substitution, and the late change's patch does
not touch the sequencer, so the patched copy has the same decode.

Bench run status_window
-----------------------

Random polling seldom lands in a one-cycle window, so the run places its
STATUS reads on exact clk cycles. The last sample of a capture is timed
against a ring frame queued on a ring step whose request edge lies more than
0.1 ns from any clk edge, so each read reaches the core a fixed number of
cycles after its request edge. Each read is counted in clk cycles from the
edge that took the last sample.

Path 0 is first solved cold on entry 0 (one row, DELTA 9, delay 3, tap
spacing 1), so that every later solve maps by copy and has the same timing.
Then each of two cases gets a polling pass and six searching reconvergences:

- entry 0 on capture A, which ends in a write-out;
- entry 15 (one row, DELTA 0) on zero samples, which ends in a diagonal
  error and moves on to path 1.

The polling pass reads STATUS back to back from 24 cycles after the last
sample until the next phase shows (WRITEOUT, or WAIT_CMD for path 1), and
fails on SEED once the path has shown MAP, SOLVE or BACKSUB. Each of the six
reconvergences after it places one read between the last read in the solve
and the first read in the next phase, which are at most 64 cycles apart. The
search must end on two adjacent cycles, the first of them in BACKSUB. The
east port is compared with the model's vectors throughout (248 transactions,
eight write-outs).

Results
-------

Local Verilator builds of the bench, seeds 1 to 4, on 27 December:

=====================================  ====================================================
RTL                                    result
=====================================  ====================================================
bb8ac62 (before the mend), frozen      BENCH FAIL STATUS 400c 1699 cycles after the last
                                       sample (seeds 1 to 3)
bb8ac62, patched copy, as part of      BENCH FAIL STATUS 400c 1699 cycles after the last
run clip_d1,clip_d4,clip_saturate,     sample
status_window
5e60656 with the mend of solver_done   BENCH FAIL STATUS 400c 959 cycles after the last
alone, frozen                          sample (seeds 1 and 2)
5e60656, frozen                        BENCH PASS (seeds 1 to 4), 65 us simulated in 3.2 s
5e60656, patched copy                  BENCH PASS, with the other eleven runs of the copy
=====================================  ====================================================

In each passing run the search ends between 1,699 and 1,700 cycles after
the last sample for the write-out and between 959 and 960 for the diagonal
error::

    entry 0: BACKSUB to phase 7 between 1699 and 1700 cycles after the last sample
    entry 15: BACKSUB to phase 1 between 959 and 960 cycles after the last sample
    248 east transactions matched, 8 write-outs
    BENCH PASS

Sign-off's bench check, ``signoff run signoff/dpd_reconf.toml --only
lock,design,bench``, passed with 15 of 15 items at commit dc0d6ca (143 s).
The run adds about 3 seconds to the bench's 12 seconds of simulation.
