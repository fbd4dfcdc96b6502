Power grid of one-cut stacks
============================

Runs R1 and R2 could not route the block: 9,911 of R2's 10,000 shorts were
signal wires on M3 against the grid's via stacks. Each crossing of an M2 rail
and a 1.2 um M9 strap was a stack of pdngen's default vias, as wide as the
strap on every layer from M2 to M9, at every rail of the strap's net. Under
every strap the vertical layers then carried a ladder of 1.2 um landings
every 0.54 um, about 44% of the block's width, while the global router's
resource table took only 24% off M3 (run G5).

The grid of ``flow/grid.tcl`` now keeps the straps and changes the stacks
(the specification, section Power grid):

- every stack is one cut a via layer (VIA23 to VIA89), with minimum-width
  pads on the tracks of each layer, joined in the preferred direction and
  drawn to the minimum area, so no pad needs the 72 nm spacing of wide
  metal;
- a column taps one rail of its net in three, in turn with its neighbours,
  so each rail has a tap every 16.2 um;
- every bank stripe is tapped at every column over it by a cluster of three
  stacks 0.4 um apart, because a factor bank draws about 16 mA through one
  strap of each net.

A first version tapped one bank stripe in two with single stacks. The flow's
drop analysis (``flow/ir.tcl``) then gave 6.7% at the factor banks on the
placement of run P7, since a one-cut stack is about 46 ohm from M4 to M9.
With the clusters and four feeds a strap the review of the grid worked
about 5% at the factor banks by hand; with eight feeds a strap, 19.44 um
apart, the analysis gives 1.60%.

Two faults of the first drop script were found on the grid of run F1 before
any figure was taken from it. With the Liberty files loaded, the analysis
gave 13% where the same grid, currents and feeds gave 0.30% without them,
and sign-off's own run of that grid gave 0.67%, so the script reads no
Liberty. And feed contacts of 0.2 x 0.2 um met hardly any node of the strap
and gave drops of several volts; the feeds are now 1.2 x 2.16 um contacts.

Figures of run P9 (grid stage and ``make place``)::

    rail_taps 8133
    macro_taps 17133
    u_solver.u_factor.u_bank_0.u_ram VDD 132 VSS 264
    track loss M3 1.3% (vertical, all columns, 24399 pads)
    track loss M4 6.3% (horizontal, worst column, 24399 pads)
    track loss M5 3.6% (vertical, all columns, 75798 pads)
    track loss M6 9.5% (horizontal, worst column, 75798 pads)
    track loss M6 12.4% in the worst 10.8 um window of a column
    track loss M7 4.8% (vertical, all columns, 75798 pads)
    stage place, logic 21.3 mW over 112868 cells, feeds 8 a strap
    VDD worst drop 11.19 mV 1.60%
    VSS worst drop 9.68 mV 1.38%

=================================  =====================  =====================
figure                             grid of W1             grid of P9
=================================  =====================  =====================
stack                              full-width arrays      one cut a layer
vertical layers closed             about 44% (M3)         1.3% M3, 3.6% M5,
                                                          4.8% M7
horizontal layers, worst column    every rail             6.3% M4, 9.5% M6
static drop, flow, 8 feeds         not run                1.60% VDD, 1.38% VSS
static drop, sign-off              0.67% VDD, 0.92% VSS   2.83% VDD, 2.44% VSS
                                   (fed along the         (run W5)
                                   straps)
=================================  =====================  =====================

The pin channels are the one place where the stacks close more than 10% of
a layer locally (12.4% of M6 in the worst 10.8 um window), because a rail
there reaches only one strap of its net. Detailed routing on this grid is
recorded with the routing runs.

Drop of the flow and of sign-off
--------------------------------

Sign-off's ir check of run W5 gives 2.83% on VDD (19.83 mV) and 2.44% on VSS
(17.10 mV), where the flow's analysis gave 1.60% and 1.38% on the placement
of P9. The whole sign-off run writes no flow drop report, because only
``make place`` builds ``ir_place.rpt``. Run I1 is ``flow/ir.tcl`` unchanged
on F5's final database, the one that W5 signed off, at 4 threads. It gives
11.19 mV and 9.68 mV, exactly P9's figures, so the stage does not account
for the gap.
Both analyses run OpenROAD's PSM without Liberty and differ only in their
inputs:

=======================  =================================  =================================
input                    flow (``flow/ir.tcl``)             sign-off ir (W5)
=======================  =================================  =================================
supply                   0.7 V                              0.7 V
feed points              58 M9 straps of each net, 8 a      the same 464 points of each net
                         strap                              (``power.sources``)
feed contact             1.2 x 2.16 um                      1.2 x 1.2 um
macro power              157.58 mW, by master (W1's         157.60 mW, each instance's
                         workload power plus the            Liberty power at W5's workload
                         specification's estimate)          plus the same estimate
logic power              21.3 mW (W1), spread by area over  23.15 mW, each cell's power at
                         674,084 placed cells, fill         W5's workload (TT, clk at
                         included                           1.111 ns)
resistances              sheet and cut values, M8 and M9    the same values (V9 and Pad are
                         at M7's 0.401 ohm a square         also set and unused)
=======================  =================================  =================================

Runs I2 to I5 are copies of ``flow/ir.tcl`` with one input changed, run
outside the repository on F5's database. I2 spreads 23.152 mW by area in
place of 21.3 mW. I3 gives every placed cell its total power from sign-off's
``power/instances.tsv`` of W5 (all 674,084 cells found, 23.152 mW in all,
fill at zero). I4 shortens the feed contacts to 1.2 x 1.2 um. I5 makes both
changes of I3 and I4. The first line of their reports still prints 21.3 mW,
which is the unchanged header.

===  ===========================  ==================  ==================  ======================
run  input changed from I1        VDD worst           VSS worst           worst pin
===  ===========================  ==================  ==================  ======================
I1   none (``flow/ir.tcl``)       11.19 mV, 1.60%     9.68 mV, 1.38%      factor banks 1 and 3
I2   logic 23.15 mW by area       11.19 mV, 1.60%     9.68 mV, 1.38%      factor banks 1 and 3
I3   each cell's sign-off power   19.81 mV, 2.83%     17.08 mV, 2.44%     bank 2's SRAM clock
                                                                          buffer
I4   feed contacts 1.2 x 1.2 um   12.08 mV, 1.73%     10.61 mV, 1.52%     factor bank 3
I5   I3 and I4                    19.83 mV, 2.83%     17.10 mV, 2.44%     bank 2's SRAM clock
                                                                          buffer
W5   sign-off ir                  19.83 mV, 2.83%     17.10 mV, 2.44%     bank 2's SRAM clock
                                                                          buffer
===  ===========================  ==================  ==================  ======================

I5 gives sign-off's worst pins to within 0.01 mV and the factor banks' worst
pin to 0.004 mV, so no other input differs. Almost the whole gap comes
from where the logic current is put (I3 against I2, +8.62 mV on VDD and
+7.40 mV on VSS). Sign-off's worst pin on both nets is
``clkbuf_sram_u_solver_u_factor_u_bank_2_u_ram``, a BUFx24 of 34.7 uW at the
workload, at (141.16, 155.79) um::

    2.8336 % (at most 3), 19.8 mV at clkbuf_sram_u_solver_u_factor_u_bank_2_u_ram (141.156, 155.79)
    2.443 % (at most 3), 17.1 mV at clkbuf_sram_u_solver_u_factor_u_bank_2_u_ram (141.156, 156.06)

The buffer stands at the west end of a row, against the bank's halo. Its
rails are first tapped at x = 154.95 um, 13.8 um east, and are fed from that
side only, so about 23 uA runs along the M2 rail over the whole length
(sign-off's ``VDD.current.csv``). The area spread gives this cell 0.29 uW,
a hundredth of its power, and the rail drop between taps that the grid
design worked out (under 1 mV at 7 uA a tap) holds only for an even load.
Bank 3's buffer (35.1 uW, 14.2 mV on VDD and 16.6 mV on VSS) sits the same
way. Every pin over 2% (95 on VDD, 148 on VSS) lies on such a row end beside
a factor bank with a clock buffer on it: the SRAM clock buffers of banks 2
and 3, and on VSS also the tree buffer ``clkbuf_6_32__f_clk_regs`` (BUFx24,
28.9 uW, 14.7 mV) beside bank 1, 8.8 um from its rail's first tap.

The feed contact counts at the banks, whose current comes down the strap
from the feeds. The shorter contact adds 0.89 mV on VDD and 0.93 mV on VSS
at the factor banks (I4 against I1), and 0.03 mV and 0.02 mV at the clock
buffer (I5 against I3). The logic's total power does nothing at the worst
pin (I2 against I1, under 0.01 mV). W5's logic power is 9% above W1's
(23.15 mW against 21.3 mW), in a current that the banks do not carry.

Against the specification's 3% a rail, sign-off's figures leave 0.17 points
(1.2 mV) on VDD and 0.56 points (3.9 mV) on VSS. The factor banks alone
reach 1.73% and 1.52% (I4), within the flow's aim of 2%, and the clock
buffers at the banks' row ends take the block over it.

On the late change's ECO database (run E9), sign-off's ir check gives
2.8336% and 19.8 mV on VDD and 2.443% and 17.1 mV on VSS (run S7), both at
the clock buffer of factor bank 2's SRAM, the frozen block's worst pin, and
the power check 180.8 mW against W5's 180.75 mW. The change's 843 cells
add about 0.1 mW and do not move the drop.

On the ECO database of run E13 (the release run W6's), sign-off run S11
gives the same drop: 2.8336% and 19.8 mV on VDD and 2.443% and 17.1 mV on
VSS, at the same clock buffer, with 180.83 mW in the power check against
the frozen block's 180.75 mW (S9 on W6's frozen database). The ECO uses
94% of the 3% budget on VDD and 81% on VSS, as the frozen block does.

Not run: a change of the macro currents or of the resistances, since the two
analyses set the same values; the flow's analysis with per-cell power on the
placed database, where no workload activity exists; and any dynamic drop.
The solver's own total power line reads 1.77e-01 W in I1 and 1.78e-01 W in
I2, about 2 mW under the power that the script sets, and 1.81e-01 W in I3
and in sign-off; the cause was not looked for, and the worst pin of I1 does
not move with it (I2). Every figure rests on the SRAM's Liberty power and
the specification's macro estimates, so all of them are estimates.

Track loss with the rail end stacks (run K1)
--------------------------------------------

The fix stage of commit 1ca95b0 adds 1,790 stacks at rail ends far from a
tap (run X13, flow/rail_taps.tcl). Run K1 measured their share of the
tracks with the floorplan check's track count on two databases of W10's
build (``openroad -exit -no_init -python scripts/check_floorplan.py
--tracks DB``): the grid stage's database (build/flow/grid.odb, the grid
of P9) and the finished frozen database F8 (build/flow/final.odb), whose
stacks include the fix stage's::

    figure                                    grid stage    F8
    M3, vertical, all columns                 1.3%          3.2%
    M4, horizontal, worst column              6.3%          6.3%
    M4, worst 10.8 um window                  8.9%          8.9%
    M5, vertical, all columns                 3.6%          5.9%
    M6, horizontal, worst column              9.5%          9.6%
    M6, worst 10.8 um window                  12.4%         12.4%
    M7, vertical, all columns                 4.8%          7.5%
    M8, horizontal, worst column              11.8%         12.0%
    M8, worst 10.8 um window                  15.6%         15.6%
    pads counted on M5 to M8                  75,798        81,168

The rail end stacks close about 2 to 3 points more of each vertical layer
and 0.1 to 0.2 points more of the worst column of M6 and M8; the worst
windows, in the pin channels, do not change. Every layer from M2 to M7
stays within the 10% budget per column, and the M6 window stays at 12.4%,
as before. The count reads the stacks' vias and short pads only; it does
not count the signal wires that the fix stage's route moved to make room
(52 leaf clock nets in X13).
