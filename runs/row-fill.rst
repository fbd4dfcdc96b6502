ROW_FILL in the workload run
============================

ROW_FILL counts the cycles from the start of SOLVE to the first row's
write-back, saturating at 0xffff (the interface specification, section
Core registers). The specification's section Solver schedule gives the
design's fill as 763 cycles, 3 more than the schedule model's 760. Up to commit
80a45df the bench's workload run required only that ROW_FILL is at least
465, the lane operations of one row, and every reading from 465 to 0xffff
passed. From this record's commit the run also requires ROW_FILL to equal
763. The RTL is unchanged.

The fault that the check is for
-------------------------------

The one-line fault in rtl/solver.sv, line 585::

    old: fill_counter <= fill_counter + 16'd1;
    new: fill_counter <= fill_counter - 16'd1;

The counter starts at 0 on solve_start, so the fault takes it to 0xffff on
SOLVE's first cycle, where the saturation stops it. ROW_FILL then reads
65,535 over the ring ports, and nothing else at the ports changes: the
row span, the rate, ROW_DRAIN and the 31 east transactions are the same.

Runs
----

All three were run at commit 80a45df with the change to
tb/dpd_reconf_tb.sv applied, on this machine, with the machine otherwise
idle.

B1 and B2 run the bench group of sign-off on the RTL as it is:

- B1: ``make bench`` (``signoff run signoff/dpd_reconf.toml --only
  lock,design,bench``): bench 15 of 15 items passed in 118 s. The workload
  run prints ``row span 46034 cycles over 100 rows, fill 763 cycles, drain
  1 cycles`` and ends in BENCH PASS.
- B2: ``make eco-bench``, the same group of the late change's configuration
  on the patched copy that ``make eco-src`` writes, whose bench takes the new
  check through eco/bench.patch: bench 16 of 16 items passed in 466 s, and
  its workload run prints the same line.

B3 runs the fault. It copies rtl/ to a folder outside the checkout,
applies the line above to the copy, and builds the bench twice with Verilator 5.046
(``--binary --timing``, the flags of sign-off's bench build, the models
that sign-off wrote for B1): once with the bench of this record's commit and
once with the bench of 80a45df. Each build runs ``+test=workload
+period_ns=1.111`` with seed 1:

=========================  ===================================================
bench                      last line of the workload run on the fault
=========================  ===================================================
80a45df                    BENCH PASS (``fill 65535 cycles``)
this record's commit       BENCH FAIL ROW_FILL 65535, expected 763 cycles from
                           the start of SOLVE to the first write-back
=========================  ===================================================

So the bench of 80a45df passes the fault, as the issue says, and the
bench with the check fails it.

What was not run
----------------

- The gate-level runs of sign-off (gatesim, on the synthesized and the
  final netlist of each database) have not run with the new check. The
  sign-off runs of the two databases at the current RTL, W10 and S16, ran
  with the bench of their commits, before the check. Both netlists are
  equal to the RTL by sign-off's equiv check in those runs.
- The long run (``make long``, not in CI) still checks only the row count,
  the span and the rate; its fill has not been read against a figure.
- The mutants and coverage checks ran with the new check only in local CI
  (``.ci/run`` on a clean clone of commit c781894 with an empty HOME, 1,170
  s): coverage 99.5% of lines and 99.1% of branches, mutants 27 of 30 and
  17 of 20 caught. No drawn mutant touches the fill counter other than
  112, which stays a survivor; the README lists the survivors.
