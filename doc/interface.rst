dpd_reconf interface
====================

This is what is seen at the ports and through the register ring. Inputs are
registered near their pins, and outputs come straight from registers near
their pins.

Ports
-----

=================  ===  =====  ========  ==========================================
port               dir  width  clock     function
=================  ===  =====  ========  ==========================================
clk                in   1      .         core clock, 900 MHz
rst_n              in   1      async     core reset, active low
cap_data           in   64     clk       sample pair {ref_q, ref_i, fb_q, fb_i}
cap_valid          in   1      clk       cap_data is a sample pair
cs_event           in   1      clk       carrier-set event, one per cycle asserted
cs_index           in   4      clk       carrier-set table index of the event
cw_data            out  34     clk       coefficient {w_q, w_i}
cw_addr            out  7      clk       {path[1:0], index[4:0]}
cw_valid           out  1      clk       coefficient write
cw_swap            out  1      clk       swap strobe for path cw_addr[6:5]
ring_clk           in   1      .         ring clock, 250 MHz, asynchronous to clk
ring_rst_n         in   1      async     ring reset, active low
ring_in            in   16     ring_clk  ring words from the previous engine
ring_out           out  16     ring_clk  ring words to the next engine
scan_en            in   1      .         scan shift enable
test_mode          in   1      .         test mode, bypasses reset synchronizers
scan_in            in   16     .         scan chain inputs
scan_out           out  16     .         scan chain outputs
=================  ===  =====  ========  ==========================================

Port timing
~~~~~~~~~~~

================================  ==========  ============================  ======
ports                             edge        budget                        mode
================================  ==========  ============================  ======
cap_data, cap_valid               west        input 420 ps                  func
cs_event, cs_index                west        input 420 ps                  func
cw_data, cw_addr, cw_valid,       east        output 500 ps                 func
cw_swap
ring_in, ring_out                 north       1.6 ns in and out, ring_clk   func
scan_in, scan_out                 south       3.0 ns in and out at 100 MHz  shift
================================  ==========  ============================  ======

Capture stream
~~~~~~~~~~~~~~

In CAPTURE, each cycle with cap_valid = 1 stores cap_data as the next sample
pair, until 2,048 are stored. cap_valid is ignored in every other phase and
during a reset of the clk domain. The stream carries no path number: the host
steers the capture tap to a path and then sends the capture command for it.

Carrier-set event
~~~~~~~~~~~~~~~~~

Each cycle with cs_event = 1 is one event for entry cs_index. The outcome
(refused, started, or cancel and restart) is given in the specification and
reported in STATUS. An event during a reset of the clk domain is ignored.

Coefficient write
~~~~~~~~~~~~~~~~~

A write-out sends the 30 coefficients of a path in index order, one a cycle
with cw_valid = 1, and then one cycle with cw_swap = 1, cw_valid = 0,
cw_addr = {path, 5'b0} and cw_data = 0. In every other cycle cw_valid,
cw_swap, cw_addr and cw_data are zero. The actuator writes valid words into
its shadow copy of the path, and swaps the path's shadow and active copies on
the strobe.

Register ring
-------------

The eight engines of the chip form a daisy chain: ring_out of one engine
feeds ring_in of the next. Each engine delays every word by one ring_clk
cycle. A word of zero is idle.

Frame
~~~~~

A frame is 16 consecutive words. The host starts a frame with a header and
sends zero in the words it does not use.

====  ================  ========================================================
word  from              contents
====  ================  ========================================================
0     host              header: [15:12] 4'hA, [11:8] hop count, [7] write, [6:0] 0
1     host              register address
2     host              write data (zero for a read)
3-13  host              zero, the time for the handshake
14    addressed engine  response status
15    addressed engine  read data, or zero
====  ================  ========================================================

Every engine decrements the hop count of each header that it passes on,
modulo 16. The engine that receives a hop count of zero is addressed. It
performs the access and replaces words 14 and 15 with its response. A frame
whose hop count is larger than the chain comes back with words 14 and 15 at
zero. The host may start the next frame in the word after word 15.

Response status:

======  ============================================================
status  meaning
======  ============================================================
0x0001  done; for a read, word 15 holds the data
0x0002  error: the clk domain is in reset, nothing was done
0x0003  refused: the register is busy (see TRANSFORM_DATA7), nothing was done
0x0004  error: no register at this address, nothing was done
0x0005  error: the core did not answer within the frame (clk stopped)
======  ============================================================

After ring_rst_n is released the node stays in reset for up to 12 ring_clk
cycles, with ring_out at zero. Then, and after a header whose bits 15:12 are
not 4'hA, it passes words on unchanged and ignores them until it has seen 16
consecutive zero words. It then takes the next non-zero word as a header.
The host must send 28 idle words after it releases an engine's ring_rst_n.

A core register access crosses to the clk domain through a four-phase
handshake. The node takes the address at word 1 and the data at word 2, and
raises its request at the ring_clk edge at which it takes word 3. With both clocks running the
acknowledge arrives by word 7. The node waits for it until word 13 and
answers in word 14. A new request is raised only after the core's
acknowledge of the previous one has fallen. After its reset the core side
accepts nothing until it has seen the request low, so a request that was
already raised is never performed.

Ring-side registers (addresses 0x8000 and up) are answered in the ring
domain, also while the clk domain is in reset. Their access takes effect at
word 2.

Framing rules:

- While the node is in step, any non-zero word outside a frame is a header.
  Inside a frame no word is taken as a header, and words 1 to 13 pass
  unchanged.
- The addressed node sends its header on with hop count 15.
- While the node resyncs it passes every word unchanged, hop counts
  included. This is why the host sends 28 idle words after a ring reset.
- Word 15 is zero unless the access is a read with status 0x0001.
- Status 0x0002 is given when the clk domain was in reset at word 3 or
  before the core took the request, and nothing was then done. An access
  that the core took before a reset is answered with its own status, and the
  reset then clears what it wrote, except a transform bank word.
- While the clk domain is in reset every core address answers 0x0002.
- Until rst_n has been applied with clk running, a core access answers
  0x0002 or 0x0005.
- Status 0x0005 is given when no acknowledge came by word 13, or when the
  previous acknowledge was still high at word 3, and nothing is done.
- A ring reset during a frame loses the frame. A core write already
  requested may or may not be done, and is never done twice. ring_out is
  zero from the first ring_clk edge after the internal ring reset asserts.
- If clk stops while a request is pending, the access can still be
  performed when clk restarts, after status 0x0005 was reported. A
  four-phase handshake that gives up on its request cannot prevent this, so
  the host must read back a register after status 0x0005.

Core registers
--------------

All registers are 16 bits. Unlisted bits read zero and are ignored on write.
A write to a read-only register does nothing and returns status 0x0001.

=========  =================  ======  ===============================================
address    name               access  contents
=========  =================  ======  ===============================================
0x0000     CTRL               rw      [1:0] gain shift g, 0 to 3, taken by the
                                      next capture; reads back as written
0x0001     COMMAND            w       [1:0] path: capture command; reads zero.
                                      A refused command returns status
                                      0x0001 and sets STATUS bit 12
0x0002     STATUS             r, w1c  see below
0x0003     PATHS              r       [3:0] index of the running carrier set,
                                      [7:4] applied-coefficient valid bit of
                                      paths 0 to 3, [11:8] active bank of paths
                                      0 to 3
0x0004     ROW_COUNT          r       rows completed in the current or last solve
0x0005     CLIP_COUNT         rw      [15:0] used feedback samples changed by
                                      the saturation, saturating count; a
                                      write loads the written value
0x0006     ROW_SPAN_LO        r       [15:0] of the cycles between the write-backs
                                      of the first and last rows of the last solve
0x0007     ROW_SPAN_HI        r       [15:0] of the same count, bits 31:16
0x0008     ROW_FILL           r       cycles from the start of SOLVE to the first
                                      row's write-back, saturating
0x0009     ROW_DRAIN          r       cycles from the last row's write-back to the
                                      end of SOLVE, saturating
0x0010 +   CS_ROWS[e]         rw      entry e (0 to 15): [11:0] ROWS,
2e                                    [15:12] DELTA
0x0011 +   CS_SHAPE[e]        rw      [10:0] reference delay, [12:11] tap spacing
2e                                    d - 1, [15] valid
0x0030 +   TMAP[4*(dold-1)    rw      [1:0] transform bank, [2] valid
k          + (dnew-1)]
0x0040     TRANSFORM_ADDR     rw      [7:0] word, [9:8] bank
0x0041 +   TRANSFORM_DATA[k]  rw      bits 16k+15 to 16k of the transform word,
k                                     k = 0 to 7
=========  =================  ======  ===============================================

Every core register reads 0 after rst_n, and RING_SCRATCH after ring_rst_n.
The transform and coefficient banks keep their words.

ROW_DRAIN reads 1 after a solve with rows. After a solve of no rows
ROW_FILL, ROW_SPAN and ROW_DRAIN read 0. A cancelled solve is the last
solve. The registers keep what it completed, with ROW_DRAIN at 0, until the
next solve starts.

The gain shift and the clip count belong to the late change (the
specification, section Late change). In the database of the RTL freeze both
read zero and ignore writes, and a write returns status 0x0001.

TRANSFORM_DATA0 to 6 keep their values after a write of TRANSFORM_DATA7, so
a host loading similar words sends only the parts that change. A read of
TRANSFORM_DATA returns the holding register, not the bank word. A write to
TRANSFORM_DATA7 writes the assembled 128-bit word to the transform
bank and word in TRANSFORM_ADDR, and then increments the word address
(modulo 256). During MAP the write is refused with status 0x0003 and nothing
changes, because MAP reads the banks.

STATUS:

=======  ========  ==============================================================
bit      access    meaning
=======  ========  ==============================================================
1:0      r         path being served, 0 in IDLE
4:2      r         phase: 0 IDLE, 1 WAIT_CMD, 2 CAPTURE, 3 SEED, 4 MAP, 5 SOLVE,
                   6 BACKSUB, 7 WRITEOUT
8        w1c       an event was refused (entry not valid)
9        w1c       ROWS was clamped to 2,048 - n0
10       w1c       a path was seeded from the cold start
11       w1c       diagonal error: a path ended without write-out
12       w1c       a capture command was refused
13       w1c       an event cancelled a path in progress
14       w1c       a path was mapped by copy
15       w1c       a path was mapped through a transform
=======  ========  ==============================================================

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

===============================================  ==================================
requests in the same cycle                       outcome
===============================================  ==================================
event and a ring write of its table entry        the event takes the old entry
event and the capture command                    the event wins; the command is
                                                 refused if path 0 is not named
event during a write-out                         the write-out and swap complete first
two events                                       impossible: one event a cycle
ring write of STATUS and a flag being set        the flag is set
ring write of TRANSFORM_DATA7 during MAP         refused, status 0x0003
ring write of CTRL during a capture or solve     the running capture keeps its
                                                 gain shift, the next one takes
                                                 the new value
ring write of CTRL and a capture start           impossible: both are ring writes,
                                                 so the capture command comes
                                                 before or after the write
clip count increment and ring read of            the read returns the count before
CLIP_COUNT                                       the increment, which is kept
clip count increment and ring write of           the count becomes the written
CLIP_COUNT                                       value plus one, saturating
===============================================  ==================================

Ring-side registers
-------------------

=======  ============  ======  ================================================
address  name          access  contents
=======  ============  ======  ================================================
0x8000   RING_SCRATCH  rw      [15:0] free for the host
0x8001   RING_STATUS   r       [0] the clk domain is in reset, [1] the last
                               core access ended with status 0x0005
=======  ============  ======  ================================================
