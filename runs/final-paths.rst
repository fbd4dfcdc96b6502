Worst paths and clock report of run F4
======================================

Excerpts of build/flow/reports/finish_setup.rpt, finish_hold.rpt and
finish_clock.rpt, written by the finish stage on the routed, repaired and
extracted database of run F4 (the whole run W3, make signoff RECORD=1
from an empty build/). The fix stage of that run (X8) repaired slew, setup
and hold on R5's extracted parasitics and routed the whole block again from
its guides. The worst setup path is still lane_column to residual_lane, now
at +5.9 ps: the repair sized the launching flop's fanout and the BUFx2
chain (191 and 248 ps of slew at SS, within the 320 ps limit). The worst
hold path is a scan shift into the residual slots, now through a hold
buffer, at +10.4 ps.

Worst setup path of clock clk, SS::

    Startpoint: u_solver.lane_column[2]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_solver.residual_lane[28]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          315.2  315.2   clock network delay (propagated)
                    15.6    0.0  315.2 ^ u_solver.lane_column[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         4    9.2  149.9  144.0  459.1 ^ u_solver.lane_column[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         2    1.6   49.0   49.4  508.6 v _110068_/Y (INVx1_ASAP7_75t_R)
        10   19.0   93.1   66.2  574.8 v _110069_/Y (BUFx2_ASAP7_75t_L)
         4    3.5   35.4   48.7  623.5 v _110343_/Y (AND4x1_ASAP7_75t_L)
         1    0.7   11.9   38.9  662.4 v _110344_/Y (AND2x2_ASAP7_75t_R)
         3    4.3   68.2   36.9  699.2 ^ _110345_/Y (INVx1_ASAP7_75t_R)
        10   28.9  191.0   93.3  792.6 ^ _110346_/Y (BUFx2_ASAP7_75t_L)
        10   38.5  248.1  173.3  965.9 ^ _111529_/Y (BUFx2_ASAP7_75t_L)
         1    0.8   51.2   54.3 1020.2 v _112573_/Y (NOR2x1_ASAP7_75t_R)
         1    6.8   71.6   79.0 1099.2 v _112574_/Y (OR4x1_ASAP7_75t_L)
         1    9.9  105.5  107.9 1207.1 v _112584_/Y (OR5x1_ASAP7_75t_L)
         1    7.5  131.6   95.0 1302.1 ^ _112585_/Y (NOR2x1_ASAP7_75t_R)
         1    0.6   54.8   52.9 1355.0 v _112639_/Y (AOI221x1_ASAP7_75t_R)
                    54.8    0.0 1355.0 v u_solver.residual_lane[28]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                1355.0   data arrival time

                         1111.0 1111.0   clock clk (rise edge)
                          276.8 1387.8   clock network delay (propagated)
                          -30.0 1357.8   clock uncertainty
                           35.0 1392.8   clock reconvergence pessimism
                                1392.8 ^ u_solver.residual_lane[28]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                          -31.9 1360.9   library setup time
                                1360.9   data required time
    -------------------------------------------------------------------------
                                1360.9   data required time
                                -1355.0   data arrival time
    -------------------------------------------------------------------------
                                   5.9   slack (MET)

Worst hold path of clock clk, FF::

    Startpoint: u_regressor.term_column[0]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_solver.u_residual.entry[2][1147]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Corner: fast

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          199.3  199.3   clock network delay (propagated)
                    10.4    0.0  199.3 ^ u_regressor.term_column[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         4    3.3   27.6   43.3  242.6 v u_regressor.term_column[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.6    5.6   17.8  260.3 v hold5061/Y (BUFx2_ASAP7_75t_R)
                     5.6    0.0  260.4 v u_solver.u_residual.entry[2][1147]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_R)
                                 260.4   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          232.9  232.9   clock network delay (propagated)
                           10.0  242.9   clock uncertainty
                           -2.4  240.5   clock reconvergence pessimism
                                 240.5 ^ u_solver.u_residual.entry[2][1147]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                            9.5  249.9   library hold time
                                 249.9   data required time
    -------------------------------------------------------------------------
                                 249.9   data required time
                                -260.4   data arrival time
    -------------------------------------------------------------------------
                                  10.4   slack (MET)

Clock report (rising arrival at register and SRAM clock pins)::

    rising arrival at register and SRAM clock pins, propagated clocks, without derates
    limits: insertion 350 ps, skew 80 ps
    SRAM clock pins: 22

    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13586     188.9     243.9    55.0     212-244  pass
    clk       slow    13586     274.3     346.4    72.1     309-346  pass
    clk       typical  13586     219.0     278.9    59.9     245-279  pass
    ring_clk  fast      114      89.2      99.3    10.0           -  pass
    ring_clk  slow      114     142.3     157.7    15.4           -  pass
    ring_clk  typical    114     107.1     119.1    12.0           -  pass

Sign-off's worst hold path (run W4)
-----------------------------------

Excerpt of build/signoff/dpd_reconf/timing/func/FF/hold.rpt, the sign-off
command's own report of run W4 (func mode, FF corner, its own FF
extraction). This is the +1.5 ps behind hold_slack_ns 0.001484 in
runs/signoff.csv: a register of the coefficient write port into the data
pin of a coefficient bank, not the scan path that the flow reports::

    Startpoint: coef_wr_data[17]$_SDFF_PP0_
    Endpoint: u_coefficient.u_bank_0.u_ram (fakeram7_256x34)
    Path Type: min
                          0.1884 ^ coef_wr_data[17]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      0.0392    0.2277 ^ coef_wr_data[17]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      0.0152    0.2429 ^ hold10020/Y (BUFx2_ASAP7_75t_R)
      0.0284    0.2712 v _102050_/Y (INVx1_ASAP7_75t_R)
      0.0041    0.2754 v u_coefficient.u_bank_0.u_ram/wd_in[17] (fakeram7_256x34)
                0.2754   data arrival time
      0.0338    0.2300 ^ clkbuf_sram_u_coefficient_u_bank_0_u_ram/Y (BUFx24_ASAP7_75t_SL)
      0.0025    0.2325 ^ u_coefficient.u_bank_0.u_ram/clk (fakeram7_256x34)
      0.0100    0.2425   clock uncertainty
     -0.0187    0.2239   clock reconvergence pessimism
      0.0500    0.2739   library hold time
                0.2739   data required time
                0.0015   slack (MET)

Reading of the path: the bank's clock pin arrives 44.1 ps after the
launching register's (the SRAM's own clock buffer adds 33.8 ps after the
last shared buffer), and the bank's hold time is its Liberty figure of
50 ps. The data leg is 87.0 ps with one hold buffer.

Cause of the difference between the flow and sign-off on this path: the
constraints (constraints/common.tcl) lengthen the SRAM checks only, since
an early derate on a check would ease hold, but the flow's scripts of the
clock tree, global route, repair, extraction, finish and ECO stages add
`set_timing_derate -cell_check -early 0.72` on the SRAMs. In the flow the
bank's hold time is therefore 36 ps instead of 50 ps, and the fix stage,
which repairs hold to a 15 ps margin in its own view, leaves the SRAM data
pins about 14 ps thinner in sign-off's view. The scan path of the flow's
report (+10.4 ps) has no SRAM check and is the same in both.

Run H1 measured it: scripts/sram_hold.tcl loads W3's final database and
the flow's extraction (final.spef) at the fast corner with the flow's
derates and reports this path twice. With the check's early derate the
library hold time is 36.0 ps and the slack +15.48 ps; with the derate at
1.0 the hold time is 50.0 ps and the slack +1.48 ps, sign-off's figure.
With the derate at 1.0 the five worst SRAM pins are wd_in[17] (+1.48 ps)
and wd_in[12] (+2.46 ps) of coefficient bank 0, addr_in[7] of transform
bank 0 (+2.53 ps), wdata_in[18] of factor bank 0 (+3.29 ps) and wd_in[2]
of coefficient bank 1 (+3.58 ps). So the flow's extraction agrees with
sign-off on hold once the derates are the same. Run H2 ran the same script
on the final database of run W5 (F5) and gave the same two slacks and the
same five pins. The comment
beside those lines, that the scale "only adds hold margin at SS", is wrong
for the check derate. The fix (remove the check's early derate from the
flow scripts, so that the flow times the SRAM checks as sign-off does) changes
the inputs of every stage from the clock tree on and has not been run; it is
listed as open in the README.

Sign-off's worst hold path (run W10)
------------------------------------

Excerpt of build/signoff/dpd_reconf/timing/func/FF/hold.rpt of sign-off
run W10 on F8, the frozen database at the current RTL, worst of the
functional mode at FF::

    Startpoint: coef_wr_data[14]$_SDFF_PP0_
    Endpoint: u_coefficient.u_bank_0.u_ram
                        0.0004    0.1863 ^ coef_wr_data[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0435    0.2298 ^ coef_wr_data[14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                        0.0171    0.2470 ^ hold10992/Y (BUFx2_ASAP7_75t_R)
                        0.0142    0.2612 v _101422_/Y (INVx2_ASAP7_75t_R)
                        0.0058    0.2670 v u_coefficient.u_bank_0.u_ram/wd_in[14] (fakeram7_256x34)
                                  0.2670   data arrival time
                        0.0195    0.2177 ^ clkbuf_sram_u_coefficient_u_bank_0_u_ram/Y (BUFx24_ASAP7_75t_SL)
                        0.0041    0.2218 ^ u_coefficient.u_bank_0.u_ram/clk (fakeram7_256x34)
                        0.0100    0.2318   clock uncertainty
                       -0.0183    0.2135   clock reconvergence pessimism
                        0.0500    0.2635   library hold time
                                  0.2635   data required time
                                  0.0035   slack (MET)

Reading of the path: it is the kind of path that release 1.0's sign-off
gave (run W4 above): a coefficient write register into the data pin of
coefficient bank 0. The bank's clock pin arrives 35.5 ps after the
launching register's, the bank's hold time is its Liberty 50 ps, and the
data leg is 80.7 ps with one hold buffer. The next four paths of the
report are SRAM data or address pins too, up to +5.0 ps (coefficient bank
0, factor bank 3, transform bank 2); the first path to a register is
+14.2 ps (ring_in[14] to addr_ring[14]). The flow's worst hold path at
FF in F8's finish report (build/flow/reports/finish_hold.rpt) is a
register-to-register path in the boundary cell at +12.1 ps, since the
flow's SRAM checks carry the early derate of 0.72 that run H1 measured,
so the flow sees these SRAM pins 14 ps better than sign-off does. The
cause and its open fix are those of run H1.
