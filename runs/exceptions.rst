Timing exceptions of the frozen block
=====================================

The constraints of both modes read six path exceptions from the common
part of the constraints (until commit 45e0256 the same six; since then the
reset pair of scan shift ends at the reset synchronizers, section Narrowed
in scan shift): a bounded delay (``set_max_delay
-ignore_clock_latency``) and a dropped hold check (``set_false_path -hold``)
on each direction between clk and ring_clk, and the same pair from the
asynchronous reset inputs rst_n and ring_rst_n. Their written reasons are:

========  ==================================================================
group     reason, as the constraints give it
========  ==================================================================
crossing  clk and ring_clk are asynchronous and meet only in the ring
          handshake and the reset-status synchronizers. Each crossing is
          bounded to one core clock period so that the two-flop
          synchronizers see fresh data, and its hold check is dropped.
reset     rst_n and ring_rst_n are asserted without a clock and reach only
          the reset synchronizers (and the test bypass). Each gets a zero
          input delay on its own clock so that its paths are timed, is
          bounded like a crossing, and has no hold check.
========  ==================================================================

The bound is 1,111 ps in both modes for the crossings, and 1,111 ps in
the functional mode and 3,000 ps in scan shift for the resets. Each mode
file also holds scan_en and test_mode by case analysis (0 in func, 1 in
shift).

The check
---------

``scripts/exceptions.tcl`` opens a final database with its extraction (the
file of the same name ending in .spef), loads the slow libraries as the
flow does, reads one mode's constraints with the clock tree marked as built
and propagated clocks, and writes the constraints back as the timer holds
them. Every exception in that copy is searched with its own -from, -through
and -to: a -from of ports one port at a time, and a -from of clocks with up
to 2,000 paths to each endpoint, so that every startpoint shows. The bounded
delays are searched with every exception in place. The hold exceptions are
then unset and the hold paths that they removed are searched. The script
writes build/exceptions/MODE.rpt (every endpoint with its startpoints,
grouped by module and by register) and stops with FLW-104 when any path
lies outside its reason:

- A crossing must start at a register of the [[crossing]] entries of the
  sign-off configuration. A synchronized signal (req_ring, ack_core,
  u_reset_core.rst_stretched) must end at a synchronizer's first stage
  (``stage``), and payload (addr_ring, u_core_port.wdata_ring,
  u_core_port.write_ring, rdata_core, status_core) at a register data pin
  that is not one. A reset input may cross only into a first stage.
- A reset exception must start at the reset entry's inputs only. Each
  endpoint must be the first stage of a synchronizer reached through
  buffers alone, a gate input where case analysis holds the gate's output,
  or, where the mode holds test_mode at 1, an endpoint that is no longer
  reached when the script then holds test_mode at 0. The last are the paths
  through the test bypass.

An exception of any other shape, or one with an option that the script
does not read, has no known reason and fails. In scan shift the script
frees scan_en without an input delay, because OpenSTA passes no clock
through an ICG whose SE is held at 1 and the gated registers would lose
their clock. The mode check frees it too.

Runs T1 to T4
-------------

All four ran on the final database of run W5 (F5) and its final.spef, from
the root of the checkout, one mode a session at 4 threads::

    MODE=func DATABASE=PATH/final.odb openroad -no_init -exit scripts/exceptions.tcl

======  =====  ===================================  ==========  =========
run     mode   constraints                          result      time
======  =====  ===================================  ==========  =========
T1      shift  the committed ones, scan_en held     passes,     2 min
                                                    incomplete
T2      shift  the committed ones, scan_en freed    passes      2.3 min
T3      func   the committed ones                   passes      1.7 min
T4      func   scratch copy, ring_clk crossing      fails       1.7 min
               widened
======  =====  ===================================  ==========  =========

T1 held scan_en at 1 as the mode file does. It found only the ungated
synchronizer stages of the crossings (2 and 1 endpoints) and 5,382
endpoints of the reset hold exception, because the clock-gated registers
had no clock. After it, the script frees scan_en (commit 91afa33), and T2
gave the counts below. T2 ran at 91afa33 and T3 and T4 at 8f60a6d, which
only drops a printed count of the timing graph's endpoints.

Functional mode (T3)
--------------------

=======================================  =========  ===========================================
exception                                endpoints  what they are
=======================================  =========  ===========================================
``set_max_delay 1111``                   21         u_ring.response_data (16) and
clk to ring_clk                                     u_ring.response_status (3) from rdata_core
                                                    and status_core, u_ring.u_ack_sync.stage
                                                    from ack_core, u_ring.u_reset_sync.stage
                                                    from u_reset_core.rst_stretched
``set_false_path -hold``                 21         the same
clk to ring_clk
``set_max_delay 1111``                   34         creg_addr (16), creg_wdata (14),
ring_clk to clk                                     command_path (2) and creg_write from
                                                    addr_ring, u_core_port.wdata_ring and
                                                    u_core_port.write_ring,
                                                    u_core_port.u_req_sync.stage from req_ring
``set_false_path -hold``                 34         the same
ring_clk to clk
``set_max_delay 1111``                   4          u_reset_core.u_sync.stage from rst_n and
from rst_n, ring_rst_n                              u_reset_ring.u_sync.stage from ring_rst_n,
                                                    each through buffers only, and the bypass
                                                    gates' reset inputs (_102170_/A,
                                                    _103225_/B), where test_mode at 0 holds
                                                    the gates and the paths stop
``set_false_path -hold``                 2          the two synchronizer first stages
from rst_n, ring_rst_n
=======================================  =========  ===========================================

Every path of the functional mode lies within its reason. The 59 distinct
endpoints are 0.2% of the mode's 29,135 timed endpoints.

Scan shift (T2)
---------------

=======================================  =========  ===========================================
exception                                endpoints  what they are
=======================================  =========  ===========================================
``set_max_delay 1111``                   21         as in func, except that
clk to ring_clk                                     u_ring.u_reset_sync.stage starts at rst_n,
                                                    since the bypass puts rst_n in place of
                                                    u_reset_core.rst_stretched
``set_false_path -hold``                 21         the same
clk to ring_clk
``set_max_delay 1111``                   34         as in func
ring_clk to clk
``set_false_path -hold``                 34         as in func
ring_clk to clk
``set_max_delay 3000``                   13,806     the two synchronizer first stages, and
from rst_n, ring_rst_n                              through the test bypass 13,552 register data
                                                    pins (u_solver 11,436, top level 751,
                                                    u_regressor 713, u_registers 552, u_ring 35,
                                                    u_sequencer 27, u_coefficient 17, u_capture
                                                    16, u_transform 3, u_core_port 2), 212
                                                    clock-gate enables (ENA) and 40 pins of the
                                                    four transform banks (addr_in 32, we_in 4,
                                                    ce_in 4)
``set_false_path -hold``                 13,806     the same
from rst_n, ring_rst_n
=======================================  =========  ===========================================

With test_mode then held at 0, the reset inputs reach only the two first
stages and the two bypass gates, so the other 13,804 endpoints are reached
through the bypass alone and no path starts anywhere else. The largest
register groups are u_solver.u_residual.entry (4,464),
u_solver.u_boundary.diagonal (720) and u_solver.u_lane.slot (363), the
full list is in build/exceptions/shift.rpt. The 13,860 distinct endpoints
are 47.6% of the mode's 29,133 timed endpoints.

The reset exception in shift covers more than its reason says. The reason
names the test bypass only in parentheses, but in scan shift the bypass
carries each reset input to the whole synchronous reset of its domain,
among them the clock-gate enables and the transform banks' address and
enable pins. Their setup is bounded at 3,000 ps and their hold is not
checked in that mode. Note also that the path from rst_n to
u_ring.u_reset_sync.stage falls under both bounds in shift. By the SDC
precedence of a -from of ports over a -from of clocks the reset's 3,000 ps
applies to it, which the script does not report. The crossings lie within
their reason in both modes.

Sign-off's count
----------------

Sign-off (run W5) reports 10 exceptions, 27,840 excepted endpoints and
58,268 timed endpoints. Its timing audit in the sign-off output
(timing/MODE/SS) lists for each mode the endpoints that it times and how
many endpoints each exception covers. Its counts are sums over the two
modes, each exception counted alone:

=================================  ======  ======  ======  ======
exception                          func    func    shift   shift
                                   W5      T3      W5      T2
=================================  ======  ======  ======  ======
set_max_delay clk to ring_clk      21      21      21      21
set_false_path -hold, the same     21      21      21      21
set_max_delay ring_clk to clk      34      34      34      34
set_false_path -hold, the same     34      34      34      34
set_max_delay from the resets      4       4       13,806  13,806
set_false_path -hold, the same     4       2       13,806  13,806
sum                                118     116     27,722  27,722
=================================  ======  ======  ======  ======

The two counts differ by 2 endpoints, 27,840 against 27,838. The
difference is the reset hold exception in func. Sign-off's 4 are
presumably the same four endpoints as the bounded delay's, the two bypass
gate inputs among them. The script finds no hold path ending at those gate
inputs once the exception is unset, since a gate input carries no hold
check. The 58,268 timed endpoints are 29,135 in func and 29,133 in shift,
each mode's own. The 10 exceptions match the six path exceptions of the
common part and the two case analysis lines of each mode file, which the
sign-off command's help counts as exceptions. So 27,840 of 58,268 is a sum over modes and exceptions in which an
endpoint can be counted up to four times. The distinct figures are 59 of
29,135 in func and 13,860 of 29,133 in shift, almost all of them the
reset's fanout in scan shift.

Failing input (T4)
------------------

For T4 the constraints were copied outside the checkout and the
ring_clk-to-clk bound lost its ``-to [get_clocks clk]``. The session read
that copy (``CONSTRAINTS_ROOT=FOLDER``). The widened exception covered 292
endpoints from 47 startpoints, and the script stopped::

    func: set_max_delay -from {ring_clk} 1111.0000
      endpoints 292, startpoints 47: addr_ring req_ring ring_clk ring_in[0] ...
      outside the reason: 4067
    [ERROR FLW-0104] func: 4067 paths outside their exception's reason, among them
    set_max_delay -from {ring_clk} 1111.0000: ring_in[9] to u_ring.zero_count[3]$_SDFFE_PP0P_/D: an input into a register other than a synchronizer

The openroad session exited with status 1.

Narrowed in scan shift (run T5)
-------------------------------

The reset exceptions now end at the reset synchronizers' first stages in
scan shift (``-to [get_pins {u_reset_core.u_sync.stage*/D
u_reset_ring.u_sync.stage*/D u_ring.u_reset_sync.stage*/D}]``, the third
added after run T5d below): shift.sdc sets
``reset_to_synchronizers 1`` and the common part narrows both reset
exceptions when it is set. The bypass paths are then timed as inputs of
their clocks at the shift clock's 10 ns, with setup and hold checked. The
functional mode keeps its exceptions as they were (``reset_to_synchronizers
0``), since with test_mode at 0 they already cover only the first stages and
the two bypass gate inputs, and the flow reads the functional constraints
with scan_en and test_mode freed, so its constraints are the same commands
as before and the frozen stages time the same paths.

Run T5 read the narrowed constraints on W5's final database, which was
built with the previous ones, from a scratch checkout:

- ``scripts/exceptions.tcl`` in shift: 114 endpoints summed over the
  exceptions, 57 distinct (13,860 before), and every exception covers only
  what its reason names. The reset bound and its dropped hold check now
  cover 2 endpoints each, the two first stages.
- ``signoff run signoff/dpd_reconf.toml --only
  slack,constrained,exceptions,crossings,sdc -j 2`` with its own output
  folder::

    PASS  crossings    5 of 5 items passed, 102 s
    PASS  slack        36 of 36 items passed, 631 s

  The run was stopped by its memory guard (available memory under 9 GB)
  when run E11's detailed route grew, before constrained, exceptions and
  sdc had reported.
- T5b, the same with ``--only constrained,exceptions,sdc -j 3``::

    PASS  exceptions   3 of 3 items passed, 1174 s
    PASS  constrained  19 of 19 items passed, 1174 s
    FAIL  sdc          20 of 21 items passed, 1174 s
            fail input_delay/shift: ring_rst_n, rst_n: [0, 0] ns against the mean clock arrival at SS (min at most 0, max at least 0.1)

  With the bypass paths timed, the reset inputs fall under the port budget
  rule, whose input delays must reach at least 0.1 ns. In scan shift the
  two reset inputs now take a maximum input delay of 100 ps, the rule's
  least, against their clocks' mean arrival; their minimum stays 0, and the
  functional mode keeps 0 for both. The reset bound to the first stages
  (3,000 ps) then includes those 100 ps.
- T5c, ``--only sdc -j 4`` with that change::

    PASS  sdc          21 of 21 items passed, 750 s

- T5d, ``--only slack`` with the 100 ps, failed its setup item in shift
  at SS with -34.8 ps, on the path from rst_n to the first stage of
  ``u_ring.u_reset_sync`` (its log was lost with the machine, so the
  tool's line is not quoted here). The input delay put the path from rst_n
  through the bypass to the ring's synchronizer of the core's reset state over the crossing bound (1,111
  ps), which is the bound that applies once the reset bound no longer
  reaches it. That synchronizer is a reset synchronizer as the reason
  means it: its first stage is now in the list as well
  (``u_ring.u_reset_sync.stage*/D``), so the reset bound of 3,000 ps
  covers that path in shift.
- T5e, the same checks and the script with the third synchronizer in the
  list, was started on W5's database and stopped with the machine, before
  any check had reported. Constrained and exceptions have not run with
  the 100 ps input delay.

Run T6 is ``scripts/exceptions.tcl`` in both modes on the frozen database
of the release run W6 (runs/signoff-run.rst), which was built with the
narrowed constraints (commit 45e0256), one mode a session, each in under
90 s. Both modes pass the script's check: in shift 116 endpoints summed
over the six path exceptions, 57 distinct; in func 116 summed, 59
distinct, as in T3. In shift the reset bound and its dropped hold check
now cover three endpoints each (build/exceptions/shift.rpt)::

    shift: set_max_delay -from {ring_rst_n rst_n} -to {u_reset_core.u_sync.stage$_DFF_P_/D u_reset_ring.u_sync.stage$_DFF_P_/D u_ring.u_reset_sync.stage$_DFF_P_/D} 3000.0000
      reason: rst_n and ring_rst_n reach only the reset synchronizers (and the test bypass)
      endpoints 3, startpoints 2: ring_rst_n rst_n
      at the reset synchronizers 2, at gates that case analysis holds 0, through the test bypass 1
      with test_mode at 0: 2 endpoints, u_reset_core.u_sync.stage$_DFF_P_/D u_reset_ring.u_sync.stage$_DFF_P_/D
      outside the reason: 0

The two crossing bounds cover 21 (clk to ring_clk) and 34 (ring_clk to
clk) endpoints in both modes, each within its reason.

The narrowed constraints with all three synchronizers are committed
(45e0256). They change every frozen stage's inputs, so the frozen block was
built again from an empty build/ by the release run W6
(runs/signoff-run.rst). Its stage figures and its layout picture are W5's,
since the functional constraints are the same commands. Sign-off run S9 on
that database passed all 28 checks that W5 passed, crossings, slack,
constrained, sdc and exceptions among them, and failed only its record
check, because sign-off now counts 234 excepted endpoints (27,840 in W5)
and 12 exceptions (10), against the row of runs/signoff.csv that W5
recorded. The release run records the new row.

Not checked: the script reads the slow corner only, since which paths an
exception covers does not depend on the corner. It does not judge whether
the 1,111 ps bound suits the synchronizers. It names first stages by the
synchronizer's register name ``stage``, and clock gates by their ICG
master.
