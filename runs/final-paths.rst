Worst paths and clock report of run F3
======================================

Excerpts of build/flow/reports/finish_setup.rpt, finish_hold.rpt and
finish_clock.rpt, written by the finish stage on the routed and extracted
database of run F3 (the whole run W2, commit 4ce0a74 and 85e7f09). The
post-route repair did not run in W2. The setup path is S3's: BUFx2 cells with
ten loads on 28 to 38 fF reach 191 to 245 ps of slew at SS, a NOR2x1 on
12.8 fF 172 ps, and the launching flop's clock arrives 43 ps after the
capturing one's. The hold path is a scan shift from QN to SI with no cell
between, across 46 ps of clock skew.

Worst setup path, SS::

    Startpoint: u_solver.lane_column[4]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_solver.residual_lane[17]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          325.6  325.6   clock network delay (propagated)
                    17.0    0.0  325.6 ^ u_solver.lane_column[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         2    4.5   83.5  112.2  437.9 ^ u_solver.lane_column[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         2    7.4   21.4   28.1  465.9 ^ wire2419/Y (BUFx6f_ASAP7_75t_SL)
        14   10.2   24.2   26.1  492.1 ^ wire2418/Y (BUFx6f_ASAP7_75t_SL)
         6    3.8   33.3   23.4  515.5 v _110318_/Y (INVx1_ASAP7_75t_SL)
        10   16.8   72.1   50.6  566.1 v _110365_/Y (BUFx2_ASAP7_75t_SL)
         3    3.8   46.3   62.1  628.2 v _110425_/Y (AND3x1_ASAP7_75t_R)
         1    0.7   12.5   42.9  671.2 v _110728_/Y (AND2x2_ASAP7_75t_R)
         3    8.4  130.2   62.8  734.0 ^ _110729_/Y (INVx1_ASAP7_75t_R)
        10   38.0  244.7  132.5  866.5 ^ _110730_/Y (BUFx2_ASAP7_75t_L)
        10   28.1  190.6  127.9  994.4 ^ _110731_/Y (BUFx2_ASAP7_75t_L)
         1   12.8  171.6  163.4 1157.8 v _113526_/Y (NOR2x1_ASAP7_75t_R)
         1   10.7  111.2  118.9 1276.7 v _113528_/Y (OR4x1_ASAP7_75t_L)
         1    1.9   34.7   82.4 1359.1 v _113536_/Y (OR5x1_ASAP7_75t_L)
         1    1.6   47.7   28.4 1387.5 ^ _113537_/Y (NOR2x1_ASAP7_75t_R)
         1    0.6   44.2   32.5 1420.0 v _113589_/Y (AOI221x1_ASAP7_75t_R)
                    44.2    0.0 1420.0 v u_solver.residual_lane[17]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                1420.0   data arrival time
    
                         1111.0 1111.0   clock clk (rise edge)
                          282.5 1393.5   clock network delay (propagated)
                          -30.0 1363.5   clock uncertainty
                           28.4 1391.9   clock reconvergence pessimism
                                1391.9 ^ u_solver.residual_lane[17]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                          -29.7 1362.2   library setup time
                                1362.2   data required time
    -------------------------------------------------------------------------
                                1362.2   data required time
                                -1420.0   data arrival time
    -------------------------------------------------------------------------
                                 -57.8   slack (VIOLATED)

Worst hold path, FF::

    Startpoint: u_regressor.term_u_i[3]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regressor.term_q_part[1][14]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Corner: fast
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          200.1  200.1   clock network delay (propagated)
                    10.3    0.0  200.1 ^ u_regressor.term_u_i[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         3    6.0   41.5   50.6  250.7 v u_regressor.term_u_i[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                    41.9    2.0  252.7 v u_regressor.term_q_part[1][14]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_R)
                                 252.7   data arrival time
    
                            0.0    0.0   clock clk (rise edge)
                          246.1  246.1   clock network delay (propagated)
                           10.0  256.1   clock uncertainty
                           -2.4  253.6   clock reconvergence pessimism
                                 253.6 ^ u_regressor.term_q_part[1][14]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                            3.6  257.2   library hold time
                                 257.2   data required time
    -------------------------------------------------------------------------
                                 257.2   data required time
                                -252.7   data arrival time
    -------------------------------------------------------------------------
                                  -4.5   slack (VIOLATED)

Clock report::

    rising arrival at register and SRAM clock pins, propagated clocks, without derates
    limits: insertion 350 ps, skew 80 ps
    SRAM clock pins: 22
    
    clock     corner  sinks    min_ps    max_ps skew_ps     sram_ps  result
    clk       fast    13586     188.2     245.2    57.0     211-245  pass
    clk       slow    13586     273.4     347.9    74.5     308-348  pass
    clk       typical  13586     218.3     280.3    62.0     244-280  pass
    ring_clk  fast      114      89.3      99.6    10.3           -  pass
    ring_clk  slow      114     142.5     158.0    15.5           -  pass
    ring_clk  typical    114     107.2     119.4    12.2           -  pass
