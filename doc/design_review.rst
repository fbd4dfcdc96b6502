Design review
=============

The plan was read against the requirements before any design work, by readers
who had no part in it, and the faults below were shown with a concrete case.
A second reading of the plan added the cases R2-1 to R2-6, and a reading of
the revised plan added the GR cases. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers
it. The state column says whether that test has run on the design and with
what result. Bench runs are named by their ``+test`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 15 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - The transform was chosen by the new carrier set alone. Sets 3 and 4
       share d = 1 and set 9 has d = 4, so events 3 to 4 and 9 to 4 selected
       the same bank although only the second needs a real mapping.
     - medium
     - Each path records its applied tap spacing and a valid bit at its swap.
       The transform map is keyed by old and new spacing. Equal spacings
       copy, a missing pair or an invalid path starts cold, and STATUS says
       which.
     - bench ``transform`` (9 to 4 through the transform, 4 to 3 by copy),
       ``table_rewrite`` (a pair with no transform), ``resets`` (an event
       after a core reset starts cold)
     - passes (bench at af9de76)
   * - DR-2
     - With two lanes each rotation has at most 15 operations, and a
       boundary latency of about 14 cycles gives about 285 cycles a row with
       two rows in flight, not 233.
     - medium
     - Two lanes need three rows in flight. The schedule model gives the rate
       for one and two lanes.
     - ``python3 model/schedule.py`` (LANES 1 and 2), bench ``workload``
       at the built LANES = 1
     - model: 242.2 cycles with three rows, 231.6 with four; bench 465 at LANES = 1
   * - DR-3
     - The mean over 100 rows includes the last row's drain of about 178
       cycles, so a design at exactly 465 in steady state prints about 467.
     - medium
     - The row rate is the span between the write-backs of the first and the
       last row divided by the rows between them. Fill and drain are
       reported apart (ROW_FILL, ROW_DRAIN).
     - bench ``workload``, goal ``bench_row_cycles`` at most 465
     - passes: row_cycles 465
   * - DR-4
     - ROWS = 2,048 - 5d ignored the reference delay. With d = 2 and a delay
       of 25, rows 10 to 24 read reference samples before the capture.
     - medium
     - Rows start at n0 = max(5d, delay), and ROWS is clamped to
       2,048 - n0 with a flag.
     - bench ``clamp`` (delay 2040, ROWS 12 clamped to 8)
     - passes (bench at af9de76)
   * - DR-5
     - The carrier-set table sat in the ring domain. A ring reset cleared it
       and the next event solved with d = 0 and delta = 0, which gave 0/0 in
       the boundary cell and wrote garbage.
     - high
     - The table and every core register are clk-domain registers written
       through the handshake, with a valid bit per entry. An invalid entry is
       refused. The boundary cell gives c = 1, s = 0 for r = x = 0, and a
       diagonal below 2^7 stops the path with no write-out.
     - bench ``ring_reset`` (ring reset during a solve), ``zero`` (invalid
       entry, zero capture, zero diagonal)
     - passes (bench at af9de76)
   * - DR-6
     - A 1 ns rst_n pulse gave an internal reset shorter than one ring
       period, so a ring write in flight was done twice or done while the
       ring reported failure.
     - high
     - Both reset synchronizers stretch their reset (32 clk, 8 ring_clk), a
       handshake returns to idle only after seeing the other side idle, and
       the specification gives each reset's minimum length.
     - bench ``resets`` (each reset at its minimum length, alone and
       together, from a random start, in each cycle of a transfer, and an
       access in the first cycle after it ends)
     - passes (bench at af9de76)
   * - DR-7
     - The capture stream has no path number. After a core reset alone the
       path counter restarted at 0 while the capture tap was still on path
       2, so path 2 was fitted and written as path 0.
     - high
     - Each capture starts on a ring command that names the path. A command
       for another path is refused, and STATUS gives path and phase.
     - bench ``path``, ``resets`` (core reset in mid-capture and restart)
     - passes (bench at af9de76)
   * - DR-8
     - The late change's right shift of 0 to 3 bits can never leave the
       16-bit range, so saturation never acts. A shift field in the ring
       domain can change under a running solve.
     - medium
     - The gain shift is a reserved clk-domain field, latched at each capture
       start. The change's own specification must define a saturation range
       that the shifted samples can exceed.
     - the late change's bench run (not built yet)
     - not built yet
   * - DR-9
     - The macros have typical-only views, and a 10% derate understates
       their clock-to-output at SS by about 76 ps and overstates hold margin
       at FF.
     - medium
     - The constraints derate the macros' arcs late by 1.45 at SS and early
       by 0.72 at FF, and figures that rest on them are marked as estimates.
     - placed timing report (``make place``), the sign-off timing check
     - derates in the SDC; placed report only (run P4), no sign-off timing yet
   * - DR-10
     - M1, M2, M8 and the macros' M4 supply pins all run horizontally, so
       only M9 can tap them, and a factor bank between two M9 straps 10 um
       apart had no supply connection.
     - medium
     - M9 straps of each net at most about 7 um apart, rail taps at most
       20 um apart, and at least one M9 strap of each net over every macro.
     - the grid stage's per-macro connection count, CI's unconnected-supply
       check, the sign-off grid and ir checks
     - every macro has at least 55 vias a net in the placed grid (run P4); ir not run
   * - DR-11
     - With clk in the middle of the south edge, the south factor pair's pin
       channel lay on the clock port.
     - low
     - The clock port's column stays at least 10 um clear of macros and pin
       channels.
     - the floorplan check in CI and the committed layout picture
     - passes the floorplan check (run P4)
   * - R2-1
     - A carrier-set event during a reconvergence had no defined outcome:
       dropped, queued or restarted, each with a different path order, and
       a capture whose stream stopped had no way out.
     - high
     - A valid event while busy, capture included, cancels the current path
       before its swap and restarts at path 0. An event during a write-out
       takes effect after the swap strobe. A new event or a new capture
       command leaves a stalled capture.
     - bench ``event_busy``
     - passes (bench at af9de76)
   * - R2-2
     - An asynchronously asserted reset fed synchronous-reset flops, so a
       cw_swap could leave with a half-cleared cw_addr.
     - high
     - The reset input is sampled by two plain flops on its own clock and
       stretched, and the internal reset leaves a final flop, so both edges
       are synchronous and timed. The 3-cycle delay is part of the minimum
       length.
     - the sign-off crossings check (reset scheme), bench ``resets``
     - passes in the bench; the crossings check passes in W2 (2 reset crossings of rst_n)
   * - R2-3
     - The old tap spacing was read through a table entry that could have
       been rewritten, so a changed entry turned a needed transform into a
       copy.
     - medium
     - The entry is latched when the event is accepted, and each path
       records the tap spacing itself at its swap.
     - bench ``table_rewrite``
     - passes (bench at af9de76)
   * - R2-4
     - The ring had no flow control, so back-to-back writes overran the
       handshake, a late response could collide with another frame, and a
       node leaving reset mid-frame could take data for a command.
     - high
     - A 16-word frame with a marked header, a hop count and a response slot
       in words 14 and 15, eleven words of handshake time, and a resync rule
       of 16 zero words after reset or a bad header.
     - bench ``ring``, ``ring_reset``, ``resets``
     - passes (bench at af9de76)
   * - R2-5
     - A reset of one side cleared handshake data while the other side was
       still about to sample it, so a read returned zero with good status.
     - high
     - Handshake payload registers (address, data, status) have no reset
       and are held until the other side is idle. Only the handshake control
       is reset.
     - bench ``resets`` (core reset in each cycle of a transfer)
     - passes (bench at af9de76)
   * - R2-6
     - The regressor generator reads each feedback sample n six times, in
       rows n and n + d to n + 5d. A count on every read adds 6 for one
       saturated sample (with d = 1, sample n0 + 10 is read in rows n0 + 10
       to n0 + 15).
     - medium
     - Each used sample counts once, at its first read, whether I, Q or
       both are saturated. A read counts when it is at tap 0 or in the first
       d rows of the solve.
     - ECO bench ``clip_d1`` and ``clip_d4`` (exact count against the
       model), ``clip_saturate`` (count stops at 65,535),
       ``clip_read_collide`` (read and write of CLIP_COUNT while samples are
       counted), ``clip_resets`` (each reset alone during a solve)
     - to be run on the ECO
   * - GR-5
     - Rows start at n0 = max(5d, delay), so samples n0 - 5d to n0 - 1 are
       read only at delayed taps. A count on tap-0 reads alone misses up to
       20 used samples a capture. With d = 4 and n0 = 20, sample 10 is read
       in rows 22, 26 and 30 and never counted.
     - medium
     - Each used sample counts once, at its first read, which for samples
       n0 - 5d to n0 - 1 lies in one of the first d rows at a delayed tap.
     - ECO bench ``clip_d1`` and ``clip_d4`` (clipped samples at n0 - 5d,
       n0 - 1, n0 and the last row, exact count against the model)
     - to be run on the ECO
   * - GR-1
     - A stack at every rail of a strap's net puts a pad on M4 and M6 every
       0.27 um, which closes one M4 track in 5.6 and one M6 track in 4.2
       under each column pair on track, and about 33% and 47% off track.
     - high
     - One-cut stacks with minimum-width pads on the tracks of each layer,
       and each column taps one rail of its net in three, staggered with its
       neighbours (specification, section Power grid).
     - grid stage track-loss report (``scripts/check_floorplan.py
       --tracks``), detailed route of the frozen block
     - P9: worst column 6.3% M4, 9.5% M6; R4 routes to 0 markers (R3: 3, none on a supply net)
   * - GR-2
     - Narrow M9 straps move the drop into M9, which an analysis fed along
       every strap charges nothing.
     - high
     - The straps stay 1.2 um wide, the stacks are one cut across, and the
       chip top feeds each strap at eight points 19.44 um apart, which the
       integration notes list and the sign-off configuration names as power
       sources.
     - flow drop analysis at placement with those sources, sign-off ir
     - P9: 1.60% VDD, 1.38% VSS; W2 sign-off ir: 2.83% VDD, 2.44% VSS, passes 3%
   * - GR-3
     - The global router's resource table read 24% on M3 where the stacks
       covered 44%, so congestion was judged on a count that missed most of
       the loss.
     - medium
     - The grid stage computes each layer's loss from the stack geometry and
       the floorplan check fails a grid over 10% on any of M2 to M7. Its
       self-test gives it a grid of full-width pads, which must fail.
     - ``make floorplan-check`` (self-test case wide pads)
     - P9: passes, self-test case fails as it must
   * - GR-4
     - The die of 319.68 x 162.00 um is 1.973:1 at 52.3%, not the 2:1 at
       53% of the floorplan section.
     - low
     - The floorplan derives the core from the cell and macro area, and the
       die of 319.68 x 159.84 um is exactly 2:1 at 53.0%.
     - goal ``die_area_um2`` (51,090 to 51,105 um2), sign-off outline
     - W2: 51,097.7 um2, goals check passes
   * - GR-6
     - Found by the reading of the grid design: with four feeds a strap the
       factor banks, which draw about 16 mA through one strap of each net,
       drop about 5% by hand.
     - high
     - Eight feeds a strap, and every bank stripe tapped at every column
       over it by a cluster of three stacks.
     - flow drop analysis at placement
     - P9: 1.60% worst VDD
   * - GR-7
     - Found by the same reading: in the pin channels a rail reaches only
       one strap of its net, and the stacks close 12.4% of M6 in the worst
       10.8 um window of a column, above the 10% budget.
     - medium
     - Not changed. The budget is met per column (9.5% M6), and the window
       figure is reported by the grid stage so that routing in the channels
       can be judged against it.
     - grid stage track-loss report, detailed route of the frozen block
     - P9: 12.4% M6 window, open as a listed weakness
   * - GR-8
     - Found by the same reading: the chip top had no statement of where it
       must feed the straps, so the drop figure depended on an assumption
       outside the block.
     - medium
     - The integration notes give the feed points (x = 3.16 + k * 5.4 um,
       y = 11.88 + k * 19.44 um), and the grid stage fails if the sign-off
       sources no longer lie on the straps.
     - ``scripts/feed_points.py --check`` in the grid stage
     - P9: passes
   * - GR-9
     - Found by the same reading: the grid figures in the records named no
       run.
     - low
     - Every grid figure names the run that made it.
     - runs/power-grid.rst
     - done for P9
   * - S-1
     - Found by the schedule model: with two lanes and three rows in flight
       a row spends at least about 684 cycles in flight, so the rate settles
       at 243 cycles a row, not 233.
     - medium
     - A two-lane build needs four rows in flight and five residual slots
       (232 cycles a row in the model). The design is built with one lane,
       where two rows in flight give 465.
     - ``python3 model/schedule.py``
     - as found
   * - S-2
     - Found by the model: the Newton step of the inverse square root always
       underestimates, so rho comes out slightly low. A diagonal of 32,768
       with x = 0 loses 3 LSB a row, which acts like a forgetting factor of
       about 1e-4 a row.
     - low
     - None. The effect is within the fit error of the longest solve
       (5.9e-3 relative at 2,043 rows in the model's self-check) and is
       bit-exact between model and RTL.
     - ``python3 model/dpd_model.py --check``
     - self-check passes
