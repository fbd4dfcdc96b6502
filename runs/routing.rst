Detailed routing
================

Runs R1 and R2 routed the global route of run G5 (commit 11c020a and after) on
M2 to M7 with ``flow/route.tcl``, 8 threads. The router's own tables, from
``build/flow/logs/route.log``:

=====  =====================  ==========  ==========  ==========  =================
run    iterations             after 0th   after 1st   after 2nd   time, peak memory
=====  =====================  ==========  ==========  ==========  =================
R1     stopped in the 4th     78,392      29,730      28,252      about 21 to 24 min
                                                                  an iteration, 46 GB
R2     0th and 1st only       78,392      29,730      .           48 min, 46.7 GB
=====  =====================  ==========  ==========  ==========  =================

R1 first ran at 14 threads, reached 40 GB at 70% of its first iteration with
7 GB of the machine's 47 GB left, and was stopped and started again at 8
threads, which used as much memory. It was stopped in its fourth iteration,
since the second had removed only 5% of the violations. R2 stops after the
first repair iteration (``-droute_end_iter 1``), which had given nearly all
of the gain, so that the block reaches a GDS and a whole sign-off run; its
database is kept with its violations.

After R2, the router's table of violations by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    197      0     89      0     10      0      7      0
    EOL                  0    302      0    242      0    105      0     20      0      4      0      3
    Metal Spacing      136     97      0   1655      0     46      0     83      0     20      0      7
    Recheck             15    374      0    320      0     50      0      0      0      0      0      0
    Rect Only            0     18      0      5      0     15      0     30      0      0      0      0
    Short                0    225     10  23378      1     37      0     11      0      2      0      7
    eolKeepOut           0   1389      0    320      0    432      0     55      0     13      0      0

Its report (``build/flow/reports/route_drc.rpt``) holds 16,070 markers:
10,000 shorts, 2,209 end-of-line keep-outs, 2,044 metal spacings, 759
rechecks, 676 end-of-line spacings, 303 cut spacings, 68 off-grid rectangles
and 11 cut shorts. 9,911 of the shorts and 11,940 of all markers name VDD or
VSS, and the shorts lie on M3 inside the 1.2 um width of the M9 straps, for
example::

    violation type: Short
        srcs: net:_031965_ net:VSS
        bbox = (8.7840, 56.1430) - (8.8020, 56.1770) on Layer M3

Diagnosis
---------

The grid (``flow/grid.tcl``) connects the M2 rails straight to 1.2 um M9
straps, one of each net every 5.4 um. Each crossing of a rail and a strap is a
via stack from M2 to M9 with a landing on every layer between, and the rails
of each net are 0.54 um apart, so under every strap M3 and the other layers
carry a ladder of 1.2 um landings every 0.54 um: about 44% of the block's
width on each vertical layer, where the global router's resource table
(run G5) took 24% off M3. The detailed router did not clear the shorts in
its repair iterations. This reading follows from the markers' positions and
the grid's geometry; no route with another grid has been run to confirm it. Antennas: check_antennas found no violation
(the kit's LEF has no antenna rules). Total wire 906,868 um, 1,254,963 vias.

The intermediate mesh was not built, since power on M5 and M6 is against the
specification's layer rule. The grid was changed at its stacks instead (the
power-grid record), and run R3 routed it.

Run R3
------

R3 routed the global route of run G7 (grid of one-cut stacks, placement P9,
clock tree C6) with the router's normal iteration count, 8 threads. Its
violation count after each repair iteration, from the router's log::

    25907 2973 1547 39 26 26 12 12 9 9 9 8 8 8 8 8 7 ... 7 6 ... 6 3 3 3

=====  ==========================  =========  =========  ==========  ===========
run    grid                        after 0th  after 1st  final       time, peak
=====  ==========================  =========  =========  ==========  ===========
R2     full-width stacks           78,392     29,730     16,070      48 min,
                                                         (stopped)   46.7 GB
R3     one-cut stacks, staggered   25,907     2,973      3           176 min,
                                                                     38.1 GB
=====  ==========================  =========  =========  ==========  ===========

The 0th iteration's markers were mostly end-of-line keep-outs and rechecks
on M2, where the cells' pins are reached, and none named a supply net. The
last three markers, all off-grid rectangles (Rect Only) on M5, lie on the clk
net beside its port at the south edge, where the tree's double-width rule
meets the pin; no iteration after the 50th cleared them::

    violation type: Rect Only
        srcs: net:clk
        bbox = (159.8400, 0.4160) - (159.8640, 0.4640) on Layer M5

The post-route repair (``flow/fix.tcl``) therefore takes out the wires of
every net that a marker names, with the rule off, and routes them again
with the repaired nets. Total wire 943,905 um, 1,266,951 vias; check_antennas
found no violation (the kit's LEF has no antenna rules).

Post-route repair, run X1
-------------------------

The repair of ``flow/fix.tcl`` on R3's extracted database started from
setup -66.0 ps at SS and hold -5.0 ps at FF, inserted 133 slew buffers and
491 hold buffers and resized 74 cells, and left 1,375 nets to route again
(697 cells new, resized or moved, and the clk net of the three markers).
Its detailed route read guides for all 115,523 nets and started the 0th
iteration over the whole block; at 30% it counted 1,775,900 violations, and
it was stopped after 25 minutes. The cause was found later (next section). The repair
ran on wire-load estimates for the new nets (EST-0027), since no parasitics
were estimated after the incremental global route started. Until the cause was
found the fix stage passed R3's database on unrepaired, so the setup, hold and
slew misses of R3 stood in run S3.

Cause of X1's divergence
------------------------

Two probes on R3's database, outside the flow (scratch scripts, not
committed), 8 threads:

- A: R3's database read and routed again at once, with no change, no global
  route and no extraction. The router read 864,778 guides, took the existing
  wires as the nets' initial routing and ran its 0th iteration in its
  incremental mode (nets that keep their wires are not ripped up). The 0th
  iteration took 28.5 minutes (R3's took 36) and ended with 31 violations
  (Metal Spacing 5 on M1 and 13 on M2, Min Width 4 on M3, Rect Only 6 on M3
  and 3 on M4), where R3's report had kept 3; the 1st iteration, again over
  every tile in this mode, still had 31 at 30%, when the probe was stopped to
  free the machine. A re-read route thus costs about three sweeps of the
  block before the router's marker-only iterations.
- B: five nets' wires taken out between ``global_route -start_incremental``
  and ``-end_incremental`` in a fresh session. The incremental global route
  reported 0 routed nets and zero demand on every layer: in a session that
  read a routed database it knows no route, and nets whose wires are taken
  out without a netlist change keep their stored guides.

The difference between A and X1 is the extraction: X1 extracted parasitics
(``extract_parasitics``) in the session that it then routed and saved. The
extractor reorders every net's wire encoding in place (``odb::orderWires``),
and that rewrite does not keep the geometry; OpenROAD's issue "extract_parasitics
corrupts the routing it measures" reports the same (0 to 599 violations on a
clean route). The router then saw the rewritten wires of every net.

The fix stage now extracts only in sessions of their own
(``flow/fix_extract.tcl``), which write a SPEF and never a database; the
repair session reads that SPEF. The ECO script does the same.

Runs X2 and X3: post-route repair with extraction apart
-------------------------------------------------------

Both ran the new fix stage on R3's database: extraction in its own session
(setup -66.0 ps at SS, hold -5.0 ps at FF, as in X1), the scan tail change of
chain 15 (u_ring.core_reset_sync moved behind u_ring.u_reset_sync.stage), the
clock trunk's seven nets at three times the width (the port's net clk at the
pin's width), then repair_design (144 nets, 246 buffers), repair_timing for
setup (129 cells resized, 120 of them flavor swaps in place; +9.8 ps against
the 10 ps margin on estimates) and for hold (491 buffers), legalization with
the routed cells held, and a detailed route of the 1,412 changed nets. X3
differs from X2 only by one site of padding around the new and resized cells.

=====  ===========  ==========  ============================================
run    after 0th    after 1st   2nd iteration
=====  ===========  ==========  ============================================
X2     7,351        446         stopped at 70% (357 counted): DRT-1231
X3     7,612        about 400   stopped at 70% (315 counted): DRT-1231
=====  ===========  ==========  ============================================

Each 0th and 1st iteration took 28 to 30 minutes at a peak of 41.5 GB. Both
runs stopped on the same pins, which the router found without an access
point::

    [ERROR DRT-1231] Pin u_solver.lane_slot\[0\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_solver.u_boundary.x_i_pipe\[1\]\[6\]$_SDFF_PN0_/D does not have access point

So the new cells' neighbourhood is not the cause, and the cause is not found.
The 0th iteration's markers were shorts (1,034 on M2, 968 on M3, 902 on M4),
end-of-line keep-outs and cut spacing, where the new nets' guides, made by an
incremental global route that knows no existing route (probe B), cross
routed wires. The fix stage now keeps the timing repair off, makes the scan
and trunk changes only, writes its database before the route
(build/flow/fix_pre_route.odb) for probes of the router, and passes R3's route
on unchanged if the router stops (run X4, in the run table).

Run X4: scan tail and trunk changes only
----------------------------------------

X4 ran the fix stage with the timing repair off: the scan tail change of
chain 15 and the trunk's seven nets, 10 nets to route again and no cell
changed. The router's 0th iteration ended with 259 violations (Metal Spacing
61 and Rect Only 49 on M4, where the trunk's wider wires run, shorts 24 on
M4 and 19 on M5), its 1st with 35, and at 70% of its 2nd (28 counted) it
stopped on the same pin as X2 and X3::

    [ERROR DRT-1231] Pin u_solver.lane_slot\[0\]$_SDFFE_PP0P_/SE does not have access point

The stop thus does not come from the timing repair: the router, reading R3's
route again, loses that pin's access point once its 2nd iteration works
near it. The stage passed R3's route on unchanged, as it is written to, so
the fix database equals R3's and nothing of the scan or trunk change is in
it. OpenROAD's issue "DRT: [ERROR DRT-1231] Pin _22197_/B does not have
access point" reports a pin that pin access had served and the detailed
router then found without an access point. A probe on build/flow/fix_pre_route.odb of X4 (scratch script, pin access
only, 8 threads) gave each of the three pins that the router named one
preferred access point: u_solver.lane_slot[0]/SE (SDFHx1, mirrored) on M1,
and u_solver.u_boundary.x_i_pipe[1][6]/D and u_solver.u_residual.entry[1][545]/D
on M2. Pin access itself thus serves the pin, and the point is lost in the
router's 2nd iteration, as in that issue. Not yet tried: a route that ends
after the 1st iteration and a second router session on its result, or the
flop moved by a site before the route.

Run R4: the tree and scan changes made before the route
-------------------------------------------------------

Run W2 (commit 4ce0a74, ``make signoff RECORD=1`` from an empty build/)
makes in the tree and stitch stages what X4 could not bring to the database:
the trunk's six nets below the port take a rule of three times the minimum
width, the clk port's own net takes none (``flow/cts.tcl``), and the stitch
stage ends chain 15 on u_ring.core_reset_sync (``flow/stitch.tcl``, the
whole sign-off run record). Global route G8 repaired with margins
(25% slew and capacitance, 20 ps setup and hold), which added 699 slew
buffers on 332 nets and 6,447 hold buffers, and R4 routed it with the
router's normal iteration count at 8 threads. Violations after each
iteration, from the router's log::

    26393 3049 1749 24 6 6 3 3 3 ... 3 0

=====  ==========================  =========  =========  ==========  ===========
run    tree rule                   after 0th  after 1st  final       time, peak
=====  ==========================  =========  =========  ==========  ===========
R3     double width, port net too  25,907     2,973      3           176 min,
                                                                     38.1 GB
R4     three widths, port net      26,393     3,049      0           57 min,
       without                                                       38.5 GB
=====  ==========================  =========  =========  ==========  ===========

The last three markers, from the 6th iteration to the 20th, were off-grid
rectangles (Rect Only) on M4 of clknet_1_0_0_clk at (103.40, 69.10 um), one
of the trunk nets; the 25th iteration cleared them, and the router stopped
there with none (build/flow/reports/route_drc.rpt-20.rpt and -25.rpt). R3's
three markers at the clk port did not appear. Total wire 950,532 um,
1,319,994 vias; check_antennas found no violation. The fix stage then found
nothing to change (no chain ending on a first stage, no trunk net with an
even width, repair off) and passed R4's route on without routing again.

Run X6: post-route repair on R4, with the route run again after DRT-1231
------------------------------------------------------------------------

X6 is the fix stage of commit ff460ea (repair on, margins 10% and 10 ps,
and a route that stops on DRT-1231 run again in the same session with the
named pins' nets unrouted, at most three times), started by ``make signoff
RECORD=1`` in W2's build, so on R4's route. Extraction of R4 gave setup
-57.8 ps at SS and hold -4.5 ps at FF; the repair inserted 11 slew buffers
on 10 nets, resized 57 cells (51 of them Vt swaps, 49 in place) and
inserted 79 hold buffers, reaching +10.4 ps setup and +10.0 ps hold on the
extracted parasitics with the new nets on estimates; 97 cells were new,
resized or moved and 192 nets lost their wires. Violations after each
iteration, from build/flow/logs/fix.log::

    attempt 1: 2045 89, then DRT-1231 in the 2nd iteration:
        Pin u_solver.u_residual.entry\[2\]\[1396\]$_SDFF_PN0_/SI
    attempt 2 (its net _007270_ unrouted too): 2130 178 134 101 101 ... 101
        (3rd to 17th iteration) 134, then DRT-1231 in the 18th:
        Pin u_solver.u_boundary.x_i_pipe\[1\]\[6\]$_SDFF_PN0_/D

Each 0th and 1st iteration took about 13 minutes, the stalled ones under a
minute each, at a peak of 42.8 GB; the session's memory did not grow from
one attempt to the next. The 101 markers that no iteration cleared were, by
the router's table, shorts (19 on M2, 7 on M3, 5 on M4, 1 each on M5 and
M6), metal spacing (7 on M1, 18 on M2), end-of-line keep-outs (6 on M2, 9
on M3, 3 on M4, 3 on M6), off-grid rectangles (6 on M3, 3 on M4), 4 minimum
widths on M3 and 3 cut-spacing markers. The router wrote no marker file
before it stopped, so where they lie was not read. x_i_pipe[1][6]/D is the
pin that X2 and X3 stopped on. The count stalled after the 3rd iteration,
so the run was stopped in its third attempt's 0th iteration, and the
repair is off again in the stage (commit e2ff8dc), which then passes
the route on unchanged, as in W2. Retrying a route after DRT-1231 thus
gets past one stop but not to a clean route on this block.

Run X8: post-route repair, then the whole block routed again from its guides
----------------------------------------------------------------------------

X6 showed that an incremental detailed route of the repaired nets among the
routed ones does not converge on this block. The sign-off tool's closing
notes describe the same stop (DRT-1231 after an ECO) and its remedy: take
the wires off and route again from the guides. The fix stage (commits
76f5975 and c67f547) therefore repairs at 15 ps of setup and hold margin,
legalizes the new and resized cells with a site of padding, lets the global
router follow the changes incrementally, and then removes the wires of
every signal net, keeping the guides, and runs the detailed route of the
whole block with the router's normal iterations. A repair that comes out
worse than the route on markers, unrouted nets or worst slack is kept aside
and the route goes on (c67f547), so that a whole run still reaches
sign-off. Run X7, the same stage on W2's route in a scratch copy, was ended
by a machine shutdown during its pin access, and its log was lost with the
cache; X8 is the fix stage of the whole run W3, on R5's route (which is
R4's: every stage before it gave the same figures as in W2).

From build/flow/logs/fix.log and build/flow/reports/fix.rpt of W3, read
before a second start of the stage removed the report and wrote over the
log (the whole sign-off run record):

- extraction of R5 before repair: setup -57.8 ps at SS (TNS -523.8 ps),
  hold -4.5 ps at FF;
- repair_design: 11 buffers on 10 slew nets; setup repair on 44 endpoints:
  73 cells resized (8 up, 65 threshold swaps) and 1 load-splitting buffer;
  hold repair on 253 endpoints: 285 hold buffers;
- legalization: 305 cells new, resized or moved, 60 threshold swaps in
  place, 604 nets changed; then all 121,125 signal nets routed again.

Violations after each iteration of the detailed route (one attempt, no
DRT-1231)::

    26827 3023 1587 37 10 10 6 3 3 0

The route took 72 minutes at 8 threads (0th and 1st iterations 28 and 27
minutes), with a peak of 41.6 GB; total wire 947,401 um at the end against
R4's 950,532 um. The stage took 5,392 s in all. Extraction
of the result, in a session of its own:

==========================  ============  ==========
figure                      R5 (before)   X8 (after)
==========================  ============  ==========
setup WNS at SS             -57.8 ps      +5.9 ps
setup TNS at SS             -523.8 ps     0
hold WNS at FF              -4.5 ps       +10.4 ps
hold WNS at SS              +48.1 ps      +50.3 ps
router markers              0             0
unrouted nets               0             0
cells                       .             127,969
==========================  ============  ==========

The route stage's report gives no cell count, hence the dot. Of the 15 ps
of margin, 9.1 ps of setup and 4.6 ps of hold went to the
difference between the repair's estimate of the new nets and the block
routed again and extracted.
