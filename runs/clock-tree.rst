Clock tree and global route
===========================

Run C1 built the clock trees on the placed database of run P3 with
``flow/cts.tcl`` (704 s, 4 threads), and runs G1 and G2 tried global
routing on it. Figures are at the placement parasitics, with late rising
arrivals, from ``scripts/clock_report.tcl``::

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13164     192.5     314.9   122.3     225-315  FAIL
    clk       slow    13164     341.2     476.2   134.9     383-476  FAIL
    ring_clk  fast      114     102.0     117.2    15.2           -  pass
    ring_clk  slow      114     183.6     197.5    13.9           -  pass

About 65% of the flops sit behind the 216 clock gates. The tree builder
balances the gated branches against the free ones and puts three or four
delay buffers, about 110 ps at SS, ahead of the ungated register tree, so
12,898 of 13,142 flops arrive after 350 ps. The 22 SRAM clock pins hang on
the register tree through one LVT buffer each. The transform banks'
buffers sit below the macros, because their pin channels are blocked for
placement, which costs about 40 ps.

After setup and hold repair at both corners (6,397 hold buffers), setup WNS
at SS was -29.5 ps (TNS -346 ps), and hold +26.9 ps at SS and +9.4 ps at FF,
on 114,768 cells.

Global routing overflowed in G1 (M2 adjustment 0.5, M3 0.3, upper layers
0.2; stopped after 46 minutes) and G2 (M2 0.3, others 0.2; stopped after
15 minutes). The router kept removing the double-width rule from one clock
net at a time (GRT-0273) and restarting its iterations. With the rule taken
off all 505 clock nets, a diagnosis run routed with no overflow at 30%
usage, but setup at SS was then -140.7 ps and hold at FF -9.8 ps before any
repair, past the -60 ps at which detailed routing may start.

=====  ==========================  =======  ========  =========  ========
run    change                      WNS ps   hold ps   overflow   cells
=====  ==========================  =======  ========  =========  ========
C1     clock tree, repaired        -29.5    +9.4      .          114,768
G1     global route, NDR on all    .        .         yes        114,768
G2     lower layer adjustments     .        .         yes        114,768
G3     NDR removed (diagnosis)     -140.7   -9.8      0          114,768
=====  ==========================  =======  ========  =========  ========

Fixes for the next runs, not yet run end to end: the double-width rule only
on the top four levels of the clk tree (``flow/cts.tcl``, 11 nets), a tree
whose gated branches are built shallower or an own trunk to bring the
insertion delay under 350 ps, and a buffered scan_en, which now drives
13,473 pins. Detailed routing, the GDS and the final reports have not run.

Run C6
------

The tree of ``flow/cts.tcl`` was rebuilt from the floorplan for run C6 (on
placement P9): each SRAM's clock pin has a buffer of its own beside the pin,
fed from level 5 of the register tree, and the leaves are split and centred
on their sinks. Figures at the placement parasitics, from
``scripts/clock_report.tcl``::

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13586     183.2     239.8    56.6     212-240  pass
    clk       slow    13586     272.9     344.4    71.5     311-344  pass
    ring_clk  fast      114      91.4     100.2     8.7           -  pass
    ring_clk  slow      114     145.7     160.3    14.6           -  pass

Arrivals of clk by region of the die (``scripts/clock_regions.py`` on the
database and sink listing of C6), in ps::

    corner region         kind   sinks  min_ps mean_ps  max_ps
    fast   north-east     flop     421   189.8   204.0   217.0
    fast   north-east     sram       4   219.8   229.7   239.8
    fast   north-middle   flop    3871   184.8   207.0   225.4
    fast   north-middle   sram       4   212.8   215.2   217.5
    fast   north-west     flop    2612   184.1   201.1   219.4
    fast   north-west     sram       4   220.7   228.4   236.0
    fast   south-east     flop    1814   183.2   206.5   222.0
    fast   south-east     sram       2   211.6   213.6   215.6
    fast   south-middle   flop    2606   184.4   202.3   216.6
    fast   south-middle   sram       4   213.6   214.7   215.8
    fast   south-west     flop    2240   184.0   200.2   216.2
    fast   south-west     sram       4   211.6   214.6   216.1
    slow   north-east     flop     421   281.4   303.5   319.4
    slow   north-east     sram       4   321.3   332.7   344.4
    slow   north-middle   flop    3871   274.6   306.8   330.7
    slow   north-middle   sram       4   314.9   318.0   321.2
    slow   north-west     flop    2612   274.5   297.6   324.0
    slow   north-west     sram       4   321.9   330.6   339.2
    slow   south-east     flop    1814   272.9   306.4   328.4
    slow   south-east     sram       2   315.9   317.5   319.2
    slow   south-middle   flop    2606   273.7   299.9   317.7
    slow   south-middle   sram       4   314.5   316.9   319.3
    slow   south-west     flop    2240   274.4   295.5   320.0
    slow   south-west     sram       4   310.9   314.5   316.2

The SRAM clock pins arrive last in every region, by up to 25 ps over the
flops at SS, and transform bank 2 in the north-east corner is the latest
sink (344.4 ps at SS), 5.6 ps inside the 350 ps target before routing. After
hold and setup repair, setup WNS at SS was -22.8 ps (TNS -68.1 ps) and hold
+9.6 ps at FF, on 120,511 cells. The routed figures are in the whole-run
record.

Run C7
------

Run C7 (the tree stage of the whole run W2, commit 4ce0a74) builds C6's tree
with the trunk rule at three times the minimum width and double spacing on
six nets (clk_regs, clknet_0_clk, clknet_1_0_0_clk, clknet_1_1_0_clk,
clknet_0_clk_regs, clknet_port_clk), and with no rule on the clk port's own
net. At twice the width the trunk's wire ends were an even multiple of the
minimum width, which the deck forbids (M4.W.3 and M5.W.3 in run S3), and the
port net's wide wire met the pin in off-grid rectangles (run R3). Figures at
the placement parasitics::

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13586     177.8     235.1    57.2     207-235  pass
    clk       slow    13586     267.7     339.8    72.1     306-340  pass
    ring_clk  fast      114      91.4     100.2     8.7           -  pass
    ring_clk  slow      114     145.7     160.3    14.6           -  pass

On the routed and extracted database of run F3 (finish stage of W2), from
build/flow/reports/finish_clock.rpt::

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13586     188.2     245.2    57.0     211-245  pass
    clk       slow    13586     273.4     347.9    74.5     308-348  pass
    clk       typical  13586     218.3     280.3    62.0     244-280  pass
    ring_clk  fast      114      89.3      99.6    10.3           -  pass
    ring_clk  slow      114     142.5     158.0    15.5           -  pass
    ring_clk  typical    114     107.2     119.4    12.2           -  pass

and by region (``scripts/clock_regions.py`` on build/flow/final.odb and
finish_clock_sinks.tsv of F3), at SS::

    corner region         kind   sinks  min_ps mean_ps  max_ps
    slow   north-east     flop     421   284.9   302.7   318.8
    slow   north-east     sram       4   315.9   323.1   330.1
    slow   north-middle   flop    3871   274.8   308.5   336.1
    slow   north-middle   sram       4   312.8   318.1   323.3
    slow   north-west     flop    2612   287.8   312.1   342.4
    slow   north-west     sram       4   318.9   333.3   347.9
    slow   south-east     flop    1814   273.4   303.8   322.9
    slow   south-east     sram       2   308.0   313.2   318.5
    slow   south-middle   flop    2606   276.8   302.7   328.2
    slow   south-middle   sram       4   315.5   318.8   321.9
    slow   south-west     flop    2240   287.6   308.4   342.0
    slow   south-west     sram       4   328.8   331.2   337.6

Routing and G8's repair added 8.1 ps of insertion at SS (339.8 to 347.9 ps)
and 2.4 ps of skew. The latest sink is now a north-west SRAM (347.9 ps), 2.1
ps inside the 350 ps target, and the west flops gained most (up to 342 ps);
why the west gained more was not read. The margin to the insertion target is
thin; the tree was not changed for it.
