Hand-off views of the frozen database
=====================================

Run V1 is ``make views`` at commit f696103 in the build of run W3, whose
finished database (F4) signs off (run W4). The views went to
build/views/frozen/ and are not committed (the integration notes, section
Hand-off views). Each corner's Liberty model and SPEF were written in a
session of their own. Step times from logs/times.txt, in seconds, with up to
four sessions side by side::

    netlist 38
    ff 149
    tt 152
    ss 153
    check 4
    shift 73
    func 82
    check_shift 11
    check_func 9

The views check (reports/check.rpt, check_func.rpt and check_shift.rpt)
passed; its report::

    abstract 319.68 x 159.84 um, die 319.68 x 159.84 um
    abstract pins 185, design ports 185
    VDD pin POWER, 58 M9 shapes, 58 straps in the database
    VSS pin GROUND, 58 M9 shapes, 58 straps in the database
    ss: 185 ports, 285 arc sets, 179 ports with arcs checked
    ss: clock to cw_data[0] rising 503.2 ps at 4.0 fF
    tt: 185 ports, 285 arc sets, 179 ports with arcs checked
    tt: clock to cw_data[0] rising 375.0 ps at 4.0 fF
    ff: 185 ports, 285 arc sets, 179 ports with arcs checked
    ff: clock to cw_data[0] rising 305.3 ps at 4.0 fF
    func: clock clk period 1111 ps
    func: clock ring_clk period 4000 ps
    shift: clock clk period 10000 ps
    shift: clock ring_clk period 10000 ps

Run V2 is ``make views`` in the build of run W5 after its sign-off, at the
same commit. Its views check passed with the same report, line for line.

The clock-to-output falls from SS to TT to FF, so the fast model does not
carry the slow corner's delays. The views of the late change's ECO database
were not built, since that database has not been routed (Late change as an
ECO, run E2).

Run V3 is ``make views`` in the build of run W5 after the ECO of run E9
(at commit 3ce4986, on E9's database). It built the views of
both databases again, the frozen block's and the ECO database's, and both
views checks passed. The frozen report is V2's line for line. The ECO
database's report is the same but for the clock-to-output arcs, which are
1.0, 0.8 and 0.7 ps later at SS, TT and FF (504.2, 375.8 and 306.0 ps to
cw_data[0] at 4.0 fF), since the ports, pins and outline are as frozen.
The ECO database's views are the hand-off views of a database that is not
signed off (Late change as an ECO, run E9).

Run V4 built the frozen database's views in the build of the release run
W6 (commit 45e0256, with the reset exceptions narrowed in scan shift),
while W6's ECO ran: ``make views-one`` with two jobs on W6's frozen
database, 251 s in all (netlist 27, ss 109, tt 104, ff 109, func 57,
shift 55, checks 20 s). Its views check passed with V2's report line for
line; check_shift.rpt read the narrowed shift SDC back.

Run V5 built the ECO database's views in W6's build after its ECO (run
E13), before W6's sign-off runs were resumed, with no input changed:
``make views-one VIEWS_DB=build/eco/final.odb VIEWS_NAME=eco`` with two
jobs, 506 s of steps (netlist 29, ss 124, tt 119, ff 108, func 54, shift
54, checks 18 s). Its views check passed. check_func.rpt and
check_shift.rpt are the frozen views' (V4) line for line, and check.rpt is
too but for the clock-to-output arcs, 0.3 ps later at each corner (503.5,
375.3 and 305.6 ps to cw_data[0] at 4.0 fF); the abstract has the frozen
die, 185 pins and 58 M9 straps of each supply. The ECO database of E13 is
not signed off (Late change as an ECO, run E13, and the README's open
items), so these are the hand-off views of a database with open items.

Run V6 built the views of E14's ECO database in the copy of W6's build in
which E14 ran (``make views-one VIEWS_DB=build/eco/final.odb
VIEWS_NAME=eco``, two jobs, beside sign-off run S12b), 447 s of steps
(netlist 25, ss 102, tt 103, ff 102, func 51, shift 47, checks 17 s). Its
views check passed with V5's report line for line (503.5, 375.3 and 305.6
ps to cw_data[0] at 4.0 fF; 185 pins; 58 M9 straps of each supply). E14's
database is not signed off (two ECO goals), so these too are the views of
a database with open items.

Run V7 built the views of both databases in release run W7's build after
its sign-off runs had been stopped (``make views VIEWS_JOBS=4``, 02:06 to
02:11 on 26 December, make ran no stage of either database). Both views
checks passed, and each of the three check reports of each database equals
V4's (the frozen block, W6's build) and V6's (the ECO database, E14's)
byte for byte: 503.2, 375.0 and 305.3 ps to cw_data[0] at 4.0 fF for the
frozen block, 185 pins, 58 M9 straps of each supply.

Run V8 built the views of both databases in a copy of W7's build at
commit 51cb5a1, the first with the views taking flow/views.tcl and the
common stage inputs through a content stamp in the build rather than the
checkout's dates (``make views VIEWS_JOBS=4``, 5.8 minutes; every views
step ran once, since the stamps were new). Each of the three check
reports of each database equals V7's byte for byte. With the date of every
script, constraint file and flow file then touched and their content
unchanged, a second ``make views`` ran no step (1.4 s).

Run V9 built the views of the databases at the current RTL in W10's
build: F8, the frozen block that run W10 signed off, and E17, the late
change's ECO on it (``make views-one VIEWS_DB=build/flow/final.odb
VIEWS_NAME=frozen VIEWS_JOBS=3``, then the same with
``VIEWS_DB=build/eco/final.odb VIEWS_NAME=eco``, from 00:02 on 28 December
beside the ECO database's sign-off run S16; make ran no stage of either
database). Step times in seconds, frozen then ECO: netlist 24 and 25,
ss 92 and 91, tt 94 and 96, ff 97 and 94, func 49 and 48, shift 47 and 45,
checks 18 and 17. Both views checks passed. The frozen report::

    abstract 319.68 x 159.84 um, die 319.68 x 159.84 um
    abstract pins 185, design ports 185
    VDD pin POWER, 58 M9 shapes, 58 straps in the database
    VSS pin GROUND, 58 M9 shapes, 58 straps in the database
    ss: 185 ports, 285 arc sets, 179 ports with arcs checked
    ss: clock to cw_data[0] rising 498.8 ps at 4.0 fF
    tt: clock to cw_data[0] rising 369.9 ps at 4.0 fF
    ff: clock to cw_data[0] rising 300.1 ps at 4.0 fF

(the tt and ff lines of ports and arcs are the ss line's). The ECO
database's report is the same but for the clock-to-output, 0.2 ps later at
each corner (499.0, 370.1 and 300.3 ps), and both databases' check_func.rpt
and check_shift.rpt are the same, line for line, with the periods of V1.
The clock-to-output is 4.4, 5.1 and 5.2 ps shorter than release 1.0's
frozen views (V7) at SS, TT and FF.
