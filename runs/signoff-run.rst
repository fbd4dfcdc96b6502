Whole sign-off run
==================

Run W1 is ``make signoff RECORD=1`` on the routed database of run R2 after
the finish stage (run F1), commit e5a0f24: ``signoff run
signoff/dpd_reconf.toml --record`` with 12 jobs (34 minutes), then the
project's final checks. Its figures are in runs/signoff.csv. Verdict::

    SIGNOFF FAIL dpd_reconf (not signed off): 7 passed; failed: gatesim, equiv,
    structure, placement, macros, grid, antenna, power, ir, corners, parasitics,
    sdc, constrained, exceptions, record; open: rtl, crossings, routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Each check under "failed" failed only on its pending row, which the run asked
to remove, since nothing under it failed any more: gatesim (the bench passes
on the synthesized and the final netlist), equiv, structure, placement,
macros, grid, antenna (the kit has no antenna rules), power (178.86 mW on the
workload), ir (0.67% on VDD and 0.92% on VSS, against 3%), corners,
parasitics, sdc, constrained, exceptions and record. Those rows are removed.

The misses, each now a row of ``signoff/pending``:

==========  ==================================================================
check       figure and cause
==========  ==================================================================
rtl         6,727 of 13,732 registers' next states and the ce_in of the four
            transform banks differ from the RTL, while equiv (final against
            synthesized) and gatesim pass; not diagnosed yet
crossings   18 crossings without an entry and three entries that matched
            nothing: the names were written from the RTL and the ring port's
            payload registers are u_core_port.wdata_ring and write_ring, the
            reset state is u_reset_core.rst_stretched, and the shift mode is not
            searched. With the entries corrected, ``--only lock,crossings``
            (own ``--out``) passes 5 of 5 items
routing     16,070 router markers, 9,911 of the shorts against the supply's
            via stacks (runs/routing.rst)
drc         spacing, width and bend errors on M3 and M4 from the same wires
lvs         95 shorts, VDD to VSS among them, from the same wires
slack       setup at SS -91.6 ps on 51 endpoints (TNS -1.424 ns), worst
            u_solver.lane_slot[1] to residual_lane[5]; hold at FF -6.3 ps on 37
            shift endpoints into the residual slots, in both modes
clocks      34 of 13,357 register clock pins over 60 ps of slew at TT, worst
            89.5 ps
electrical  439 pins over the 0.32 ns slew limit at SS and 3 at TT; 15 input
            ports reach logic with no buffer
==========  ==================================================================

The slack figures equal the finish stage's own (-91.6 ps and -6.3 ps), which
reads the same extraction rules.

Project checks after the command (``make final-checks``):

- ``scripts/xcheck.sh``: XCHECK PASS, 998 clk and 269 ring_clk cycles without
  X or Z on a control output, on the synthesized netlist.
- ``scripts/finish_figures.sh``: the clock misses at every corner, the SLVT
  share passes::

      clock clk fast: insertion 269.9 ps, skew 83.8 ps: FAIL
      clock clk slow: insertion 362.3 ps, skew 88.5 ps: FAIL
      clock clk typical: insertion 301.4 ps, skew 83.9 ps: FAIL
      clock ring_clk fast: insertion 93.8 ps, skew 6.2 ps: pass
      clock ring_clk slow: insertion 146.9 ps, skew 8.7 ps: pass
      clock ring_clk typical: insertion 111.5 ps, skew 6.4 ps: pass
      SLVT share 3.9% of cells, limit 32%: pass
      core utilization 58.0% (reported, no limit after placement)

  ``make figures-selftest`` (after W1) passes on copies of these reports with
  every result set to pass, and fails on each of three bad copies: one clock
  row failed, the typical row left out, the SLVT line left out.

- ``scripts/scan_shift.sh`` on the final database stopped before simulating:
  it required every SE pin on the scan_en net itself, and repair now buffers
  that net (13,353 errors). The script now accepts the nets behind buffers on
  scan_en. Run again on the final database (``make scan-shift-final``, after
  W1): ``SCAN SHIFT PASS: 16 chains, 1907 cycles`` in 265 s, and its
  self-test on the placed database still fails on the broken chain 7
  (``SCAN SHIFT FAIL: 1 of 16 chains``).

Run S3
------

Run S3 is ``make signoff RECORD=1`` on the routed database of run R3 after
the finish stage (run F2), built stage by stage from commit 92e108a in one
build folder (not an empty one): ``signoff run signoff/dpd_reconf.toml -j 6
--record`` (62 minutes), then the final checks. Verdict::

    SIGNOFF FAIL dpd_reconf (not signed off): 20 passed; failed: rtl, crossings,
    lvs, clocks; open: routing, drc, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

rtl, lvs and clocks failed only on their pending rows, which had nothing left
under them: every register's next state now matches the RTL (the flops are
kept by name in synthesis), LVS has every pin on its net, and clock slew is
within 60 ps at TT. Those rows and the project's clock_insertion and
clock_skew rows are removed.

==========  ==============================  ==================================
check       W1                              S3
==========  ==============================  ==================================
rtl         6,727 registers differ          passes
routing     16,070 markers                  3 markers (clk, Rect Only, M5)
drc         M3 and M4 errors of the shorts  3 width errors (M4.W.3, M5.W.3)
lvs         95 shorts                       passes
slack       setup -91.6 ps, hold -6.3 ps    setup -66.0 ps (42 endpoints),
                                            hold -9.2 ps (40 endpoints)
clocks      34 pins over 60 ps at TT        passes
electrical  439 pins over 0.32 ns at SS     95 pins over 0.32 ns at SS
crossings   entry names                     ring chain ends on a reset
                                            synchronizer's first stage
ir          0.67% VDD, 0.92% VSS            2.83% VDD, 2.44% VSS, with the
            (fed along the straps)          chip top's feed points
==========  ==============================  ==================================

The width errors lie where the clock trunk's double-width rule of
``flow/cts.tcl`` draws wires of twice the minimum width, which the deck
forbids (width may not be an even multiple of the minimum); a rule of three
times the width, or none, is the fix, with every stage from the tree run
again. The crossings miss comes from the stitch stage, which ended chain 15
on u_ring.u_reset_sync.stage. Slack and slew are what the skipped post-route
repair would have taken (runs/final-paths.rst). None of these was fixed in
this build.

The final checks of S3 pass::

    SCAN SHIFT PASS: 16 chains, 1929 cycles
    XCHECK PASS: 998 clk and 269 ring_clk cycles without X or Z, 7 reads
    clock clk slow: insertion 347.7 ps, skew 73.6 ps: pass
    SLVT share 3.2% of cells, limit 32%: pass
    final checks: pass

Run W2
------

Run W2 is ``make signoff RECORD=1`` from an empty build/ at commit 4ce0a74:
synthesis, every stage to GDS (placement P10, tree C7, global route G8,
detailed route R4, finish F3), ``signoff run signoff/dpd_reconf.toml -j 6
--record`` (33 minutes) and the final checks. It stopped once, in the fix
stage, on a script error (``getLayerRules`` takes an output argument in
Tcl); with that corrected (commit 85e7f09) the same command went on in the
same build from the fix stage, every earlier stage's inputs unchanged.
The changes since S3, each at the cause that S3's record names:

- the clock trunk's rule at three times the minimum width and no rule on the
  clk port's own net (``flow/cts.tcl``);
- first synchronizer stages found two gates deep with buffers and inverters
  at no depth, so that chain 15 ends on u_ring.core_reset_sync
  (``flow/stitch.tcl``);
- global-route repair with 25% slew and capacitance margin and 20 ps of
  setup and hold margin (``flow/groute.tcl``): 699 slew buffers on 332
  nets, 384 cells resized, 6,447 hold buffers.

The post-route repair stayed off, and the fix stage passed R4's route on.
Verdict::

    SIGNOFF FAIL dpd_reconf (not signed off): 23 passed; failed: crossings,
    routing, drc; open: slack, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

crossings, routing and drc failed only on their pending rows, which had
nothing left under them, and those rows are removed.

==========  ==================================  ==============================
check       S3                                  W2
==========  ==================================  ==============================
crossings   ring chain ends on a reset          passes (57 crossings, 0
            synchronizer's first stage          without an entry)
routing     3 markers (clk, Rect Only, M5)      passes: 0 rule violations,
                                                0 shorts, 0 of 120,828 nets
                                                open
drc         3 width errors (M4.W.3, M5.W.3)     passes: 0 markers outside the
                                                16 rules that stock blocks
                                                break (32,820 there), on the
                                                103 of 512 windows that the
                                                deck ran on
slack       setup -66.0 ps (42 endpoints),      setup -57.8 ps (21 of 29,060
            hold -9.2 ps (40 endpoints)         endpoints), hold -4.5 ps at
                                                FF (5 endpoints)
electrical  95 pins over 0.32 ns at SS          1 pin over (0.375 ns at
                                                _107062_/B)
ir          2.83% VDD, 2.44% VSS                2.83% VDD, 2.44% VSS
power       180.64 mW                           180.74 mW
==========  ==================================  ==============================

The worst setup path is S3's (lane_column to residual_lane): a BUFx2 with
ten loads on 38 fF and another on 28 fF reach 245 and 191 ps of slew at SS,
and the launching flop's clock arrives 43 ps after the capturing one's
(runs/final-paths.rst). G8's repair had met setup with 20 ps of margin on
the global route it repaired (+20.1 ps), and the full global route that
follows the repair, which the stage makes since the incremental one stopped
in G6, read -20.4 ps; the extracted route read -57.8 ps. The hold misses
are scan shift paths QN to SI with no cell between, whose clock skew grew
past G8's margin in the same way (+20.0 ps after repair, -2.6 ps after the
full route, -4.5 ps extracted). The slack and electrical rows of
``signoff/pending`` hold these figures.

The final checks of W2 pass::

    SCAN SHIFT PASS: 16 chains, 1929 cycles
    XCHECK PASS: 998 clk and 269 ring_clk cycles without X or Z, 7 reads
    clock clk slow: insertion 347.9 ps, skew 74.5 ps: pass
    SLVT share 3.5% of cells, limit 32%: pass
    core utilization 60.5% (reported, no limit after placement)
    final checks: pass

The final checks ran the fix and finish stages once more before they
started, since the fix stage's copy of route.odb kept route.odb's time
(corrected in the fix stage since); the stages found nothing to change and
wrote the same figures.

Runs W3 and W4
--------------

Run W3 is ``make signoff RECORD=1`` from an empty build/, started at commit
76f5975 and run without a stop: synthesis, every stage to GDS (placement
P11, tree C8, global route G9, detailed route R5, post-route repair X8,
finish F4) and ``signoff run signoff/dpd_reconf.toml -j 6 --record``. The
fix stage's script took the content of commit c67f547 (a repair worse than
the route is kept aside) before that stage began; no earlier stage reads
it. P11 to R5 gave W2's figures. The change since W2 is the fix stage: the
post-route repair runs at 15 ps of setup and hold margin and the whole
block is then routed again from its guides (the detailed routing record,
run X8). Stage times: synthesis 510 s, floorplan to placement 328 s, tree
477 s, global route 5,161 s, detailed route 5,173 s, fix 5,392 s, finish
257 s.

W3's verdict::

    SIGNOFF FAIL dpd_reconf (not signed off): 26 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

slack and electrical failed only on their pending rows ("nothing fails
under the pending row ...: remove the row"): setup and hold and the slew
limit were met. The final checks then began, and their make recomputed the
fix stage's input hash with c67f547's script, where the run's start had
hashed 76f5975's, and started the fix stage again. It was stopped after six
minutes; it had removed build/flow/reports/fix.rpt and written over
build/flow/logs/fix.log, whose figures (the detailed routing record) had
been read before. W3's final checks did not run. fix.odb, final.odb,
final.gds and final.png, which were made from the inputs that the hash
now names, had their times renewed so that make takes them as current.
A dry run (``make -n signoff``) then started the sign-off command, since
the recipe calls $(MAKE); it was stopped before its verdict.

Run W4 is ``make signoff RECORD=1`` in W3's build, with the two pending
rows removed; make found every stage current and ran only the sign-off
command and the final checks. runs/signoff.csv is W4's record.

W4's verdict::

    SIGNOFF PASS dpd_reconf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========  ==================================  ==============================
check       W2                                  W4
==========  ==================================  ==============================
slack       setup -57.8 ps (21 endpoints),      passes: setup +5.9 ps
            hold -4.5 ps at FF (5 endpoints)    (setup_slack_ns 0.0059), hold
                                                +1.5 ps (hold_slack_ns
                                                0.001484)
electrical  1 pin over (0.375 ns at             passes: 13 of 13 items
            _107062_/B)
routing     passes                              passes
drc         passes                              passes
ir          2.83% VDD, 2.44% VSS                2.83% VDD, 2.44% VSS
power       180.74 mW                           180.75 mW
==========  ==================================  ==============================

The final checks of W4 pass::

    SCAN SHIFT PASS: 16 chains, 1929 cycles
    XCHECK PASS: 998 clk and 269 ring_clk cycles without X or Z, 7 reads
    clock clk slow: insertion 346.4 ps, skew 72.1 ps: pass
    SLVT share 3.6% of cells, limit 32%: pass
    core utilization 60.5% (reported, no limit after placement)
    final checks: pass

What this leaves open: no single ``make signoff`` from an empty build/ has
yet ended in SIGNOFF PASS, and sign-off's hold figure of +1.5 ps was not
traced to its path (the flow's own extraction gives +10.4 ps at FF and
+50.3 ps at SS).

Run W5
------

Run W5 is ``make signoff RECORD=1`` from an empty build/ (a new cache
folder), started at commit f696103 at 11:01 and run to its end without a
stop and without any change to its inputs during the run: 285.7 minutes
of wall time (``time``: real 285m43s, user 1309m8s). Its stages are P12,
C9, G10, R6, X9 and F5 in the run table. Stage times from
build/flow/reports/times.txt, in seconds: synthesis 545, floorplan to
placement 506, tree 581, global route 4,530, detailed route 3,576, fix
4,298 (its whole-block route 58 minutes, 41.7 GB peak), finish 271. The
sign-off command took about 41 minutes with six jobs and the final checks
about 6.

Every stage report that W3 also wrote is the same file in both builds
(``cmp`` of place.rpt, cts_clock.rpt, groute.rpt, route.rpt,
fix_before.txt, fix_after.txt, finish.rpt and finish_clock.rpt), and the
fix stage's log gives X8's counts again: 11 slew buffers, 73 cells resized,
285 hold buffers, router markers 26827 3023 1587 37 10 10 6 3 3 0, 0
unrouted nets. Of the sign-off command's 91 figures in report.json only
rtl_simulation_s (a run time) differs from W4's; runs/signoff.csv, written
again by ``--record``, is unchanged.

W5's verdict::

    SIGNOFF PASS dpd_reconf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: bench_row_cycles=465 synth_cells=1.0238e+05 die_area_um2=51098
    core_area_um2=49045 cell_area_um2=16350 wire_length_um=9.474e+05
    power_mw=180.75 period_ns=1.111 setup_slack_ns=0.0059
    hold_slack_ns=0.001484 timed_endpoints=58268 exceptions=10
    excepted_endpoints=27840 max_delays_ns=4.111

The final checks of W5 pass::

    SCAN SHIFT PASS: 16 chains, 1929 cycles
    XCHECK PASS: 998 clk and 269 ring_clk cycles without X or Z, 7 reads
    clock clk slow: insertion 346.4 ps, skew 72.1 ps: pass
    clock clk typical: insertion 278.9 ps, skew 59.9 ps: pass
    clock clk fast: insertion 243.9 ps, skew 55.0 ps: pass
    SLVT share 3.6% of cells, limit 32%: pass
    core utilization 60.5% (reported, no limit after placement)
    final checks: pass

W5 is the one ``make signoff`` from an empty build/ that ends in SIGNOFF
PASS with the final checks passing. Its hold figure of +1.5 ps is the SRAM
data pin path read in run H1 (Worst paths and clock report of run F4).

Run W6: the release run
-----------------------

Run W6 is ``make -j2 signoff RECORD=1`` in an empty build/ (a new cache
folder on a new machine; W5's build was lost when the machine that held it
was shut down), started at commit 45e0256 at 08:59 on 25 December, at the
start of a session. Its inputs differ from W5's in the constraints (the
reset exceptions narrowed in scan shift, Timing exceptions of the frozen
block) and in the ECO's scripts; the frozen stage scripts and the RTL are
W5's. With ``-j2`` the patched copy's two syntheses run beside the frozen
block's stages. The frozen block to GDS took about 240 minutes of W5's
286, and the ECO and the two sign-off runs take about three hours more, so
the run is longer than the six hours a session has to land in; it is to
be resumed in the same build at the same commit, and this record says
where it stopped and where it resumed.

The frozen block to GDS took 227 minutes (12:46). Stage times from
build/flow/reports/times.txt, in seconds: synthesis 403, floorplan to
placement 315, tree 388, global route 4,441, detailed route 3,783, fix
4,049, finish 223, picture 7, GDS 19. The patched copy's two syntheses ran
beside the frozen synthesis (414 s for the one that keeps the cut wires,
408 s for the frozen script's). W5's build was lost with its machine, so
its stage reports could not be compared file by file; what was compared is
every figure that the records give of W5's stages, and the layout picture:

- place.rpt: WNS -0.2 ps, TNS -0.2 ps, 112,868 cells, 14,861.8 um2, as P12;
- cts.rpt: -15.1 / -26.1 ps, fast hold +9.3 ps, 120,468 cells, and the tree
  report's 72.1 ps of skew at SS, as C9;
- groute.rpt: overflow 0, -44.5 ps before and -20.4 ps after repair, as G10;
- route.rpt: 0 markers and 0 unrouted nets, as R6;
- the fix stage: 11 slew buffers, 73 cells resized, 285 hold buffers,
  router markers 26827 3023 1587 37 10 10 6 3 3 0, 0 unrouted nets,
  -57.8 ps before and +5.9 ps after at SS, fast hold -4.5 before and +10.4
  after, 127,969 cells, as X8 and X9;
- finish.rpt and finish_clock.rpt: +5.9 ps at SS and +10.4 ps hold at FF,
  clock insertion 346.4, 278.9 and 243.9 ps and skew 72.1, 59.9 and 55.0
  ps at SS, TT and FF, as F5;
- build/flow/reports/final.png is byte for byte runs/final.png, the
  picture of F4 that W5 wrote again (``cmp``).

The narrowed constraints therefore left the frozen database as it was.

Sign-off run S9 judged W6's frozen database while the ECO's first round
ran: ``signoff run signoff/dpd_reconf.toml -j 6`` with its own output
folder, started at 12:47 and ended at 13:20 (32.7 minutes). The ECO's
session was stopped (SIGSTOP) from 13:00 to 13:20, when its detailed
route had grown past 14 GB, so that the two would not share memory, and
went on afterwards. Every check that W5 passed passed again, with the
narrowed constraints::

    PASS  crossings    5 of 5 items passed, 398 s
    PASS  slack        36 of 36 items passed, 925 s
    PASS  constrained  19 of 19 items passed, 1304 s
    PASS  sdc          21 of 21 items passed, 1304 s
    PASS  exceptions   3 of 3 items passed, 1304 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 234, recorded as 27840 (within 0.02)
            fail exceptions: 12, recorded as 10 (within 0.02)
    figures: bench_row_cycles=465 synth_cells=1.0238e+05 die_area_um2=51098 core_area_um2=49045 cell_area_um2=16350 wire_length_um=9.474e+05 power_mw=180.75 period_ns=1.111 setup_slack_ns=0.0059 hold_slack_ns=0.001484 timed_endpoints=58268 exceptions=12 excepted_endpoints=234 max_delays_ns=4.111
    SIGNOFF FAIL dpd_reconf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the record check, which holds the run's figures to
runs/signoff.csv: the narrowed exceptions cover 234 endpoints where W5's
covered 27,840, and sign-off counts 12 exceptions where it counted 10
(its exceptions check reads "0 of 12 exceptions have no reason": the
constraints now hold the narrowed pair of scan shift beside the functional
pair). Every other figure equals W5's. The release run's own sign-off of the frozen block writes that row
again with ``--record``, which is how the record is meant to change; S9
did not record. The other 28 checks passed, among them slack, equiv,
lvs, drc, routing, ir, mutants and goals.

The ECO's stages (run E13, Late change as an ECO) followed from 12:46:
the first round 3,703 s (20 minutes of it stopped for S9), the repair
round 2,262 s, picture 8 s, GDS 21 s and reports 172 s, to 14:28. The two
sign-off runs started side by side at 14:28. The session had to land
within six hours of its start (08:57), so W6 was stopped there, during
both sign-off runs and before the final checks; every stage before them
is finished in its build (/var/cache/dpd/rel1). It is to be resumed with
the same command in the same build, with no input of a stage changed, so
that make runs only the two sign-off runs and the final checks.

Run V4 built the frozen database's hand-off views in W6's build while the
ECO ran (``make views-one`` with two jobs, 251 s, the database named by a
link so that make would not look at the frozen stages). Its views check
passed with V2's report line for line, the shift mode's narrowed SDC
among them.

Before the stop (14:48), W6's sign-off run of the ECO database (S10) had
reported five checks::

    PASS  size         2 of 2 items passed, 47 s
    FAIL  structure    6 of 7 items passed, 52 s
            fail pending/*: nothing fails under the pending row dpd_reconf_eco:structure: remove the row
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  frozen       7 of 7 items passed, 993 s

so E13's database has its scan inputs driven (the structure check itself
passes; its pending row, written for E9's undriven inputs, was removed),
its function equals the patched RTL, and its ports, pins, outline and M8
to M9 straps are the frozen block's. The frozen block's sign-off run had
passed bench, crossings, coverage, placement, parasitics, slack, corners
and power again. Both were stopped there with the make run, and neither
recorded anything. The slack and cells-added pending rows now give E13's
figures; the lvs, routing, parasitics, constrained and nets-rerouted rows
still give E9's misses, which the resumed sign-off run is to confirm or
remove.

Sign-off run S11 judged E13's ECO database in W6's build before the
resume, in a session of its own (25 December, 15:13 to 16:00,
``signoff run signoff/dpd_reconf_eco.toml -j 6`` with its own output
folder, nothing recorded), to learn which pending rows still stood. The
lvs, routing, parasitics and constrained checks passed, and failed only
on their pending rows (for example ``fail pending/*: nothing fails under
the pending row dpd_reconf_eco:lvs: remove the row``): E13's route holds
the clock trunk whole and its scan inputs are driven. The open items were::

    OPEN  slack        35 of 36 items passed, 1707 s
            fail setup/func/SS: -0.029848 ns (at least 0), sample_data[3]$_SDFFE_PP0P_/QN to u_regressor.term_i_part[0][17]$_SDFF_PN0_/D; 35 of 29116 endpoints miss, by 0.5142 ns in all
    OPEN  goals        5 of 7 items passed, 0 s
            fail cells_added/max: 807 (at most 800)
            fail nets_rerouted: 4265 (at most 3800)
    SIGNOFF FAIL dpd_reconf_eco (not signed off): 23 passed; failed: routing, lvs, parasitics, constrained; open: slack, goals, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them equiv, frozen, bench, gatesim, rtl,
mutants, coverage, drc, ir (2.83% VDD, 2.44% VSS), clocks, exceptions and
electrical. Sign-off counts 4,265 nets routed again where the ECO's own
lists give 2,853 and 448 (3,301); how sign-off counts them was not read.
The four stale rows and the record row (which the release's ``--record``
writes) were taken out of signoff/pending at commit 6b354d6, and the
slack and nets-rerouted rows give S11's figures. signoff/pending is read
by sign-off only; no stage's input changed.

W6 resumed and finished
~~~~~~~~~~~~~~~~~~~~~~~

W6 was resumed in the same build at 16:02 on 25 December with the same
command, ``make -j2 signoff RECORD=1``, at commit 6b354d6. Its stage
inputs are those of 45e0256 byte for byte: the commits between them change
only the README, records under runs/ and signoff/pending, which no stage
reads. Before the resume every stage's input hash was computed again and
none changed (the hash files of build/flow and build/eco, src.hash
included), and make ran no stage: it went straight to the two sign-off runs
side by side, then the final checks of both databases. The log is kept
outside the repository; its lines are quoted here.

Sign-off of the frozen block (16:02 to 16:37, 34 minutes)::

    SIGNOFF PASS dpd_reconf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_row_cycles=465 synth_cells=1.0238e+05 die_area_um2=51098 core_area_um2=49045 cell_area_um2=16350 wire_length_um=9.474e+05 power_mw=180.75 period_ns=1.111 setup_slack_ns=0.0059 hold_slack_ns=0.001484 timed_endpoints=58268 exceptions=12 excepted_endpoints=234 max_delays_ns=4.111

Sign-off of the ECO database, run E13 (16:02 to 16:53, 51 minutes)::

    OPEN  slack        35 of 36 items passed, 1759 s
            fail setup/func/SS: -0.029848 ns (at least 0), sample_data[3]$_SDFFE_PP0P_/QN to u_regressor.term_i_part[0][17]$_SDFF_PN0_/D; 35 of 29116 endpoints miss, by 0.5142 ns in all
    OPEN  goals        5 of 7 items passed, 0 s
            fail cells_added/max: 807 (at most 800)
            fail nets_rerouted: 4265 (at most 3800)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_row_cycles=465 synth_cells=1.0526e+05 die_area_um2=51098 core_area_um2=49045 cell_area_um2=16418 wire_length_um=9.6597e+05 power_mw=180.83 period_ns=1.111 setup_slack_ns=-0.029848 hold_slack_ns=0.001491 timed_endpoints=58380 exceptions=12 excepted_endpoints=234 max_delays_ns=4.111
    SIGNOFF OPEN dpd_reconf_eco (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their rows of runs/signoff.csv (``--record``): the frozen
block's row now holds the narrowed exceptions (234 endpoints under 12
exceptions, where W5 recorded 27,840 under 10), and the ECO database has a
row of its own. The 27 checks that passed on the ECO database include
equiv, frozen, structure, bench, gatesim, rtl, mutants, coverage, lvs,
drc, routing, parasitics, electrical, clocks, ir, constrained and
exceptions.

Final checks (16:53 to 17:07, 14 minutes), both passed:

======================  ===============================  ===============================
check                   frozen block                     ECO database (E13)
======================  ===============================  ===============================
scan shift              PASS, 16 chains, 1,929 cycles,   PASS, 16 chains, 1,949 cycles,
                        13,678 flops (244 s)             13,706 flops (243 s)
four-state simulation   PASS, 998 clk and 269 ring_clk   PASS, the same counts, on the
                        cycles without X or Z, 7 reads   patched copy's netlist (31 s)
clock insertion SS/TT/  346.4 / 278.9 / 243.9 ps         347.1 / 279.5 / 244.4 ps
FF (clk)
clock skew SS/TT/FF     72.1 / 59.9 / 55.0 ps            72.1 / 59.9 / 54.9 ps
SLVT share              3.6%                             4.4%
core utilization        60.5%                            60.6%
======================  ===============================  ===============================

The ECO database's chains 5, 6 and 7 hold 905, 911 and 925 flops (904, 904
and 905 frozen): the 28 new flops are on chains and shift through. Every
check of the target ran; make exited 0, because a SIGNOFF OPEN verdict
exits 0 and the recipe judged only exit statuses. From the next commit
the recipe also holds both logs to SIGNOFF PASS (scripts/verdicts.sh, whose
self-test passes on a PASS log and fails on an OPEN log, a missing log and
none), so a run like W6 fails make. The recipe's ``tail -3`` of the two
logs printed ``tail: option used in invalid context -- 3`` instead of the
verdicts; that line is gone with the change.

W6's times: the frozen block to GDS 227 minutes (08:59 to 12:46), the
ECO's stages 103 minutes (12:46 to 14:28, 20 of them stopped for S9), the
first sign-off attempt 20 minutes until the stop at 14:48, then after the
resume 51 minutes of sign-off and 14 minutes of final checks. Without the
stop and S9's pause, the whole run takes about 6 hours 25 minutes on this
machine, more than a session has to land in.

Verdict of release run W6: the frozen block is signed off (SIGNOFF PASS,
final checks pass). The ECO database is not (SIGNOFF OPEN on setup, -29.8
ps at SS, and the cells-added and nets-rerouted goals, 807 of 800 and
4,265 of 3,800); its final checks pass. Release 1.0 as the issue defines
it (both configurations SIGNOFF PASS) is therefore not reached by W6.

After W6
~~~~~~~~

The ECO scripts changed after W6 (run E14, merged at c2debdc), so W6's
ECO database (E13) is no longer the one that main's flow makes. E14, run in
a copy of W6's build on E13's first round, meets setup and hold in
sign-off (run S12) and misses only the ECO's cells-added and nets-rerouted
goals, which stay pending after three attempts (Late change as an ECO,
section Run E14). Release 1.0 needs one ``make signoff RECORD=1`` from an
empty build/ at a commit with E14's scripts; by W6's times that is about
6 hours 25 minutes of run and more than a session has room for, so it is
to be started at the start of a session, resumed in the same build if the
session's end cuts it, and recorded here. With the ECO's goals open, its
ECO verdict will be SIGNOFF OPEN and make signoff will fail on it (the
verdict check from commit 874bdcb), and the README says so.

Run W7: the release run with E14's scripts
------------------------------------------

Run W7 was called R1 in the messages of commits 1cade53 to 0bef70f; the
run table's R1 is an earlier detailed route.

Run W7 is ``make -j2 signoff RECORD=1`` in an empty build/ (a new cache
folder, build/ a link to it) at commit 6ff67e8, the first commit with
E14's ECO scripts and the verdict check, started at 20:30 on 25 December
at the start of a session. Its log and build stay outside the repository.

The frozen block: every stage's input hash equals W6's, and so does every
stage report that the flow writes (floorplan, place, clock tree, global
route, detailed route, fix and finish reports compared byte for byte with
W6's build), the placed database and the layout picture. The GDS has
W6's 22,155,039 records; read record by record, it differs from W6's only
in the dates of its BGNLIB record and of 191 BGNSTR records.
The patched copy's two syntheses (the frozen script's, and the one that
keeps the cut wires, 370 s) ran beside the frozen flow and wrote the same
netlists as W6's.

Stage times in seconds, from build/flow/reports/times.txt, against W6's:

==============  ======  ======
stage           W7      W6
==============  ======  ======
synth           383     403
floorplan to    268     315
place (10)
cts             361     388
groute          3,692   4,441
route           2,911   3,783
fix             3,328   4,049
finish          191     223
picture, GDS    24      26
total           11,158  13,628
==============  ======  ======

The frozen block took 186 minutes to GDS (20:30 to 23:36), against W6's
227; the thread count was the same (eight) and the results equal, so the
difference lies in the host, which this record does not measure.

The ECO's stages followed from 23:36 on E14's scripts: the first round
2,264 s, the two repair rounds 4,293 s, picture 7 s, GDS 17 s and reports
139 s, to 01:29 on 26 December (117 minutes; W6's E13 took 103 with one
repair round). The first round's routed database (build/eco/route.odb),
its lists and reports equal those of E13, on which E14 ran, and its SPEF
differs only in the date line. The ECO database's final.odb, final.v and
final.def equal E14's byte for byte, and so does every report that the
ECO's stages write, so W7's ECO database is E14's, which sign-off run S12b
judged SIGNOFF OPEN on the two goals only.

The two sign-off runs started side by side at about 01:29. At 01:47:37 the
machine's free memory fell below the 3,000 MB at which the memory guard
that started the run stops it (a script of this session outside the
repository, which kills the whole process group rather than let the
kernel choose a process), while both runs' drc checks were in their
windows; make ended with ``Terminated``. By then the frozen block's run
had passed 23 checks (lock, design, size, structure, equiv, bench,
placement, crossings, coverage, grid, lvs, rtl, electrical, parasitics,
slack, corners, gatesim, power, macros, constrained, exceptions, clocks,
sdc) and the ECO database's 8 (lock, design, size, structure, equiv,
crossings, frozen, grid); no verdict was reached and nothing was recorded.
The session had to land within six hours of its start (20:27), which left
no room for the 65 minutes of sign-off and final checks, so W7 was not
restarted in this session.

Every stage of both databases is finished in W7's build. W7 is to be
resumed there with the same command and no stage input changed, so that
make runs only the two sign-off runs and the final checks, alone on the
machine. W6's two sign-off runs side by side fitted in memory; W7's did
not, so the resume passes ``SIGNOFF_CORES=4`` on make's command line (each
run's job count, six by default), which changes no stage input, and is
watched with a lower guard threshold.

W7 resumed and finished
~~~~~~~~~~~~~~~~~~~~~~~

W7 was resumed at 02:27 on 26 December, at the start of a session, in the
same build with ``make -j2 signoff RECORD=1 SIGNOFF_CORES=4``, alone on the
machine, under the same memory guard with its threshold at 1,200 MB. The
checkout was at commit 0bef70f, whose stage inputs (rtl, tb, tests,
model, models, constraints, flow, scripts, doc, design.json, the Makefile
and the two patches in eco/) equal 6ff67e8's: ``git diff 6ff67e8`` over
them is empty, and only records differ. Make ran no stage again: every
stage hash matched, and its log shows only the patched copy's make
entering and leaving.

=====================  ===================  ====================================
step                   time                 result
=====================  ===================  ====================================
frozen sign-off        02:27 to 03:09 (41   **SIGNOFF PASS dpd_reconf: 28
                       minutes)             passed**; not applicable: frozen,
                                            antenna, rebuilt, levels, faults,
                                            record
ECO sign-off           02:27 to 03:32 (65   **SIGNOFF OPEN dpd_reconf_eco (not
                       minutes)             signed off): 28 passed; open:
                                            goals**; not applicable: antenna,
                                            rebuilt, levels, faults, record
final checks, both     03:32 to 03:42 (10   frozen: pass; ECO: pass
                       minutes)
make                   exit 2 at 03:42      ``make signoff: failed: verdicts``
=====================  ===================  ====================================

The two sign-off runs ran side by side. The ECO's two open items are its
goals, as in S12b::

    OPEN  goals        5 of 7 items passed, 0 s
            fail cells_added/max: 806 (at most 800)
            fail nets_rerouted: 4035 (at most 3800)

Sign-off's figures (the runs' ``figures:`` lines)::

    frozen: bench_row_cycles=465 synth_cells=1.0238e+05 die_area_um2=51098
      core_area_um2=49045 cell_area_um2=16350 wire_length_um=9.474e+05
      power_mw=180.75 period_ns=1.111 setup_slack_ns=0.0059
      hold_slack_ns=0.001484 timed_endpoints=58268 exceptions=12
      excepted_endpoints=234 max_delays_ns=4.111
    ECO:    bench_row_cycles=465 synth_cells=1.0526e+05 die_area_um2=51098
      core_area_um2=49045 cell_area_um2=16414 wire_length_um=9.6582e+05
      power_mw=180.83 period_ns=1.111 setup_slack_ns=0.001051
      hold_slack_ns=0.002108 timed_endpoints=58380 exceptions=12
      excepted_endpoints=234 max_delays_ns=4.111

From the ECO run's report (build/signoff/dpd_reconf_eco/report.json):
cells moved 101 (at most 800, passed), cells removed 243, cells added 806
(at least 28, passed; at most 800, failed). Sign-off's ir check gives
both databases the same drop, 2.8336% on VDD and 2.443% on VSS, at the
clock buffer of factor bank 2's SRAM.

Both runs wrote their rows of runs/signoff.csv (``--record``); the file
came out equal to the committed one byte for byte, whose frozen row W6
and whose ECO row S12b wrote, so W7 records no new figure. The slowest
checks were the ECO's mutants (3,910 s), drc (3,632 s) and routing
(3,324 s), and the frozen block's drc (2,256 s) and slack (1,127 s).

The memory: a sampler outside the repository read MemAvailable every 20
seconds from 02:30 to 03:45; its lowest reading was 10,621 MB at 02:52,
against 2,569 MB when the guard stopped the first attempt at the default
six jobs a run. At four jobs a run the two sign-off runs fit side by side
on this machine (47 GB) with about 10 GB to spare.

The final checks, from the run's log:

======================  ===============================  ===============================
check                   frozen block                     ECO database
======================  ===============================  ===============================
scan shift              PASS, 16 chains, 1,929 cycles    PASS, 16 chains, 1,949 cycles
                        (264 s), 13,678 flops            (236 s), the 28 new flops on
                                                         chains 5 to 7
four-state simulation   PASS, 998 clk and 269 ring_clk   PASS, the same counts, on the
                        cycles without X or Z, 7 reads   patched copy's netlist (27 s)
                        (31 s)
clk insertion SS/TT/FF  346.4 / 278.9 / 243.9 ps         347.0 / 279.4 / 244.4 ps
clk skew SS/TT/FF       72.1 / 59.9 / 55.0 ps            72.0 / 59.8 / 54.9 ps
ring_clk insertion      157.7 / 119.1 / 99.3 ps          159.8 / 121.0 / 100.8 ps
SS/TT/FF
ring_clk skew SS/TT/FF  15.4 / 12.0 / 10.0 ps            16.0 / 12.9 / 11.1 ps
SLVT share              3.6% (limit 32%)                 4.3%
core utilization        60.5%                            60.6%
======================  ===============================  ===============================

At 04:10, after the figures above had been read, a dry run (``make -n
signoff``) in W7's build started both sign-off runs again: make runs every
recipe line that names ``$(MAKE)`` even under ``-n``, and make signoff's
single recipe line did. They were stopped at 04:14, before any verdict and
without ``--record``, but each run empties its output folder first, so
W7's own sign-off logs and reports (build/signoff_frozen.log,
build/signoff_eco.log and build/signoff/) are no longer in its build; the
lines and figures quoted in this section were read from them before that,
and make's own log of the resume, outside the repository, keeps the
verdict lines and the final checks. No stage output, view or final-check
output changed (no other file in the build is newer than the resume's
log). The next commit reaches the final checks through a variable, so
that ``make -n signoff`` prints the recipe without running it (tried on a
copy of the Makefile, scripts and configurations with the prerequisites
taken as old: it printed the two ``signoff run`` lines and started
nothing).

Run S13 then ran both sign-off runs again in W7's build, to put sign-off's
logs and reports back there: ``signoff run`` of each configuration at four
jobs, side by side, without ``--record``, at commit c594aa7 (04:36 to
05:47, no stage run). The frozen block ended **SIGNOFF PASS dpd_reconf:
29 passed** at 05:19 (43 minutes; the record check, which W7's
``--record`` made not applicable, passes against runs/signoff.csv), and
the ECO database **SIGNOFF OPEN dpd_reconf_eco (not signed off): 29
passed; open: goals** at 05:46 (70 minutes), with W7's figures line for
line and the same two goal misses (806 cells added, 4,035 nets routed
again). Its report gives the ECO database a clock latency of 303.3 ps
and a port skew of 35.1 ps (302.4 and 35.0 ps frozen). The lowest free
memory was 4,611 MB at 05:06, lower than in W7's resume because a copy of
W7's build and a short make in it (commit 9ca92c1's test) shared the
machine for part of the time.

The views of both databases were built in W7's build by run V7 before the
resume (Hand-off views of the frozen database, its last paragraph); no
stage has run since, so they are the views of these databases.

W7's whole time: the stages of both databases 299 minutes (20:30 to
01:29), then 75 minutes of sign-off and final checks after the resume,
so about 6 hours 15 minutes without the stopped first attempt (18
minutes, 01:29 to 01:47). The default of six jobs a sign-off run does
not fit beside the other run's drc on this machine; four do.

Verdict of release run W7, which is release 1.0 (commit 6ff67e8): the
frozen block is signed off (SIGNOFF PASS, 28 passed, final checks pass).
The ECO database is not signed off: SIGNOFF OPEN on the ECO's goals
only, 806 cells added against at most 800 and 4,035 nets routed again
against at most 3,800, both open after three attempts (E9, E12 and E13,
E14; Late change as an ECO, section Run E14) and listed in
signoff/pending; every other check of it passes, and so do its final
checks. Make fails on the OPEN verdict, as it should. The release goes on
from the best routed ECO database, E14's, which W7 rebuilt byte for byte.

Run W8: the frozen block with the STATUS phase mend
----------------------------------------------------

Commit 5e60656 changes the RTL of both databases (record STATUS phase at the
end of a solve), so both must be laid out and signed off again. The cache
folder that held the builds of W6 and W7 was empty at the start of the
session of 27 December, so the change could not be made as an ECO on their
routed databases without building them again first. Run W8 lays the frozen
block out anew instead: ``make -j2 build/flow/final.gds
build/flow/reports/final.png eco THREADS=8`` in an empty build/ (a new
cache folder, build/ a link to it), started at 02:27 at commit 5e60656.
The patched copy's two syntheses ran beside the frozen synthesis. Later
commits of the session change the bench, the vectors, the documents and
the records, none of which is a stage input.

Stage times from build/flow/reports/times.txt, in seconds, against W6's:

==============  ======  ======
stage           W8      W6
==============  ======  ======
synthesis       606     403
floorplan to    461     315
placement
tree            1,051   388
global route    7,151   4,441
detailed route  4,842   3,783
==============  ======  ======

The tree ran beside local bench builds and a sign-off bench run, and the
global route beside a CI run for about 30 of its 119 minutes. The detailed
route ran alone (81 minutes, peak 38.6 GB). W8 reached the fix stage
after 4 hours 6 minutes (02:27 to 06:33). W6's stages before it took 2
hours 35 minutes by the times above.

Figures of the stage reports, against W5's stages (the release 1.0
database):

==============================  ==================  =====================
report                          W8                  W5
==============================  ==================  =====================
synthesis, cells                101,766             102,397
place.rpt, WNS / TNS at SS      +0.3 / 0 ps         -0.2 / -0.2 ps
place.rpt, cells                112,197             112,868
cts.rpt, WNS / TNS, fast hold   -28.4 / -76.1 ps,   -15.1 / -26.1 ps,
                                +9.4 ps             +9.3 ps
clock tree at SS, skew          71.9 ps             72.1 ps
groute.rpt, overflow            0                   0
groute.rpt, WNS before / after  -37.1 / -7.7 ps     -44.5 / -20.4 ps
repair
groute.rpt, fast hold after     +12.7 ps            -2.6 ps
repair
hold buffers at global route    6,402               .
route.rpt, markers / unrouted   0 / 0               0 / 0
==============================  ==================  =====================

The router's markers fell 25,771, 2,843, 1,636, 27, 5, 5 and 0 over its
seven iterations. The fix stage (repair on extracted parasitics and a
detailed route of the whole block) started at 06:33. Its extraction of the
routed database gives -64.1 ps of setup at SS (TNS -501.6 ps) and +3.9 ps
of hold at FF before repair, against -57.8 and -4.5 ps in X9 (fix_before.txt).
Its repair resized 90 cells, added 6 slew buffers and 147 hold buffers, and
reached +15.4 ps of setup and +15.0 ps of hold in its own view (fix.log).
The detailed route of the whole block that follows started at about 06:42.
Its markers fell 25,586, 3,017, 1,700, 33, 13 and 9, and then stayed at 9
through the stubborn-tile iterations up to the 17th iteration at 08:05. All
nine are Rect Only markers on M4 on the clock trunk, three on clknet_0_clk
and six on clknet_1_0_0_clk (fix_drc.rpt-15.rpt), where X9's route reached 0
in ten iterations. Their cause was not read.

The session had to land within six hours of its start (02:24), so W8 did
not finish the fix stage and did not reach the finish stage, the frozen block's sign-off, the late change's
ECO on its database or that database's sign-off in it. The session's stop
ends the fix stage, so its route is lost. Every stage before it is
finished in W8's build, with
its input hashes, so W8 can be resumed there with the same command and no
stage input changed if the build is kept. If the build is lost, as W6's
and W7's were, W8 starts again from an empty build/.
