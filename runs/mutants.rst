Surviving mutants
=================

Sign-off's mutants check of run W5 caught 26 of 30 mutants over all modules
and 14 of 20 in control logic, and five mutants survived it. Its own proofs
of them (``mutants/proofs/proof3.log`` and the others in W5's folder) ran on
the whole flat design and ended without a verdict within their 20 s limit.
Each survivor is given here with the change that sign-off made, taken from
its mutated netlist (``mutants/mutated.v``, selected by ``signoff_mutant``),
and the check that was run on it.

=======  ======================  ================================================  ========================================
mutant   module, line            change in the RTL as Yosys reads it               verdict
=======  ======================  ================================================  ========================================
3        solver_scheduler, 327   the ``map_start`` condition stuck at 1 for        proved equivalent, block against mutant
                                 map_copy_mode only, so that map_copy_mode takes   under the proved invariants, signal
                                 map_copy in every cycle without reset or abort    correspondence at depth 2 (run M9)
24       solver_scheduler, 452   reset value of boundary_line[13].slot is 2'b10    proved equivalent, scheduler against
                                 instead of 2'b00 (bit 1 of the memory write)      mutant, signal correspondence at depth
                                                                                   16 (run M1)
29       solver_scheduler, 274   ``enter && entry_slot == slot`` stuck at 0 for    proved equivalent, scheduler against
                                 pending[0] only, so that slot 0's pending count   mutant under the proved invariants,
                                 is not cleared when a row enters it               signal correspondence at depth 1 (run M7)
111      solver_scheduler, 315   ``!map_copy_mode`` stuck at 1, so that            open: the block check is undecided
                                 transform_read follows map_active in a copy       (runs M5 and M10), and it needs a model
                                 as well                                           of the transform banks
112      solver, 583             ``phase == SOLVE`` stuck at 1 for every register  open: the invariant that it needs is
                                 of the row statistics (row_count, row_span,       proved (run M6), the solver check under
                                 row_fill, row_drain, first_seen, fill_counter,    it is undecided (run M8)
                                 span_counter), which then count in every phase
=======  ======================  ================================================  ========================================

No survivor was shown to differ at the block's ports, so none of them has a
test that kills it, and the bench is unchanged. Mutant 111 differs from the
original only in reads of the transform banks during a copy, whose data no
operand uses, and mutant 112 only in counters that solve_start clears
before they can be seen, so neither can be killed by a test at the ports.

Method
------

``tests/formal/mutant_equivalence.py`` applies a mutant's patch
(``tests/formal/mutants/NUMBER.patch``) to a copy of rtl/, reads the original
and the copy with read_slang, and builds a miter of the two in a context:
the scheduler alone, the solver, or the whole block. In the solver and block
contexts the datapath and ring modules and the SRAM macros are cut out. A
cut instance's outputs become inputs that the original and the mutant share,
and its inputs become outputs that are compared, so the check is sound as
long as both copies of a cut module see the same inputs, which it proves.
Both copies start from zeros, as in sign-off's own proofs, and every input,
reset included, is free in every cycle. The miter goes to ABC, which first
runs signal correspondence by k-induction (``scorr -F DEPTH``) and passes
only if that reduces the miter's output to constant 0. Otherwise PDR runs on
the reduced miter with a time limit. A proof, a counterexample or an
undecided result is printed for each mutant, and anything but a proof for
every mutant named ends in ``MUTANT EQUIVALENCE FAIL`` with exit status 1.

Mutants 3, 29, 111 and 112 are checked with invariants of the original
design, which are proved first. ``tests/formal/properties.sv`` holds them as
checker modules bound into the scheduler, the solver and the block. In the
invariant check they are assertions, and sby proves all of them together by
k-induction at depth 1 with yices, in the block context, from the all-zero
state and with every input free. Every context of a mutant check cuts a
subset of the block's cut modules, so what is proved there holds for the
original copy in each of them. In a mutant's miter the same file is read
into the original copy only, with ``PROPERTIES_ASSUMED`` defined, which turns
every assertion into an assumption. Yosys writes these as AIGER
constraints, and signal correspondence uses them (``scorr -c``). In the
scheduler and solver contexts they also restrict the shared inputs to what
the original's surroundings produce, which is sound because the two copies
receive equal inputs for as long as their outputs agree. The driver
runs the invariant check before any such mutant and reports the mutant as
failed when the invariants are not proved.

========================  ==================  ===================================================
group                     bound into          states
========================  ==================  ===================================================
ranges                    solver_scheduler    flight, head, fill_slot and every slot field of the
                                              lane and boundary lines are below 3
slot states               solver_scheduler    each slot is free, requested, filled, in flight or
                                              draining; settled plus pending equals operation;
                                              pending counts the slot's rotations in the issue
                                              stage and stages 1 to 5; a row in flight has level,
                                              column and operation in step and ready plus its
                                              boundary operations in flight equal to
                                              boundary_next; a slot that is not in flight has no
                                              boundary operation before stage 15; a row's last
                                              operation is the youngest of its slot
start_clean, entry_empty  solver_scheduler    solve_start finds no row, request or rotation in the
                                              scheduler; a row enters slot 0 with pending[0] plus
                                              its issue less its settle equal to 0
phases                    solver              phase is a named phase; backsub_phase equals phase ==
                                              BACKSUB; SEED and MAP hold no row, and SEED no
                                              operation at all; map_active only in MAP, with
                                              map_address in step with map_level and the last word
                                              not yet issued; done and diag_error only in IDLE
rows                      solver              solving equals phase == SOLVE; outside SOLVE no
                                              rotation is in the pipeline; in SOLVE row_next equals
                                              row_count plus the slots that hold a row, and does
                                              not pass rows; row_done only in SOLVE
sequencer                 dpd_reconf          solver_start only in STATE_SOLVE; solver_cancel only
                                              in STATE_WAIT_CMD or STATE_CAPTURE; outside
                                              STATE_SOLVE the solver is in IDLE or being
                                              cancelled; in STATE_PREPARE it is in IDLE, so
                                              map_kind and rows change only then; map_active only
                                              with map_kind fixed and not COLD
========================  ==================  ===================================================

The commands, from the repository's root::

    python3 tests/formal/mutant_equivalence.py                # the five survivors
    python3 tests/formal/mutant_equivalence.py 24             # one mutant
    python3 tests/formal/mutant_equivalence.py --invariants   # the invariants only
    python3 tests/formal/mutant_equivalence.py --selftest     # controls 93 and 105 must differ
    python3 tests/formal/mutant_equivalence.py 3 --context scheduler

``make formal-mutants``, ``make formal-invariants`` and
``make formal-mutants-selftest`` run the first, the third and the fourth.
None of them is part of ``make check``. The self-test also proves the
invariants on the original and requires their check to fail on the RTL of
mutant 93, in which solve_start comes outside MAP.

Mutant 24 is proved at depth 16. A slot that differs between the two copies
at the start of the induction window has left the 17-stage boundary line by
the step that is proved, and a reset inside the window writes the differing
slot with its valid bit low. Such an entry reaches result_parity at stage 17
within 5 cycles of the reset, when slot_parity[0] and slot_parity[2] are both
still 0, because a third row can only enter after the first row has issued
its 465 operations. Depths 4 to 14 left 374 latches unmerged.

The other four need facts of their surroundings that the induction does not
find:

- 3: map_kind does not change while a map runs (map_kind_fixed), so the
  mutant's map_copy_mode equals the original's whenever map_active is high.
  Outside a map it may differ, and then only coefficient_index differs,
  which the coefficient store uses only while coefficient_read is high. The
  block check finds both at depth 2, since the first cycle of a map
  follows its map_start.
- 29: a row enters slot 0 only when no operation of slot 0 is in the issue
  stage or stages 1 to 4 (entry_empty), since the slot is free only from the
  cycle after its last write-back (Solver schedule), and solve_start comes
  only in MAP, after an abort has emptied the pipeline. The scheduler check
  needs the range invariants as well, because an index of 3 reads an
  undefined bit, which the two copies see as different inputs.
- 111: map_active is high only in MAP (map_phase), so transform_busy is
  unchanged. The transform banks are also read during a copy, whose data no
  operand uses. The block check cuts the SRAM macros and compares every pin,
  so it cannot pass as it stands, and it needs a model of the banks in which
  a read leaves the contents unchanged and the read data of the two copies
  are equal only after equal accesses.
- 112: row_done comes only in SOLVE (row_done_solve), and every entry to
  SOLVE clears the statistics through solve_start. The copies' fill_counter
  and span_counter then differ outside SOLVE and agree in it, a relation
  that signal correspondence cannot express, so PDR has to find it on what
  is left, and did not within its limit.

Runs
----

M1 and M2 were run at commit a94e850 (the same command first gave 72 s,
60 s and 8 s before the driver's last edit). M4 (at depth 16) and M5 (at
depth 2) ran with the driver as it stood between commits f74604e and
8e99eb6, whose checks are those of a94e850. M6 to M10 ran with the driver
and property file of commit 6057af9 (M8 and M9 shortly before it, with the
same checks), and M11 after the driver's last edit, which reports an sby
run that ends without a verdict as a check that did not run. Every run went through the machine's memory guard, one at a
time and at one thread, beside a detailed-routing run of about 40 GB.

===  ===================================================  ==============================  ========
run  command or check                                     result                          time
===  ===================================================  ==============================  ========
M1   ``mutant_equivalence.py 24``                         equivalent, depth 16            75 s
M2   ``mutant_equivalence.py --selftest``                 93 differs in cycle 2, 105      59 s,
                                                          differs in cycle 2,             7 s
                                                          ``MUTANT SELFTEST PASS``
M3   PDR (sby, ``abc pdr``) on the solver with the         undecided at the 600 s limit    600 s
     property that slot 0's count plus its issue less
     its settle is 0 whenever a row enters slot 0
M4   ``mutant_equivalence.py 3 --context scheduler``,     3 differs in cycle 2, 111        108 s,
     the same for 111                                     differs in cycle 1               58 s
M5   ``mutant_equivalence.py 29``, then 112, 3 and 111    each undecided, see below       321 s,
                                                                                          342 s,
                                                                                          326 s,
                                                                                          320 s
M6   ``make formal-invariants``                           75 assertions proved by         8 s
                                                          induction at depth 1,
                                                          ``INVARIANTS PASS``
M7   ``mutant_equivalence.py 29``                         equivalent, depth 1, under the  114 s
                                                          invariants
M8   ``mutant_equivalence.py 112``                        undecided, 621 latches left,    454 s
                                                          PDR at its 300 s limit
M9   ``mutant_equivalence.py 3``                          equivalent, depth 2, under the  244 s
                                                          invariants
M10  ``mutant_equivalence.py 111``                        undecided, 815 latches left,    533 s
                                                          PDR at its 300 s limit
M11  ``make formal-mutants-selftest``                     invariants of mutant 93 not     64 s
                                                          inductive, 93 and 105 differ
                                                          in cycle 2,
                                                          ``MUTANT SELFTEST PASS``
===  ===================================================  ==============================  ========

Run M5 ran each mutant in its own context at depth 2, then PDR for 300 s on
what signal correspondence left:

======  =========  ===================  ===========================
mutant  context    latches after scorr  result
======  =========  ===================  ===========================
29      solver     1,716                undecided
112     block      2,600                undecided
3       block      2,600                undecided
111     block      1,227                undecided
29      scheduler  897                  undecided (120 s limit)
======  =========  ===================  ===========================

For 111 the expected outcome is a difference at the transform banks' pins,
which the block check compares, but PDR found no trace in 300 s, since a
copy map begins only after the solver's SEED phase of about 130 cycles. The
last row is mutant 29 in the scheduler alone, where a solve_start with
operations still in the pipeline would make it differ; it found no trace
either.

Run M2 shows the check failing on mutants that the bench kills: 105 sets
lane_source to COPY instead of BACKSUB in a back-substitution issue (killed
by ``test=clamp``), and 93 inverts ``phase == MAP`` in solve_start (killed by
``test=clamp``). Each gives a counterexample, which is the outcome that the
self-test requires. In run M4 the scheduler differs from mutant 3 when
map_copy changes during a map, and from mutant 111 at transform_read in the
first cycle of a copy, both of which the block does not do. The property of
run M3 was read into the solver by a bound checker. It was stopped twice by
the memory guard before the run that reached its limit, and the checker is
not kept in the repository.

Runs M6 to M11 add the invariants. The property file was written against
counterexamples to induction from sby at depth 1. The first failures were a
head of 3, which indexes past in_flight, and a solver_start that met a
diag_error, which stopped once solver_start was tied to STATE_SOLVE without
a pending end of solve. An assertion that a done or diag_error comes only
in STATE_SOLVE was dropped, because an event that restarts the sequencer in
the cycle of a diagonal error reaches that state. In M11 the invariant
check of mutant 93 fails at map_clean and solving_phase, which is the
outcome that the self-test requires. The invariant check takes its time
limit from ``--limit`` like the other prover calls.

In M7 the scheduler's miter keeps 385 latches after signal correspondence,
all of them in the cone of the 75 constraints, and its output is constant
0. In M9 the block keeps 549 in the same way. Before these runs, 3 and 112
were also tried with only their own invariant assumed (map_kind_fixed and
row_done_solve). Signal correspondence then left 961 and 1,022 latches and
PDR was undecided after 300 s, because the range invariants are needed to
merge the undefined reads of the two copies.

What is not done: mutants 111 and 112 are not proved. For 111 the block
check needs a model of the transform banks in which a read leaves the
contents unchanged, in place of the cut that compares their enable pins.
For 112 the invariant is proved, but PDR must find that fill_counter and
span_counter agree whenever phase is SOLVE, and did not on the 621 latches
that signal correspondence left. Neither mutant differs at the block's
ports, so no test can kill them, and both stay equivalent by reading only.
