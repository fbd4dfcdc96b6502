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

The picture is the routed and filled database of run F3 (see runs/). The
block is not signed off: the whole sign-off run W2, `make signoff RECORD=1`
from an empty build/, ended SIGNOFF FAIL with 23 checks passed; crossings,
routing and drc failed only because their pending rows had nothing left to
fail, and those rows are removed; slack and electrical are open, and their
misses stand in `signoff/pending`. Release 1.0 has not been made, since
neither the frozen database nor the late change's ECO database is signed
off.

The RTL is frozen at commit 5121bc6, and the late change is kept apart from
it as a patch in eco/ that the ECO flow applies to a copy. The die is
319.68 x 159.84 um (exactly 2:1) and its core holds the frozen netlist at
53.5% at the floorplan.

## Targets and results

Every figure of runs F3 and W2 comes from one build, `make signoff
RECORD=1` from an empty build/ at commit 4ce0a74 (synthesis, placement P10,
clock tree C7, global route G8, detailed route R4, finish F3, sign-off W2),
which stopped once in the fix stage on a script error and went on from that
stage at commit 85e7f09 (runs/signoff-run.rst).

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, extracted | 1.111 ns, slack 0 | WNS -57.8 ps on 21 endpoints, TNS -523.8 ps (sign-off slack check and the flow's own timing agree) | W2, F3 |
| hold at FF | slack 0 | WNS -4.5 ps on 5 scan shift endpoints (sign-off and flow) | W2, F3 |
| slew at SS | 0.32 ns | 1 pin over, 0.375 ns | W2 |
| row rate, one lane, steady state | 465 cycles | 465 cycles (`FIGURE row_cycles`) | W2 |
| cells | about 52,000 (estimate) | 102,379 synthesized, 120,302 routed without taps and fill | W2, F3 |
| SRAM macros | 18 | 18 | RTL |
| outline | 2:1, long side east-west | die 319.68 x 159.84 um, core 315.36 x 155.52 um | P10 |
| starting utilization | 53% | 53.5% at the floorplan, 60.5% routed | P10, F3 |
| clock insertion delay, every corner | 350 ps | 347.9 ps at SS, 280.3 ps at TT, 245.2 ps at FF | F3 |
| clock skew, every corner | 80 ps | 74.5 ps at SS, 62.0 ps at TT, 57.0 ps at FF | F3 |
| SLVT share | at most 32% | 3.5% of cells | F3 |
| static IR drop per rail, chip top's feed points | 3% (flow's aim 2%) | 1.60% VDD, 1.38% VSS (flow, placement P9); 2.83% VDD, 2.44% VSS (sign-off ir) | P9, W2 |
| supply stacks' share of any routing layer, M2 to M7 | about 10% | 9.5% of M6 in the worst column; 12.4% in the worst 10.8 um window | P9 |
| detailed route | 0 markers | 0 router markers; sign-off routing and drc pass | R4, W2 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 2 of 2 items passed (mutants check) | W2 |
| line and branch coverage | 90% | 3 of 3 items passed (coverage check) | W2 |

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
  bench runs, and the full RTL at one lane, frozen at 5121bc6, passing every
  bench run against the model, with mutants and coverage above their bars.
- The power grid of one-cut stacks on track with staggered rail taps
  (runs/power-grid.rst): the flow's drop with the chip top's feed points is
  1.60% and every layer's loss per column is within 10%.
- The project's final checks on the routed netlist of run W2: scan shift
  through all 16 chains, the four-state simulation, and the clock, SLVT and
  utilization figures.
- In run W2, crossings (chain 15 now ends on the ring node's second reset
  synchronizer stage), routing (0 violations, 0 shorts, no open net) and drc
  (no marker outside the rules that stock blocks break, on the windows that
  the deck ran on) pass, with the rtl check (every register's next state
  against the RTL), LVS, clocks, equiv, gatesim, grid, ir, power, placement,
  macros, corners, parasitics, sdc, constrained, exceptions, mutants,
  coverage and goals.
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
  and skew, feed points, the ring's chain and the reset lengths. The views
  were last built on an earlier routed database, not on that of F3.

Open:

- The block is not signed off (run W2, runs/signoff-run.rst). Its open
  checks, each a row of `signoff/pending` with its figure: slack (setup at
  SS -57.8 ps on 21 endpoints, lane_column to residual_lane; hold at FF
  -4.5 ps on 5 scan shift endpoints) and electrical (1 pin at 0.375 ns of
  slew at SS). Global-route repair meets them on the route it repairs, and
  the full global route after it and extraction lose them again (G8: +20.1
  ps, then -20.4 ps, then -57.8 ps extracted).
- The post-route repair (`flow/fix.tcl`) is off. Its routes stop on pins
  without an access point (DRT-1231): runs X2 to X4 on R3, and run X6 on
  R4, where the repair reached +10.4 ps setup and +10.0 ps hold on
  extracted parasitics (97 cells, 192 nets); the stage's route then ran
  again with the named pins' nets unrouted, stalled at 101 markers from its
  3rd iteration to its 17th and stopped on DRT-1231 again in its 18th
  (runs/routing.rst). The stage passes the route on unchanged while the
  repair is off.
- Slack and electrical have had three attempts: post-route repair (X2, X3),
  global-route repair with margins (W2) and post-route repair with the
  route run again (X6). Not tried yet: a global route that follows the
  repair incrementally (it stopped with GRT-0229 in G6) so that the route
  that is detailed-routed is the one that was repaired; setup margin at the
  global route sized to the 37 ps that W2 lost from G8 to extraction; and a
  register stage or useful skew on lane_column to residual_lane, whose
  launching flops' clock arrives 43 ps after the capturing ones'.
- The whole run W2 stopped once in the fix stage on a script error and went
  on from there in the same build after the fix, so no single uninterrupted
  `make signoff` from an empty build/ has been made yet.
- The late change's ECO (runs/eco.rst): the patch is found, checked by
  simulation, placed and routed globally on the frozen database (763 cells
  added, 1,563 nets), but its detailed route, repair and sign-off have not
  run, so dpd_reconf_eco is not signed off and release 1.0 is not made.
  The ECO script now routes once, routes again after a DRT-1231 stop with
  the named pins' nets unrouted, and extracts apart, as the fix stage does;
  that version has not run.
- The M6 stacks close 12.4% of the tracks in the worst 10.8 um window of the
  pin channels, above the 10% budget, although each column is within it.
- Nine RTL registers drive nothing and are kept by synthesis, which keeps
  every flop for the register-by-register comparison.
- Five surviving mutants of the scheduler (3, 24, 29, 111) and the solver
  (112) are taken as equivalent by reading; no test kills them.
- The four-state simulation runs on the synthesized netlist, because
  Icarus 13 stops with an internal assertion on the RTL of the solver
  scheduler.
- Three rows of the same-cycle table in the interface specification cannot
  be observed at the ports and are not tested.
- A two-lane build would need four rows in flight to reach 233 cycles a
  row (schedule model); only one lane is built.
- CI (`.ci/run`) passed at the last landing in 1,585 s (26 minutes), over
  the 20 minutes aimed at; synthesis takes 6 to 12 minutes of it (385 s in
  run W2's build, 710 s in an earlier CI run).
- Sign-off's own drop (2.83% on VDD) is within the 3% limit but above the
  flow's 1.60% and the 2% aim, so the margin that routing and the ECO may
  use is smaller than the grid design assumed; the difference between the
  two analyses is not explained yet.

## Building and testing

The tools are the ones installed on the machine: Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
sign-off command `signoff`, which is required. Only SIGNOFF PASS from
`signoff` counts as signed off, and `signoff` is not part of this
repository.

The test command, which CI runs through `.ci/run`, is:

    make check

It regenerates the test vectors and compares them with the committed ones,
runs `signoff run signoff/dpd_reconf.toml --only lock,design,bench,mutants,coverage`,
takes the flow through placement, runs `signoff run --early` on the placed
database, and holds the placed design to the floorplan and scan targets
with `scripts/check_floorplan.py`, whose self-test must fail on a bad input.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, macros, pins, grid, taps, scan flops, global placement, chains, repair, detailed placement |
| `make schedule` | the solver schedule model for one and two lanes |
| `make cts groute route fix finish` | clock tree, global and detailed routing, post-route repair, fill, final database and GDS |
| `make scan-shift`, `make xcheck` | the scan shift simulation and the four-state simulation, with `-selftest` targets that must fail |
| `make signoff` | every stage to GDS, the whole sign-off run (`RECORD=1` adds `--record`), and the final checks: scan shift on the routed netlist, four-state simulation, clock, SLVT and utilization figures |
| `make figures-selftest` | the final figures' check must pass on a good copy of the reports and fail on each of three bad ones |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The folder doc/ holds the specification (algorithm, formats, schedule,
memories, floorplan, clocks and resets), the interface specification
(ports, ring frames and registers), the design review with the test or run
for each finding, and the integration notes for the chip top. The folder
runs/ holds the run table and the records of the runs that decided
something.
