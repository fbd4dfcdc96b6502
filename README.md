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

The picture is the routed and filled design of run F1 (see runs/). It is not
signed off. The block has been taken through every stage to a GDS and one
whole sign-off run (run W1), whose misses stand in `signoff/pending`;
the routed database still has 16,070 router markers, most of them signal
wires shorted to the supply's via stacks (the detailed routing record in
runs/).

The RTL is frozen at commit 5121bc6. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline of the frozen
netlist at 53% starting utilization is a core of 315.36 x 157.68 um
(49,726 um2) in a die of 319.68 x 162.00 um (51,788 um2), 52.3% once rounded
to the 2.16 um grid.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV, extracted | 1.111 ns, slack 0 | WNS -91.6 ps, TNS -1,424 ps (flow's own timing) | F1, e5a0f24 |
| hold at FF | slack 0 | WNS -6.3 ps, TNS -58.5 ps (flow's own timing) | F1, e5a0f24 |
| row rate, one lane, steady state | 465 cycles | 465 cycles (`FIGURE row_cycles`) | sign-off W1, e5a0f24 |
| cells | about 52,000 (estimate) | 100,435 synthesized, 112,030 routed without taps and fill | F1, e5a0f24 |
| SRAM macros | 18 | 18 | RTL |
| outline | 2:1, long side east-west | core 315.36 x 157.68 um, die 319.68 x 162.00 um | P6, 11c020a |
| starting utilization | 53% | 52.3% at the floorplan, 58.0% routed | P6, F1 |
| clock insertion delay, nominal, every corner | 350 ps | 362 ps at SS, 301 ps at TT, 270 ps at FF | F1, e5a0f24 |
| clock skew, nominal, every corner | 80 ps | 88.5 ps at SS, 83.9 ps at TT, 83.8 ps at FF | F1, e5a0f24 |
| SLVT share | at most 32% | 3.9% of cells | F1, e5a0f24 |
| static IR drop per rail | 3% | 0.67% on VDD, 0.92% on VSS (ideal supplies at the M9 pins) | sign-off W1, e5a0f24 |
| power on the workload | none | 178.86 mW (SRAMs at their estimated power) | sign-off W1, e5a0f24 |
| mutants caught, all / control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off W1, e5a0f24 |
| line and branch coverage | 90% | 99.5% of lines, 99.1% of branches | sign-off W1, e5a0f24 |

Clock figures come from `scripts/clock_report.tcl` and the SLVT share from
`scripts/cell_report.tcl`, both in the finish stage, and
`scripts/finish_figures.sh` holds them to the targets.

## What is closed and what is open

Closed:

- The specification, the interface specification and the review table,
  written before the RTL, with every review finding covered by a bench run
  or a flow check.
- The bit-exact reference model and the schedule model (465.0 cycles a row
  with one lane), and the vectors of the ten bench runs.
- The full RTL at one lane, frozen at 5121bc6, passing all ten bench runs
  against the model, with mutants and coverage above their bars; the bench
  also passes on the synthesized and the final netlist (sign-off gatesim).
- Constraints for the func and shift modes, and every stage from synthesis
  to GDS as a make stage with its database: floorplan, macros, pins, taps,
  grid, scan, placement, clock tree, global route, detailed route, post-route
  repair, fill and final database, GDS.
- 16 scan chains stitched by location; a scan shift simulation of every
  chain (`make scan-shift`, and `make scan-shift-final`, which passes on the
  routed netlist of run F1) and a four-state Icarus
  simulation of the synthesized netlist (`make xcheck`), each with a
  self-test that must fail.
- CI: the bench, mutants and coverage, the flow through placement, the
  early sign-off run on the placed database, and the floorplan check.
- One whole sign-off run on the routed database (W1 in runs/signoff-run.rst,
  figures in runs/signoff.csv, written by `--record`). It passes lock, design,
  bench, coverage, mutants, size and goals, and nothing is left under the
  pending rows of gatesim, equiv, structure, placement, macros, grid,
  antenna, power, ir, corners, parasitics, sdc, constrained and exceptions.

Open:

- The block is not signed off: the whole run W1 ended SIGNOFF FAIL, 15 of
  its failed checks only because their pending rows had nothing left to
  fail (those rows are removed); its misses (rtl, routing, drc, lvs, slack,
  clocks, electrical) stand in `signoff/pending` with their figures and
  causes. Its crossings miss lay in the entries' names, which are corrected
  since and pass on a run of their own (runs/signoff-run.rst); the whole run
  has not been repeated.
- The rtl check finds 6,727 registers whose next states differ from the
  RTL, while the final netlist equals the synthesized one and the bench
  passes on both; not diagnosed yet.
- Detailed routing does not converge: 9,911 of its 10,000 shorts are signal
  wires against the via stacks that join the M2 rails to the M9 straps. The
  grid needs an intermediate mesh (runs/routing.rst), and every stage from
  the grid on must be run again.
- Setup at SS misses by 91.6 ps after routing and hold at FF by 6.3 ps; the
  post-route repair stage is skipped while the route has violations.
- The clock misses its insertion target at SS by 12 ps at transform banks 2
  and 3, and its skew target by 4 to 9 ps at every corner; 34 register clock
  pins exceed 60 ps of slew at TT. Slew misses 439 pins at SS, and 15 input
  ports reach logic without a buffer.
- The design has about twice the estimated 52,000 cells. The lane and the
  boundary cell are about 65,000 of them (the first synthesis record in runs/).
- The placement whitespace that the late change needs is not reserved yet.
- The four-state simulation runs on the synthesized netlist, because
  Icarus 13 stops with an internal assertion on the RTL of the solver
  scheduler.
- The reference half of capture banks 1 to 7 is read only by solves of more
  than 256 rows, so no bench run reads it.
- Three rows of the same-cycle table in the interface specification (an
  event with a ring write of its entry, an event with the capture command,
  a STATUS write with a flag being set) cannot be observed at the ports and
  are not tested.
- A two-lane build would need four rows in flight to reach 233 cycles a
  row (schedule model); only one lane is built.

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
