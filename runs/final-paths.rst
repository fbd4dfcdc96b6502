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
