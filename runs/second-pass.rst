Second pass: SLVT clock tree, channel rows, global route
========================================================

Runs P5 to G5 took the frozen RTL (the regressor's phase flags registered, commit
5121bc6) from synthesis to global routing with the fixes that runs C1 to G3
called for. Each stage ran at 8 threads. Clock figures are nominal rising
arrivals at SS (0.63 V, 100 C) and FF, without the 5% derates, from
``scripts/clock_report.tcl``, on placement parasitics with the clock wires at
M5's resistance. Slack is with derates, uncertainty and the SRAM arc scaling.
Every figure that involves SRAM timing rests on typical-only views and is an
estimate.

=====  ==========================================  ==========  ======  =======  ======  ========  =======
run    change                                      stage       WNS ps  TNS ps   hold    overflow  cells
=====  ==========================================  ==========  ======  =======  ======  ========  =======
P5     phase flags registered, SLVT libraries      place       -0.5    -0.5     .       .         107,896
       read, scan_en and test_mode free in flow
C2     tree in SLVT, root buffer at the clk pin    cts         +0.4    0        +7.0    .         116,822
G4     global route on C2                          groute      -76.9   .        -47.4   0         .
P6     rows kept in the pin channels               place       -2.0    -2.7     .       .         109,851
C3     balancing, repeater at the group's centre   cts         +0.5    .        +10.0   .         .
C4     repeater halfway to the group               cts         -0.4    -0.4     +9.1    .         117,317
G5     global route on C4, repaired, rerouted      groute      -46.3   -150.5   -7.7    0         118,500
=====  ==========================================  ==========  ======  =======  ======  ========  =======

Hold is the worst at FF. G4 and C3 stopped before saving their databases
(below); their figures are from the logs.

Clock tree
----------

Run C1 (the clock tree record) had its sinks 341 to 476 ps from the clk port at
SS with derates. Tracing the clock paths of that tree with its cells swapped to
SLVT in a scratch session showed three causes:

- the tree's root stood at the centre of its sinks, 90 um from the clk pin, so
  the port's driver charged that wire alone and the first buffer saw the edge
  85 to 92 ps after the port;
- the SRAM clock buffers of the transform banks, whose pins face the core's
  north edge, stood 86 um from their pins, because the pin channels held no rows
  (the tap stage had dropped row pieces narrower than 6.7 um, and the channels
  leave 6.696 um);
- LVT clock cells: the same tree in SLVT read 57 ps less at the earliest sink.

C2 put the clock buffers and gates in SLVT and a BUFx24 beside the clk pin::

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13265     175.9     317.6   141.7     222-318  FAIL
    clk       slow    13265     265.0     436.8   171.8     332-437  FAIL

The registers were at 265 to 347 ps; the SRAM pins still trailed, their buffers
legalized 60 to 150 um from the nets that fed them. Two ways of balancing by
measurement were tried on a copy of the C2 database first: upsizing late leaf
buffers and moving them one level up the tree (the upper nets took their load:
437 ps became 425 ps), and a copy of the late group's driver placed at the
group's centre (437 ps became 417 ps). P6 kept the rows in the pin channels, and
C3 ran the centre copies in the flow (267 to 364 ps, skew 96 ps). C4 places each
copy halfway between the driver and its group, as a repeater::

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13265     178.0     261.4    83.4     204-261  FAIL
    clk       slow    13265     267.4     355.8    88.3     304-356  FAIL
    ring_clk  fast      114      89.4      95.2     5.8           -  pass
    ring_clk  slow      114     140.5     150.5    10.0           -  pass

The registers are at 267 to 332 ps at SS; transform banks 2 and 3, the farthest
from any register, are at 355 and 356 ps. The insertion delay misses 350 ps by
6 ps and the skew 80 ps by 8 ps at SS, and the skew by 3 ps at FF.

Global route
------------

G4 routed C2 with no overflow (the double-width rule on the top levels only).
Before repair, setup was -76.9 ps at SS and hold -47.4 ps at FF, the worst at
the SRAMs' data inputs. Repair met setup (-0.1 ps) with 150 buffers and 512 Vt
swaps, and hold (+10.0 ps) with 545 hold buffers, one of them legalized 72.6 um
away, since the channels had no rows. The stage then stopped: the incremental
route that closes repair prints no congestion table (FLW-0060). The stage now
routes the repaired placement once more in full and reads its table.

G5 routed C4 with no overflow (29.6% usage, 1 min 57 s). Before repair setup
was -122.5 ps and hold -18.1 ps; repair reached 0.0 ps setup and +10.0 ps hold
with 104 buffers, 263 Vt swaps and 1,014 hold buffers, the worst hold paths
being shift paths into the residual slots. The full route after repair moved
the figures to -46.3 ps setup (TNS -150.5 ps, on lane_slot to residual_lane)
and -7.7 ps hold at FF (TNS -12.2 ps): within the -60 ps at which the stage
hands over to detailed routing, and left to the post-route repair stage.

Open
----

- The SRAM pins of transform banks 2 and 3 keep the clock over 350 ps and the
  skew over 80 ps at placement; the routed figures are in the record of the
  routed run.
- Slack at global route comes from the full route after repair, not the
  incremental one that repair saw.
