Late change as an ECO
=====================

The late change (specification, section Late change) is applied by
``make eco`` to the routed frozen database. ``flow/eco_synth.tcl``
synthesizes the patched copy with the wires sample_data,
u_regressor.feedback_i, u_regressor.feedback_q and u_registers.read_value
kept by name, and ``scripts/eco_netlist.py`` finds the patch by random-vector
simulation of that netlist against the database's own netlist, with the
cells' Liberty functions, matching flops by register name. The loads of the
registered capture read data move to the new feedback nets, the changed
registers get new D logic, and every register and output is compared again
before the database is touched.

Run E1 ran ``flow/eco.tcl`` with ``ECO_STOP=groute`` on the finished database
of run F2 (4 threads, 5 minutes, commit 92e108a and the keep synthesis of
that checkout). From its log::

    registers added 28
    registers with a new D 16
    cells added 763
    cells removed 247
    check, seed 2: 13706 registers and every output equal but scan_out*
    check, seed 3: 13706 registers and every output equal but scan_out*
    eco: 1563 nets to route again

The 104 placement blockages of the two rooms were released, the new cells
were legalized with every frozen cell locked (largest move 8.6 um, HPWL up
1%), and the changed nets were routed globally.

==================  ============  =================
figure              E1            goal
==================  ============  =================
cells added         763           28 to 800
cells moved         0             at most 800
nets rerouted       1,563         at most 1,800
                    (global)
==================  ============  =================

Not run: the ECO's detailed routes, its repair round, fill, the GDS, and
``signoff run signoff/dpd_reconf_eco.toml``. The simulation check is not a
proof; equiv in that sign-off run is. In an earlier test on the global-route
database of run G7, repair on placement parasitics found setup misses up to
-400 ps at u_registers.clip_count, the path from clip_increment in the
capture room to the counter beside the register file; its repair on
extracted parasitics has not run. The frozen database itself is not closed
(the whole-run record), and the ECO's detailed route uses the same
incremental route as the post-route repair, which diverged in run X1. The 28
new flops are scan flops that are on no chain. The repair and hold buffers
still to come will add to the 763 cells, and may take cells added past its
goal of 800.

Script changes after run X1's diagnosis
---------------------------------------

The cause of X1's divergence (the routing record: extraction rewrote the
wires of the session that then routed) applied to the ECO script too, which
extracted between its two detailed routes. ``flow/eco.tcl`` now reads the
frozen route's SPEF for the unchanged nets, repairs the patch with margins
of 10 ps on estimates for the new nets, legalizes the new and resized cells
with a site of padding, routes once, and extracts the written ECO database
only in ``flow/fix_extract.tcl``. This version has not run. The frozen fix
stage's route of repaired nets stopped on DRT-1231 (runs X2 and X3), and the
ECO's route of its repair nets may meet the same stop.

Run E2: the current script on W3's finished database
----------------------------------------------------

Run E2 is ``make eco`` at commit f696103 (8 threads) in the build of run
W3, whose finished database (F4) signs off (run W4), while the whole run W5
went on beside it with priority. It used the keep synthesis of the patched
copy and ran ``flow/eco.tcl`` up to its detailed route. From its log
(build/eco/logs/eco.log)::

    room blockages released: 104
    registers added 28
    registers with a new D 16
    cells added 763
    cells removed 253
    check, seed 2: 13706 registers and every output equal but scan_out*
    check, seed 3: 13706 registers and every output equal but scan_out*
    room capture: 290 new cells
    room ring: 473 new cells
    eco: 1669 nets to route again

The 763 cells were legalized into the rooms (largest move 10.5 um, HPWL up
1%). The repair on the frozen route's parasitics and estimates for the new
nets inserted 3 slew buffers, found 83 setup endpoints from -68.2 ps (worst
u_regressor.term_q_part[0][15], behind the new sample path) and ended at
+10.4 ps on those estimates with 95 cells resized and 1 buffer; it found no
hold miss; the second legalization moved 822 cells by at most 3.7 um.

The detailed route started at 11:28 and was stopped at 11:32 in its 0th
iteration (20% done, 0 violations so far), by a memory watch that ends the
ECO when the machine's free memory falls under 6 GB: it fell to 5.6 GB of
47 GB. The router loaded the guides of all nets (906,117 guides, track
assignment over 527,882 vertical and 373,055 horizontal wires), so the
ECO's detailed route needs about the memory of a whole route and cannot
share the machine with another run's detailed route. Its result on the
nets' count, the route itself, the ECO's repair on extracted parasitics,
fill, GDS and its sign-off have not run.

Run E3 ran ``flow/eco.tcl`` alone (``openroad -no_init -exit
flow/eco.tcl``, THREADS=6, so that it and W5's global-route stage kept
within the 15 cores) on the same database and keep synthesis, with the
memory watch set to 2.5 GB. Everything up to the route repeated E2's
figures. Its detailed route began at 12:07; the router's 0th iteration
took 20 minutes with 39.4 to 40.8 GB (its log) and ended with 5,112
violations, mostly shorts and end-of-line keep-outs on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    169      0    161      0     35      0      5      0
    EOL                  0    132      0    122      0     95      0     20      0     10      0      0
    Metal Spacing        4    121      0    120      0     39      0     15      0      9      0      0
    Recheck              0     82      0     78      0     82      0     27      0      6      0      2
    Short                0    576     40    629      8    390     17    142      0    140      1      2
    eolKeepOut           0    675      0    450      0    531      0    119      0     48      0      3
    Total wire length = 979088 um.

The memory watch stopped it at 12:31, 30% into the 1st iteration (4,064
violations). The router works over the whole die in each iteration however
few nets were taken out, so the ECO's route costs about what the fix
stage's route of the whole block costs (72 minutes in run X8) and must run
alone on this machine. The wire length after the 0th iteration, 979,088 um,
is 31,687 um above sign-off's figure for the frozen block (947,401 um, run
W4); how much of that is the ECO's own nets was not measured.

==================  ============  ==============  =================
figure              E1            E2              goal
==================  ============  ==============  =================
cells added         763           763 + 4 repair  28 to 800
cells moved         0             not reported    at most 800
nets rerouted       1,563         1,669           at most 1,800
                    (global)      (to route)
==================  ============  ==============  =================

E2's instance report, which counts the cells added, resized and moved, is
written after the route and was not written. Both legalizations hold every
routed cell whose master is unchanged, so the script does not move frozen
cells; resized cells may move.

Rounds of the ECO
-----------------

The ECO now runs in two rounds with a database after each, so that a change
to the second redoes only the second. ``flow/eco.tcl`` applies the patch,
places the new cells, links the new flops into the scan chains, repairs on
the frozen route's parasitics and estimates for the new nets, routes the
changed nets and writes ``build/eco/route.odb``. ``flow/eco_fix.tcl``
extracts that database in a session of its own, repairs what is left on the
extracted parasitics, routes again where a cell changed or a marker is left,
fills, and writes the final database and the instance report.
``flow/eco_reports.tcl`` then writes the clock, SLVT and utilization reports
of the final database in the finish stage's form, for the final checks.

Both rounds time the SRAMs with the constraints' own derates only. The
frozen stage scripts also ease the SRAMs' checks by 0.72 at the early
corner, which hid 14 ps of hold at the SRAM data pins from the flow (run
H1). ``flow/eco_common.tcl`` opens each ECO session without that derate,
and ``flow/eco_extract.tcl`` sources the frozen extraction script unchanged
and takes its summary again with the check's derate at 1.0, keeping the
frozen script's summary beside it. The frozen stage scripts are not changed.

The 28 new flops join the chain of the nearest chain flop on their own clock
leaf, right after it. A new flop takes the scan input net of the next flop
in the chain (or of the chain's scan output buffer), that flop takes the new
flop's output, and the new flop's enable moves from the scan_en port's net
to its neighbour's leaf of the enable tree. The chain description for the
ECO database is ``build/eco/reports/scan_chains_eco.txt``. Hold on the new
links is repaired with the rest, since the flow's timing leaves scan_en free
and so times the shift paths on the core clock.

Run E4: the ring room overfilled
--------------------------------

Run E4 is ``make build/eco/route.odb`` at commit e09023d (8 threads) on the
signed-off database of run W5, with the machine to itself. Up to the route
it repeated E2's patch (763 cells added, 253 removed, 290 into the capture
room and 473 into the ring room). The scan links put 7 new flops on chain 0
(911 flops) and 21 on chain 9 (925), each within 1.4 um of the flop it
follows. On the frozen route's parasitics and estimates, without the early
derate on SRAM checks, the patch left setup at -68.2 ps (SS) and hold at
+0.4 ps (FF). Repair inserted 3 slew buffers, resized 78 cells (60 of them
threshold swaps) for 77 setup endpoints, ending at +5.6 ps, and inserted 3
hold buffers for the SRAM data pins (worst after it +3.3 ps at
``u_solver.u_factor.u_bank_0.u_ram/wdata_in[18]``). 1,411 nets lost their
wires.

The detailed route took 16.5 minutes and 42 GB for its 0th iteration, 14.8
minutes for the 1st, and about 4 minutes for each later one, however few
markers were left, since the router sweeps the whole die::

    iteration     0      1      2      3      4      5      6
    markers    5571   1316   1135    945    864    812    812

The count stalled after the 5th iteration and the run was stopped in the
7th. The 812 markers of the 5th iteration (``eco_drc.rpt-5.rpt``) were 384
end-of-line keep-outs, 225 shorts, 94 end-of-line spacings, 62 metal
spacings, 40 cut spacings and 7 cut shorts, on M2 (340), M3 (240) and M4
(154), and every one lay in the ring room (170.9 to 179.6 um by 146.1 to
153.6 um). The ring room is 65.3 um2 and was sized for 297 cells at about
half its area (specification, section Late change). The script put every
new cell into its nearest room, so the ring room took 473 cells, which with
a site of padding each cover most of its area, and the router found no
tracks for their pins.

Fix: each room now takes new cells, those nearest it first, up to half of
its area counted with the padding, and the others are placed at the mean of
the pins on their nets and legalized into the whitespace round them, with
every frozen cell held.

Run E5: crossing wires kept
---------------------------

Run E5 is ``make build/eco/route.odb`` at commit 5afa572 with
the room fill (8 threads, beside side runs of a few GB each that a memory
watch would have stopped first). The rooms took 290 cells (capture) and 273 (ring), and 200 cells were
legalized outside them, largest move 7.4 um. The scan links then put 7 new
flops on chain 0 and 21 on chain 7. Before repair the patch gave -68.2 ps of
setup at SS and -21.4 ps of hold at FF, on a new scan link; repair ended at
+5.6 ps and +3.3 ps with 78 cells resized, 3 slew buffers and 7 hold
buffers, and 1,441 nets were routed again.

The router stopped in the 2nd iteration of its first attempt on a pin
without an access point::

    [ERROR DRT-1231] Pin u_solver.u_scheduler.ready_now\[0\]$_SDFF_PP0_/D does not have access point

The script took that pin's net up as well and routed again. The second
attempt ran all 64 iterations (0th 15.4 minutes, 1st 16.2, then seconds to
a minute each) and stalled at 662 markers from its 12th iteration on::

    iteration     0      1      2      3      4     5 ...  11   12 ... 63
    markers    5516   1338   1200    762    709   691 ... 662  662 ... 662

The 662 markers were 282 end-of-line keep-outs, 217 shorts, 71 end-of-line
spacings, 41 metal spacings and 29 cut spacings, 465 of them on M2; 185 lay
in the ring room, 112 in the capture room and 365 round the cells placed
outside the rooms. The shorts at the new flop
``u_registers.clip_count[10]`` are typical: M2 wires of unchanged nets
(``_044125_``, ``_043837_``, ``_044146_``) run over the new cell, and the
router, which keeps the wires of the nets that it was not given, never moved
them. In E4 the same happened in the overfilled ring room.

Fix: before the route, every unchanged net whose M1 or M2 wires or V1 or V2
vias pass over a new, moved or resized cell (with a site of margin) loses its
wires as well, keeping its guides. On the frozen database a test of the
script with 4,494 cells taken as changed found 11,076 such nets in 24 s,
about 2.5 a cell, so the ECO should route about 2,000 more nets than E5.
The ECO configuration's goal of at most 1,800 nets routed again did not
count the wires over the new cells. Its derivation now adds them, 2.5 a cell
from that test for at most 800 cells, and the goal is at most 3,800.

Run E6: the route closes, the timing does not
---------------------------------------------

Run E6 is ``make eco`` at commit e2e4dea (8 threads) on W5's database. The
first round repeated E5 up to the route (the same rooms, scan links and
repair), then took up 919 unchanged nets whose wires pass over the changed
cells, 2,084 nets in all. The router closed in its 7th iteration, in 36
minutes (0th iteration 16.3 minutes, 1st 14.0)::

    iteration     0     1     2     3     4     5     6     7
    markers    6950   415   281    48    18    13    13     0

Extraction of that route in the repair round (``eco_fix_before.txt``)
showed what the first round's repair could not see::

    slow setup_wns_ps -877.6
    slow setup_tns_ps -91402.6
    fast hold_wns_ps 3.6

The worst path runs from rst_n through the reset bypass and 12 new cells of
the clip counter's logic, with slews of 120 to 250 ps on the new nets, to
``u_registers.clip_count[9]``. The limits report gave 45 slew and 6
capacitance misses, up to 775 ps at the inputs of new cells behind the
capture read mux. The first round timed the new nets on wire-load models
(EST-0027: no estimated parasitics), which know nothing of the distance
between the 200 cells placed outside the rooms and their loads, so its
+5.6 ps was an estimate without wires.

The repair round on the extracted parasitics inserted 113 slew buffers,
resized 1,048 cells (743 of them threshold swaps), cloned 17 and ended at
+0.55 ps of setup on its estimates, short of its 1 ps margin
(RSZ-0062), with no hold miss. 381 cells were legalized, 2,443 unchanged
nets pass over changed cells, and 2,615 nets went to the route again.
The route of the repair round closed in its 5th iteration (7,439, 273,
128, 16, 6, 0 markers). The final extraction (``eco.rpt``) and the final
reports in functional mode (``flow/eco_reports.tcl``, test_mode held at 0 as
sign-off's functional mode holds it) gave:

==========================  ==============  ==============  ================
figure                      frozen (F5)     E6 flow         E6 func mode
==========================  ==============  ==============  ================
setup WNS at SS             +5.9 ps         -171.0 ps       -87.6 ps
setup TNS at SS             0               -5,343.7 ps     not reported
hold WNS at FF              +10.4 ps [1]_   +3.6 ps         +3.6 ps
clk insertion at SS         346.4 ps        .               350.0 ps (FAIL)
clk skew at SS              72.1 ps         .               73.4 ps
clk insertion at TT, FF     278.9, 243.9    .               282.1, 246.8 ps
SLVT share                  3.6%            .               4.2%
utilization                 60.5%           .               60.7%
cells added                 .               905             goal 28 to 800
cells resized               .               514             .
cells moved                 .               0               goal 800
cells removed               .               253             .
nets routed again           .               2,084 + 2,615   goal 3,800
router markers              0               0               .
==========================  ==============  ==============  ================

.. [1] with the frozen scripts' early derate on SRAM checks; sign-off's
   hold figure for the frozen block is +1.5 ps.

The flow's figure times the reset bypass with test_mode free, so its worst
path (rst_n through the bypass into ``u_registers.clip_count[10]``, under
the functional reset bound of 1,111 ps) is one that sign-off's functional
mode does not have and its shift mode bounds at 3,000 ps. In functional mode
the worst path is -87.6 ps. The latest clock pin at SS is
``u_capture.u_bank_4.u_ram/clk`` at 350.0 ps, 3.6 ps later than the frozen
block's latest, which fails the 350 ps target by a fraction of a
picosecond; the clock nets that pass over changed cells are routed again
with the rest, which is the likely cause and was not traced. The new flops'
clock pins arrive at 314.5 to 314.8 ps at SS, 249.8 to 250.1 ps at TT and
215.6 to 215.9 ps at FF; ``eco_clock_pins.tsv`` matched only the two new
flops whose names have no bus index (early_row and clip_increment), since
the timer writes escaped names differently from the database, so the other
26 are in ``finish_clock_sinks.tsv`` but not listed. The scan chains of the
ECO database are chain 0 (911 flops), 3 (905), 7 (926), 11 (905) and 14
(905), the others as frozen.

Diagnosis. The 200 cells placed outside the rooms sit at the mean of their
pins, which spreads the clip counter's logic across the block, and the
first round repaired them on wire-load models. The repair round on
extracted parasitics then worked on estimates for the 113 new buffers and
1,048 resized cells and could not see the wires of the route that followed,
so E6 ended 171 ps short. Three changes are justified for the next run: the
first round times the new nets on placement estimates (estimate_parasitics
-placement before the frozen SPEF is read, so that only the new nets keep
estimates); the cells outside the rooms are placed beside the new cells that
they drive rather than at the mean of every pin; and the repair round runs
on extracted parasitics a second time after its route. The cells-added goal
(905 against 800) follows from the 113 slew buffers and clones of the
repair round and should fall with a compact placement.

Not run on E6's database: ``signoff run signoff/dpd_reconf_eco.toml`` to
its end, the ECO's final checks and its views (see the run table for what
ran after this record was written).

Final checks on E6's database, run by hand with the commands of ``make
final-checks-eco``: the four-state simulation of the patched copy's netlist
passed (``XCHECK PASS``, 998 clk and 269 ring_clk cycles), the figures
failed on the clock insertion at SS above, and the scan shift simulation
stopped on chain 0::

    scan flops 13706 in 16 chains, 13706 in the database
    [ERROR DFT-0006] chain 0: after sample_data\[7\]$_SDFFE_PP0P_ the chain reaches 0 scan inputs

The patch moves every load of the registered capture read data to the gain
stage's output, and 32 of those loads are the scan inputs of the chain
flops that follow the sample_data registers, so chain 0 leaves sample_data[7]
for the new logic. Equivalence in functional mode does not see it. The
script now keeps the scan pins of frozen flops on their own nets when it
applies the patch; this change has not run.

Sign-off run S6, ``signoff run signoff/dpd_reconf_eco.toml -j 4`` on E6's
database at commit 6f610e7, started beside CI and stopped unfinished when
the session ended (its checks still running then had not reported). Its
finished checks::

    PASS  frozen       7 of 7 items passed, 1475 s
    PASS  grid         7 of 7 items passed, 1777 s
    FAIL  lvs          6 of 7 items passed, 1848 s
            fail opens: 1 of 121779 nets open: clknet_1_0_0_clk (clkbuf_2_0_0_clk/A on M1 at 103.447 69.354 um does not reach clkbuf_2_1_0_clk/A)
    PASS  crossings    5 of 5 items passed, 2147 s

Later in the same run::

    FAIL  equiv        5 of 6 items passed, 2628 s
            fail registers: 43 of 13706 registers' next states differ from the synthesised netlist: creg_rdata[0], creg_rdata[10], creg_rdata[11], creg_rdata[12], creg_rdata[13] and 38 more
    PASS  bench        16 of 16 items passed, 2737 s
    PASS  placement    4 of 4 items passed, 2746 s
    PASS  coverage     3 of 3 items passed, 2746 s
    PASS  power        4 of 4 items passed, 3114 s

The registers that differ (``equiv/points.txt``) are the register file's
read data creg_rdata, gain_shift and u_registers.clip_count, all behind the
register file's address decode, so the patch that ``scripts/eco_netlist.py``
found by random-vector simulation is not equal to the patched RTL there,
although its two simulation seeds and the bench passed. The cause was not
traced; the decode of the CTRL and CLIP_COUNT addresses is rarely hit by
random vectors, and the patch check needs directed vectors for it or a
formal comparison before the database is touched.

The frozen check passed, so ports, pins, pin order, outline and the M8, V8
and M9 straps are as frozen. The open is on a clock trunk net, one of the
nets that the ECO routes again because its wires pass over changed cells,
after the script took the trunk's non-default rule off for the incremental
global route (run G6's GRT-0229). The router reported no marker and no
unrouted net; the cause of the open in the GDS was not traced. Clock nets
should keep their wires or their rule in the next run.

The patch's equivalence
-----------------------

The cause of S6's 43 registers was found on the patch alone. The patch
script had held test_mode at 0 as well as scan_en, so the reset that the
test mode bypasses (``rst = test_mode ? !rst_n_async : rst_stretched``) and
the reset synchronizer's register had the same signature, and the new logic
took the register. Sign-off holds only scan_en. E6's patch, applied to the
dump of W5's database and simulated with test_mode free, differs at 26
registers on one seed (creg_rdata, gain_shift, clip_count, early_row), the
failure that the check should have shown.

With only scan_en held, the check still passed on two seeds and failed on a
third, and a patch that passed sixteen seeds still failed sign-off's check
at 31 registers. Applied to W5's database with every new clock pin on its
first leaf (an OpenROAD session that reads the patch file and writes the
database), and checked by ``signoff run ... --only equiv`` with the
configuration's database path pointed at it (run S7a, 72 to 147 s a run),
the patches showed three faults of the script:

- a match by signature alone took nets whose fan-in differs, for example a
  net of the early-row compare matched one that also reads the register
  address, equal on every vector of every seed;
- the new registers stayed at a rate of 1/2 while every other input took
  the skewed rates, so the new 16-bit counter never read all ones;
- sign-off's counterexamples have four or five ones among about 300 inputs,
  which none of the three segments reaches.

The script now requires a match to have the same registers, ports and macro
outputs in its fan-in (a mask of two bits a leaf, 8,192 bits wide), gives
the new registers the same rates as the rest, adds segments at 1/64, 63/64
and 1/512, and checks on sixteen seeds. Where a seed finds a difference, the
vectors on which it differs join the signatures and the patch is built
again, and the patch stands only when at least eight unspent seeds pass.
On W5's database the patch (758 cells added, 252 removed, 162 loads moved)
passed all sixteen seeds at the first build, and S7a then gave::

    PASS  equiv        6 of 6 items passed, 72 s
            note: compared only with scan_en = 0

Run E7 (``make eco`` at commit 284cdfb, with the first two fixes of this
section not yet made) stopped 9 minutes in, in the first round's
repair_timing::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

That round timed the changed nets on placement estimates (estimate_parasitics
-placement, then the frozen SPEF less the changed nets read over it) and
had the incremental global route open, as in E6. Its summary after the
patch was -142.4 ps at SS against E6's -68.2 ps on wire-load models. The
incremental global route now starts after the repair, in the route step, and
one pin of every net to be routed again is taken off and put back so that
the global router takes the net up.

Run E8 (``make eco`` at commit c87c378) started the incremental global route
after the repair, in the route step, and took one pin of every net to be
routed again off and back on so that the global router would take the net
up. The patch passed all sixteen seeds (758 cells added), 525 of them
outside the rooms within reach of their pins, and the repair on placement
estimates began at -543.5 ps against the -142.8 ps of the summary before
it, so the repair estimates every net again once placement estimates are
on, the frozen nets included. It inserted 97 buffers, resized 435 cells
and reached +4.8 ps on its estimates. The detailed route then stopped
before its first iteration::

    [ERROR DRT-0222] Pin sample_data\[12\]$_SDFFE_PP0P_/SI is not visited by any guide

The eight pins that no guide visits were first taken to be the pins that
had been taken off and put back. Sign-off's structure check on E9's
database names the same eight scan inputs as undriven (see run E9 below),
so the stop came from the patch, which had removed their hold buffers, and
the order of the global route was not its cause. E9 nonetheless starts the
incremental global route before the patch again, as in E6, and gives the
changed nets a wire load of their pins' half perimeter at the signal wire's
0.173 fF/um in place of placement estimates. The repair round keeps the
extraction and times its own new nets on wire-load models, as in E6.

Run E9: setup within 21 ps in functional mode
---------------------------------------------

Run E9 is ``make eco`` at commit 9852baa (8 threads) on W5's database, run
alone on the machine from 00:10 to 02:30 (first round 2,998 s, repair round
5,126 s, GDS, picture and final reports 241 s). The patch passed its sixteen
seeds at the first build (758 cells added, 252 removed). The rooms took 213
(capture) and 20 (ring) cells, the other 525 were legalized within 6.6 um of
the mean of their pins, and the 28 new flops joined chains 6 and 7. The
1,328 changed nets carried their half-perimeter wire loads, and the first
round's repair began at -507.9 ps and ended at +5.0 ps on them (919 cells
resized, 18 cloned, 20 buffers, 3 hold buffers). 3,669 nets were routed
again, 2,549 of them unchanged nets over changed cells, and the router
closed in its 4th iteration::

    iteration     0     1     2     3     4
    markers   10834   408   228    10     0

The repair round then ran twice, each time on the extraction of the route
before it:

============================  ============  ============  ============
figure at SS, flow's view     E9 route      round 1       round 2
============================  ============  ============  ============
setup WNS before repair       -287.0 ps     -75.9 ps      .
setup TNS before repair       -30,688.9 ps  -1,798.5 ps   .
cells changed                 .             442           21
nets routed                   .             1,509         91
router markers per iteration  .             3790 170 87   635 14 1 0
                                            0
setup WNS after the route     -287.0 ps     -75.9 ps      -70.4 ps
============================  ============  ============  ============

The worst path of the first extraction began at a new flop of the gain
stage's shift select (``u_regressor.shift_q_copy[1]``, SDFHx1), whose output
drove 30.9 fF with a slew of 498 ps before the repair buffered it. After
round 2 the flow's worst path (-70.4 ps) runs from rst_n through the reset
bypass, which the flow times with test_mode free, into
``u_registers.clip_count``. The final reports in functional mode give:

==========================  ==============  ==============  ================
figure                      frozen (F5)     E6              E9
==========================  ==============  ==============  ================
setup WNS at SS, func mode  +5.9 ps         -87.6 ps        -20.7 ps
setup WNS at SS, flow       +5.9 ps         -171.0 ps       -70.4 ps
hold WNS at FF              +10.4 ps [1]_   +3.6 ps         +3.6 ps
clk insertion at SS         346.4 ps        350.0 ps        349.0 ps
clk skew at SS              72.1 ps         73.4 ps         74.9 ps
clk insertion, skew at TT   278.9, 59.9     282.1, 63.0     281.0, 64.3 ps
clk insertion, skew at FF   243.9, 55.0     246.8, 58.0     245.7, 59.2 ps
SLVT share                  3.6%            4.2%            4.3%
utilization                 60.5%           60.7%           60.7%
cells added                 .               905             843 (goal 800)
cells resized               .               514             702
cells moved                 .               0               0 (goal 800)
cells removed               .               253             252
nets routed, both rounds    .               2,084 + 2,615   3,669 + 1,562
router markers              0               0               0
==========================  ==============  ==============  ================

.. [1] with the frozen scripts' early derate on SRAM checks; sign-off's
   hold figure for the frozen block is +1.5 ps.

The 28 new flops' clock pins arrive at 306.4 to 330.2 ps at SS, 242.5 to
264.1 ps at TT and 208.7 to 228.9 ps at FF (``eco_clock_pins.tsv``, every
one of the 28 now listed). The latest pin at every corner is still
``u_capture.u_bank_4.u_ram/clk``, 2.6 ps later at SS than in the frozen
block. Chains 6 and 7 are now 911 and 925 flops long, the others as frozen.

Final checks (``make final-checks-eco``, 02:30): the clock, SLVT and
utilization figures pass and the four-state simulation passes, and the scan
shift simulation stops as in E6::

    [ERROR DFT-0006] chain 0: after sample_data\[7\]$_SDFFE_PP0P_ the chain reaches 0 scan inputs

The patch still moves the scan inputs that follow the sample_data registers
to the gain stage. The apply step keeps those pins on their nets, but their
nets were driven by hold buffers, which the patch then found without a load
and removed, so eight scan inputs are undriven. The script now leaves scan
inputs and enables out of the loads that the cut moves. Built on W5's
database, that patch removes no hold buffer (243 cells removed, 130 loads
moved), and sign-off's structure check passes on it before placement (run
S7b). It has not run through the ECO.

Sign-off run S7 on E9's database
--------------------------------

Run S7 is ``signoff run signoff/dpd_reconf_eco.toml -j 6`` on E9's database
at commit 3ce4986, 02:30 to 03:06 (2,124 s). Its verdict::

    SIGNOFF FAIL dpd_reconf_eco (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, structure, routing, parasitics, constrained, goals, record; open: lvs, slack; not applicable: antenna, rebuilt, levels, faults

Passed: lock, design, size, placement, crossings, frozen, grid, electrical,
macros, corners, power, exceptions, clocks, sdc, ir and drc. The frozen
check holds the ports, pins, pin order, outline and the M8, V8 and M9
straps as frozen. Sign-off's drop on the ECO database passes its check
(ir, 2 of 2 items).

Equivalence now holds. The equiv check proved every register and output
of the ECO netlist equal to the synthesized patched RTL and failed only on
the pending row that S6 had left (``nothing fails under the pending row
dpd_reconf_eco:equiv: remove the row``); the row is gone.

The bench, coverage, mutants, gatesim and rtl failures are not the
design's. ``make final-checks-eco`` started two seconds after S7 and wrote
the patched copy again (its inputs had changed with the merge of the
mutant checks), and S7 read the copy's configuration in those seconds, so
those checks ran the frozen bench and the frozen RTL against the patched
netlist (``tests/cases/expect_clip_d1,clip_d4,clip_saturate.hex is
missing``, ``63 registers of the final netlist have no partner:
clip_increment, gain_shift[0] ...``). Runs S7c (``--only
lock,design,bench,coverage,mutants,gatesim``, 2,392 s) and S7d (``--only
lock,design,rtl``, 330 s) repeated them on the finished copy, and every one
passed::

    PASS  bench        16 of 16 items passed, 1479 s
    PASS  coverage     3 of 3 items passed, 1479 s
    PASS  gatesim      24 of 24 items passed, 1982 s
    PASS  mutants      2 of 2 items passed, 2392 s
    PASS  rtl          6 of 6 items passed, 330 s

The rest are the database's misses, now in signoff/pending:

==========================  ===================================================
check                       E9's database
==========================  ===================================================
slack (open)                setup/func/SS -20.7 ps, sample_data[5]/QN to
                            u_regressor.term_i_part[0][17]/D, 18 of 29,108
                            endpoints; hold passes (+3.6 ps)
lvs (open), routing,        clknet_1_0_0_clk open: clkbuf_2_0_0_clk/A on M1
parasitics                  does not reach clkbuf_2_1_0_clk/A
structure, constrained      eight scan inputs undriven and unconstrained
                            (cap_data_reg[17], sample_data[12], five of
                            u_solver.u_residual.entry[2] and one more)
goals                       cells_added 843 (at most 800), nets_rerouted
                            4,547 (at most 3,800)
record                      no row for dpd_reconf_eco in runs/signoff.csv
                            (the release run's --record)
==========================  ===================================================

The open is the same as S6's although E9 kept clock nets out of the
crossing rip-up. The trunk's wires in E9's DEF lack the M5 and M4 branch
that the frozen DEF has from (103.452, 81.084) down to (103.437, 69.372) um,
and a part near (107.77, 98.99) um is drawn again in the default width, so
the detailed router itself took up part of the trunk, whose non-default
rule the script had taken off for the incremental global route, and did
not reconnect the branch. The router counts no marker for an open. Not
done: keeping the trunk's rule on for the detailed route, or putting the
frozen wires of the trunk back after it; either needs a run.

Run E10: the first round with scan pins kept and the trunk's rule on
--------------------------------------------------------------------

Run E10 ran ``flow/eco.tcl`` alone at commit 5e96433 (8 threads, its
outputs in a side folder) on W5's database, to try the two fixes that S7
asked for before a whole ECO. Its patch moved no scan pin and removed no
hold buffer (758 cells added, 243 removed, 130 loads moved, sixteen seeds
passed), and the script put the six clock trunk nets' non-default rule
back on after the incremental global route, for the detailed route. 4,073
nets went to the route, 2,976 of them unchanged nets over changed cells.
The router then stalled::

    iteration     0     1     2     3     4     5
    markers   10709   480   235    32    25    25

Of the 25 markers after the 5th iteration, 15 are M1 and M2 spacing
between the trunk nets' wires and the VDD and VSS rails, across the whole
trunk (clk_regs, clknet_0_clk, clknet_0_clk_regs, clknet_port_clk,
clknet_1_0_0_clk, clknet_1_1_0_clk), and 5 are M4 Rect Only on
clknet_1_0_0_clk, at (103.49, 69.36) and (107.81, 98.98) um, the two places
where E9's router took the trunk apart. The frozen trunk's wires, read with
the rule on by a router that starts from the routed block, are flagged
there and along the rails, so the rule on is not a fix, and the run was
stopped after its 5th iteration. The script keeps E9's handling of the
rules. A probe that lists the trunk nets' wire centres (a short OpenROAD
session, not kept) shows that E9's first round already changed 12 shapes
of clknet_1_0_0_clk and only that net. Next to try: the frozen trunk's
wires put back after each route, with its rule, or the trunk's wires held
where they are through the route.

The clock trunk held through the route
--------------------------------------

The router takes up parts of a routed clock trunk when it repairs the wires
around it, whatever the wire's type, and a special net is not routed at
all: the router reads its special wires as fixed shapes. ``hold_nets`` in
``flow/eco_common.tcl`` therefore gives each of the six trunk nets (the
nets that carried the tree's non-default rule) its wire's shapes as special
wires and makes it special for each detailed route, and ``release_nets``
takes the special wires off afterwards and stops with FLW-99 unless the
net's wire is shape for shape what it was. Three details came from a probe
on a small routed block (the platform's gcd example, routed by the stock
flow; ``tests/eco/hold_probe.tcl``), before any run on this block:

- The router stopped on the held nets' global-route guides (DRT-0218), so
  the guides of a held net are dropped.
- When it writes its result, the router destroys every wire that is not of
  type FIXED, special nets' wires too. With the wires left on their nets,
  ``release_nets`` stopped with FLW-99 on the first held net, which is how
  the check was seen to fail (the probe with ``HOLD_PROBE_BAD=1`` does the
  same); the wire is now detached from its net for the route and attached
  again after it.
- With the pin access that the routed block had stored, the router crashed
  writing the access points of the held nets' pins (a segmentation fault in
  ``dbITerm::setAccessPoint``). Before the first route of a session, the
  stored pin access is cleared, and the router computes it again for every
  cell; a second route in the same session keeps the router's own.

The probe then ran two rounds in one session, each routing 150 signal nets
again around the six held clock nets: both ended with 0 markers, 0
unrouted nets and every held wire unchanged.

Run E11: stopped to take in two more changes
--------------------------------------------

Run E11 (``make eco`` at commit 216db27, 8 threads, alone, 05:07 to 05:28)
was the first with the held trunk, the ECO's timing view with test_mode at
0 (``eco_view``) and a setup repair that runs again with wire loads on the
nets it made or changed (``repair_setup``). In the ECO's view the patch
began at -420.1 ps at SS (E9's flow view: -554.6 ps). Each repair pass
ended at +5.2 ps on its own figures, and each time the wire loads on the
nets of its clones undid it: -93.7 ps after the first pass (86 nets loaded,
17 gates cloned), -123.7 ps after the second (6 nets, 2 clones) and -20.6 ps
after the third. The repair had also swapped the flavor of 788 cells in
place, and since every changed cell's nets and the wires over it were
routed again, 4,243 nets went to the route (3,143 of them unchanged nets
over changed cells), against E9's 3,669 and the goal's 3,800. The run was
stopped in the router's 0th iteration, and two changes went in:

- A cell that changed only its threshold flavor in place counts as
  unchanged for the route. The platform's R, L and SL macros of one
  footprint have the same pins and routing obstructions; they differ only
  in their implant layers (all 212 macros of each flavor compared with the
  implant layers' names left out).
- The setup repair neither clones gates nor inserts buffers. The goal
  allows 800 added cells and the patch takes 758; slew, capacitance and
  hold repair still insert buffers.

Run E12: the trunk held, flavors kept in place
----------------------------------------------

Run E12 is ``make eco`` at commit f6fc8d8 (8 threads) on W5's database,
alone on the machine from 05:29. Its first round took 3,293 s. The patch
was E10's (758 cells added, 243 removed, sixteen seeds passed); the rooms
took 215 (capture) and 20 (ring) cells and the other 523 were legalized
near their pins, and the 28 new flops joined chains 5, 6 and 7. In the
ECO's view the patch began at -420.1 ps at SS. The first round's repair
inserted 18 buffers for slew, resized 1,142 cells (263 larger, 879 to
another flavor in place), swapped pins on 96 and inserted 3 hold buffers,
and ended at +5.5 ps after one pass (25 nets loaded, no second pass
needed). With flavor swaps kept in place, 2,853 nets went to the route
(1,734 of them unchanged nets over changed cells; E11 4,243, E9 3,669).
The six trunk nets were held, the stored pin access was cleared, and the
router closed in its 6th iteration::

    iteration     0     1     2     3     4     5     6
    markers   10273   400   170     5     1     1     0

Every held net came out of the route with its wire shape for shape.

The repair round then read the first extraction: -216.8 ps at SS in the
ECO's view (-284.9 ps with test_mode free). Its worst path starts at a new
flop of the gain stage's shift select, ``u_regressor.shift_i_copy[2]``
(SDFHx1), whose output drives 32.2 fF with a slew of 513 ps, through the
new logic to ``u_regressor.term_i_part[2][14]``. Round 1 inserted 23
buffers for slew, resized 318 cells (124 larger, 194 flavors), swapped pins
on 92 and inserted 5 hold buffers; 448 nets went to the route (388 over
changed cells), which closed in its 3rd iteration (3630, 165, 46, 0), and
its extraction read -29.8 ps at SS in the ECO's view.

The second round's setup repair then crashed (E12, 07:09)::

    [WARNING EST-0026] Missing route to pin eco_cell_267/A in net eco_net_92.
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The buffer removal move had removed no buffer in any round, so the rounds'
setup repair no longer tries it (commit 01b4838), and ``make eco`` ran the
repair round again on E12's first round (E12b, from 07:29; the first
round's inputs were unchanged, so make did not run it again). Its first
round repeated E12's figure for figure (35 nets loaded, +2.5 ps, 448 nets
routed, markers 3630 165 46 0, -29.8 ps extracted). The second round's
repair resized 24 cells and swapped pins on 26 and reached +1.5 ps on its
own figures; its incremental global route then stopped (08:12)::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net eco_net_92. The following pins are not covered: eco_cell_267/A .
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

E9's second round had routed in the same way. What differs is that the held
trunk nets lose their guides for each route, and that the stored pin access
is cleared; which of them, or the net that GRT-0304 names, brings the
congestion has not been found. The repair now runs one round (commit
9b53a12), and ``make eco`` started the repair round again as E12c at
08:35. E12c did not finish: the machine was shut down during its round,
and its build folder (W5's database among it) was lost with the machine,
so none of its figures exists. The release run W6 (runs/signoff-run.rst)
builds the frozen block again from an empty build/ and runs the same ECO
scripts on it; its ECO stages are run E13.

Run E13: the ECO stages of the release run W6
---------------------------------------------

Run E13 is the ECO part of the release run W6 (``make -j2 signoff
RECORD=1`` at commit 45e0256, runs/signoff-run.rst), on W6's frozen
database, which has W5's figures. Its scripts are those of E12c: E12's
first round (commit f6fc8d8) and one repair round on extraction (commit
9b53a12). The first round ran from 12:46 to 13:50 (3,703 s, of which its
detailed route was stopped for 20 minutes while sign-off run S9 read the
frozen database) and repeated E12's first round figure for figure: the
patch of 758 added and 243 removed cells with 28 registers, 215, 20 and
523 cells in the capture room, the ring room and near their pins, the 28
new flops linked into chains 5, 6 and 7, -420.1 ps at SS before repair and
+5.5 ps after it on estimates (18 slew buffers in 8 nets, 1,142 cells
resized: 263 larger and 879 to another flavor in place, 3 hold buffers),
2,853 nets routed again, 1,734 of them unchanged nets over changed cells,
the six trunk nets held, and the router's markers by iteration::

    10273   400   170     5     1     1     0

Of the patch's 758 cells, 157 are inverters (150 INVx1, 7 INVx2), and no
two of them invert the same net. 84 of them invert a net of the frozen
database of which the database has no inverted copy, and 22 follow a new flop's QN (the scan
flop SDFHx1 has no Q output); the rest follow new gates. The patch script
matches the new netlist's nets to the database's by their simulated
values and adds what it cannot match, so an inversion is kept as a cell
wherever no net of that polarity exists. The goal of 800 added cells
leaves 42 for the repairs after the patch's 758.

The repair round (``eco_fix``, 13:50 to 14:28, 2,262 s) repeated E12b's
first round as well: the extraction of the first round's route read
-216.8 ps at SS in the ECO's view; the round inserted 23 slew buffers in
12 nets, resized 318 cells (124 larger, 194 flavors in place) and inserted
5 hold buffers, reached +2.5 ps on its own figures with wire loads on 35
nets, routed 448 nets again (markers 3630, 165, 46, then 0), and the final
database's extraction reads (build/eco/reports/eco.rpt)::

    final
    slow setup_wns_ps -29.8
    slow setup_tns_ps -514.2
    fast hold_wns_ps 1.5
    final, test mode free as in the frozen block's figures
    slow setup_wns_ps -203.1
    cells_added 807
    cells_resized 833
    cells_moved 0
    cells_removed 243
    nets_routed_eco 2853
    nets_routed_repair 448
    drc_violations 0
    unrouted_nets 0

The finish reports give the clock's insertion as 347.1, 279.5 and 244.4 ps
and its skew as 72.1, 59.9 and 54.9 ps at SS, TT and FF (13,614 clk
sinks, 28 more than frozen), and an SLVT share of 4.4%. Fill, GDS, picture
and reports took 201 s.

The worst path at SS in the ECO's view (build/eco/reports/eco_setup.rpt)
starts at the frozen flop ``sample_data[3]``, an SDFHx1 whose QN now
drives 15.7 fF (the patch hung new gates on it) with a slew of 246 ps and
a delay of 187 ps, and passes the new gate ``eco_cell_38`` (OAI21x1, the
largest OAI21, driving 14 loads and 18.8 fF in 93 ps) on its way through
the gain stage to ``u_regressor.term_i_part[0][17]``: -29.8 ps, and the
next endpoints of the same start within 3 ps. E12's worst path before its
repair round also started at an SDFHx1 (``u_regressor.shift_i_copy[2]``,
32.2 fF). No repair of E13 resized a flop (eco_instances.rpt lists no
resized SDF cell), and the cause is in the settings: the flow's cell list
that no step may use, which the ECO's sessions set too (``set_dont_use
$::dont_use`` in eco_open), holds ``SDF*``, so the repair cannot take
SDFHx1 to SDFHx2, x3 or x4, which the platform has. The setup repair also
inserts no buffers, so a new gate such as eco_cell_38 keeps its fanout.
Freeing SDFHx2 to SDFHx4 for the ECO's repair is the change that these two
paths point to; it has not been run.

The sign-off runs of both databases began at 14:28 and were stopped with
the session, before either reported. Sign-off run S11 (alone, nothing
recorded) and then the resumed release run W6 judged E13's database
(runs/signoff-run.rst): 27 checks pass, among them equiv, frozen,
structure, lvs, routing, parasitics, drc, constrained, gatesim and
mutants, so the clock trunk is whole, the scan inputs are driven and the
function is the patched RTL's. W6's verdict is SIGNOFF OPEN: slack, with
-29.8 ps at SS in functional mode over 35 endpoints (the flow's figure to
the tenth), and goals, with 807 cells added against 800 and 4,265 nets
routed again against 3,800. Sign-off's count of nets routed again is
higher than the ECO's lists (2,853 and 448); how it counts them was not
read. W6's final checks of the database pass: scan shift through all 16
chains with the new flops on chains 5 to 7 (905, 911 and 925 flops), the
four-state simulation, and the clock and SLVT figures above.
