Runs
====

Each row is a run that decided something. Slack is setup at the SS corner
(0.63 V, 100 C) with 5% OCV, 30 ps uncertainty and the 1.45 late derate on
the SRAM arcs; the place rows use ideal clocks. Hold is not measured before
the clock tree, nor overflow and DRC before routing. Cells are those of the
stage's database, buffers, taps and scan flops included. Every figure that
involves SRAM timing rests on their typical-only views and is an estimate.

====  ============================  =======  ======  =======  =====  ========  ======  =======  ==========
run   change                        stage    WNS ps  TNS ps   hold   overflow  DRC     cells    cell area
====  ============================  =======  ======  =======  =====  ========  ======  =======  ==========
S1    first synthesis, LANES = 1    synth    .       .        .      .         .       99,516   12,839 um2
P1    first placement               place    +20.6   0        .      .         .       107,013  14,147 um2
P2    regressor multipliers shared  place    +2.7    0        .      .         .       104,301  13,977 um2
P3    placement not timing driven   place    -2.7    -4.9     .      .         .       104,440  14,056 um2
P4    parameter copies kept,        place    -5.7    -16.1    .      .         .       109,547  14,537 um2
      Kogge-Stone adders
C1    clock tree on P3              cts      -29.5   -346     +9.4   .         .       114,768  .
G1    global route                  groute   .       .        .      yes       .       114,768  .
G3    clock NDR removed             groute   -140.7  -24,230  -9.8   0         .       114,768  .
P5    phase flags registered,       place    -0.5    -0.5     .      .         .       107,896  14,560 um2
      SLVT read, scan_en free
C2    SLVT tree, root buffer        cts      +0.4    0        +7.0   .         .       116,822  .
G4    global route on C2            groute   -76.9   .        -47.4  0         .       .        .
P6    rows in the pin channels      place    -2.0    -2.7     .      .         .       109,851  14,618 um2
C3    balancing, centre repeaters   cts      +0.5    .        +10.0  .         .       .        .
C4    balancing, halfway repeaters  cts      -0.4    -0.4     +9.1   .         .       117,317  .
G5    global route on C4            groute   -46.3   -150.5   -7.7   0         .       118,500  .
R1    detailed route, stopped       route    .       .        .      .         28,252  .        .
R2    detailed route, 2 iterations  route    .       .        .      .         16,070  .        .
F1    fill, extraction, 3 corners   finish   -91.6   -1,424   -6.3   .         16,070  112,030  15,539 um2
W1    whole sign-off run on F1      signoff  -91.6   -1,424   -6.3   .         16,070  .        15,539 um2
P9    grid of one-cut stacks, 2:1   place    -0.2    -0.2     .      .         .       112,868  14,862 um2
      outline, rooms, port buffers
C6    SRAM buffers at their pins    cts      -22.8   -68.1    +9.6   .         .       120,511  .
G6    repair on incremental route   groute   .       .        .      .         .       .        .
G7    repair on the full route      groute   -19.7   -266.8   +0.7   0         .       121,743  .
R3    detailed route, normal        route    .       .        .      .         3       .        .
      iterations
X1    post-route repair, stopped    fix      -66.0   .        -5.0   .         .       .        .
X2    repair, extraction apart,     fix      -66.0   .        -5.0   .         357     .        .
      router stopped (DRT-1231)
X3    X2, new cells padded          fix      -66.0   .        -5.0   .         315     .        .
X4    scan tail and trunk only,     fix      -66.0   .        -5.0   .         28      .        .
      router stopped (DRT-1231)
F2    R3 unrepaired, fill,          finish   -66.0   -1,000   -5.0   .         3       114,373  15,845 um2
      extraction, 3 corners
S3    whole sign-off run on F2      signoff  -66.0   .        -9.2   .         3       .        15,845 um2
P10   W2's placement, first stages  place    -0.2    -0.2     .      .         .       112,868  14,862 um2
      two gates deep past buffers
C7    trunk at three widths, no     cts      -15.1   -26.1    +9.3   .         .       120,468  .
      rule on the clk port's net
G8    slew and capacitance margin   groute   -20.4   -44.6    -2.6   0         .       127,672  .
      25%, setup and hold 20 ps
R4    detailed route of G8          route    .       .        .      .         0       .        .
F3    R4, no post-route change,     finish   -57.8   -523.8   -4.5   .         0       120,302  16,328 um2
      fill, extraction, 3 corners
W2    whole sign-off run on F3      signoff  -57.8   -523.8   -4.5   .         0       .        16,328 um2
X6    repair on R4, route again     fix      -57.8   .        -4.5   .         101     .        .
      after DRT-1231, stopped
P11   W3's placement, as P10        place    -0.2    -0.2     .      .         .       112,868  14,862 um2
C8    W3's tree, as C7              cts      -15.1   -26.1    +9.3   .         .       120,468  .
G9    W3's global route, as G8      groute   -20.4   -44.6    -2.6   0         .       127,672  .
R5    detailed route of G9          route    .       .        .      .         0       .        .
X7    X8's stage on R4, ended by    fix      -57.8   .        -4.5   .         .       .        .
      a machine shutdown
X8    repair at 15 ps margins, the  fix      +5.9    0        +10.4  .         0       127,969  .
      whole block routed again
F4    X8, fill, extraction,         finish   +5.9    0        +10.4  .         0       120,599  16,350 um2
      3 corners
W3    whole sign-off run on F4      signoff  +5.9    0        +1.5   .         0       .        16,350 um2
      (fails on stale pending
      rows)
W4    sign-off again in W3's build  signoff  +5.9    0        +1.5   .         0       .        16,350 um2
H1    F4's SRAM hold checks with    final    .       .        +1.5   .         .       .        .
      sign-off's derates
E2    late change on F4, stopped    eco      +10.4   0        .      .         .       .        .
      in its detailed route
E3    E2 at 6 threads, stopped in   eco      +10.4   0        .      .         5,112   .        .
      the route's 1st iteration
P12   W5's placement, as P11        place    -0.2    -0.2     .      .         .       112,868  14,862 um2
C9    W5's tree, as C8              cts      -15.1   -26.1    +9.3   .         .       120,468  .
G10   W5's global route, as G9      groute   -20.4   -44.6    -2.6   0         .       127,672  .
R6    detailed route of G10         route    .       .        .      .         0       .        .
X9    W5's fix stage, as X8         fix      +5.9    0        +10.4  .         0       127,969  .
F5    X9, fill, extraction          finish   +5.9    0        +10.4  .         0       120,599  16,350 um2
W5    whole sign-off run from an    signoff  +5.9    0        +1.5   .         0       .        16,350 um2
      empty build/, SIGNOFF PASS
I1    flow drop analysis on F5      final    .       .        .      .         .       .        .
I2    I1, logic power 23.15 mW      final    .       .        .      .         .       .        .
I3    I1, sign-off's cell powers    final    .       .        .      .         .       .        .
I4    I1, 1.2 x 1.2 um feeds        final    .       .        .      .         .       .        .
I5    I3 and I4                     final    .       .        .      .         .       .        .
T1    exceptions of F5, shift,      final    .       .        .      .         .       .        .
      scan_en held (incomplete)
T2    exceptions of F5, shift       final    .       .        .      .         .       .        .
T3    exceptions of F5, func        final    .       .        .      .         .       .        .
T4    T3 with a widened crossing,   final    .       .        .      .         .       .        .
      fails as it must
E4    ECO rounds on F5, every new   eco      +5.6    0        +3.3   .         812     .        .
      cell in its room, stopped
E5    rooms half full, stalled      eco      +5.6    0        +3.3   .         662     .        .
E6    crossing wires routed         eco      -171.0  -5,344   +3.6   .         0       .        .
      again, both rounds
E7    placement estimates, stopped  eco      -142.8  -2,290   +1.5   .         .       .        .
      on GRT-0703 in its repair
E8    route started after repair,   eco      +4.8    .        .      .         .       .        .
      stopped on DRT-0222
E9    wire loads, two repair        eco      -70.4   -873     +3.6   .         0       .        .
      rounds on extraction
E10   E9's first round, scan pins   eco      .       .        .      .         25      .        .
      kept, trunk rule on, stopped
E11   trunk held, test_mode at 0,   eco      .       .        .      .         .       .        .
      stopped in its route
E12   flavors kept in place, no     eco      -29.8   -514     +1.5   .         0       .        .
      clones; crashed in round 2
E12b  E12's repair round without    eco      -29.8   -514     +1.5   .         0       .        .
      buffer removal; GRT-0116
E12c  one repair round; stopped by  eco      .       .        .      .         .       .        .
      the machine's shutdown
T5    exceptions narrowed in        final    .       .        .      .         .       .        .
      shift, on W5's database
W6    release run from an empty     signoff  +5.9    0        +1.5   .         0       .        16,350 um2
      build/ at 45e0256; frozen
      PASS, ECO (E13) OPEN
T6    exceptions of W6's frozen     final    .       .        .      .         .       .        .
      database, both modes
E13   release run W6's ECO stages,  eco      -29.8   -514     +1.5   .         0       .        .
      E12c's scripts on W6's DB
S11   sign-off of E13, alone        signoff  -29.8   -514     +1.5   .         0       .        16,418 um2
      (4 stale pending rows)
E14   repair rounds in own          eco      +1.1    0        +2.1   .         0       .        .
      sessions, scan flops free
S12   sign-off of E14               signoff  +1.1    0        +2.1   .         0       .        16,414 um2
      (goals open)
N1    own count of E14's rerouted   eco      .       .        .      .         .       .        .
      nets (DEF against DEF)
W7    release run 1.0 from an       signoff  +5.9    0        +1.5   .         0       .        16,350 um2
      empty build/ at 6ff67e8;
      frozen PASS, ECO (E14's DB)
      OPEN on two goals
S13   both sign-off runs again in   signoff  +5.9    0        +1.5   .         0       .        16,350 um2
      W7's build (logs lost)
V7    views of both of W7's         views    .       .        .      .         .       .        .
      databases
V8    views in a copy of W7's       views    .       .        .      .         .       .        .
      build, content stamps
P13   W8's placement, RTL of        place    +0.3    0        .      .         .       112,197  14,828 um2
      5e60656
C10   W8's tree                     cts      -28.4   -76.1    +9.4   .         .       119,690  .
G11   W8's global route             groute   -7.7    -18.2    +12.7  0         .       126,791  .
R7    W8's detailed route of G11    route    .       .        .      .         0       .        .
P14   W9's placement, as P13        place    +0.3    0        .      .         .       112,197  14,828 um2
C11   W9's tree, as C10             cts      -28.4   -76.1    +9.4   .         .       119,690  .
G12   W9's global route, as G11     groute   -7.7    -18.2    +12.7  0         .       126,791  .
R8    W9's detailed route of G12    route    .       .        .      .         0       .        .
X10   W9's fix stage, clock nets    fix      -64.1   .        +3.9   .         15      .        .
      kept; 12 markers, their
      nets again: 15, rejected
F6    W9's finish of R8 as          finish   -64.1   -499.6   +3.9   .         0       119,421  16,271 um2
      routed (X10 rejected)
X11   W10's fix stage, trunk held   fix      +9.5    0        +12.1  .         0       126,944  .
      through the route (a3175f4)
F7    W10's finish of X11           finish   +10.4   0        +12.1  .         0       119,574  16,283 um2
S14   sign-off of F7: ir fails,     signoff  +10.4   0        +3.3   .         0       .        16,283 um2
      VSS 3.65% at a rail end
X12   X11 with rail end taps        fix      +9.3    0        +12.2  .         0       126,944  .
      (f193ba1); finish stopped
      on DPL-0010, 522 flops
X13   rail end taps clear of the    fix      +8.9    0        +12.1  .         0       126,944  .
      flops' M2 (1ca95b0)
F8    W10's finish of X13           finish   +11.5   0        +12.1  .         0       119,574  16,283 um2
W10   sign-off of F8: SIGNOFF       signoff  +11.5   0        +3.5   .         0       .        16,283 um2
      PASS, 28 passed
E15   late change on F8, first      eco      -154.1  -12,542  +3.5   .         0       .        .
      round and repair round 1,
      stopped in round 2
E16   E15's two repair rounds to    eco      -4.0    -7.0     +2.7   .         0       120,093  16,347 um2
      the end
S15   E16's goals by sign-off       signoff  .       .        .      .         .       .        .
      (frozen and goals only)
E17   third repair round at 8 ps    eco      +7.9    0        +2.8   .         0       120,093  16,347 um2
      margin (2cf24a1)
S16   sign-off of E17: SIGNOFF      signoff  +7.9    0        +2.9   .         0       .        16,347 um2
      PASS, 29 passed
V9    views of F8 and E17           views    .       .        .      .         .       .        .
K1    track loss of F8's rail end   grid     .       .        .      .         .       .        .
      stacks
B1    workload run checks ROW_FILL  bench    .       .        .      .         .       .        .
      at 763: bench group
B2    B1 on the patched copy        bench    .       .        .      .         .       .        .
B3    B1's bench on the fill        bench    .       .        .      .         .       .        .
      counter fault: fails
====  ============================  =======  ======  =======  =====  ========  ======  =======  ==========

The records beside this table are First synthesis and the number of lanes
(S1), Placement (P1 to P4), Clock tree and global route (C1, G1 to G3),
Second pass (P5 to G5), Detailed routing (R1, R2) and Whole sign-off run (W1).
DRC is the router's count: violations after R1's second repair iteration, and
markers in its report for R2 and later. F1 counts cells without taps and fill. C1 and later rows use propagated clocks; hold is at
FF. G4 and C3 stopped before their databases were saved, and their figures
come from the logs. Slack in the G rows is before repair for G4 and after
repair for G5 and G7. G6 stopped in its repair with an edge usage underflow
of the incremental route (GRT-0229), before any figure. The slack of X1 is
its extraction of R3 before repair; its detailed route was stopped in the 0th
iteration with 1,775,900 violations counted (the detailed routing record).
X2 to X4 give the slack of their extraction of R3 before repair and the
violations counted when the router stopped in its 2nd iteration on DRT-1231
(the detailed routing record). P9 and C6 were run again in this build with
the same figures. The records of
the grid and of R3 are Power grid of one-cut stacks and Detailed routing.
P10 to W2 are the stages of run W2, ``make signoff RECORD=1`` from an empty
build/ (the whole sign-off run record); G8's slack is after its repair and
the full route that follows it, R4's DRC is the router's final count, and
W2's the sign-off command's. X6's slack is its extraction of R4 before
repair, and its DRC the count at which its route stalled (the detailed
routing record). P11 to W3 are the stages of run W3, ``make
signoff RECORD=1`` from an empty build/, without a stop, started at commit
76f5975; the fix stage's script took c67f547's content before that stage
began, and no earlier stage reads it;
P11 to R5 gave the same figures as P10 to R4. X7's slack is its extraction of
R4 before repair; it was ended during its detailed route by a machine
shutdown, which also removed its log. X8's slack is its extraction after the
repair and the route of the whole block, and its DRC the router's final
count (the detailed routing record). W3 and W4 give the sign-off command's
slack; their hold is its hold figure (the whole sign-off run record).
H1 times F4's final database with the flow's extraction at the fast corner
and the SRAM checks without the flow's early derate (scripts/sram_hold.tcl):
its +1.5 ps is sign-off's worst hold path, which the flow's stage scripts
see at +15.5 ps (Worst paths and clock report of run F4). H2, the same on
F5, gave the same figures. Runs V1 and V2, the hand-off views of F4 and F5,
have no row: their record is Hand-off views of the frozen database.
E2's slack is the ECO's repair on the frozen route's parasitics and
estimates for the new nets, before its detailed route, which a memory watch
stopped (Late change as an ECO). E3's DRC is its router's count after
the 0th iteration.
P12 to W5 are the stages of run W5, ``make signoff RECORD=1`` from an empty
build/ at commit f696103 without a stop and with no input changed during
the run. Their stage reports are the same files as those of P11 to F4, so
their figures are those rows' (the whole sign-off run record); W5 gives
the sign-off command's slack and hold figure.
I1 to I5 are static drop analyses of F5's final database, I1 by
``flow/ir.tcl`` unchanged and I2 to I5 by copies of it with one input, or
two, changed towards sign-off's. Their drops (I1 1.60% VDD and 1.38% VSS,
I5 2.83% and 2.44%, equal to W5's ir check) are in the record Power grid of
one-cut stacks, section Drop of the flow and of sign-off.
E4 to E6 give the first round's slack and hold on estimates for the new
nets and the router's final count, except E6, whose slack, hold and count
are those of the final ECO database on extracted parasitics (Late change
as an ECO, sections E4 to E6). S6 is the sign-off command on E6's
database, stopped unfinished with frozen, grid and crossings passed and
lvs failed on one open clock net (the same record). E7 and E8 give the
first round's figures before it stopped, E7's after the patch and before
the repair, E8's after the repair, both on placement estimates. E9's
figures are those of its final database in the flow's view (test_mode
free); in functional mode its setup is -20.7 ps (sign-off run S7). E10's
count is its router's after the 5th iteration, where it was stopped. S7a and
S7b are sign-off's equiv (and structure) checks on patched databases
before placement, S7 the whole sign-off run on E9's database and S7c its
bench group again (Late change as an ECO, sections The patch's
equivalence and Run E9). Runs M1 to M21, the formal checks of sign-off's surviving mutants, have no
row: their record is Surviving mutants.
T1 to T4 run scripts/exceptions.tcl on F5's final database, one mode a
session, and list what each timing exception covers (Timing exceptions of
the frozen block). T2 and T3 pass the script's check, with 116 endpoints
summed over the exceptions in func and 27,722 in shift, against sign-off's
118 and 27,722. The reset exception of scan shift reaches 13,804 endpoints
through the test bypass, which its written reason names only in
parentheses, so it covers more than the reason says. T1 held scan_en at 1
and missed the clock-gated registers. T4 read a scratch copy of the
constraints with the ring_clk-to-clk bound widened and stopped on 4,067
paths outside its reason.
E11 and E12 to E12c are the ECO runs with the clock trunk held through the
route (Late change as an ECO, sections The clock trunk held through the
route, Run E11 and Run E12). E12's and E12b's figures are those of the
extraction after their first repair round, in the ECO's view (test_mode
at 0, the constraints' own SRAM derates); the hold figure is the fast
corner's. T5 reads the narrowed reset exceptions on W5's database (Timing
exceptions of the frozen block, section Narrowed in scan shift). W6 is the
release run (Whole sign-off run, section Run W6); its row gives the frozen
database's figures from its finish report and sign-off run S9 on it (hold:
sign-off's figure), and its ECO stages are run E13. T6 runs
scripts/exceptions.tcl on W6's frozen database with the narrowed
constraints (Timing exceptions of the frozen block). E13 is W6's ECO, and
S11 the sign-off run of its database before W6's own (Late change as an
ECO, section Run E13); S11's hold is sign-off's figure and its TNS the sum
of the 35 failing endpoints' slack. W6 was resumed after a stop and gave
SIGNOFF PASS for the frozen block and SIGNOFF OPEN for E13's database
(Whole sign-off run, section W6 resumed and finished). E14 reruns the
repair stage on E13's first round with two repair rounds, each in a
session of its own, and scan flops free to be sized, and S12 is its
sign-off run (Late change as an ECO, section Run E14). N1 counts, by eco/net_diff.py, the
nets whose routing differs between W6's frozen DEF and E14's (Late change
as an ECO, section Rerouted nets counted from the DEFs). W7 is release
1.0's run (Whole sign-off run, sections Run W7 and W7 resumed and
finished); its row gives the frozen database's sign-off figures, and its
ECO database, equal to E14's, has S12's. S13 runs both sign-off runs again in W7's build after a dry run had
overwritten W7's sign-off logs there (same section). V7 builds the views of W7's two
databases (Hand-off views of the frozen database, its last paragraph), and
V8 repeats V7 in a copy of W7's build with the views' content stamps (the
same record, its last paragraph). P13, C10, G11 and R7 are the stages of run W8, the frozen
block laid out again from an empty build/ at commit 5e60656 with the
STATUS phase mend, stopped in its fix stage by the session's end (Whole
sign-off run, section Run W8).
P14, C11, G12 and R8 are run W9, the frozen block's stages from an empty
build/ at 8c25607 (RTL of 5e60656), whose stage figures are W8's; X10 is its fix
stage with the clock nets' wires kept, which the stage rejected on its 15
markers, and F6 the finish of R8's unrepaired route that followed (Whole
sign-off run, section Run W9). X10's slack and hold are its extraction
before repair. X11 to F8 are run W10, W9's build copied and resumed at the
fix stage, whose stages before it are W9's; X11 holds the clock trunk
through the fix stage's route, S14 is the sign-off of its finish F7, which
failed on the static drop at one rail end, X12 and X13 add stacks at the
rail ends far from a tap, F8 is the finish of X13, and the row W10 gives
the sign-off of F8 (Whole sign-off run, section Run W10). E15 is the late
change's ECO on F8's database, stopped in its second repair round (Late
change as an ECO, section Run E15); its slack and hold are the extraction
of its first round's route. The slack and hold of X11 to X13 are their extraction
after repair. E16 runs E15's repair rounds again to the end, in
the same build, and S15 counts its ECO goals by sign-off's frozen check;
E17 adds a third repair round at 8 ps of setup margin, and S16 is the
sign-off of its database (Late change as an ECO, sections Run E16 and Run
E17; Whole sign-off run, section Run S16). V9 builds the views of F8 and
E17 (Hand-off views of the frozen database, run V9). K1 counts the tracks
that F8's supply stacks close, the fix stage's rail end stacks included
(Power grid of one-cut stacks, section Track loss with the rail end
stacks). B1 and B2 run the bench group of each configuration with the
workload run's ROW_FILL check, and B3 runs that bench and the one before
it on the RTL with the fill counter's one-line fault (ROW_FILL in the
workload run).
