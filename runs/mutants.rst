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
3        solver_scheduler, 327   the ``map_start`` condition stuck at 1 for        not decided: the scheduler alone differs
                                 map_copy_mode only, so that map_copy_mode takes   (run M4), the block check is undecided
                                 map_copy in every cycle without reset or abort    (run M5)
24       solver_scheduler, 452   reset value of boundary_line[13].slot is 2'b10    proved equivalent, scheduler against
                                 instead of 2'b00 (bit 1 of the memory write)      mutant, signal correspondence at depth
                                                                                   16 (run M1)
29       solver_scheduler, 274   ``enter && entry_slot == slot`` stuck at 0 for    not decided: undecided at the solver
                                 pending[0] only, so that slot 0's pending count   (runs M3 and M5)
                                 is not cleared when a row enters it
111      solver_scheduler, 315   ``!map_copy_mode`` stuck at 1, so that            not decided: the scheduler alone differs
                                 transform_read follows map_active in a copy       (run M4), the block check is undecided
                                 as well                                           (run M5)
112      solver, 583             ``phase == SOLVE`` stuck at 1 for every register  not decided: the block check is
                                 of the row statistics (row_count, row_span,       undecided (run M5)
                                 row_fill, row_drain, first_seen, fill_counter,
                                 span_counter), which then count in every phase
=======  ======================  ================================================  ========================================

No survivor was shown to differ at the block's ports, so none of them has a
test that kills it, and the bench is unchanged.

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

The commands, from the repository's root::

    python3 tests/formal/mutant_equivalence.py                # the five survivors
    python3 tests/formal/mutant_equivalence.py 24             # one mutant
    python3 tests/formal/mutant_equivalence.py --selftest     # controls 93 and 105 must differ
    python3 tests/formal/mutant_equivalence.py 3 --context scheduler

``make formal-mutants`` and ``make formal-mutants-selftest`` run the first
and the third. Neither is part of ``make check``.

Mutant 24 is proved at depth 16. A slot that differs between the two copies
at the start of the induction window has left the 17-stage boundary line by
the step that is proved, and a reset inside the window writes the differing
slot with its valid bit low. Such an entry reaches result_parity at stage 17
within 5 cycles of the reset, when slot_parity[0] and slot_parity[2] are both
still 0, because a third row can only enter after the first row has issued
its 465 operations. Depths 4 to 14 left 374 latches unmerged.

The other four need facts of their surroundings that the induction does not
find, and each was checked in its own context (block for 3, 111 and 112,
solver for 29):

- 3 and 111: map_kind does not change while a map runs, and the
  coefficient store reads its address only while coefficient_read is high.
  The specification (Phases) copies the carrier-set entry into working
  registers when the event is accepted, and the sequencer sets map_kind only
  in its prepare step, before the solver starts. In the mutant of 111 the
  transform banks are also read during a copy, whose data no operand uses,
  and transform_busy is unchanged since the solver is in MAP throughout.
  This check cuts the SRAM macros and compares every pin, so for 111 it
  cannot pass as it stands; it needs a model of the banks in which a read
  leaves the contents unchanged.
- 29: a row enters slot 0 only when no operation of slot 0 is in the lane's
  pipeline, since the slot is free only from the cycle after its last
  write-back (Solver schedule), and solve_start comes only in MAP, after an
  abort has emptied the pipeline.
- 112: row_done comes only in SOLVE, which needs the row count fixed for the
  whole solve, and every entry to SOLVE clears the statistics through
  solve_start.

Runs
----

M1 and M2 were run at commit a94e850 (the same command first gave 72 s,
60 s and 8 s before the driver's last edit). M4 (at depth 16) and M5 (at
depth 2) ran with the driver as it stood between commits f74604e and
8e99eb6, whose checks are those of a94e850. Every run went through
the machine's memory guard, one at a time and at one thread, beside a
detailed-routing run of about 40 GB.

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

What is not done: none of 3, 29, 111 and 112 is proved. The block and solver
checks need either the facts above as proved helper properties, with the
mutants checked under them, or a bank model for 111. Until then these four
stay equivalent by reading only.
