dpd_reconf specification
========================

``dpd_reconf`` is the predistortion reconfiguration engine of a massive-MIMO
radio unit. One engine serves four transmit paths in turn, and the chip holds
eight engines on one register ring. When carrier sleep changes the composite
bandwidth, a carrier-set event selects a new memory-polynomial basis. For each
path the engine captures 2,048 reference and feedback sample pairs, maps the
path's coefficients into the new basis through a stored complex transform,
seeds a QR-RLS solver with them, reconverges on the captured samples by
indirect learning and writes the new coefficients to the actuator.

The block is one flat macro in ASAP7, clocked at 900 MHz, with 18 SRAM
macros. The planned size of about 52,000 standard cells was an estimate; the
first synthesis with one rotation lane gave 99,516 cells. Ports and
registers are specified in the interface specification, which is the
reference for verification.

Algorithm
---------

Basis
~~~~~

The basis is a memory polynomial of five odd orders k = 1, 3, 5, 7, 9 by six
taps m = 0 to 5, which gives 30 complex terms. With feedback sample u and tap
spacing d (1 to 4 samples, set by the carrier set), term (k, m) of row n is::

    u(n - m*d) * |u(n - m*d)|^(k-1)

Term (k, m) is column j = 6*o + m of the regressor, where o = (k - 1) / 2 is
the order index. In indirect learning the postdistorter maps feedback to
reference, so the regressor row is built from feedback samples and the
desired value of row n is the reference sample x(n - delay).

Rows run from n0 = max(5*d, delay) to n0 + ROWS - 1. The sequencer clamps
ROWS to 2,048 - n0 and sets the clamp flag in STATUS, so that no row reads a
sample before the capture or past its end.

Number formats
~~~~~~~~~~~~~~

All values are two's complement integers. A format Qa.b has a integer bits
including the sign and b fraction bits.

============================  =======  ======  ==================================
quantity                      bits     format  note
============================  =======  ======  ==================================
capture sample (I, Q)         16       Q1.15   reference and feedback
abs squared e, powers p       16       Q0.16   unsigned
regressor term t (I, Q)       18       Q1.17
factor R, z, residual x       24       Q8.16   7 integer bits of headroom over
                                               the regressor's full scale
rotation c, s (I, Q)          18       Q2.16   1.0 is 65,536
transform entry T (I, Q)      16       Q2.14
coefficient w (I, Q)          17       Q2.15
============================  =======  ======  ==================================

Without forgetting, R grows to at most sqrt(2 * rows) times the regressor's
full scale, about 64 over 2,043 rows, which the 7 integer bits hold.

In the formulas below, ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``satN`` clamps to the N-bit signed range, and every sum and
product is exact before the stated shift.

Regressor terms
~~~~~~~~~~~~~~~

For each tap the generator reads the feedback sample u = (ui, uq) at
n - m*d and computes::

    e   = min((ui*ui + uq*uq) >> 14, 65535)
    p1  = e
    p2  = (p1 * e) >> 16
    p3  = (p2 * e) >> 16
    p4  = (p3 * e) >> 16
    t0  = u << 2                              order k = 1
    to  = (u * po) >>> 14, per component      orders k = 3, 5, 7, 9 (o = 1 to 4)

The solver's residual row is x_j = sign-extended t_j >>> 1 for j = 0 to 29,
and x_30 = reference sample x(n - delay) << 1, both in Q8.16.

Givens rotation
~~~~~~~~~~~~~~~

The solver keeps the upper-triangular factor R (30 x 30, real diagonal) and
the right-hand side z (30 entries), and treats z as column 30 of R. For each
regressor row it runs, for level i = 0 to 29::

    (c, s, rho) = boundary(R[i][i], x_i)
    R[i][i]     = rho
    for j = i+1 .. 30:
        (R[i][j], x_j) = rotate(c, s, R[i][j], x_j)

A rotation, with s = si + j*sq, is::

    R'i = sat24((c*Ri + si*xi - sq*xq + 2^15) >>> 16)
    R'q = sat24((c*Rq + si*xq + sq*xi + 2^15) >>> 16)
    x'i = sat24((c*xi - si*Ri - sq*Rq + 2^15) >>> 16)
    x'q = sat24((c*xq - si*Rq + sq*Ri + 2^15) >>> 16)

that is R' = c*R + s*x and x' = c*x - conj(s)*R, each component rounded once.
Three-multiplier complex products give the same exact sums.

Boundary cell
~~~~~~~~~~~~~

The boundary cell computes c = r/rho, s = conj(x)/rho and rho = sqrt(r^2 +
\|x\|^2) from a table seed and one Newton step of the inverse square root::

    m = r*r + xi*xi + xq*xq                      unsigned, below 2^48
    if m == 0:  c = 65536, si = sq = 0, rho = 0
    k   = largest value in 0..23 with (m << 2k) < 2^48
    mn  = m << 2k                                mn >= 2^46
    idx = mn[47:41]                              32 to 127
    y0  = LUT[idx] = round(65536 * sqrt(128 / (idx + 0.5)))
    v   = mn[47:30]                              18 bits
    t1  = (y0 * y0) >> 16
    t2  = (v * t1) >> 18
    t3  = 3*65536 - t2
    y1  = (y0 * t3) >> 17                        1/sqrt(mn / 2^48) in Q2.16
    rho = min((v * y1) >> (10 + k), 2^23 - 1)
    c   = sat18((r * y1)   >>> (24 - k))
    si  = sat18((xi * y1)  >>> (24 - k))
    sq  = sat18((-xq * y1) >>> (24 - k))

With r = x = 0 the rotation is the identity (c = 1, s = 0) and the diagonal
stays at zero.

For back-substitution the same unit scales a value a by 1/r. It takes
m = r*r, computes k and y1 as above, and returns::

    w = sat17((a * y1) >>> (25 - k)), per component

A diagonal below 2^7 (1/512 in Q8.16, zero and negative included) is outside
the reciprocal's range. It raises the diagonal error, which stops the
reconvergence of the path. Nothing is then written out or swapped.

Map and seed
~~~~~~~~~~~~

The seed sets R = delta * I and z = delta * w_new, with delta a power of two
given by the carrier set's 4-bit field DELTA:

=========  =====================  ===========================================
DELTA      R[i][i]                z_i
=========  =====================  ===========================================
0          0                      0
1 to 15    2^(DELTA + 7)          sat24(w_i << (DELTA - 8)) for DELTA >= 8,
                                  w_i >>> (8 - DELTA) below
=========  =====================  ===========================================

The map gives w_new from the path's applied coefficients w_old. The first
rule that applies is taken:

- a path without applied coefficients: w_new = 0 (cold start);
- equal old and new tap spacing: w_new = w_old (copy);
- a valid transform for the pair: w_new_i = sat17((sum over j of T[i][j] *
  w_old_j + 2^13) >>> 14), complex products, j = 0 to 29;
- no valid transform: w_new = 0 (cold start).

STATUS reports which of the three was taken, with bits 10, 14 and 15, set
when the path leaves CAPTURE for SEED. The sequencer reads the path's
recorded spacing and its transform map entry (valid bit and bank) together,
once, in the first of the two cycles after the last sample. A write of the
map that takes effect before that cycle applies to the path, and a later one
does not.

Back-substitution
~~~~~~~~~~~~~~~~~

After the last row, R w = z is solved for i = 29 down to 0::

    acc = (z_i << 15) - sum over j = i+1 .. 29 of R[i][j] * w_j     exact
    a   = sat24(acc >>> 15)
    w_i = scale(a, R[i][i])

where R * w is the complex product. A diagonal error at any i stops the path.

Phases
------

After an accepted carrier-set event the engine serves paths 0, 1, 2 and 3 in
turn. Each path runs these phases:

=========  ========================================================  ==================
phase      work                                                      cycles, one lane
=========  ========================================================  ==================
WAIT_CMD   wait for the capture command that names the path          host
CAPTURE    store the next 2,048 valid sample pairs                   2,048 or more
SEED       clear R and z, set the diagonal                           129
MAP        w_new = T * w_old (900 complex MACs), copy or cold start  909 through a
                                                                     transform, 39
                                                                     for a copy, 1
                                                                     for a cold start
SOLVE      one QR update per regressor row                           465 per row
BACKSUB    solve R w = z (435 complex MACs, 30 scalings)             765
WRITEOUT   30 words to the actuator, then the swap strobe            31
=========  ========================================================  ==================

The coefficients of a path are written to its shadow coefficient bank during
BACKSUB and sent to the actuator from there. At the swap the path's active
flag toggles, and the path records the tap spacing of the carrier set as its
applied spacing, with a valid bit. Reset clears the valid bits, so every path
starts cold after a reset of the core.

The carrier-set entry is copied into working registers when the event is
accepted. A later write of the table does not change a running
reconvergence, and the old spacing of a path is its recorded spacing, never a
table entry read again.

Events and commands
~~~~~~~~~~~~~~~~~~~

- An event on an entry without its valid bit is refused. STATUS flags it, and
  nothing else changes.
- A valid event while the engine is busy (any phase but IDLE, capture
  included) cancels the current path and restarts at path 0 with the new
  entry. The cancelled path keeps its old coefficients, and its shadow bank
  words may have changed. Words already sent to the actuator without a swap
  are overwritten by the next write-out.
- A write-out is never cut short. An event accepted during WRITEOUT takes
  effect after the swap strobe, so the swapped path records the spacing of
  the set it was solved for, and the engine then restarts at path 0. Since
  no path is cancelled, the cancel flag is not set. PATHS shows the new
  index from the cycle of acceptance.
- A capture command for the expected path starts its capture, and restarts
  a capture in progress. A command for another path, or outside WAIT_CMD and
  CAPTURE, is refused with a flag in STATUS. After the last sample is
  stored, the sequencer takes 2 cycles to derive n0, the row count and the
  map. STATUS still shows CAPTURE then, and a command in those cycles
  restarts the capture.
- A diagonal error ends the path without write-out or swap, and the engine
  moves to the next path.
- If several events are accepted during one write-out, the last one takes
  effect.

Solver schedule
---------------

One lane issues at most one operation a cycle. An operation updates one
factor entry: R[i][j] for 0 <= i < j <= 29, or z_i as column 30. The 465
operations of a row are issued in this fixed order::

    (0,1) (0,2) ... (0,29) (0,30) (1,2) ... (1,30) ... (29,30)

so the factor address a(i, j) = 30*i - i*(i-1)/2 + (j - i - 1) counts from 0
to 464 along a row. Word a is held in factor bank a[8:7] at word a[6:0].

Lane timing, for an operation issued in cycle t:

=======  ============================================================
cycle    stage
=======  ============================================================
t        factor address to the bank, residual read
t+1      bank read, operands registered
t+2      Booth partial products
t+3      compression
t+4      complex combination in carry-save form
t+5      final addition, rounding and saturation
t+6      write to the factor bank and the residual register
=======  ============================================================

A read in cycle t+7 or later sees the new value. No factor or residual entry
is read within 7 cycles of the issue of an operation that updates it.

The boundary cell takes L_B = 16 cycles: a boundary operation issued in cycle
t reads R[i][i] and x_i, its c and s serve lane operations issued from
cycle t+16, and its rho is read by boundary operations issued from t+16.

Residuals are held in three row slots. Row n uses slot n mod 3. The regressor
generator fills the free slot while at most two rows are in flight. A row
enters flight when its slot is filled and fewer than two rows are in flight,
and leaves flight when its operation (29,30) is issued. Its slot is free for
refilling from the cycle after that operation's write-back.

In each cycle the scheduler issues at most one boundary operation and at
most one lane operation. For each, the older row in flight is tried first,
then the younger one.

Boundary operation for level b of a row:

- b <= 29, and b is at most one level ahead of the row's next lane operation;
- b = 0, or the row's operation (b-1, b) has been issued;
- no operation on residual x_b of this row was issued in the last 6 cycles;
- for the younger row: the older row's boundary operation for level b was
  issued at least 16 cycles earlier.

Lane operation (i, j), the row's next in order:

- its boundary operation for level i was issued at least 16 cycles earlier;
- no operation on factor address a(i, j), nor on residual x_j of this row,
  was issued in the last 6 cycles;
- for the younger row: the older row has already issued its operation (i, j).

The row rate is measured as the cycles between the write-backs of the first
and the last row of a solve, divided by the rows between them. Fill and
drain are reported apart, in the ROW registers.

The reference model runs this schedule cycle by cycle (``model/schedule.py``),
with a regressor generator that sends its first column 12 cycles after the
request and then one column a cycle, as the generator of the design does.
It gives these figures for 100 rows:

=====  ==============  =====  ==========  =====  ================
lanes  rows in flight  slots  cycles/row  fill   read after write
=====  ==============  =====  ==========  =====  ================
1      2               3      464.99      760    7 cycles
2      3               4      242.23      732    7 cycles
2      4               5      231.60      732    7 cycles
=====  ==============  =====  ==========  =====  ================

With one lane the rate is 465 cycles a row in steady state, and no entry is
read sooner than 7 cycles after the issue of its update. Because the older
row always goes first, the last row is never delayed, and the drain is only
the cycles from its write-back to the end of SOLVE. The design reports a
fill of 763 cycles, 3 more than the model, because it raises the first row
request one cycle after SOLVE starts and issues the first boundary operation
3 cycles after the last column rather than 1. The rate and the span are the
same in both. The bench's workload run checks the rate at 465 cycles a row
and ROW_FILL at 763 cycles. Two lanes with three rows in flight reach only
243 cycles a row, because a row spends at least about 684 cycles in flight.
A two-lane build needs four rows in flight and five slots to reach 233. The
design is built with one lane.

Units
-----

==================================  =========  ==============================================
unit                                clock      contents
==================================  =========  ==============================================
capture and regressor generator     clk        west input registers, capture write control,
                                               eight capture banks, registered two-level read
                                               mux, term generator
boundary cell                       clk        inverse square root, diagonal registers,
                                               rotation parameters and scaling
rotation lane                       clk        ten radix-4 Booth multipliers, adders, rounding
                                               and saturation, MAC accumulator
solver scheduler                    clk        issue order, three residual row slots, hazard
                                               control, MAC sequencing for map and
                                               back-substitution
factor store                        clk        four two-port banks, address map, write-back
transform store                     clk        four transform banks, 4 entries a word
coefficient store and write-out     clk        active and shadow banks, active flags, east
                                               output registers
sequencer                           clk        phases, path counter, events, configuration
                                               and status registers, counters
ring node                           ring_clk   ring framing, ring-side registers, handshake
support                             both       reset synchronizers, synchronizers, SRAM
                                               wrappers
==================================  =========  ==============================================

The rotation lane computes R' = c*R + s*x and x' = c*x - conj(s)*R with two
complex products of three multipliers each and two real-by-complex products
of two each. In MAC mode it accumulates acc +/- s*x for the map and the
back-substitution. The rotation parameters reach the multipliers through an
operand register that is kept in five copies, one a multiplier pair, so that
the boundary cell's broadcast costs a register stage and no fanout tree inside
the seven-cycle loop. The number of lanes, LANES, is 1.

Memories
--------

=================  =====  ==================  ============  =====================
role               count  macro               size (um)     contents
=================  =====  ==================  ============  =====================
capture banks      8      fakeram_256x64      16.72 x 42.0  sample n in bank
                                                            n[10:8], word n[7:0]
factor banks       4      fakeregfile_128x64  8.36 x 33.6   R and z, 465 of 512
                                                            words
transform banks    4      fakeram_256x128     16.72 x 84.0  one 32 x 32 transform
coefficient banks  2      fakeram7_256x34     8.93 x 42.0   4 paths x 64 words
=================  =====  ==================  ============  =====================

Word formats:

- capture: {ref_q, ref_i, fb_q, fb_i}, 16 bits each, fb_i in bits 15:0, as
  on cap_data;
- factor: {16'b0, Q[23:0], I[23:0]};
- transform: word {i[4:0], j[4:2]} holds entries j[1:0] = 0 to 3 in bits
  32*e + 31 to 32*e, each {T_q, T_i};
- coefficient: {w_q[16:0], w_i[16:0]} at word {path, 1'b0, j[4:0]}.

Each macro stands behind a wrapper with its own behavioural model, because
the kit's two-port model has the wrong ports and its single-port models OR
writes into old data. A bank is enabled only in the cycle in which it is
accessed. The factor banks' read and write clock pins are both on clk, so the
clock tree has 22 macro clock sinks.

The macros' timing views are typical-only at 0.7 V. The kit's cells are about
1.45 times slower at SS and 0.72 times as fast at FF as at TT, so the
constraints derate the macros' arcs late by 1.45 at SS and early by 0.72 at
FF. Every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

=========  ==========  ================================  =========
clock      port        func                              shift
=========  ==========  ================================  =========
clk        clk         1.111 ns (900 MHz)                10 ns
ring_clk   ring_clk    4.0 ns (250 MHz), asynchronous    10 ns
=========  ==========  ================================  =========

Uncertainty is 30 ps for setup and 10 ps for hold. Setup is met at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The two domains
exchange data only through the ring node's handshake.

Every flop of the core has a synchronous reset. rst_n resets the clk domain
and ring_rst_n the ring_clk domain. Each reset input is sampled by two plain
flops on its own clock, stretched by a counter and driven out of a final
flop, so that both edges of the internal reset are synchronous and timed. The
internal reset follows its input by 3 cycles and outlasts it by at least 32
clk cycles (clk domain) or 8 ring_clk cycles (ring domain). The stretch makes
a reset of either domain outlast the other side's handshake, and each side
returns its handshake to idle only after it has seen the other side idle.
After rst_n is released the clk domain ignores its west inputs at the first
35 clk edges and takes them from the 37th at the latest. After ring_rst_n is
released the ring node is in reset for up to 12 ring_clk cycles.

=============  ==============================  ===================================
reset          minimum length (clock running)  what it clears
=============  ==============================  ===================================
rst_n          3 clk cycles (3.4 ns)           the clk domain: phases, paths'
                                               applied spacing, configuration
                                               (gain shift included), status,
                                               CLIP_COUNT; the ring then returns
                                               an error status for core registers
ring_rst_n     3 ring_clk cycles (12 ns)       the ring node; the core keeps its
                                               configuration, the gain shift of
                                               a running capture, CLIP_COUNT
                                               and a running reconvergence
=============  ==============================  ===================================

While a domain is in reset its ports accept nothing: the west inputs and the
capture command are ignored, ring_out is held at zero, and a ring access to a
core register returns an error status. The payload registers of the handshake
(address, data and status) have no reset, and are held until the other side
has returned to idle, so that a reset on one side cannot corrupt a transfer
that the other side is sampling.

The modes are func and shift. In shift, scan_en and test_mode are 1, both
clocks run at 100 MHz, the reset synchronizers are bypassed by test_mode, and
every clock gate is opened by scan_en. There are 16 scan chains. Chains 0 to
14 hold the clk domain and chain 15 the ring_clk domain, and no chain ends on
a synchronizer's first stage. Clock gates are inserted in synthesis on the
kit's ICG cell.

Floorplan
---------

The outline is a rectangle of aspect 2:1 with its long side east-west,
sized by the floorplan script for 53% starting utilization, counted as
standard cells and macros over the core. The die's sides are multiples of
2.16 um, and the core sits 2.16 um inside it, so the die height h solves
(2h - 4.32)(h - 4.32) = A for the core area A and is then rounded to the
2.16 um grid. The frozen RTL synthesizes to 13,108 um2 of cells (102,397
cells), and the macros take 13,110 um2, so A is 49,467 um2, the die is
319.68 x 159.84 um (51,098 um2, exactly 2:1) and the core is
315.36 x 155.52 um (576 rows, 49,045 um2), 53.5% at the floorplan
(floorplan report of run P9 in runs/). The banks still fit, since the east
stack needs 126 um of height and the west stack 84 um. This outline is fixed
from RTL freeze on and is a target.

Data flows from west to east, and the floorplan follows it:

==========  ==============================================================
region      contents
==========  ==============================================================
west        capture banks 0 to 3 flush with the south edge and 4 to 7 with
            the north edge, in mirrored pairs whose pins face a shared
            channel; the capture input registers, read mux and regressor
            generator in the band between them, next to the west pins
centre      factor banks 0 and 1 flush south, 2 and 3 flush north, pins
            toward the lane; the lane, boundary cell, scheduler and residual
            slots in the band between them
east        transform banks flush north in mirrored pairs; coefficient
            banks flush south with the write-out registers between them and
            the east pins
==========  ==============================================================

The macros' pins are all on one vertical edge on M4, so every macro stays
upright (R0 or MY), faced so that its pins open on a channel. Pin channels
are 10.8 um wide, because each macro input needs room for about five hold
buffers. Other macro edges keep a 2 um halo, and channels narrower than
20 um get soft placement blockages. The pin channels keep a 6.7 um band of
rows between the halos, for the SRAMs' clock buffers and the hold buffers of
their inputs. The clock port sits at the middle of the
south edge, and the south factor pair stands 10.8 um clear of its column.

=========================  ==========  ===================================
ports                      edge        layers
=========================  ==========  ===================================
cap_*, cs_*                west        M4, M5
cw_*                       east        M4, M5
ring_*, ring_clk           north       M4, M5
clk, rst_n, scan_*         south       M4, M5 (clk on M5 at the centre)
=========================  ==========  ===================================

Signals route on M2 to M7, and supplies use M1, M2, M8 and M9 only: the
cell rails on M1 and M2 and the supply straps on M9. On M3 to M8 the grid has
nothing but the pads of its via stacks. The block's supply pins are the M9
straps.

Power grid
~~~~~~~~~~

The grid is designed from two budgets: the static drop must stay within 3%
of the supply on each net at the workload's power, with 2% as the aim of the
flow's own analysis so that routing and the ECO keep a margin, and the via
stacks may close at most 10% of the tracks of any signal layer.

M1, M2 and the banks' M4 supply stripes all run east-west, so every tap
comes down from M9. Each net has a 1.2 um M9 strap every 5.4 um (VSS 2.7 um
from VDD), so that one strap of each net lies wholly over the narrowest bank
(8.36 um) and over the rows of every pin channel. M8 carries no strap,
because an east-west strap would lie along the rails of the other net.

A stack is one cut on each via layer, and each landing is a pad of minimum
width on a track of its layer. The vias of the vertical layers stand on M3,
M5 and M7 tracks, and the pads of the horizontal layers run on M4, M6 and M8
tracks, joined in the preferred direction and drawn out to the layer's
minimum area. No pad is wider than minimum, so the 72 nm spacing of wider
shapes on M4 to M7 never applies, and each stack closes one track of each
layer where it stands. The stack costs about 81 ohm from M2 to M9 (kit
values of 17.2, 11.8, 8.2 and 6.3 ohm a cut).

The rail taps are staggered. A column taps one rail of its net in three, in
turn with its neighbours, so each rail is tapped every 16.2 um and a
horizontal track meets a pad at one column in three. A rail in a pin channel
that lies under no column of its turn is tapped at the first strap over it.
The logic draws about 0.85 uA/um2 at the workload (21.3 mW of run W1 over
36,000 um2), so a tap serves about 7 uA and the rail drop between taps
(28 ohm/um for M1 and M2 together) and in the stack is under 1 mV.

A rail that ends at a macro, a pin channel or the core's edge is fed from
one side only, and its end can lie up to 16.2 um from the tap of its turn.
A clock leaf driver draws far more than the mean: in sign-off's analysis of
run W10's first finished database, a BUFx24 and its load inverter at such
an end, 16.3 um from the rail's one tap, dropped 25.6 mV on VSS (3.65%).
The fix stage therefore gives every rail end farther than one strap pitch
(5.4 um) from its nearest tap a stack of its own before its route
(``flow/rail_taps.tcl``): on the M3 track nearest the end under a strap of
its net, within 8.1 um of the end. A track is taken only where its stack
keeps twice each layer's spacing from the clock wires that the route keeps
and from other stacks, and its M2 via keeps a site from every cell with M2
or M3 shapes (the flops), which the placer kept clear of the grid's own
stacks; where only leaf clock wires are in the way, those nets are routed
again. An end with no such track keeps its one-sided feed, and the fix
stage's report counts those ends.

The banks draw the most, up to 16 mA for a factor bank (the workload's
power plus the specification's estimate), through a single strap of each
net over the narrow banks. Every M4 stripe of a bank is therefore tapped at
every column over it, by a cluster of three stacks 0.4 um apart that share
their horizontal tracks, which gives a factor bank 132 stacks under each of
its straps.

The M9 strap (0.33 ohm/um at 1.2 um) then carries the drop between the chip
top's feeds. Over a factor bank one strap carries about 470 uA/um, so the
feeds must be close: the chip top must feed every strap at eight points, one
in the middle of each eighth of the core's height (every 19.44 um, the
first 9.72 um from the core's south edge), for example from straps of its
own above M9 at that pitch. With four feeds a strap the factor banks would
drop about 5%. The feed points are listed for sign-off in
``signoff/dpd_reconf.sources.toml``, written from the grid database by
``scripts/feed_points.py``, and stated in the integration notes.

==================  ================================================  =======
budget              figure                                            run
==================  ================================================  =======
track loss, whole   M3 1.3%, M4 6.3%, M5 3.6%, M6 9.5%, M7 4.8%       P9
column              (M8 11.8%, no signals)
track loss, worst   M4 8.9%, M6 12.4%, in the pin channels, where     P9
10.8 um window      every rail of a column has its stack
static drop, flow   1.60% on VDD, 1.38% on VSS, at the factor banks   P9
==================  ================================================  =======

Horizontal layers are counted as the tracks that a column closes where it
crosses them, vertical layers as the tracks that any pad closes, and M2 to
M4 are left out over the banks, which obstruct them. The pin channels are
the one place where the stacks close more than 10% of a layer locally,
because a rail there reaches only one strap of its net.

The grid stage reports the stacks' track loss layer by layer
(``scripts/check_floorplan.py --tracks``), and the floorplan check in CI
holds the whole-column figure to 10%. ``flow/ir.tcl`` gives the flow's own
static drop at placement and after global routing, with the chip top's feeds
as 1.2 x 2.16 um contacts on the straps, the logic's share of the workload
power of run W1 spread over the standard cells by area, and each bank at its
workload power plus the specification's estimate.

Clock tree
~~~~~~~~~~

clk is built as one tree from the south port, with the 22 SRAM clock pins
hung on the register tree rather than on a tree of their own, so that the
banks and their neighbouring flops see the same insertion delay. ring_clk is
built from the north port. The targets are at most 350 ps of insertion
delay and 80 ps of skew to every flop and SRAM clock pin at every corner,
measured by ``scripts/clock_report.tcl`` as nominal arrivals of the rising
edge, without the 5% on-chip-variation derates of timing. Clock buffers and
clock gates are SLVT, a BUFx24 beside the clk pin drives the wire to the
tree's root, each SRAM has a BUFx24 of its own in its pin channel, and three
rounds of measurement at SS copy the drivers of late leaf groups as
repeaters and put early leaf buffers in RVT (``flow/cts.tcl``). SLVT cells,
clock and logic, are at most 32% of the cells, counted by
``scripts/cell_report.tcl`` after routing.

RTL freeze
----------

The RTL is frozen at commit 5e60656, the last change to rtl/: STATUS shows
BACKSUB in the cycle in which a solve ends, which a failing test called for.
Every later change to the RTL needs a reason from a report, a review finding
or a failing test, and the late change below is made as an ECO on the closed
block.

Late change
-----------

The observation receiver has gain steps, so the feedback half of each capture
word is shifted right by a gain shift g of 0 to 3 bits and saturated before
the regressor terms are formed. Used samples that the saturation changes are
counted in CLIP_COUNT. The change is made as an ECO on the database of the
RTL freeze, which reserves the CTRL field and CLIP_COUNT for it, and two rooms
of placement whitespace that the global placement stage keeps as placement
blockages and the ECO script releases:

=========  ==============  =====================================  ==============
room       size (um)       centred on                             change's logic
=========  ==============  =====================================  ==============
capture    10.80 x 8.64    the regressor's sample registers,      267 cells,
                           behind the capture read mux            30.5 um2
ring       8.64 x 7.56     the ring node                          297 cells,
                                                                  32.7 um2
=========  ==============  =====================================  ==============

The change's logic is the synthesized difference of the drafted RTL, and each
room leaves it at about 35 to 50% of the room's area, so that repair and hold
buffers fit beside it.

Gain shift and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~

The shift and the saturation act on the feedback sample u = (ui, uq) as it
leaves the capture read mux, on each component::

    v  = u >>> g
    u' = min(max(v, -23170), 23170)

The term generator forms every tap from u' in place of u (section Regressor
terms). The reference half of the word and the contents of the capture banks
are not changed. The change adds no cycle to the read path, so the figures of
the section Solver schedule still hold.

The limit of 23,170 is the largest component for which ui*ui + uq*uq stays
below 2^30, so that the abs squared e of a saturated sample never needs its
clamp. A 16-bit sample can exceed it, but a shift of 1 bit or more keeps
every component within -16,384 to 16,383, so only samples read with g = 0
are ever saturated. The host raises g when CLIP_COUNT shows clipping.

g is held in CTRL bits 1:0, a clk-domain register written through the
handshake like the rest of the core configuration. A capture takes the value
that CTRL holds when its capture command is accepted, and every read of that
capture uses it. A write of CTRL during a capture or a solve therefore takes
effect at the next capture start, a restart included.

Clip count
~~~~~~~~~~

The used samples of a solve are the feedback samples n - m*d that its rows
read, for rows n = n0 to n0 + ROWS - 1 (ROWS after the clamp) and taps
m = 0 to 5. The generator reads each of them up to six times, once at each
tap. A used sample whose u' differs from v, in I, in Q or in both, adds one
to CLIP_COUNT at its first read and at no other.

A sample k of n0 or later is first read in row k at tap 0. Samples n0 - 5d
to n0 - 1 are read only at delayed taps, and are first read in one of the
first d rows of the solve. With d = 4 and n0 = 20, for example, sample 10 is
read in rows 22, 26 and 30 at taps 3, 4 and 5, and is counted in row 22. A
read is therefore counted when it is at tap 0 or in rows n0 to n0 + d - 1,
which selects exactly one read of each used sample. With ROWS of at least d
the used samples are n0 - 5d to n0 + ROWS - 1, at most 2,048 in a solve.
Reads of the reference are not counted.

Counting happens only in SOLVE and is complete when the path leaves it. A
solve cancelled by an event keeps the counts already made.

The count adds up over solves and paths and stops at 65,535, which takes at
least 32 solves. rst_n clears it. A ring write of CLIP_COUNT loads the
written value, so the host clears the count by writing zero, and a testbench
can start it near the limit. Reads, capture starts and ring_rst_n leave it
unchanged. The outcome of a ring access in the cycle of an increment is
given in the interface specification, section Requests on one resource.
