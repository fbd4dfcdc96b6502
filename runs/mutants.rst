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
111      solver_scheduler, 315   ``!map_copy_mode`` stuck at 1, so that            proved equivalent, block with its
                                 transform_read follows map_active in a copy       register file against mutant under the
                                 as well                                           proved invariants, with the transform
                                                                                   bank model and the operand relation,
                                                                                   signal correspondence at depth 2 (run
                                                                                   M15)
112      solver, 583             ``phase == SOLVE`` stuck at 1 for every register  proved equivalent, solver against mutant
                                 of the row statistics (row_count, row_span,       under the proved invariants, with the
                                 row_fill, row_drain, first_seen, fill_counter,    counter relation, signal correspondence
                                 span_counter), which then count in every phase    at depth 1 (run M12)
=======  ======================  ================================================  ========================================

No survivor was shown to differ at the block's ports, so none of them has a
test that kills it, and the bench is unchanged. Mutant 111 differs from the
original only in reads of the transform banks during a copy, whose data no
operand uses, and mutant 112 only in counters that solve_start clears
before they can be seen, so neither can be killed by a test at the ports.
All five are now proved equivalent to the RTL.

Method
------

``tests/formal/mutant_equivalence.py`` applies a mutant's patch
(``tests/formal/mutants/NUMBER.patch``) to a copy of rtl/, reads the original
and the copy with read_slang, and builds a miter of the two in a context:
the scheduler alone, the solver, the transform store, the whole block, or
the block with its register file (block-registers). In the solver and block
contexts the datapath and ring modules and the SRAM macros are cut out, and
the block context cuts the register file as well. A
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

Relations and the transform bank model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 111 and 112 need a relation between the two copies that is not an
equivalence of two signals. For them the driver reads
``tests/formal/relations.sv`` into both copies and makes the mutant's
observed signals outputs of each copy, which the miter compares like the
ports. An observed signal is masked by a condition of its own copy, so that
equal values assert that the copies agree whenever the condition holds.
The miter's output then covers the relation as well as the ports, a proof of
it proves both, and signal correspondence uses the relation as one more
candidate equivalence in its induction. Nothing is assumed beyond the
proved invariants.

=======  ==========  =================================================================
mutant   bound into  observed signal
=======  ==========  =================================================================
112      solver      fill_counter and span_counter, each masked by phase == SOLVE
111      dpd_reconf  tf_rd_data, masked by operand_source == SOURCE_TRANSFORM
=======  ==========  =================================================================

For mutant 111 the transform banks (fakeram_256x128) stay boxes in each
copy. After the miter is built, the driver pairs each bank of the original
with the mutant's bank of the same instance name and connects the pair to
``tests/formal/transform_bank_pair.sv`` through a wrapper that it writes
(``bank_miter.sv`` in the mutant's build folder). The pair model compares
writes (ce_in with we_in, and with them addr_in and wd_in), so the contents
of the two copies stay equal for as long as the output holds. A read leaves
the contents unchanged, so its enable is not compared. Read data are one
free value shared by both copies in the cycle after both accessed the same
word, and a free value of each copy's own otherwise, because the macro model
returns X without an access. This holds for any bank contents that the two
copies start with alike. Every other macro keeps the cut that compares all
of its pins.

The model relies on the register file, which holds a transform write while
transform_busy is high, so that no write meets a map read. With the
register file cut, transform_write is a free input, and a write may meet the
first read of a transform map. The original's tf_rd_data then keeps its
value while the mutant's still holds a word read during an earlier copy.
Mutant 111 is therefore checked in the block-registers context. The
invariants proved in the block hold there as well, since it cuts a subset of
the block's modules.

The commands, from the repository's root::

    python3 tests/formal/mutant_equivalence.py                # the five survivors
    python3 tests/formal/mutant_equivalence.py 24             # one mutant
    python3 tests/formal/mutant_equivalence.py --invariants   # the invariants only
    python3 tests/formal/mutant_equivalence.py --selftest     # every control must differ
    python3 tests/formal/mutant_equivalence.py 3 --context scheduler

``make formal-mutants``, ``make formal-invariants`` and
``make formal-mutants-selftest`` run the first, the third and the fourth.
None of them is part of ``make check``. Each prover call has a limit of
600 s (``--limit``). The self-test also proves the invariants on the
original and requires their check to fail on the RTL of mutant 93, in which
solve_start comes outside MAP. Its controls each have to give a
counterexample:

============  =========  ==============================================================
control       context    change
============  =========  ==============================================================
93            solver     sign-off's mutant 93, ``phase == MAP`` inverted in solve_start
                         (killed by ``test=clamp``)
105           scheduler  sign-off's mutant 105, lane_source COPY instead of BACKSUB in a
                         back-substitution issue (killed by ``test=clamp``)
112-raw       solver     mutant 112 with fill_counter and span_counter observed
                         without their mask
22            transform  sign-off's mutant 22, we_in of bank 2 stuck at 1, written as a
                         patch of transform_store (killed by ``test=transform``), with
                         the bank model
read_address  transform  bit 0 of the banks' read address inverted, with the bank model
============  =========  ==============================================================

The last three are aimed at the new parts. 112-raw fails only if the
observed signals reach the miter's output, 22 only if the pair model
compares writes, and read_address only if it withholds the shared data
from reads of different words.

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
  unchanged. The transform banks are also read during a copy, and the
  mutant's tf_rd_data takes that word, which no operand uses. The operand
  stage uses tf_rd_data only while its source is TRANSFORM, which comes two
  cycles after a read that both copies make, or holds over from such a
  cycle. The observed tf_rd_data states this, and depth 2 spans a read and
  the issue that follows it.
- 112: row_done comes only in SOLVE (row_done_solve), and every entry to
  SOLVE clears the statistics through solve_start. The copies' fill_counter
  and span_counter then differ outside SOLVE and agree in it, which the
  observed counters state. The relation is inductive at depth 1, because
  phase enters SOLVE only from MAP, in the cycle of solve_start.

Runs
----

M1 and M2 were run at commit a94e850 (the same command first gave 72 s,
60 s and 8 s before the driver's last edit). M4 (at depth 16) and M5 (at
depth 2) ran with the driver as it stood between commits f74604e and
8e99eb6, whose checks are those of a94e850. M6 to M10 ran with the driver
and property file of commit 6057af9 (M8 and M9 shortly before it, with the
same checks), and M11 after the driver's last edit, which reports an sby
run that ends without a verdict as a check that did not run. Every run went through the machine's memory guard, one at a
time and at one thread, beside a detailed-routing run of about 40 GB. M12
to M16 ran while the relations and the bank model were being added, each
with the checks that its row gives, and M17 and M18 with the driver of the
commit that added them. M19 to M21 ran after the driver's last edit, which
stops a bank check whose pins do not match the pair model's widths. These
runs also went through the memory guard, one at a time and at one thread.
M21 ran that edit's bad input from a script that is not kept.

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
M12  ``mutant_equivalence.py 112``, counters observed     equivalent, depth 1, under the  123 s
                                                          invariants, 472 latches left
M13  ``mutant_equivalence.py 111``, bank model in the     undecided, 1,154 latches left,  500 s
     block, no observed signal                            PDR at its 300 s limit
M14  ``mutant_equivalence.py 111``, block-registers,      check did not run, signal       329 s
     tf_rd_data observed, 300 s limit                     correspondence stopped at its
                                                          300 s limit
M15  as M14 with ``--limit 1200``                         equivalent, depth 2, under the  364 s
                                                          invariants, 1,320 latches left
M16  as M15 with ``--depth 1 --limit 600``                equivalent by PDR on 1,622      283 s
                                                          latches after depth 1
M17  ``make formal-mutants-selftest``                     invariants of mutant 93 not     293 s
                                                          inductive, 93, 105, 112-raw,
                                                          22 and read_address differ,
                                                          ``MUTANT SELFTEST PASS``
M18  ``make formal-mutants``                              3, 24, 29, 111 and 112          1,016 s
                                                          equivalent in 309 s, 72 s,
                                                          104 s, 352 s and 168 s,
                                                          ``MUTANT EQUIVALENCE PASS``
M19  ``make formal-mutants-selftest``                     as M17                          249 s
M20  ``mutant_equivalence.py 111``                        equivalent, depth 2, under the  341 s
                                                          invariants
M21  a comment-only patch of transform_store in the       bank check stopped on the       1 s
     transform context, the pair model's address          resized address pin
     width set to 7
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

Runs M12 to M18 add the observed relations and the bank model. In M12 the
solver's miter keeps 472 latches after signal correspondence and its output
is constant 0, so the counters' relation is proved at depth 1 together with
the ports, where M8 left 621 latches and PDR undecided. M13 gave the block
check of 111 the pair model with the register file still cut and no
observed signal, and PDR was undecided on 1,154 latches. A free transform
write can meet a map read there, so the check could not have passed in that
context (see Method). M14 kept the register file and observed tf_rd_data, and
signal correspondence on its 3,366 latches ran past the 300 s limit that
the driver then had, so it counts as a check that did not run. M15 repeated
it with a longer limit and proved 111 by signal correspondence alone, after
which the driver's limit was raised to 600 s. M16 shows that depth 1 is not
enough for signal correspondence, and the check keeps depth 2.

In M17 the self-test gives a counterexample for every control, in cycle 2
for 93, 105 and read_address, in cycle 1 for 112-raw and in cycle 0 for 22,
which is the outcome that it requires. A patch that only changes a comment
of transform_store was also proved equivalent in the transform context with
the pair model, in 1 s. That check ran from a script that is not kept in
the repository.

What is not done: every proof starts both copies from zeros and with equal
bank contents, as the cut did before. The pair model is used for mutant 111
only, and 3 keeps the block check that compares every pin of the transform
banks. Signal correspondence for 111 needs about 360 s of the 600 s limit,
so a slower machine may stop it, which reports the check as not run.
Sign-off's own mutants check still lists 111 and 112 as survivors, because
its proofs on the flat design end without a verdict within their 20 s.
