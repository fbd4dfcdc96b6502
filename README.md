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

The picture is the routed and filled database of run F2 (see runs/). The
block is not signed off: the whole sign-off run S3 on that database ended
SIGNOFF FAIL (20 checks passed; rtl, lvs and clocks failed only because their pending rows had nothing left to fail, and those rows are removed; crossings, routing, drc, slack and electrical are open), and its misses stand in `signoff/pending`. Release 1.0 has
not been made, since neither the frozen database nor the late change's ECO
database is signed off.

The RTL is frozen at commit 5121bc6, and the late change is kept apart from
it as a patch in eco/ that the ECO flow applies to a copy. The die is
319.68 x 159.84 um (exactly 2:1) and its core holds the frozen netlist at
53.5% at the floorplan.

## Targets and results

Every figure of run F2 comes from the build of commit 92e108a (synthesis,
placement P9, clock tree C6, global route G7, detailed route R3, finish F2),
and S3 is `make signoff RECORD=1` on it.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, extracted | 1.111 ns, slack 0 | WNS -66.0 ps, TNS -1,000 ps (flow's own timing) | F2 |
| hold at FF | slack 0 | WNS -5.0 ps, TNS -24.8 ps (flow's own timing) | F2 |
| row rate, one lane, steady state | 465 cycles | 465 cycles (`FIGURE row_cycles`) | S3 |
| cells | about 52,000 (estimate) | 102,397 synthesized, 114,373 routed without taps and fill | F2 |
| SRAM macros | 18 | 18 | RTL |
| outline | 2:1, long side east-west | die 319.68 x 159.84 um, core 315.36 x 155.52 um | P9 |
| starting utilization | 53% | 53.5% at the floorplan, 59.5% routed | P9, F2 |
| clock insertion delay, every corner | 350 ps | 347.7 ps at SS, 280.3 ps at TT, 245.5 ps at FF | F2 |
| clock skew, every corner | 80 ps | 73.6 ps at SS, 61.3 ps at TT, 56.4 ps at FF | F2 |
| SLVT share | at most 32% | 3.2% of cells | F2 |
| static IR drop per rail, chip top's feed points | 3% (flow's aim 2%) | 1.60% VDD, 1.38% VSS (flow, placement P9); 2.83% VDD, 2.44% VSS (sign-off ir) | P9, S3 |
| supply stacks' share of any routing layer, M2 to M7 | about 10% | 9.5% of M6 in the worst column; 12.4% in the worst 10.8 um window | P9 |
| detailed route | 0 markers | 3 markers (clk at its port) | R3 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 2 of 2 items passed (mutants check) | S3 |
| line and branch coverage | 90% | 3 of 3 items passed (coverage check) | S3 |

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
- The project's final checks on the routed netlist of run S3: scan shift
  through all 16 chains, the four-state simulation, and the clock, SLVT and
  utilization figures.
- The rtl check (every register's next state against the RTL), LVS and the
  clocks check pass in run S3, as do equiv, gatesim, grid, ir, power,
  placement, macros, corners, parasitics, sdc, constrained, exceptions,
  mutants, coverage and goals.
- Detailed routing converges on that grid: run R3 went from 25,907
  violations to 3 with the router's normal iterations (runs/routing.rst).
- The clock targets at every corner on the routed and extracted database
  (run F2), with the tree designed from the floorplan (runs/clock-tree.rst).
- The rooms for the late change, held by the floorplan check, and the late
  change's specification, model, RTL patch and bench patch (eco/).
- A full-length reconvergence of 2,048 sample pairs against the model
  (`make long`, runs/long-reconvergence.rst), outside CI.
- `make views` writes GDS, netlist, LEF abstract, a Liberty model and SPEF
  for each corner (each corner in a session of its own) and the SDC of each
  mode, and the integration notes give the chip top the views, clock latency
  and skew, feed points, the ring's chain and the reset lengths. The views
  were last built on an earlier routed database, not on that of F2.

Open:

- The block is not signed off (run S3, runs/signoff-run.rst). Its open
  checks, each a row of `signoff/pending` with its figure: crossings (the
  ring's scan chain ends on a reset synchronizer's first stage), routing
  (3 markers of clk at its port), drc (3 width errors of the clock trunk's
  double-width rule, an even multiple of the minimum width), slack and
  electrical (post-route repair off).
- The post-route ECO (`flow/fix.tcl`) is scripted but does not reach the
  database. Run X1's divergence was found to come from extraction, which
  rewrites the wires of its session; extraction now runs apart
  (`flow/fix_extract.tcl`). With that, runs X2 and X3 repaired slew, setup
  (+9.8 ps against a 10 ps margin on estimates) and hold, and their route of
  the 1,412 changed nets stopped in the router's 2nd iteration on pins
  without an access point (DRT-1231); run X4, with only the scan tail change
  of chain 15 and the clock trunk at three times the width, stopped on the
  same pin (u_solver.lane_slot[0]/SE). The stage then passes R3's route on
  unchanged, so setup at SS still misses by 66.0 ps (lane_column to
  residual_lane), hold at FF by 5.0 ps, and the three clk markers, the
  trunk's width errors and the ring chain's tail stand
  (runs/routing.rst). The timing repair is off in the stage until the stop
  is understood; the stage writes its database before the route for probes.
- The stitch stage looks for first synchronizer stages four gates deep with
  buffers counted, and the core reset's buffer tree hid the ring node's
  reset synchronizer from it; the fix stage's test passes buffers at no
  depth, but the stitch stage itself is unchanged, since changing it would
  rebuild every stage from the chains on.
- The whole run was made stage by stage in one build of commit 92e108a, not
  from an empty build/.
- The late change's ECO (runs/eco.rst): the patch is found, checked by
  simulation, placed and routed globally on the frozen database (763 cells
  added, 1,563 nets), but its detailed route, repair and sign-off have not
  run, so dpd_reconf_eco is not signed off and release 1.0 is not made.
  The ECO script now routes once and extracts apart, as the fix stage
  does; that version has not run.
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
- CI (`.ci/run`) passed on commit 92e108a in 27 minutes while the whole
  sign-off run shared the machine, over the 20 minutes aimed at; synthesis
  alone takes about 12 minutes of it.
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
