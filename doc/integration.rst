Integration notes
=================

``dpd_reconf`` is placed on the chip eight times, one engine per group of
four transmit paths. Each copy is the same flat hard macro. This note lists
what the chip top must provide and what it receives.

Placement and neighbours
------------------------

The capture tap sits to the west of the block and the actuator to the east.
The register ring runs along the north edge from engine to engine, and the
scan and core clock ports are on the south edge. The block is a 2:1 rectangle
with its long side east-west. Its outline is fixed at RTL freeze and given in
the specification, section Floorplan, once it is frozen.

Clocks
------

=========  ===========  =========================================================
clock      frequency    notes
=========  ===========  =========================================================
clk        900 MHz      enters near the middle of the south edge; the block's
                        own tree has at most 350 ps insertion delay and 80 ps skew
                        to every flop and SRAM clock pin, to match the capture
                        tap and the actuator
ring_clk   250 MHz      asynchronous to clk, shared by the eight engines of the
                        ring, enters on the north edge
=========  ===========  =========================================================

In scan shift both clocks run at 100 MHz. The chip top drives scan_en and
test_mode high together in shift and low in functional operation.

Clock arrivals to allow for, from the clock port to every register and SRAM
clock pin of the routed block, with propagated clocks and extracted wires and
without derates, for the frozen database at the current RTL (run F8, signed
off by run W10; the finish stage's clock report)::

    clock     corner  sinks    min_ps    max_ps  skew_ps
    clk       SS      13586     266.0     342.3     76.3
    clk       TT      13586     210.5     274.8     64.4
    clk       FF      13586     180.8     239.9     59.1
    ring_clk  SS        114     143.7     157.6     13.9
    ring_clk  TT        114     108.6     122.3     13.7
    ring_clk  FF        114      90.7     104.8     14.1

The late change's ECO database (run E17) has its own figures, in section
Late change. Release 1.0's frozen database, at the RTL before the STATUS
mend, arrived at 274.3 to 346.4 ps at SS with 72.1 ps of skew (run F4).

The timing models carry the same insertion as min_clock_tree_path and
max_clock_tree_path arcs of each clock port. The chip top's own tree should
balance the capture tap's and the actuator's registers against the block's
port registers, not against the block's extremes, since the port budgets
below are counted from the port registers' mean arrival.

Port timing
-----------

The block's port budgets are counted from the mean clock arrival at its port
registers, so the chip top must leave the rest of the cycle to its own wiring.

================================  ==============================================
ports                             budget inside the block
================================  ==============================================
cap_data, cap_valid, cs_event,    420 ps input delay allowed outside, clk
cs_index
cw_data, cw_addr, cw_valid,       500 ps output delay allowed outside, clk
cw_swap
ring_in, ring_out                 1.6 ns outside, ring_clk
scan_in, scan_out                 3.0 ns outside at 100 MHz, shift only
================================  ==============================================

Every input is registered near its pin and every output leaves a register
near its pin, so an abutted neighbour needs no extra pipeline stage.

Resets
------

rst_n and ring_rst_n are asynchronous, active low, and reach only the
block's reset synchronizers. Each may be asserted alone. The minimum lengths
are in the specification, section Clocks, resets and modes (3 cycles of the
reset's own clock, with the clock running). After ring_rst_n is released the
ring host sends 28 idle words before the next frame to the engine.

Register ring
-------------

ring_out of engine k feeds ring_in of engine k + 1, and the host addresses
an engine by the hop count in the frame header. The frame is given in the
interface specification, section Register ring. Each engine adds one
ring_clk cycle of delay.

Power
-----

The block's supply pins are its M9 straps, 1.2 um wide, one of each net
every 5.4 um (VDD at x = 3.16 um + k * 5.4 um from the die's west edge, VSS
2.7 um further east), running the core's height. The chip's grid must feed
every strap from above at eight points, at y = 11.88 um + k * 19.44 um from
the die's south edge (the middle of each eighth of the core's height), with
a contact of at least the strap's width and about 2 um of length. The
narrow factor banks hang on one strap of each net, so fewer feeds leave them
short: with four feeds a strap their drop is about 5%. The points are listed
in ``signoff/dpd_reconf.sources.toml``.

With those feeds the sign-off drop of the frozen block is 2.73% on VDD and
1.57% on VSS (run W10), against the 3% per rail that the specification gives
the block, with the workload's power and the specification's macro
estimates. The worst VDD pin is the SRAM clock buffer of factor bank 2 on
the top row, at a rail end 14.7 um from its tap that the fix stage's rail
end stacks could not reach (the README's open items). The flow's own analysis at
placement gives 1.60% and 1.38% (run P9), because it spreads the logic
current by cell area. The chip top's drop down to the feed points comes on
top, since the drops add, and must be budgeted by the chip top.

Late change
-----------

The ECO database keeps the frozen block's outline, pins, pin order and M8
and M9 straps, which sign-off's frozen check holds, so the abstract's pins
and the feed points are unchanged; the ECO database's abstract has the
frozen die, the same 185 pins and the same 58 M9 straps of each supply
(views run V9). The register map gains the CTRL gain shift field and the
CLIP_COUNT register (interface specification, section Core registers),
both reserved at RTL freeze. In the frozen database both read zero and
ignore writes, which return status 0x0001. In the ECO database CTRL bits
1:0 hold the gain shift g, reset to 0 and read back as written, and
CLIP_COUNT counts the used feedback samples that the saturation changes and
loads a written value. At g = 0 the feedback is not shifted but is still
saturated to -23,170 to 23,170 (specification, section Late change), so the
ECO database's solver input differs from the frozen one's for samples
beyond that limit even with CTRL left at reset.

The ECO database at the current RTL is run E17, the late change's ECO on
the frozen database F8, signed off by run S16 (SIGNOFF PASS). Clock
insertion and skew from its final reports, against F8's::

    clock     corner  sinks    min_ps    max_ps  skew_ps   frozen max / skew
    clk       SS      13614     266.3     343.4     77.1   342.3 / 76.3
    clk       TT      13614     211.1     275.7     64.5   274.8 / 64.4
    clk       FF      13614     181.4     240.6     59.3   239.9 / 59.1
    ring_clk  SS        114     143.8     157.8     14.0   157.6 / 13.9
    ring_clk  TT        114     108.7     122.5     13.8   122.3 / 13.7
    ring_clk  FF        114      90.7     104.9     14.2   104.8 / 14.1

The 28 new flops hang on existing leaves and arrive at 304.2 to 320.3 ps
at SS, 241.7 to 253.7 ps at TT and 208.6 to 218.3 ps at FF
(eco_clock_pins.tsv). Sign-off's clocks check gives a clock latency (its
figure clock_latency_ns) of 294.3 ps at SS on the ECO database and 293.7
ps on the frozen block, and a port skew (port_skew_ns) of 34.9 and 34.5 ps
(runs S16 and W10); the clock-to-output of the timing models is 0.2 ps
later at each corner (views run V9).

Sign-off's static drop on the ECO database is 2.73% on VDD and 1.58% on
VSS (run S16), against the frozen block's 2.73% and 1.57% (run W10): 91%
and 53% of the block's 3% budget, with the same feed points. The ECO adds
0.08 mW to the workload's 180.83 mW.

Release 1.0's databases are at the RTL before the STATUS mend. Its ECO
database (run E14, rebuilt by release run W7) misses two of the ECO's
goals and is not signed off; its frozen database is signed off (runs W5 to
W7). Their figures are in the run records.

Hand-off views
--------------

``make views`` writes the views of the routed frozen database into
``build/views/frozen/`` and those of the ECO database, with the same rules,
into ``build/views/eco/``. The views are generated and never committed.

Every view is written by OpenROAD from the database. The Liberty models and
the SPEF are written in one session per corner, with only that corner's
libraries and macro derates loaded, because a session with several corners
gives the fast model the slow corner's clock-to-output. The models are
written from a run-time copy of the functional constraints without
set_driving_cell, since write_timing_model would otherwise count the clock
port's driver into every arc. Each mode's SDC is written after that mode's
constraints have been read with the slow corner's parasitics, because the
constraints refer the port budgets to a register chosen from the routed clock
arrivals.

===========  ==============================  ====================================
view         files                           contents and limits
===========  ==============================  ====================================
layout       ``dpd_reconf.gds``              copy of the finish stage's GDS; the
                                             SRAM macros are empty cells, because
                                             the kit has no layout for them
netlist      ``dpd_reconf.v``,               write_verilog, the second file with
             ``dpd_reconf_pg.v``             supply ports and connections; filler
                                             and tap cells are left out
abstract     ``dpd_reconf.lef``              write_abstract_lef; signal pins on
                                             M4 and M5 at the edges, VDD and VSS
                                             pins on the M9 straps, obstructions
                                             from the block's own shapes on M1 to
                                             M9; no antenna data
timing       ``dpd_reconf_ss.lib``,          write_timing_model at SS (0.63 V,
model        ``dpd_reconf_tt.lib``,          100 C), TT (0.7 V, 25 C) and FF
             ``dpd_reconf_ff.lib``           (0.77 V, 0 C), functional mode only,
                                             with extracted parasitics
parasitics   ``dpd_reconf_ss.spef``,         extract_parasitics with the kit's
             ``dpd_reconf_tt.spef``,         extraction rules, as in the finish
             ``dpd_reconf_ff.spef``          stage
constraints  ``dpd_reconf_func.sdc``,        write_sdc of each mode, with the
             ``dpd_reconf_shift.sdc``        slow corner's macro derates and the
                                             port drivers and loads
===========  ==============================  ====================================

The three SPEF files are the same apart from their date line. The kit has one
extraction rules file and the extraction does not depend on the corner's
libraries, so the wire resistance and capacitance are the same at every corner
and their spread over process and temperature is not modelled.

Timing in the models rests on the SRAM macros' typical-only views, derated as
the specification states in section Memories, so every figure taken from the
models is an estimate. Note also these properties of the models:

- the setup and hold values of the inputs are single values at an ideal input
  slew, while the clock-to-output delays are tables over the output load;
- the clock ports carry the block's clock insertion delay as
  min_clock_tree_path and max_clock_tree_path arcs;
- scan_en and test_mode have no arcs, because the functional mode holds them
  by case analysis, and the reset inputs have setup arcs only, because their
  hold check is dropped;
- VDD and VSS appear as input pins without arcs, and the area is that of the
  cells and macros, not of the outline;
- the models carry no power data, and scan shift has no model (it is timed
  with the netlist, the SPEF and the shift SDC).

The obstructions of the abstract follow the block's shapes, so a router at the
chip top sees the gaps between them. Wires of the chip top must not cross the
block below M9, because the block's SPEF does not include their coupling.

The views check at the end of ``make views`` reads every view back in a fresh
session and fails make when any item fails. It writes its figures to
``reports/`` beside the views.

===================  ==========================================================
view                 passes when
===================  ==========================================================
abstract             read_lef gives the database's die size, a pin shape for
                     every port, and one VDD or VSS pin shape on M9 for each
                     M9 strap of that net and none on other layers
timing models        read_liberty parses each model, its cell has exactly the
                     database's ports, every data input has setup and hold arcs
                     (the west inputs against clk), and every output has a
                     clock-to-output arc
corner order         clock to cw_data[0] at the constraints' 4 fF load is
                     shorter at TT than at SS, and shorter at FF than at TT
constraints          each SDC reads back with no name that matches nothing, and
                     defines clk and ring_clk
===================  ==========================================================
