# dpd_reconf

`dpd_reconf` is the digital predistortion reconfiguration engine of a
massive-MIMO radio unit. When carrier sleep changes the composite bandwidth,
a carrier-set event selects a new memory-polynomial basis of 30 terms. For
each of its four transmit paths the engine captures 2,048 sample pairs, maps
the path's coefficients into the new basis through a stored complex
transform, seeds a QR-RLS solver with them, reconverges by indirect learning
and writes the new coefficients to the actuator. It is one flat block in
ASAP7 at 900 MHz with 18 SRAM macros and one rotation lane.

![routed layout](runs/final.png)

The picture is the routed and filled frozen database of run F8 at the
current RTL; runs/eco-final.png is the late change's ECO database, run
E17, drawn the same way (see runs/).

**Both databases at the current RTL are signed off: the frozen block and
the late change's ECO on it.** Commit 5e60656 mends STATUS, which showed
SEED in the one cycle in which a solve ends, after a write-out's
back-substitution and after a diagonal error alike. Bench run
status_window fails on the RTL before the mend and passes after it, in the
frozen bench and in the patched copy's (runs/status-window.rst).

- The frozen block: run W10 laid it out at that RTL (W9's stages P14 to R8,
  from an empty build/, then the fix stage of commit 1ca95b0, run X13, and
  finish F8) and signed it off: **SIGNOFF PASS dpd_reconf: 28 passed**,
  setup +11.5 ps at SS, hold +3.5 ps, static drop 2.73% on VDD and 1.57% on
  VSS; its final checks pass (runs/signoff-run.rst, section Run W10). Its
  fix stage holds the clock trunk through its route and gives the rail ends
  far from a tap a stack of their own.
- The late change: run E17 is `make eco` at commit 2cf24a1 on F8's
  database (the patch and its first round, as in run E15, then three
  repair rounds, the last at 8 ps of setup margin), and run S16 signed it
  off: **SIGNOFF PASS dpd_reconf_eco: 29 passed**, setup +7.9 ps at SS,
  hold +2.85 ps at FF, 714 cells added, 143 moved and 3,471 nets routed
  again against the ECO's goals of at most 800, 800 and 3,800; its final
  checks pass (runs/eco.rst, section Run E17; runs/signoff-run.rst,
  section Run S16).
- The hand-off views of both databases build and pass their check (run
  V9, runs/views.rst).

Both databases come from one build, W9's, copied and resumed at the fix
stage, not from one run on an empty build/, and no release has been cut
from them. Release 1.0 below is built from the RTL before the mend, so
both of its databases have the STATUS fault.

**Release 1.0 is commit 6ff67e8**, built from an empty build/ and signed
off by release run W7, `make -j2 signoff RECORD=1`, started at 20:30 on 25
December, stopped by a memory guard during its two sign-off runs, and
resumed in the same build at 02:27 on 26 December with `SIGNOFF_CORES=4`
and no stage input changed (runs/signoff-run.rst, sections Run W7 and W7
resumed and finished):

- The frozen block is signed off: **SIGNOFF PASS dpd_reconf: 28 passed**,
  and its final checks pass (scan shift through all 16 chains, four-state
  simulation, clock, SLVT and utilization figures). Every stage report
  equals that of the earlier release run W6, and the sign-off figures
  equal W5's but for the narrowed exceptions.
- The late change's ECO database is **not signed off**: **SIGNOFF OPEN
  dpd_reconf_eco (not signed off): 28 passed; open: goals**. It misses
  two of the ECO's goals, **806 cells added** against at most 800 and
  **4,035 nets routed again** against at most 3,800, which three attempts
  (E9, E12 and E13, E14) did not close; at 6ff67e8 both stand in
  signoff/pending with their cause. Its function equals the patched RTL (equiv), setup (+1.1
  ps at SS) and hold (+2.1 ps at FF) are met, its pins, outline and straps
  are the frozen block's, and its final checks pass. W7's ECO database is
  run E14's byte for byte, the best of the three attempts, and the
  release goes on from it with this item open. `make signoff` fails on
  its verdict, as it should.
- The hand-off views of both databases (GDS, netlist, LEF abstract,
  Liberty and SPEF per corner, SDC per mode) build in W7's build, run V7
  (runs/views.rst); the integration notes cover both.

The earlier release runs are recorded in the same file: W5 signed the
frozen block off at f696103 (**SIGNOFF PASS dpd_reconf: 28 passed**), and
W6, at 45e0256, signed it off again and ended SIGNOFF OPEN for the ECO
database of that time (E13: setup -29.8 ps at SS, 807 cells added, 4,265
nets routed again).

The RTL is frozen at commit 5e60656 (release 1.0 has the RTL of 5121bc6),
and the late change is kept apart from it as a patch in eco/ that the ECO
flow applies to a copy. The die is
319.68 x 159.84 um (exactly 2:1) and its core holds the frozen netlist at
53.5% at the floorplan.

## Targets and results

The frozen block's figures are run W10's, at the current RTL (5e60656):
W9's build from an empty build/ at commit c1d7cf8 (synthesis, placement
P14, clock tree C11, global route G12, detailed route R8), copied and
resumed with the fix stage of commit 1ca95b0 (run X13), finish F8 and
sign-off W10 (runs/signoff-run.rst, sections Run W9 and Run W10). Release
1.0's frozen database, at the RTL before the STATUS mend, was signed off
by runs W5 to W7 with setup +5.9 ps, hold +1.5 ps and a drop of 2.83% on
VDD and 2.44% on VSS (same record).

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, extracted | 1.111 ns, slack 0 | WNS +11.5 ps (sign-off slack check passes, setup_slack_ns 0.011486; the flow's extraction gives +11.5 ps) | W10, F8 |
| hold at FF and SS | slack 0 | sign-off's hold figure +3.5 ps at FF (hold_slack_ns 0.003491; +43.6 ps at SS), slack check passes; the flow's extraction shows +12.1 ps at FF, and its SRAM checks carry an early derate that the constraints do not (run H1, read on release 1.0's database) | W10, F8 |
| slew at SS | 0.32 ns | no pin over (electrical check passes) | W10 |
| row rate, one lane, steady state | 465 cycles | 465 cycles (`FIGURE row_cycles`) | W10 |
| cells | about 52,000 (estimate) | 101,766 synthesized, 119,574 routed without taps and fill | W9, F8 |
| SRAM macros | 18 | 18 | RTL |
| outline | 2:1, long side east-west | die 319.68 x 159.84 um, core 315.36 x 155.52 um | P10 |
| starting utilization | 53% | 53.4% at the floorplan, 60.4% routed | W9, F8 |
| clock insertion delay, every corner | 350 ps | 342.3 ps at SS, 274.8 ps at TT, 239.9 ps at FF | F8 |
| clock skew, every corner | 80 ps | 76.3 ps at SS, 64.4 ps at TT, 59.1 ps at FF | F8 |
| SLVT share | at most 32% | 4.7% of cells | F8 |
| static IR drop per rail, chip top's feed points | 3% (flow's aim 2%) | 1.60% VDD, 1.38% VSS (flow, placement P9); 2.73% VDD, 1.57% VSS (sign-off ir, with the fix stage's rail end stacks) | P9, W10 |
| supply stacks' share of any routing layer, M2 to M7 | about 10% | 9.6% of M6 in the worst column, 12.4% in the worst 10.8 um window, and 7.5% of M7, the most closed vertical layer, with the fix stage's 1,790 rail end stacks (9.5%, 12.4% and 4.8% on the grid stage's stacks alone) | K1 |
| detailed route | 0 markers | 0 router markers after the fix stage's route of the whole block; sign-off routing and drc pass | X13, W10 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 2 of 2 items passed (mutants check) | W10 |
| line and branch coverage | 90% | 3 of 3 items passed (coverage check) | W10 |

The late change's ECO database at the current RTL, run E17 (commit
2cf24a1, on F8, judged by sign-off run S16), against the same targets, and
release 1.0's ECO database, run E14, rebuilt by release run W7 at 6ff67e8:

| target | required | E17, current RTL | E14, release 1.0 | runs |
|---|---|---|---|---|
| function | equal to the patched RTL | equiv passes (scan_en held at 0); bench, gatesim and rtl pass on the patched copy | the same | S16, W7 |
| setup at SS, extracted | slack 0 | +7.9 ps (setup_slack_ns 0.007857) | +1.1 ps (setup_slack_ns 0.001051) | S16, W7 |
| hold at FF, extracted | slack 0 | +2.85 ps (hold_slack_ns 0.00285) | +2.1 ps | S16, W7 |
| clock insertion delay, SS / TT / FF | 350 ps | 343.4 / 275.7 / 240.6 ps | 347.0 / 279.4 / 244.4 ps | E17, W7 final checks |
| clock skew, SS / TT / FF | 80 ps | 77.1 / 64.5 / 59.3 ps | 72.0 / 59.8 / 54.9 ps | E17, W7 final checks |
| SLVT share | at most 32% | 5.2% | 4.3% | E17, W7 final checks |
| static IR drop per rail | 3% | 2.73% VDD, 1.58% VSS | 2.83% VDD, 2.44% VSS (as frozen) | S16, W7 |
| detailed route | 0 markers | 0 markers, 0 unrouted; routing, lvs, drc, parasitics pass | the same | S16, W7 |
| ports, pins, outline, M8 to M9 straps | as frozen | frozen check passes | frozen check passes | S16, W7 |
| full scan | every flop on a chain | scan shift passes, 16 chains | the same | E17, W7 final checks |
| cells added / moved | at most 800 / 800 (ECO goals) | 714 / 143 by sign-off | **806** / 101 by sign-off | S16, W7 |
| nets routed again | at most 3,800 (ECO goal) | 3,471 by sign-off | **4,035** by sign-off | S16, W7 |
| verdict | SIGNOFF PASS | **SIGNOFF PASS dpd_reconf_eco: 29 passed** | SIGNOFF OPEN dpd_reconf_eco: 28 passed; open: goals | S16, W7 |

Clock figures come from `scripts/clock_report.tcl` and the SLVT share from
`scripts/cell_report.tcl`, both in the finish stage, and
`scripts/finish_figures.sh` holds them to the targets.

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table,
  with every review finding covered by a bench run or a flow check, the
  grid's findings GR-1 to GR-9 and the late change's R2-6 and GR-5 among
  them.
- The bit-exact reference model and the schedule model, the vectors of the
  bench runs, and the full RTL at one lane, frozen at 5e60656, passing every
  bench run against the model, with mutants and coverage above their bars
  (CI at e87324e).
- The bench's workload run requires ROW_FILL to read 763 cycles, the
  design's fill in the specification (section Solver schedule). Before,
  it required only at least 465, and the fill counter counting down (a
  one-line fault in the solver) passed every test. Runs B1 and B2 pass
  the bench group of both configurations with the check, and run B3
  shows the workload run failing on that fault with the check and passing
  without it (runs/row-fill.rst).
- The power grid of one-cut stacks on track with staggered rail taps
  (runs/power-grid.rst): the flow's drop with the chip top's feed points is
  1.60% and every layer's loss per column is within 10%.
- The frozen block at the current RTL (5e60656) signs off: SIGNOFF PASS
  for dpd_reconf in run W10 (28 checks passed) on finish F8, whose fix
  stage (1ca95b0) holds the clock trunk through its route and taps the
  rail ends far from a tap, and its final checks pass (runs/signoff-run.rst,
  section Run W10). W10 resumed W9's build, laid out from an empty build/;
  the fix stage of 1ca95b0 has not run from an empty build/.
- The late change's ECO on F8 signs off: SIGNOFF PASS for dpd_reconf_eco
  in run S16 (29 checks passed, goals among them) on run E17's database,
  and its final checks pass (runs/signoff-run.rst, section Run S16). E17
  (commit 2cf24a1) takes the first round of run E15 and adds a third
  repair round at 8 ps of setup margin, since the first two rounds' own
  view was 6.5 and 5.2 ps better than their extraction and they ended at
  -4.0 ps (run E16, runs/eco.rst). The ECO's goals that release 1.0's
  ECO database missed are met (714 cells added, 3,471 nets routed again),
  and signoff/pending, which held them, is gone.
- Release 1.0's frozen block signed off from an empty build/: SIGNOFF PASS for dpd_reconf in
  run W5, one `make signoff RECORD=1` without a stop (28 checks
  passed, among them slack, electrical, routing, drc, lvs, rtl, equiv,
  gatesim, clocks, ir, power and goals), and the project's final checks on
  its routed netlist: scan shift through all 16 chains, the four-state
  simulation, and the clock, SLVT and utilization figures. The release
  run W6 (from an empty build/ at 45e0256, stopped once by a session's end
  and resumed with no stage input changed) signed it off again, 28 checks
  passed, with the same final checks passing, and so did release 1.0's
  run W7 at 6ff67e8.
- Setup, hold and slew, by the post-route repair on extracted parasitics
  followed by a detailed route of the whole block from its guides (runs X8
  and X9, runs/routing.rst): setup from -57.8 to +5.9 ps at SS, hold from -4.5 to
  +10.4 ps at FF, 0 router markers.
- Detailed routing to zero markers on that grid: run R4 went from 26,393
  violations to 0 with the router's normal iterations in 57 minutes
  (runs/routing.rst).
- The clock targets at every corner on the routed and extracted database
  (run F3), with the tree designed from the floorplan (runs/clock-tree.rst).
- The rooms for the late change, held by the floorplan check, and the late
  change's specification, model, RTL patch and bench patch (eco/).
- A full-length reconvergence of 2,048 sample pairs against the model
  (`make long`, runs/long-reconvergence.rst), outside CI.
- `make views` writes GDS, netlist, LEF abstract, a Liberty model and SPEF
  for each corner (each corner in a session of its own) and the SDC of each
  mode, and the integration notes give the chip top the views, clock latency
  and skew, feed points, the ring's chain and the reset lengths. Runs V1
  and V2 built them on the databases of F4 and of W5's F5, V4 and V5 on
  W6's frozen and ECO databases, V6 on E14's ECO database, V7 on both of
  release run W7's databases, V9 on F8 and E17, the two signed-off
  databases at the current RTL, and each check passed (runs/views.rst).
  The integration notes give the ECO database's clock per corner, the new
  flops' arrivals, its share of the IR budget, its unchanged pins and the
  register map's change.
- The timing exceptions, each counted by mode with the registers and pins
  it covers (runs T2, T3 and T6, runs/exceptions.rst). In scan shift the
  asynchronous-reset exceptions covered 13,806 endpoints through the test
  bypass (T2), more than their written reason; from commit 45e0256 they end
  at the reset synchronizers' first stages in scan shift, where the other
  bypass paths are timed with a 100 ps input delay, and the functional
  mode keeps its exceptions, so the flow's constraints are the same
  commands. On W6's frozen database the script finds 116 endpoints summed
  and 57 distinct in shift, every one within its reason (T6), and sign-off
  run S9 and W6's own sign-off pass crossings, slack, constrained, sdc and
  exceptions with them; W6 recorded the new figures in runs/signoff.csv
  (234 excepted endpoints and 12 exceptions, against W5's 27,840 and 10).

Open:

- Neither database at the current RTL has been built in one run from an
  empty build/, and no release is cut from them: F8 resumes W9's build at
  the fix stage (W10), and E17 resumes E15's first round. From an empty
  build/ the frozen block takes about 2 hours 50 minutes to the fix stage
  on this machine (W9), the fix stage 50 to 57 minutes (W10), the ECO's
  first round about 40 minutes (E15) and its three repair rounds about 90
  (E17), and the two sign-off runs 21 and 28 minutes at 12 jobs (W10,
  S16), so a release run takes about 6 hours and fits a session only when
  started at its start.
- The static drop on VDD is 2.73% of the 3% (W10), at a rail end of the
  top row, 14.7 um from its tap, that the fix stage's rail taps left
  without a stack: 309 of the 2,099 rail ends farther than 5.4 um from a
  tap found no free track (X13), most of them beside kept clock wires or
  flops. The fix stage's 1,790 extra stacks close 2 to 3 points more of
  each vertical layer (M7 from 4.8% to 7.5%) and 0.1 points more of M6's
  worst column (9.6%), run K1 (runs/power-grid.rst). flow/rail_taps.tcl
  repeats the stack geometry of flow/grid.tcl, which the grid stage keeps as its own copy since a change
  there redoes every stage from the grid on.
- The clock skew at SS is 76.3 ps of the 80 ps on the frozen block (F8)
  and 77.1 ps on the ECO database (E17); release 1.0's was 72.1 ps.
- Sign-off's hold figure is +3.5 ps at FF on the frozen block (W10) and
  +2.85 ps on the ECO database (S16; release 1.0's frozen block had +1.5
  ps), thin against the closing notes' 4 to 6 ps difference between a
  block and the flat top. W10's worst hold path is a coefficient write
  register into the data pin of coefficient bank 0 at FF, as release
  1.0's was (runs/final-paths.rst, section Sign-off's worst hold path (run
  W10)), and the cause of both was read in run H1: the flow's stage scripts from
  the clock tree on add an early derate of 0.72 to the SRAMs' checks, which
  the constraints do not, so the flow sees the SRAMs' 50 ps hold time as
  36 ps and repaired those pins to +15.5 ps in its own view. Without that
  derate the flow's extraction gives +1.48 ps, sign-off's figure. Removing
  it changes every stage from the clock tree on and has not been run.
- The fix stage's detailed route of the whole block takes 38 to 72 minutes
  and up to 41.7 GB at 8 threads (runs X8, X9 and X13), and the whole run W5 took 286
  minutes on this machine; nothing else that routes can share the machine
  with it.
- Release 1.0's ECO database (run E14, rebuilt by release run W7) is not
  signed off, on two of the ECO's goals: **806 cells added** against at
  most 800 and **4,035 nets routed again** against at most 3,800, by
  sign-off's count (SIGNOFF OPEN dpd_reconf_eco: 28 passed; open: goals,
  runs S12 and W7); three attempts on release 1.0's frozen database (E9,
  E12 and E13, E14) did not close them (runs/eco.rst). The goals were not
  changed. The ECO at the current RTL meets them (E17, S16).
- Release 1.0 is made with its ECO database not signed off (the item
  above). Its run W7 (commit 6ff67e8) took 299 minutes for the stages of
  both databases and, after a resume, 75 minutes for the two sign-off runs
  and the final checks: about 6 hours 15 minutes on this machine, which
  fits a session only when started at its start. The two sign-off runs
  side by side fit in the machine's memory at four jobs each
  (`SIGNOFF_CORES=4`; lowest free memory 10.6 GB in W7's resume), not at
  the six of that time (W7's first attempt fell to 2.6 GB and was stopped
  by the memory guard); from commit 5ba2749 make signoff
  runs them at four each (`SIGNOFF_PAIR_CORES`). Run S13, the same two
  runs again in W7's build with a short make beside them, went down to
  4.6 GB free, so nothing large should share the machine with them. make signoff exits with an error on the ECO's
  SIGNOFF OPEN verdict; the release run before it, W6, exited 0 on an OPEN
  verdict, since the command exits 0 on it, which the verdict check from
  commit 874bdcb has ended (runs/signoff-run.rst).
- In S7 the bench, coverage, mutants, gate-level simulation and rtl checks
  read the patched copy while `make final-checks-eco` was writing it again,
  and failed on the frozen bench's and RTL's files. Runs S7c and S7d
  repeated them on the finished copy and all passed. A sign-off run must
  not share the machine with a make target that writes the copy.
- The ECO configuration's goal for nets routed again was raised from 1,800
  to 3,800 after runs E4 and E5 showed that the wires over the new cells
  must be routed again, with the derivation in the configuration.
- The M6 stacks close 12.4% of the tracks in the worst 10.8 um window of the
  pin channels, above the 10% budget, although each column is within it
  (P9; the same with the fix stage's rail end stacks, K1).
- The workload run's ROW_FILL check has run on the RTL only (B1, B2 and
  CI). Sign-off's gate-level runs of the synthesized and final netlists
  have not run it: W10 and S16 signed off the two databases with the bench
  before it. The long run (`make long`) does not check its fill.
- Nine RTL registers drive nothing and are kept by synthesis, which keeps
  every flop for the register-by-register comparison.
- Sign-off's mutants check in local CI at commit c781894 caught 27 of 30
  mutants over all modules and 17 of 20 in control logic, and six
  survived: 3, 24, 29, 111, 112 and 102. Mutant 102 (regressor_generator,
  line 179: `step == STEP_REFERENCE` stuck at 1 for reference_i, so that
  the reference register loads the capture data in every active step) is
  not among the survivors that runs/mutants.rst covers, and has neither a
  test that kills it nor a proof. It was read from that run's
  mutants/mutants.csv and has not been analysed further.
- Five of the six survivors, 3, 24, 29, 111 and 112, are proved
  equivalent to the RTL by the project's own formal checks (runs M1, M7, M9,
  M12 and M15, runs/mutants.rst), 3, 29, 111 and 112 under invariants of the
  original design that are proved first. 111 is proved with a model of the
  transform banks, and 111 and 112 with a relation between the two copies
  that the same check proves. None of them differs at the block's ports, so
  no test kills them, and sign-off still counts them as survivors.
- The four-state simulation runs on the synthesized netlist, because
  Icarus 13 stops with an internal assertion on the RTL of the solver
  scheduler.
- Three rows of the same-cycle table in the interface specification cannot
  be observed at the ports and are not tested.
- A two-lane build would need four rows in flight to reach 233 cycles a
  row (schedule model); only one lane is built.
- CI (`.ci/run`) passed on clean clones in 1,077 s and 1,346 s (18 and 22
  minutes), each while a flow run shared the machine, and in 1,110 s (18.5
  minutes) at commit f1274cc with an empty HOME and the machine otherwise
  idle. With the patched copy's bench added it passed in 1,289 s (21.5
  minutes) at commit 6445ed7, with an empty HOME, while the ECO's sign-off
  run shared the machine, and in 1,120 s (18.7 minutes) at commit d13d629,
  with an empty HOME, beside sign-off runs S7 and S7c; under load it can go
  over the 20 minutes aimed at, and synthesis takes 6 to 9 minutes of it.
  At commit c2debdc (with the verdict check's self-test) it passed in 825 s
  on a clean clone with an empty HOME, beside sign-off run S12.
  At commit c594aa7, after release run W7, it passed in 827 s on a clean
  clone with an empty HOME, the machine otherwise idle.
  At commit 51cb5a1, with the content stamps of the steps after the
  stages, it passed in 823 s the same way, beside run V8 for its first
  six minutes.
  At commit e87324e, with bench run status_window, it passed in 1,509 s
  (25 minutes) on a clean clone with an empty HOME, beside run W8's global
  route, over the 20 minutes aimed at; its mutants check took 647 s.
  At commit adc5298, after runs E17 and S16, it passed in 757 s on a clean
  clone with an empty HOME, the machine otherwise idle.
  At commit c781894, with the workload run's ROW_FILL check, it passed in
  1,170 s (19.5 minutes) the same way, the machine otherwise idle; its
  mutants check took 602 s and the patched copy's bench 561 s.
- Sign-off's own drop (2.73% on VDD at the current RTL, W10 and S16; 2.83%
  in release 1.0) is within the 3% limit but above the flow's 1.60% and
  the 2% aim, so the margin that routing and the ECO may
  use is smaller than the grid design assumed. The difference lies in where
  the logic current is put. The flow spreads it by cell area, while sign-off
  gives each of the factor banks' SRAM clock buffers its own 35 uW, at row
  ends that are fed from one side only. With sign-off's per-cell power and
  feed contacts the flow's analysis gives sign-off's figures (runs I1 to I5,
  record Power grid of one-cut stacks).

## Building and testing

The tools are the ones installed on the machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
sign-off command `signoff`, which is required. Only SIGNOFF PASS from
`signoff` counts as signed off, and `signoff` is not part of this
repository.

The test command, which CI runs through `.ci/run`, is:

    make check

It regenerates the test vectors and compares them with the committed ones,
runs `signoff run signoff/dpd_reconf.toml --only lock,design,bench,mutants,coverage`
and, beside it, `signoff run signoff/dpd_reconf_eco.toml --only lock,design,bench`
on the patched copy that `make eco-src` writes, takes the flow through
placement, runs `signoff run --early` on the placed database, and holds the
placed design to the floorplan and scan targets with
`scripts/check_floorplan.py`, whose self-test must fail on a bad input.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, macros, pins, grid, taps, scan flops, global placement, chains, repair, detailed placement |
| `make schedule` | the solver schedule model for one and two lanes |
| `make cts groute route fix finish` | clock tree, global and detailed routing, post-route repair, fill, final database and GDS |
| `make scan-shift`, `make xcheck` | the scan shift simulation and the four-state simulation, with `-selftest` targets that must fail |
| `make eco` | the late change on the frozen database: both rounds, fill, GDS, picture and the final reports of the ECO database in build/eco/ |
| `make signoff` | every stage of both databases to GDS, the sign-off runs of dpd_reconf and dpd_reconf_eco side by side at four jobs each (`SIGNOFF_PAIR_CORES`; `RECORD=1` adds `--record`); it fails unless both end in SIGNOFF PASS, and the final checks of both: scan shift on each routed netlist with its chains, four-state simulation, clock, SLVT and utilization figures |
| `make views` | the hand-off views of the frozen and the ECO database, in build/views/frozen and build/views/eco |
| `make formal-mutants` | the formal checks of the surviving mutants, with a self-test that must fail |
| `make figures-selftest` | the final figures' check must pass on a good copy of the reports and fail on each of three bad ones |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The folder doc/ holds the specification (algorithm, formats, schedule,
memories, floorplan, clocks and resets), the interface specification
(ports, ring frames and registers), the design review with the test or run
for each finding, and the integration notes for the chip top. The folder
runs/ holds the run table and the records of the runs that decided
something.
