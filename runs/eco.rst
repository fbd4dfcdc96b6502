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
