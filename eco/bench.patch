--- a/tb/dpd_reconf_tb.sv
+++ b/tb/dpd_reconf_tb.sv
@@ -55,6 +55,7 @@
   localparam int SOURCE_B = 1;
   localparam int SOURCE_ZERO = 2;
   localparam int SOURCE_JUNK = 3;
+  localparam int SOURCE_C = 4;
 
   localparam int SAMPLES = 2048;
   localparam logic [41:0] END_MARKER = 42'h3ffffffffff;
@@ -114,6 +115,7 @@
 
   logic [63:0] capture_a [0:SAMPLES-1];
   logic [63:0] capture_b [0:SAMPLES-1];
+  logic [63:0] capture_c [0:SAMPLES-1];
   logic [127:0] transform_0 [0:239];
   logic [41:0] expected [0:1023];
 
@@ -133,6 +135,7 @@
   // times of the latest rising edges, for ring writes placed against clk edges
   real last_clk_rise = 0.0;
   real last_ring_rise = 0.0;
+  longint clk_edges = 0;
 
   task automatic start_clocks();
     real clk_high;
@@ -170,9 +173,15 @@
   // a variable bound keeps the frame loops from being unrolled at every call
   int frame_length = 16;
 
+  // the clk edges counted at each ring edge, and the time since the last of them
+  longint edge_clk [0:255];
+  real edge_gap [0:255];
+
   // word s is sent in step s and comes back in step s + 1
   always @(posedge ring_clk) begin
     last_ring_rise = $realtime;
+    edge_clk[ring_step % 256] = clk_edges;
+    edge_gap[ring_step % 256] = $realtime - last_clk_rise;
     #(RING_DRIVE);
     ring_history[ring_step % 256] = ring_out;
     if (ring_queue.size() > 0)
@@ -437,6 +446,7 @@
       SOURCE_A: return capture_a[n];
       SOURCE_B: return capture_b[n];
       SOURCE_ZERO: return 64'h0;
+      SOURCE_C: return capture_c[n];
       default: return {$urandom, $urandom};
     endcase
   endfunction
@@ -601,6 +611,7 @@
     logic reset_at_edge;
 
     last_clk_rise = $realtime;
+    clk_edges = clk_edges + 1;
     reset_at_edge = !rst_n;
     #(WEST_DRIVE);
 
@@ -691,9 +702,11 @@
     for (int n = 0; n < SAMPLES; n++) begin
       capture_a[n] = 64'h0;
       capture_b[n] = 64'h0;
+      capture_c[n] = 64'h0;
     end
     $readmemh("tests/cases/capture_a.hex", capture_a);
     $readmemh("tests/cases/capture_b.hex", capture_b);
+    $readmemh("tests/cases/capture_c.hex", capture_c);
     either = 64'h0;
     for (int n = 0; n < SAMPLES; n++)
       either = either | capture_a[n];
@@ -704,6 +717,11 @@
       either = either | capture_b[n];
     if (either == 64'h0)
       fail("tests/cases/capture_b.hex is missing or empty");
+    either = 64'h0;
+    for (int n = 0; n < SAMPLES; n++)
+      either = either | capture_c[n];
+    if (either == 64'h0)
+      fail("tests/cases/capture_c.hex is missing or empty");
   endtask
 
   task automatic load_transform_vectors();
@@ -719,6 +737,21 @@
       fail("tests/cases/transform_0.hex is missing or empty");
   endtask
 
+  // CLIP_COUNT after each path of a late-change run, from the model
+  localparam logic [16:0] NO_COUNT = 17'h10000;
+  logic [16:0] counts [0:15];
+
+  task automatic load_counts();
+    string file;
+
+    file = $sformatf("tests/cases/counts_%s.hex", test_name);
+    for (int line = 0; line < 16; line++)
+      counts[line] = NO_COUNT;
+    $readmemh(file, counts);
+    if (counts[0] == NO_COUNT)
+      fail($sformatf("%s is missing or empty", file));
+  endtask
+
   // runs
 
   task automatic run_workload();
@@ -1312,9 +1345,11 @@
     write_register(TMAP + 16'd5, 16'hffff);
     expect_register(TMAP + 16'd5, 16'h0007);
     write_register(CTRL, 16'hffff);
-    expect_register(CTRL, 16'h0000);
+    expect_register(CTRL, 16'h0003);
     write_register(CLIP_COUNT, 16'hffff);
-    expect_register(CLIP_COUNT, 16'h0000);
+    expect_register(CLIP_COUNT, 16'hffff);
+    write_register(CLIP_COUNT, 16'h5a0f);
+    expect_register(CLIP_COUNT, 16'h5a0f);
     write_register(PATHS, 16'hffff);
     expect_register(PATHS, 16'h0000);
     write_register(ROW_COUNT, 16'hffff);
@@ -1616,64 +1651,484 @@
       fail($sformatf("%0d write-outs in run status_window", writeouts));
   endtask
 
+  // late change
+
+  localparam int CLIP_D1 = 14;
+  localparam int CLIP_D4 = 6;
+  localparam int CLIP_BURST = 8;
+  localparam int CLIP_GAINS [4] = '{2, 0, 3, 1};
+  localparam logic [15:0] SATURATE_PRELOAD = 16'hfff8;
+
+  task automatic program_clip_entries();
+    set_entry(CLIP_D1, rows_word(6, 8), shape_word(400, 1));
+    set_entry(CLIP_D4, rows_word(6, 8), shape_word(3, 4));
+    set_entry(CLIP_BURST, rows_word(100, 8), shape_word(1200, 1));
+  endtask
+
+  task automatic check_clip_count(input int served);
+    if (counts[served] == NO_COUNT)
+      fail($sformatf("no CLIP_COUNT given for write-out %0d", served + 1));
+    expect_register(CLIP_COUNT, counts[served][15:0]);
+  endtask
+
+  task automatic serve_clip_path(input int path, input int gain);
+    int served;
+
+    served = writeouts;
+    write_register(CTRL, 16'(gain));
+    expect_register(CTRL, 16'(gain));
+    serve_path(path, SOURCE_C);
+    wait_writeouts(served + 1, 30000);
+    if (path < 3)
+      expect_status(WAIT_CMD, path + 1, COLD_START);
+    else
+      expect_status(IDLE, -1, COLD_START);
+    check_clip_count(served);
+  endtask
+
+  task automatic run_clip_count(input int entry);
+    program_clip_entries();
+    expect_register(CTRL, 16'h0000);
+    expect_register(CLIP_COUNT, 16'h0000);
+    carrier_event(4'(entry));
+    expect_status(WAIT_CMD, 0, 16'h0000);
+    for (int path = 0; path < 4; path++)
+      serve_clip_path(path, CLIP_GAINS[path]);
+  endtask
+
+  task automatic run_clip_saturate();
+    program_clip_entries();
+    write_register(CLIP_COUNT, SATURATE_PRELOAD);
+    expect_register(CLIP_COUNT, SATURATE_PRELOAD);
+    carrier_event(4'(CLIP_D1));
+    expect_status(WAIT_CMD, 0, 16'h0000);
+    serve_clip_path(0, 0);
+    serve_clip_path(1, 0);
+
+    // the host clears the count by writing zero
+    write_register(CLIP_COUNT, 16'h0000);
+    expect_register(CLIP_COUNT, 16'h0000);
+  endtask
+
+  task automatic run_gain_write_in_solve();
+    program_clip_entries();
+    carrier_event(4'(CLIP_D1));
+    expect_status(WAIT_CMD, 0, 16'h0000);
+
+    // path 0 captures at a shift of 0, and a write of 2 lands in its solve
+    write_register(CTRL, 16'h0000);
+    serve_path(0, SOURCE_C);
+    wait_phase(SOLVE, 0, 8'(1 << IDLE | 1 << WAIT_CMD | 1 << BACKSUB | 1 << WRITEOUT), 200);
+    write_register(CTRL, 16'h0002);
+    expect_status(SOLVE, 0, 16'h0000, 16'h0000, 1'b0);
+    expect_register(CTRL, 16'h0002);
+    wait_writeouts(1, 30000);
+    expect_status(WAIT_CMD, 1, COLD_START);
+    check_clip_count(0);
+
+    // path 1 takes 2 at its command, and a write of 0 in its capture does not reach it
+    write_register(COMMAND, 16'h0001);
+    expect_status(CAPTURE, 1, 16'h0000, COMMAND_REFUSED, 1'b0);
+    fork
+      stream_capture(SOURCE_C);
+      begin
+        while (samples_sent < 1000)
+          @(posedge clk);
+        write_register(CTRL, 16'h0000);
+        expect_status(CAPTURE, 1, 16'h0000, 16'h0000, 1'b0);
+      end
+    join
+    wait_writeouts(2, 30000);
+    expect_status(WAIT_CMD, 2, COLD_START);
+    expect_register(CTRL, 16'h0000);
+    check_clip_count(1);
+
+    // path 2 starts at 0, and its restart takes the 3 written in the capture
+    write_register(COMMAND, 16'h0002);
+    expect_status(CAPTURE, 2, 16'h0000, COMMAND_REFUSED, 1'b0);
+    stream_capture(SOURCE_C, 1000);
+    write_register(CTRL, 16'h0003);
+    serve_path(2, SOURCE_C);
+    wait_writeouts(3, 30000);
+    expect_status(WAIT_CMD, 3, COLD_START);
+    check_clip_count(2);
+  endtask
+
+  // Every used sample of entry CLIP_BURST clips, so after the fill the count steps once a row, ROW_CYCLES
+  // apart, and every step falls at one phase of the row period. Each access is timed by the clk edge
+  // that first samples its request, and only the phases that agree with every value read are kept.
+  // Reads and writes are taken to act the same number of cycles after that edge, since both come
+  // through the one handshake.
+  localparam int ROW_CYCLES = 465;
+  localparam int STEADY_COUNT = 10;
+  localparam real EDGE_MARGIN = 0.05;
+
+  bit phase_kept [0:ROW_CYCLES-1];
+  int phases_kept;
+  bit phases_steady;
+  bit clip_written;
+  int clip_total;
+  longint last_cycle;
+  logic [15:0] last_base;
+  longint reference_cycle;
+  int reference_count;
+  longint latest_cycle;
+
+  function automatic int increments_between(input int phase, input longint from, input longint to);
+    return int'((to - phase - 1) / ROW_CYCLES) - int'((from - phase - 1) / ROW_CYCLES);
+  endfunction
+
+  function automatic logic [15:0] count_after(input logic [15:0] base, input int increments);
+    if (int'(base) + increments > 65535)
+      return 16'hffff;
+    return 16'(int'(base) + increments);
+  endfunction
+
+  // the clk edge that will first sample a request raised at a later ring edge, or -1 when too close to call
+  function automatic longint predicted_cycle(input int unsigned step);
+    real offset;
+    real edges;
+
+    offset = last_ring_rise + (real'(step) - real'(ring_step - 1)) * ring_period - last_clk_rise;
+    edges = $floor(offset / clk_period);
+    if (offset - edges * clk_period < EDGE_MARGIN || offset - edges * clk_period > clk_period - EDGE_MARGIN)
+      return -1;
+    return clk_edges + longint'(edges) + 1;
+  endfunction
+
+  function automatic longint observed_cycle(input int unsigned step);
+    real gap;
+
+    gap = edge_gap[step % 256];
+    if (gap < EDGE_MARGIN || gap > clk_period - EDGE_MARGIN)
+      return -1;
+    return edge_clk[step % 256] + 1;
+  endfunction
+
+  task automatic keep_phases(input longint from, input logic [15:0] base, input longint to, input logic [15:0] value);
+    if (from < 0 || to < 0)
+      return;
+    for (int phase = 0; phase < ROW_CYCLES; phase++)
+      if (phase_kept[phase] && count_after(base, increments_between(phase, from, to)) != value) begin
+        phase_kept[phase] = 1'b0;
+        phases_kept = phases_kept - 1;
+      end
+    if (phases_kept == 0)
+      fail($sformatf("no phase of the row period explains CLIP_COUNT %h at clk edge %0d after %h at %0d", value, to, base, from));
+  endtask
+
+  // a request step of zero sends the frame at once
+  task automatic clip_access(input logic write, input logic [15:0] data, input int unsigned request_step, input longint planned,
+                             output logic [15:0] value, output longint cycle);
+    frame_words sent;
+    frame_words returned;
+    int unsigned start;
+    logic [15:0] status;
+    logic [15:0] read_data;
+
+    while (ring_step + ring_queue.size() + 4 < request_step)
+      queue_word(16'h0000);
+    sent = make_frame(write, 4'h0, CLIP_COUNT, data);
+    queue_frame(sent, start);
+    collect_frame(start, returned);
+    check_response(sent, returned, status, read_data);
+    if (status != DONE)
+      fail($sformatf("%s of CLIP_COUNT: status %0d", write ? "write" : "read", status));
+    cycle = observed_cycle(start + 4);
+    if (request_step != 0 && (start + 4 != request_step || cycle != planned))
+      fail($sformatf("access planned for clk edge %0d at ring step %0d came at edge %0d, step %0d", planned, request_step, cycle, start + 4));
+
+    value = write ? data : read_data;
+    if (!write && phases_steady)
+      keep_phases(last_cycle, last_base, cycle, value);
+    if (!write && phases_steady && !clip_written && cycle >= 0) begin
+      reference_cycle = cycle;
+      reference_count = int'(value);
+      latest_cycle = cycle + longint'(clip_total - reference_count - 3) * ROW_CYCLES;
+    end
+    last_cycle = cycle;
+    last_base = value;
+  endtask
+
+  // the first ring step at which a request falls at the given phase, or, for a phase of -1, at which
+  // a read divides the phases kept so far
+  task automatic find_step(input int phase, output int unsigned step, output longint cycle);
+    int first;
+    int same;
+    int increments;
+
+    @(ring_word_done);
+    for (step = ring_step + ring_queue.size() + 4; step < ring_step + 4000; step++) begin
+      cycle = predicted_cycle(step);
+      if (cycle > latest_cycle)
+        break;
+      if (cycle >= 0 && phase >= 0 && cycle % ROW_CYCLES == phase)
+        return;
+      if (cycle >= 0 && phase < 0) begin
+        first = -1;
+        same = 0;
+        for (int kept = 0; kept < ROW_CYCLES; kept++)
+          if (phase_kept[kept]) begin
+            increments = increments_between(kept, last_cycle, cycle);
+            if (first < 0)
+              first = increments;
+            if (increments == first)
+              same = same + 1;
+          end
+        if (same < phases_kept && 4 * (same > phases_kept - same ? same : phases_kept - same) <= 3 * phases_kept + 3)
+          return;
+      end
+    end
+    fail("the solve ends before a CLIP_COUNT access could be placed");
+  endtask
+
+  task automatic placed_write(input logic [15:0] data, input int phase, input logic [15:0] expected, input string what);
+    int unsigned step;
+    longint cycle;
+    logic [15:0] value;
+
+    find_step(phase, step, cycle);
+    clip_access(1'b1, data, step, cycle, value, cycle);
+    clip_access(1'b0, 16'h0000, 0, -1, value, cycle);
+    if (value != expected)
+      fail($sformatf("%s: CLIP_COUNT reads %h after a write of %h, expected %h", what, value, data, expected));
+  endtask
+
+  task automatic run_clip_read_collide();
+    logic [15:0] value;
+    logic [15:0] expected;
+    logic [15:0] collided;
+    longint cycle;
+    longint collision;
+    int unsigned step;
+    int phase;
+    int reads;
+    int remaining;
+
+    clip_total = int'(counts[0]);
+    program_clip_entries();
+    expect_register(CLIP_COUNT, 16'h0000);
+    expect_register(CTRL, 16'h0000);
+    carrier_event(4'(CLIP_BURST));
+    expect_status(WAIT_CMD, 0, 16'h0000);
+    serve_path(0, SOURCE_C);
+
+    // reads back to back through the fill and some rows after it
+    for (int kept = 0; kept < ROW_CYCLES; kept++)
+      phase_kept[kept] = 1'b1;
+    phases_kept = ROW_CYCLES;
+    phases_steady = 1'b0;
+    clip_written = 1'b0;
+    last_cycle = -1;
+    last_base = 16'h0000;
+    reference_cycle = -1;
+    latest_cycle = 64'h7fffffffffffffff;
+    reads = 0;
+    do begin
+      clip_access(1'b0, 16'h0000, 0, -1, value, cycle);
+      reads = reads + 1;
+      if (reads > 1000)
+        fail($sformatf("CLIP_COUNT still %0d after 1000 reads in a solve that clips every sample", value));
+    end while (value < STEADY_COUNT);
+    phases_steady = 1'b1;
+    do begin
+      clip_access(1'b0, 16'h0000, 0, -1, value, cycle);
+      reads = reads + 1;
+    end while (value < STEADY_COUNT + 8 || reference_cycle < 0);
+
+    // reads placed to divide the phases left, until one remains
+    for (int placement = 0; phases_kept > 1; placement++) begin
+      if (placement == 20)
+        fail($sformatf("%0d phases of the row period still fit the CLIP_COUNT reads", phases_kept));
+      while (last_cycle < 0) begin
+        clip_access(1'b0, 16'h0000, 0, -1, value, cycle);
+        reads = reads + 1;
+      end
+      find_step(-1, step, cycle);
+      clip_access(1'b0, 16'h0000, step, cycle, value, cycle);
+      reads = reads + 1;
+    end
+    phase = 0;
+    while (!phase_kept[phase])
+      phase = phase + 1;
+    $display("CLIP_COUNT increments at phase %0d of the row period, found with %0d reads", phase, reads);
+
+    // writes in the cycle of an increment and in the cycle after it
+    clip_written = 1'b1;
+    placed_write(16'h1230, phase, 16'h1231, "write in the cycle of an increment");
+    placed_write(16'h2340, (phase + 1) % ROW_CYCLES, 16'h2340, "write in the cycle after an increment");
+    placed_write(16'hffff, phase, 16'hffff, "write of ffff in the cycle of an increment");
+    placed_write(16'hfffe, phase, 16'hffff, "write of fffe in the cycle of an increment");
+
+    // a read in the cycle of an increment returns the count before it, and the increment is kept
+    find_step((phase + ROW_CYCLES / 2) % ROW_CYCLES, step, cycle);
+    clip_access(1'b1, 16'h4560, step, cycle, value, cycle);
+    find_step(phase, step, cycle);
+    expected = count_after(16'h4560, increments_between(phase, last_cycle, cycle));
+    clip_access(1'b0, 16'h0000, step, cycle, collided, collision);
+    if (collided != expected)
+      fail($sformatf("read in the cycle of an increment: CLIP_COUNT %h, expected %h", collided, expected));
+    clip_access(1'b0, 16'h0000, 0, -1, value, cycle);
+    if (value != collided + 16'd1)
+      fail($sformatf("read after a read in the cycle of an increment: CLIP_COUNT %h, expected %h", value, collided + 16'd1));
+
+    // the rest of the solve counts on from there
+    wait_writeouts(1, 100000);
+    expect_status(WAIT_CMD, 1, COLD_START);
+    remaining = clip_total - reference_count - increments_between(phase, reference_cycle, collision);
+    $display("read in the cycle of increment %0d of %0d", clip_total - remaining + 1, clip_total);
+    expect_register(CLIP_COUNT, count_after(collided, remaining));
+  endtask
+
+  task automatic run_clip_resets();
+    program_clip_entries();
+    carrier_event(4'(CLIP_D1));
+    expect_status(WAIT_CMD, 0, 16'h0000);
+    serve_clip_path(0, 0);
+
+    // ring reset alone in the capture of path 1, which keeps its gain shift of 3
+    write_register(CTRL, 16'h0003);
+    write_register(COMMAND, 16'h0001);
+    expect_status(CAPTURE, 1, 16'h0000, COMMAND_REFUSED, 1'b0);
+    fork
+      stream_capture(SOURCE_C);
+      begin
+        while (samples_sent < 1000)
+          @(posedge clk);
+        pulse_ring_reset(3);
+        ring_idle(40);
+        expect_register(RING_STATUS, 16'h0000);
+        expect_register(CTRL, 16'h0003);
+        check_clip_count(0);
+        expect_status(CAPTURE, 1, 16'h0000, 16'h0000, 1'b0);
+      end
+    join
+    wait_writeouts(2, 30000);
+    expect_status(WAIT_CMD, 2, COLD_START);
+    check_clip_count(1);
+    expect_register(CTRL, 16'h0003);
+
+    // core reset alone in the capture of path 2, which clears the gain shift and the count
+    write_register(CTRL, 16'h0002);
+    write_register(COMMAND, 16'h0002);
+    expect_status(CAPTURE, 2, 16'h0000, COMMAND_REFUSED, 1'b0);
+    fork
+      stream_capture(SOURCE_C);
+      begin
+        while (samples_sent < 1000)
+          @(posedge clk);
+        pulse_core_reset(3);
+      end
+    join
+    wait_core_ready();
+    expect_register(CTRL, 16'h0000);
+    expect_register(CLIP_COUNT, 16'h0000);
+    expect_register(STATUS, 16'h0000);
+    expect_register(PATHS, 16'h0000);
+    expect_register(CS_SHAPE + 16'(2 * CLIP_D1), 16'h0000);
+
+    // the next capture runs at the reset gain shift of 0 and counts from zero
+    program_clip_entries();
+    carrier_event(4'(CLIP_D1));
+    expect_status(WAIT_CMD, 0, 16'h0000);
+    serve_path(0, SOURCE_C);
+    wait_writeouts(3, 30000);
+    expect_status(WAIT_CMD, 1, COLD_START);
+    check_clip_count(2);
+  endtask
+
   // main
 
+  // a run may name several parts, separated by commas, each from its own reset
+  string parts [$];
+
+  function automatic real part_budget(input string name);
+    case (name)
+      "workload": return 150.0;
+      "transform": return 500.0;
+      "long": return 1300.0;
+      "clip_read_collide": return 200.0;
+      default: return 120.0;
+    endcase
+  endfunction
+
   initial begin
+    string run_name;
     real watchdog_us;
+    int from;
 
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", run_name))
+      run_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 1.111;
     void'($urandom(seed));
     ring_phase = 0.05 + 3.9 * ($urandom_range(9999, 0) / 10000.0);
-    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period, ring_period, ring_phase);
+    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", run_name, seed, clk_period, ring_period, ring_phase);
 
-    case (test_name)
-      "workload": watchdog_us = 150.0;
-      "transform": watchdog_us = 500.0;
-      "long": watchdog_us = 1300.0;
-      default: watchdog_us = 120.0;
-    endcase
+    from = 0;
+    for (int i = 0; i <= run_name.len(); i++)
+      if (i == run_name.len() || run_name[i] == ",") begin
+        parts.push_back(run_name.substr(from, i - 1));
+        from = i + 1;
+      end
+
+    watchdog_us = 0.0;
+    foreach (parts[i])
+      watchdog_us = watchdog_us + part_budget(parts[i]);
     fork
       begin
         #(watchdog_us * 1000.0);
-        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
+        fail($sformatf("watchdog: run %s still going after %0.0f us, in part %s", run_name, watchdog_us, test_name));
       end
     join_none
 
-    load_expected();
     load_captures();
-    if (test_name == "transform")
-      load_transform_vectors();
-
+    foreach (parts[i])
+      if (parts[i] == "transform")
+        load_transform_vectors();
     start_clocks();
-    power_on_reset();
 
-    case (test_name)
-      "workload": run_workload();
-      "long": run_long();
-      "transform": run_transform();
-      "clamp": run_clamp();
-      "zero": run_zero();
-      "ring_reset": run_ring_reset();
-      "resets": run_resets();
-      "path": run_path();
-      "event_busy": run_event_busy();
-      "table_rewrite": run_table_rewrite();
-      "ring": run_ring();
-      "status_window": run_status_window();
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    foreach (parts[i]) begin
+      test_name = parts[i];
+      load_expected();
+      if (test_name.substr(0, 4) == "clip_" || test_name == "gain_write_in_solve")
+        load_counts();
+      expect_index = 0;
+      writeouts = 0;
+      writeout_words = 0;
+      power_on_reset();
 
-    // nothing more may come out after the last write-out
-    repeat (500)
-      @(east_sampled);
-    if (expected[expect_index] != END_MARKER)
-      fail($sformatf("only %0d east transactions seen, more expected", expect_index));
-    $display("%0d east transactions matched, %0d write-outs", expect_index, writeouts);
+      case (test_name)
+        "workload": run_workload();
+        "long": run_long();
+        "transform": run_transform();
+        "clamp": run_clamp();
+        "zero": run_zero();
+        "ring_reset": run_ring_reset();
+        "resets": run_resets();
+        "path": run_path();
+        "event_busy": run_event_busy();
+        "table_rewrite": run_table_rewrite();
+        "ring": run_ring();
+        "status_window": run_status_window();
+        "clip_d1": run_clip_count(CLIP_D1);
+        "clip_d4": run_clip_count(CLIP_D4);
+        "clip_saturate": run_clip_saturate();
+        "gain_write_in_solve": run_gain_write_in_solve();
+        "clip_read_collide": run_clip_read_collide();
+        "clip_resets": run_clip_resets();
+        default: fail($sformatf("no run named %s", test_name));
+      endcase
+
+      // nothing more may come out after the last write-out
+      repeat (500)
+        @(east_sampled);
+      if (expected[expect_index] != END_MARKER)
+        fail($sformatf("%s: only %0d east transactions seen, more expected", test_name, expect_index));
+      $display("%s: %0d east transactions matched, %0d write-outs", test_name, expect_index, writeouts);
+    end
     if (!failed)
       $display("BENCH PASS");
     $finish;
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -29,11 +29,14 @@
     3: CarrierSet(6, 8, 300, 1, True),
     4: CarrierSet(6, 7, 600, 1, True),
     5: CarrierSet(12, 8, 2040, 2, True),
+    6: CarrierSet(6, 8, 3, 4, True),
+    8: CarrierSet(100, 8, 1200, 1, True),
     9: CarrierSet(6, 4, 3, 4, True),
     10: CarrierSet(4, 0, 0, 2, True),
     11: CarrierSet(6, 8, 1100, 3, True),
     12: CarrierSet(6, 14, 1600, 1, True),
     13: CarrierSet(6, 8, 1350, 1, True),
+    14: CarrierSet(6, 8, 400, 1, True),
     # run status_window: one row, and one row without regularization for the diagonal error
     0: CarrierSet(1, 9, 3, 1, True),
     15: CarrierSet(1, 0, 3, 1, True),
@@ -41,6 +44,15 @@
 REWRITTEN_SHAPE = {"spacing": 2, "delay": 850}
 EMPTY = CarrierSet(0, 0, 0, 1, False)
 
+# capture C clips at the edges of the used ranges of entries 6 and 14, and every used sample of entry 8
+CLIP_D1 = 14
+CLIP_D4 = 6
+CLIP_BURST = 8
+CLIP_EDGES = (CLIP_D4, CLIP_D1)
+CLIP_SHIFTS = (2, 0, 3, 1)
+SATURATE_PRELOAD = 65528
+CLIP_RUNS = ("clip_d1", "clip_d4", "clip_saturate", "gain_write_in_solve", "clip_read_collide", "clip_resets")
+
 
 # capture signals
 
@@ -92,6 +104,59 @@
     return words
 
 
+# capture C is capture A with feedback samples past the saturation limit
+
+# I alone, Q alone, both by one step, both at full scale, I alone
+EDGE_FEEDBACK = ((30000, None), (None, -32768), (-23171, 23171), (32767, -32768), (-32768, 5000))
+
+
+def hot_sample(generator):
+    large = generator.choice((-1, 1)) * generator.randint(23171, 32768)
+    other = generator.randint(-32768, 32767)
+    pair = (large, other) if generator.random() < 0.5 else (other, large)
+    return tuple(max(-32768, min(32767, value)) for value in pair)
+
+
+def clip_edges(entry):
+    first = model.first_row(entry.spacing, entry.delay)
+    oldest = first - 5 * entry.spacing
+    return (oldest, first - 1, first, first + entry.rows - 1, (oldest + first) // 2)
+
+
+def make_clip_capture(base):
+    generator = random.Random(SEED + 2)
+    words = list(base)
+
+    def set_feedback(n, feedback):
+        old, reference = model.unpack(words[n])
+        words[n] = model.pack(tuple(old[k] if feedback[k] is None else feedback[k] for k in range(2)), reference)
+
+    def set_reference(n, reference):
+        words[n] = model.pack(model.unpack(words[n])[0], reference)
+
+    for number in CLIP_EDGES:
+        entry = TABLE[number]
+        edges = clip_edges(entry)
+        for n, feedback in zip(edges, EDGE_FEEDBACK):
+            set_feedback(n, feedback)
+
+        # at the limit, and clipped just outside the used range, neither of which counts
+        set_feedback(edges[2] + 1, (23170, -23170))
+        set_feedback(edges[0] + 1, (-23170, 23170))
+        for n in (edges[0] - 1, edges[3] + 1):
+            if n >= 0:
+                set_feedback(n, (32767, 32767))
+
+        # reference reads are never counted
+        set_reference(edges[2] + 1 - entry.delay, (32767, -32768))
+
+    entry = TABLE[CLIP_BURST]
+    first = model.first_row(entry.spacing, entry.delay)
+    for n in range(first - 5 * entry.spacing - 2, first + entry.rows + 2):
+        set_feedback(n, hot_sample(generator))
+    return words
+
+
 # transform from tap spacing 4 to tap spacing 1
 
 def basis_row(capture, n, spacing):
@@ -234,7 +299,7 @@
 # runs
 
 def run_cases(captures, transforms):
-    capture_a, capture_b = captures
+    capture_a, capture_b, capture_c = captures
     zero = [0] * model.SAMPLES
 
     def capture_of(path):
@@ -284,6 +349,31 @@
 
     # every row of the capture, clamped to 2,048 - n0
     runs["long"] = [model.Engine(transform_map).run_path(0, TABLE[2], capture_a)]
+
+    # late change: the gain shift is set before each capture command, and the count adds up over paths
+    def clip_paths(engine, entry, shifts):
+        outcomes = []
+        for path, shift in enumerate(shifts):
+            engine.gain_shift = shift
+            outcomes.append(engine.run_path(path, TABLE[entry], capture_c))
+        return outcomes
+
+    runs["clip_d1"] = clip_paths(model.Engine(transform_map), CLIP_D1, CLIP_SHIFTS)
+    runs["clip_d4"] = clip_paths(model.Engine(transform_map), CLIP_D4, CLIP_SHIFTS)
+
+    engine = model.Engine(transform_map)
+    engine.clip_count = SATURATE_PRELOAD
+    runs["clip_saturate"] = clip_paths(engine, CLIP_D1, (0, 0))
+
+    # path 1 takes the shift written in the solve of path 0, and path 2 the one written before its restart
+    runs["gain_write_in_solve"] = clip_paths(model.Engine(transform_map), CLIP_D1, (0, 2, 3))
+    runs["clip_read_collide"] = clip_paths(model.Engine(transform_map), CLIP_BURST, (0,))
+
+    # a core reset in the capture of path 2 clears the count and the gain shift, and the paths start cold
+    engine = model.Engine(transform_map)
+    outcomes = clip_paths(engine, CLIP_D1, (0, 3))
+    engine.reset()
+    runs["clip_resets"] = outcomes + clip_paths(engine, CLIP_D1, (0,))
     return runs
 
 
@@ -292,8 +382,10 @@
     summary = []
 
     captures = (make_capture(SEED, 5), make_capture(SEED + 1, 3, FEEDBACK_GAIN_B))
+    captures += (make_clip_capture(captures[0]),)
     lines["capture_a.hex"] = write_lines("capture_a.hex", captures[0], 16)
     lines["capture_b.hex"] = write_lines("capture_b.hex", captures[1], 16)
+    lines["capture_c.hex"] = write_lines("capture_c.hex", captures[2], 16)
 
     gram, cross = basis_products(captures[0])
     transform, saturated = quantize_transform(least_squares_transform(gram, cross))
@@ -310,9 +402,12 @@
     summary.append("and with a little noise added. Capture A has five tones and capture B three, and capture B's")
     summary.append("feedback is taken at a gain of %.1f, so that the inverse fit of its paths reaches full scale."
                    % FEEDBACK_GAIN_B)
+    summary.append("Capture C is capture A with feedback components past the saturation limit of %d at chosen"
+                   % model.FEEDBACK_LIMIT)
+    summary.append("samples, for the clip count.")
     summary.append("")
     summary.append("%-10s %13s %13s" % ("capture", "feedback rms", "feedback peak"))
-    for label, capture in zip("AB", captures):
+    for label, capture in zip("ABC", captures):
         feedback = [abs(complex(*model.unpack(word)[0])) / 32768 for word in capture]
         summary.append("%-10s %13.3f %13.3f" % (label, math.sqrt(sum(value * value for value in feedback) / len(feedback)),
                                                 max(feedback)))
@@ -323,6 +418,9 @@
     for name, outcomes in runs.items():
         words = [word for outcome in outcomes for word in outcome["words"]]
         lines["expect_%s.hex" % name] = write_lines("expect_%s.hex" % name, words + [(1 << 42) - 1], 11)
+        if name in CLIP_RUNS:
+            counts = [outcome["clip_count"] for outcome in outcomes]
+            lines["counts_%s.hex" % name] = write_lines("counts_%s.hex" % name, counts, 4)
 
     summary.append("Write-outs")
     summary.append("")
@@ -332,7 +430,7 @@
     summary.append("part and sign. Saturated counts the coefficients with a component at the Q2.15 limit, and zero")
     summary.append("those equal to zero.")
     summary.append("")
-    summary.append("%-14s %4s %5s %-11s %4s %5s %7s %7s %9s %9s %5s" % (
+    summary.append("%-20s %4s %5s %-11s %4s %5s %7s %7s %9s %9s %5s" % (
         "run", "path", "entry", "map", "rows", "banks", "clipped", "clamped", "result", "saturated", "zero"))
     banks_read = set()
     clipped_high = 0
@@ -352,7 +450,7 @@
                 result = "written"
                 full = sum(1 for wi, wq in coefficients if max(abs(wi), abs(wq)) >= 65535)
                 empty = sum(1 for value in coefficients if value == (0, 0))
-            summary.append("%-14s %4d %5s %-11s %4d %5s %7s %7s %9s %9s %5s" % (
+            summary.append("%-20s %4d %5s %-11s %4d %5s %7s %7s %9s %9s %5s" % (
                 name, outcome["path"], entry, kind, outcome["rows"], ",".join("%d" % bank for bank in banks),
                 clip_text(outcome["clipped"]), "yes" if outcome["clamped"] else "no", result, full, empty))
             expected_error = ((name == "zero" and outcome is outcomes[0])
@@ -392,6 +490,37 @@
                                               mapping_error(captures[0], coefficients, best_mapping(gram, cross, coefficients))))
 
     summary.append("")
+    summary.append("Gain shift and clip count")
+    summary.append("")
+    summary.append("Each line is one path of a late-change run. Clipped lists the used samples whose feedback the")
+    summary.append("saturation changes at the path's gain shift, and count is CLIP_COUNT after the path's solve.")
+    summary.append("Run clip_saturate starts from a count of %d written by the host, and run clip_resets clears"
+                   % SATURATE_PRELOAD)
+    summary.append("the count with a core reset before its third path.")
+    summary.append("")
+    summary.append("%-20s %4s %5s %5s %4s %-30s %6s" % ("run", "path", "entry", "shift", "rows", "clipped", "count"))
+    for name in CLIP_RUNS:
+        for outcome in runs[name]:
+            entry = outcome["entry"]
+            first = model.first_row(entry.spacing, entry.delay)
+            clipped = [sample for sample, row, tap in model.counted_reads(first, outcome["rows"], entry.spacing)
+                       if model.gain_sample(model.unpack(captures[2][sample])[0], outcome["shift"])[1]]
+            listed = ",".join("%d" % sample for sample in sorted(clipped))
+            if len(clipped) > 6:
+                listed = "%d, %d to %d" % (len(clipped), min(clipped), max(clipped))
+            number = [key for key, value in TABLE.items() if value == entry][0]
+            summary.append("%-20s %4d %5d %5d %4d %-30s %6d" % (name, outcome["path"], number, outcome["shift"],
+                                                             outcome["rows"], listed or "-", outcome["clip_count"]))
+            if outcome["shift"] == 0 and number in CLIP_EDGES and sorted(clipped) != sorted(clip_edges(entry)):
+                problems.append("%s path %d: clipped samples %s, placed %s" % (name, outcome["path"], clipped,
+                                                                               sorted(clip_edges(entry))))
+            if outcome["shift"] == 0 and number == CLIP_BURST and \
+                    len(clipped) != len(model.used_samples(first, outcome["rows"], entry.spacing)):
+                problems.append("%s: not every used sample is clipped" % name)
+            if outcome["shift"] != 0 and clipped:
+                problems.append("%s path %d: clipped with a gain shift" % (name, outcome["path"]))
+
+    summary.append("")
     summary.append("Solver schedule")
     summary.append("")
     summary.append("The schedule model runs 100 workload rows with a regressor generator that answers in %d cycles"
@@ -414,13 +543,16 @@
         summary.append("status_window end with the diagonal error, the second write-out of run zero is all zero,")
         summary.append("and no other write-out is all saturated or all zero.")
         summary.append("The feedback taps read every capture bank, and a mapped coefficient is clipped at the top")
-        summary.append("of the I range.")
+        summary.append("of the I range. At a gain shift of 0, capture C clips exactly the samples placed at the edges")
+        summary.append("of the used ranges of entries %d and %d and every used sample of entry %d, and it clips none"
+                       % (CLIP_EDGES + (CLIP_BURST,)))
+        summary.append("at a gain shift of 1 or more.")
 
     summary.append("")
     summary.append("Files")
     summary.append("")
     for name in sorted(lines):
-        summary.append("%-24s %5d lines" % (name, lines[name]))
+        summary.append("%-31s %5d lines" % (name, lines[name]))
 
     with open(os.path.join(OUT, "summary.txt"), "w") as handle:
         handle.write("\n".join(summary) + "\n")
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=event_busy",
       "+test=table_rewrite",
       "+test=ring",
-      "+test=status_window"
+      "+test=clip_d1,clip_d4,clip_saturate,status_window",
+      "+test=gain_write_in_solve,clip_read_collide,clip_resets"
     ],
     "timescale": "1ns/1ps"
   },
