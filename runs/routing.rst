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

Next: an intermediate mesh of narrow straps on M5 and M6, fed from the rails
at a wide pitch and joined to fewer M9 straps, so that the stacks below M5 are
few and narrow. This changes the grid stage, and every later stage is run
again from there.
