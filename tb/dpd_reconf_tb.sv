`timescale 1ns / 1ps

module dpd_reconf_tb;

  // core registers
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] PATHS = 16'h0003;
  localparam logic [15:0] ROW_COUNT = 16'h0004;
  localparam logic [15:0] CLIP_COUNT = 16'h0005;
  localparam logic [15:0] ROW_SPAN_LO = 16'h0006;
  localparam logic [15:0] ROW_SPAN_HI = 16'h0007;
  localparam logic [15:0] ROW_FILL = 16'h0008;
  localparam logic [15:0] ROW_DRAIN = 16'h0009;
  localparam logic [15:0] CS_ROWS = 16'h0010;
  localparam logic [15:0] CS_SHAPE = 16'h0011;
  localparam logic [15:0] TMAP = 16'h0030;
  localparam logic [15:0] TRANSFORM_ADDR = 16'h0040;
  localparam logic [15:0] TRANSFORM_DATA = 16'h0041;

  // ring-side registers
  localparam logic [15:0] RING_SCRATCH = 16'h8000;
  localparam logic [15:0] RING_STATUS = 16'h8001;

  // response status
  localparam logic [15:0] DONE = 16'h0001;
  localparam logic [15:0] IN_RESET = 16'h0002;
  localparam logic [15:0] BUSY = 16'h0003;
  localparam logic [15:0] NO_REGISTER = 16'h0004;
  localparam logic [15:0] NO_ANSWER = 16'h0005;

  // phases
  localparam int IDLE = 0;
  localparam int WAIT_CMD = 1;
  localparam int CAPTURE = 2;
  localparam int MAP = 4;
  localparam int SOLVE = 5;
  localparam int BACKSUB = 6;
  localparam int WRITEOUT = 7;

  // status flags
  localparam logic [15:0] EVENT_REFUSED = 16'h0100;
  localparam logic [15:0] CLAMPED = 16'h0200;
  localparam logic [15:0] COLD_START = 16'h0400;
  localparam logic [15:0] DIAGONAL_ERROR = 16'h0800;
  localparam logic [15:0] COMMAND_REFUSED = 16'h1000;
  localparam logic [15:0] CANCELLED = 16'h2000;
  localparam logic [15:0] MAPPED_COPY = 16'h4000;
  localparam logic [15:0] MAPPED_TRANSFORM = 16'h8000;
  localparam logic [15:0] ALL_FLAGS = 16'hff00;

  // capture sources
  localparam int SOURCE_A = 0;
  localparam int SOURCE_B = 1;
  localparam int SOURCE_ZERO = 2;
  localparam int SOURCE_JUNK = 3;

  localparam int SAMPLES = 2048;
  localparam logic [41:0] END_MARKER = 42'h3ffffffffff;

  // a swap with nonzero data never appears, so it marks lines missing from a vector file
  localparam logic [41:0] NO_LINE = 42'h3fffffffffe;

  // inputs change this long after the clock edge, inside the port budgets
  localparam real WEST_DRIVE = 0.2;
  localparam real RING_DRIVE = 1.0;

  typedef logic [15:0][15:0] frame_words;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] cap_data = '0;
  logic cap_valid = 1'b0;
  logic cs_event = 1'b0;
  logic [3:0] cs_index = '0;
  logic [33:0] cw_data;
  logic [6:0] cw_addr;
  logic cw_valid;
  logic cw_swap;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] ring_in = '0;
  logic [15:0] ring_out;
  logic [15:0] scan_out;

  dpd_reconf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cs_event(cs_event),
    .cs_index(cs_index),
    .cw_data(cw_data),
    .cw_addr(cw_addr),
    .cw_valid(cw_valid),
    .cw_swap(cw_swap),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  string test_name;
  int unsigned seed = 1;
  real clk_period = 1.111;
  real ring_period = 4.0;
  real ring_phase;
  bit clk_enable = 1'b1;

  logic [63:0] capture_a [0:SAMPLES-1];
  logic [63:0] capture_b [0:SAMPLES-1];
  logic [127:0] transform_0 [0:239];
  logic [41:0] expected [0:1023];

  // the failing process stops here, because $finish only ends the run at the end of the time step
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
    #1;
  endtask

  // clocks

  // times of the latest rising edges, for ring writes placed against clk edges
  real last_clk_rise = 0.0;
  real last_ring_rise = 0.0;

  task automatic start_clocks();
    real clk_high;
    real clk_low;

    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    fork
      forever begin
        #(clk_low);
        if (clk_enable)
          clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none
  endtask

  // ring host

  logic [15:0] ring_queue [$];
  logic [15:0] ring_history [0:255];
  int unsigned ring_step = 0;
  event ring_word_done;

  // a variable bound keeps the frame loops from being unrolled at every call
  int frame_length = 16;

  // word s is sent in step s and comes back in step s + 1
  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
    #(RING_DRIVE);
    ring_history[ring_step % 256] = ring_out;
    if (ring_queue.size() > 0)
      ring_in = ring_queue.pop_front();
    else
      ring_in = 16'h0000;
    ring_step = ring_step + 1;
    ->ring_word_done;
  end

  task automatic queue_frame(input frame_words sent, output int unsigned start);
    start = ring_step + ring_queue.size();
    for (int w = 0; w < frame_length; w++)
      ring_queue.push_back(sent[w]);
  endtask

  task automatic queue_word(input logic [15:0] word);
    ring_queue.push_back(word);
  endtask

  task automatic collect_frame(input int unsigned start, output frame_words returned);
    while (ring_step < start + 17)
      @(ring_word_done);
    for (int w = 0; w < frame_length; w++)
      returned[w] = ring_history[(start + 1 + w) % 256];
  endtask

  task automatic ring_idle(input int words);
    int unsigned start;

    start = ring_step + ring_queue.size();
    while (ring_step < start + words)
      @(ring_word_done);
  endtask

  function automatic frame_words make_frame(input logic write, input logic [3:0] hop, input logic [15:0] address, input logic [15:0] data);
    frame_words sent;

    sent = '0;
    sent[0] = {4'hA, hop, write, 7'h00};
    sent[1] = address;
    sent[2] = write ? data : 16'h0000;
    return sent;
  endfunction

  task automatic check_response(input frame_words sent, input frame_words returned, output logic [15:0] status, output logic [15:0] read_data);
    string what;

    what = $sformatf("%s of %h", sent[0][7] ? "write" : "read", sent[1]);
    if (returned[0] != {sent[0][15:12], sent[0][11:8] - 4'h1, sent[0][7:0]})
      fail($sformatf("ring %s: header came back as %h", what, returned[0]));
    for (int w = 1; w < frame_length - 2; w++)
      if (returned[w] != sent[w])
        fail($sformatf("ring %s: word %0d came back as %h, sent %h", what, w, returned[w], sent[w]));
    status = returned[14];
    read_data = returned[15];
    if (status == 16'h0000 || status > NO_ANSWER)
      fail($sformatf("ring %s: status word %h", what, status));
    if ((status != DONE || sent[0][7]) && read_data != 16'h0000)
      fail($sformatf("ring %s: word 15 is %h with status %0d", what, read_data, status));
  endtask

  // one process sends every register access, one frame at a time, and checks
  // its answer. The build inlines a task at each of its calls, so the frame
  // handling and the checks are kept out of the callers.
  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] expected_status;
    logic compare;
    logic [15:0] value;
    logic [15:0] mask;
  } access_request;

  access_request access_requests [$];
  logic [15:0] access_status [0:255];
  logic [15:0] access_data [0:255];
  int unsigned accesses_issued = 0;
  int unsigned accesses_done = 0;
  event access_requested;
  event access_answered;

  initial begin
    frame_words sent;
    frame_words returned;
    int unsigned start;
    access_request request;
    logic [15:0] status;
    logic [15:0] read_data;

    forever begin
      while (access_requests.size() == 0)
        @(access_requested);
      request = access_requests.pop_front();
      sent = make_frame(request.write, 4'h0, request.address, request.data);
      queue_frame(sent, start);
      collect_frame(start, returned);
      check_response(sent, returned, status, read_data);
      if (request.expected_status != 16'h0000 && status != request.expected_status)
        fail($sformatf("%s %h: status %0d, expected %0d", request.write ? "write to" : "read of", request.address, status, request.expected_status));
      if (request.compare && (read_data & request.mask) != (request.value & request.mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", request.address, read_data, request.value, request.mask));
      access_status[accesses_done % 256] = status;
      access_data[accesses_done % 256] = read_data;
      accesses_done = accesses_done + 1;
      ->access_answered;
    end
  end

  task automatic access(input access_request request, output logic [15:0] status, output logic [15:0] read_data);
    int unsigned ticket;

    ticket = accesses_issued;
    accesses_issued = accesses_issued + 1;
    access_requests.push_back(request);
    ->access_requested;
    while (accesses_done <= ticket)
      @(access_answered);
    status = access_status[ticket % 256];
    read_data = access_data[ticket % 256];
  endtask

  task automatic ring_access(input logic write, input logic [15:0] address, input logic [15:0] data, output logic [15:0] status, output logic [15:0] read_data);
    access('{write, address, data, 16'h0000, 1'b0, 16'h0000, 16'h0000}, status, read_data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] data, input logic [15:0] expected_status = DONE);
    logic [15:0] status;
    logic [15:0] read_data;

    access('{1'b1, address, data, expected_status, 1'b0, 16'h0000, 16'h0000}, status, read_data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [15:0] value);
    logic [15:0] status;

    access('{1'b0, address, 16'h0000, DONE, 1'b0, 16'h0000, 16'h0000}, status, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] value, input logic [15:0] mask = 16'hffff);
    logic [15:0] status;
    logic [15:0] read_data;

    access('{1'b0, address, 16'h0000, DONE, 1'b1, value, mask}, status, read_data);
  endtask

  task automatic wait_core_ready();
    logic [15:0] value;

    for (int poll = 0; poll < 40; poll++) begin
      read_register(RING_STATUS, value);
      if (!value[0])
        return;
    end
    fail("RING_STATUS still shows the clk domain in reset");
  endtask

  // status and phases

  task automatic expect_status(input int phase, input int path, input logic [15:0] flags, input logic [15:0] care = ALL_FLAGS, input bit clear = 1'b1);
    logic [15:0] value;

    read_register(STATUS, value);
    if (int'(value[4:2]) != phase)
      fail($sformatf("STATUS %h: phase %0d, expected %0d", value, value[4:2], phase));
    if (path >= 0 && int'(value[1:0]) != path)
      fail($sformatf("STATUS %h: path %0d, expected %0d", value, value[1:0], path));
    if ((value & care) != (flags & care))
      fail($sformatf("STATUS %h: flags %h, expected %h under mask %h", value, value & ALL_FLAGS, flags & care, care));
    if (clear && (value & ALL_FLAGS) != 16'h0000)
      write_register(STATUS, value & ALL_FLAGS);
  endtask

  // polls until the phase is reached, failing on any phase in the stop set
  task automatic wait_phase(input int phase, input int path, input logic [7:0] stop, input int polls);
    logic [15:0] value;

    for (int poll = 0; poll < polls; poll++) begin
      read_register(STATUS, value);
      if (int'(value[4:2]) == phase && (path < 0 || int'(value[1:0]) == path))
        return;
      if (stop[value[4:2]])
        fail($sformatf("waiting for phase %0d of path %0d: STATUS %h", phase, path, value));
    end
    fail($sformatf("phase %0d of path %0d not reached in %0d polls", phase, path, polls));
  endtask

  // carrier-set table

  function automatic logic [15:0] rows_word(input int rows, input int delta);
    return {delta[3:0], rows[11:0]};
  endfunction

  function automatic logic [15:0] shape_word(input int delay, input int spacing);
    return {1'b1, 2'b00, 2'(spacing - 1), delay[10:0]};
  endfunction

  task automatic set_entry(input int entry, input logic [15:0] rows, input logic [15:0] shape);
    write_register(CS_ROWS + 16'(2 * entry), rows);
    write_register(CS_SHAPE + 16'(2 * entry), shape);
    expect_register(CS_ROWS + 16'(2 * entry), rows);
    expect_register(CS_SHAPE + 16'(2 * entry), shape);
  endtask

  task automatic program_table();
    set_entry(1, rows_word(100, 8), shape_word(3, 1));
    set_entry(3, rows_word(6, 8), shape_word(300, 1));
    set_entry(4, rows_word(6, 7), shape_word(600, 1));
    set_entry(5, rows_word(12, 8), shape_word(2040, 2));
    set_entry(9, rows_word(6, 4), shape_word(3, 4));
    set_entry(10, rows_word(4, 0), shape_word(0, 2));
    set_entry(11, rows_word(6, 8), shape_word(1100, 3));
    set_entry(12, rows_word(6, 14), shape_word(1600, 1));
    set_entry(13, rows_word(6, 8), shape_word(1350, 1));
  endtask

  // the transform goes to bank 2 and bank 0 is left unwritten, so that a wrong bank select shows
  localparam logic [1:0] TRANSFORM_BANK = 2'd2;

  // a write of the last part is refused while MAP runs, and is then repeated. Parts that the
  // staging registers still hold from the previous word are not sent again.
  task automatic load_transform();
    logic [15:0] status;
    logic [15:0] read_data;

    write_register(TRANSFORM_ADDR, {6'h00, TRANSFORM_BANK, 8'h00});
    for (int word = 0; word < 240; word++) begin
      for (int k = 0; k < 7; k++)
        if (word == 0 || transform_0[word][16*k +: 16] != transform_0[word-1][16*k +: 16])
          write_register(TRANSFORM_DATA + 16'(k), transform_0[word][16*k +: 16]);
      status = BUSY;
      while (status == BUSY) begin
        ring_access(1'b1, TRANSFORM_DATA + 16'd7, transform_0[word][127:112], status, read_data);
        if (status != DONE && status != BUSY)
          fail($sformatf("transform word %0d: status %0d", word, status));
      end
    end
    expect_register(TRANSFORM_ADDR, {6'h00, TRANSFORM_BANK, 8'hf0});
  endtask

  // west inputs

  int samples_sent = 0;

  task automatic west_cycle();
    @(posedge clk);
    #(WEST_DRIVE);
  endtask

  task automatic carrier_event(input logic [3:0] index);
    west_cycle();
    cs_event = 1'b1;
    cs_index = index;
    west_cycle();
    cs_event = 1'b0;
    cs_index = 4'h0;
  endtask

  function automatic logic [63:0] sample(input int source, input int n);
    case (source)
      SOURCE_A: return capture_a[n];
      SOURCE_B: return capture_b[n];
      SOURCE_ZERO: return 64'h0;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic stream_capture(input int source, input int count = SAMPLES);
    samples_sent = 0;
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(31, 0) == 0) begin
        repeat ($urandom_range(3, 1)) begin
          west_cycle();
          cap_valid = 1'b0;
          cap_data = {$urandom, $urandom};
        end
      end
      west_cycle();
      cap_valid = 1'b1;
      cap_data = sample(source, n);
      samples_sent = n + 1;
    end
    west_cycle();
    cap_valid = 1'b0;
    cap_data = 64'h0;
  endtask

  task automatic serve_path(input int path, input int source);
    write_register(COMMAND, 16'(path));
    expect_status(CAPTURE, path, 16'h0000, COMMAND_REFUSED, 1'b0);
    stream_capture(source);
  endtask

  // the last sample of a capture, taken at the clk edge at target
  task automatic last_sample_at(input int source, input real target);
    do
      west_cycle();
    while (last_clk_rise < target - 1.5 * clk_period);
    cap_valid = 1'b1;
    cap_data = sample(source, SAMPLES - 1);
    samples_sent = SAMPLES;
    west_cycle();
    cap_valid = 1'b0;
    cap_data = 64'h0;
  endtask

  // timed ring write against the end of a capture

  // the node raises its request at the ring_clk edge that takes word 3, five edges after the
  // frame is queued here, and the last sample is taken offset clk edges after the first clk edge
  // that follows it. A frame whose request edge falls within 0.1 ns of a clk edge is put off by
  // one word, so that every frame reaches the core the same number of cycles after that edge.
  task automatic capture_around_write(input int source, input logic [15:0] address, input logic [15:0] data, input int offset);
    frame_words sent;
    frame_words returned;
    int unsigned start;
    real request_time;
    real first_edge;
    real gap;
    real target;
    logic [15:0] status;
    logic [15:0] read_data;

    stream_capture(source, SAMPLES - 1);

    forever begin
      @(ring_word_done);
      request_time = last_ring_rise + 5.0 * ring_period;
      first_edge = last_clk_rise + ($floor((request_time - last_clk_rise) / clk_period) + 1.0) * clk_period;
      gap = first_edge - request_time;
      if (gap > 0.1 && gap < clk_period - 0.1 && ring_queue.size() == 0)
        break;
    end
    sent = make_frame(1'b1, 4'h0, address, data);
    queue_frame(sent, start);

    target = first_edge + offset * clk_period;
    if (target - clk_period < $realtime + 0.5)
      fail($sformatf("last sample %0d cycles after the request edge is already past", offset));
    last_sample_at(source, target);

    collect_frame(start, returned);
    check_response(sent, returned, status, read_data);
    if (status != DONE)
      fail($sformatf("timed write to %h: status %0d", address, status));
  endtask

  // resets

  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  // the host drops whatever it had queued when it resets the ring domain
  task automatic pulse_ring_reset(input int cycles);
    ring_queue.delete();
    ring_rst_n = 1'b0;
    #(cycles * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(8.0 * ring_period + $urandom_range(999, 0) / 100.0);
    east_armed = 1'b1;
    rst_n = 1'b1;
    #($urandom_range(999, 0) / 100.0);
    ring_rst_n = 1'b1;
    ring_idle(40);
    wait_core_ready();
  endtask

  // east port monitor

  int expect_index = 0;
  int writeouts = 0;
  int writeout_words = 0;
  logic [1:0] writeout_path = 2'd0;
  int core_low_edges = 0;
  int core_quiet = 0;
  int core_reset_age = 1000;
  bit east_armed = 1'b0;
  event east_sampled;

  task automatic check_east();
    logic [41:0] observed;

    observed = {cw_swap, cw_addr, cw_data};
    assert (cw_valid || cw_swap || (cw_addr == 7'h00 && cw_data == 34'h0))
    else fail($sformatf("cw_addr %h, cw_data %h without cw_valid or cw_swap", cw_addr, cw_data));
    assert (!(cw_valid && cw_swap))
    else fail("cw_valid and cw_swap in the same cycle");

    if (cw_valid || cw_swap) begin
      if (expected[expect_index] == END_MARKER)
        fail($sformatf("unexpected east transaction %h", observed));
      if (observed !== expected[expect_index])
        fail($sformatf("east transaction %0d is %h, expected %h", expect_index, observed, expected[expect_index]));
      expect_index = expect_index + 1;
    end

    // 30 words of one path in index order, then the swap in the next cycle
    if (cw_valid) begin
      if (writeout_words == 0)
        writeout_path = cw_addr[6:5];
      if (writeout_words >= 30 || cw_addr != {writeout_path, 5'(writeout_words)})
        fail($sformatf("coefficient %h out of order, %0d words of path %0d before it", cw_addr, writeout_words, writeout_path));
      writeout_words = writeout_words + 1;
    end else if (cw_swap) begin
      if (writeout_words != 30)
        fail($sformatf("swap for path %0d after %0d coefficient words", cw_addr[6:5], writeout_words));
      if (cw_addr != {writeout_path, 5'd0} || cw_data != 34'h0)
        fail($sformatf("swap strobe with cw_addr %h, cw_data %h after path %0d", cw_addr, cw_data, writeout_path));
      writeout_words = 0;
      writeouts = writeouts + 1;
    end else if (writeout_words != 0) begin
      fail($sformatf("write-out of path %0d stopped after %0d words", writeout_path, writeout_words));
    end
  endtask

  always @(posedge clk) begin
    logic reset_at_edge;

    last_clk_rise = $realtime;
    reset_at_edge = !rst_n;
    #(WEST_DRIVE);

    // outputs stay quiet while the clk domain is held in reset
    if (core_quiet > 0) begin
      assert (!cw_valid && !cw_swap)
      else fail("east port active while the clk domain is in reset");
      core_quiet = core_quiet - 1;
    end
    if (reset_at_edge) begin
      core_low_edges = core_low_edges + 1;
      core_reset_age = 0;
      if (core_low_edges >= 3)
        core_quiet = 32;
    end else begin
      core_low_edges = 0;
      if (core_reset_age < 1000)
        core_reset_age = core_reset_age + 1;
    end

    // a core reset may cut a write-out short
    if (core_reset_age < 8)
      writeout_words = 0;

    // nothing is judged before the first reset has acted
    if (east_armed)
      check_east();
    ->east_sampled;
  end

  task automatic wait_writeouts(input int count, input int cycles);
    for (int waited = 0; writeouts < count; waited++) begin
      if (waited > cycles)
        fail($sformatf("write-out %0d not seen within %0d cycles", count, cycles));
      @(east_sampled);
    end
  endtask

  // ring port monitor

  int ring_low_edges = 0;
  int ring_quiet = 0;

  always @(posedge ring_clk) begin
    logic reset_at_edge;

    reset_at_edge = !ring_rst_n;
    #(RING_DRIVE / 2.0);
    if (ring_quiet > 0) begin
      assert (ring_out == 16'h0000)
      else fail($sformatf("ring_out %h while the ring domain is in reset", ring_out));
      ring_quiet = ring_quiet - 1;
    end
    if (reset_at_edge) begin
      ring_low_edges = ring_low_edges + 1;
      if (ring_low_edges >= 3)
        ring_quiet = 8;
    end else begin
      ring_low_edges = 0;
    end
  end

  // vectors

  task automatic load_expected();
    string file;
    int length;

    file = $sformatf("tests/cases/expect_%s.hex", test_name);
    for (int line = 0; line < 1024; line++)
      expected[line] = NO_LINE;
    $readmemh(file, expected);
    length = -1;
    for (int line = 0; line < 1024 && length < 0; line++) begin
      if (expected[line] == END_MARKER)
        length = line;
      else if (expected[line] == NO_LINE)
        fail($sformatf("%s is missing or has no end marker", file));
    end
    if (length < 0)
      fail($sformatf("%s has no end marker", file));
    $display("expecting %0d east transactions from %s", length, file);
  endtask

  task automatic load_captures();
    logic [63:0] either;

    for (int n = 0; n < SAMPLES; n++) begin
      capture_a[n] = 64'h0;
      capture_b[n] = 64'h0;
    end
    $readmemh("tests/cases/capture_a.hex", capture_a);
    $readmemh("tests/cases/capture_b.hex", capture_b);
    either = 64'h0;
    for (int n = 0; n < SAMPLES; n++)
      either = either | capture_a[n];
    if (either == 64'h0)
      fail("tests/cases/capture_a.hex is missing or empty");
    either = 64'h0;
    for (int n = 0; n < SAMPLES; n++)
      either = either | capture_b[n];
    if (either == 64'h0)
      fail("tests/cases/capture_b.hex is missing or empty");
  endtask

  task automatic load_transform_vectors();
    logic [127:0] either;

    for (int word = 0; word < 240; word++)
      transform_0[word] = 128'h0;
    $readmemh("tests/cases/transform_0.hex", transform_0);
    either = 128'h0;
    for (int word = 0; word < 240; word++)
      either = either | transform_0[word];
    if (either == 128'h0)
      fail("tests/cases/transform_0.hex is missing or empty");
  endtask

  // runs

  task automatic run_workload();
    logic [15:0] paths_before;
    logic [15:0] span_low;
    logic [15:0] span_high;
    logic [15:0] rows;
    logic [15:0] fill;
    logic [15:0] drain;
    int span;
    int row_cycles;

    program_table();
    carrier_event(4'd1);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED, 1'b0);
    read_register(PATHS, paths_before);
    if (paths_before[3:0] != 4'd1 || paths_before[7:4] != 4'b0000)
      fail($sformatf("PATHS %h after event 1 on a cold engine", paths_before));

    serve_path(0, SOURCE_A);
    wait_writeouts(1, 100 * 465 + 20000);
    expect_status(WAIT_CMD, 1, COLD_START);
    expect_register(PATHS, {paths_before[15:9], ~paths_before[8], 4'b0001, 4'd1});

    read_register(ROW_COUNT, rows);
    read_register(ROW_SPAN_LO, span_low);
    read_register(ROW_SPAN_HI, span_high);
    read_register(ROW_FILL, fill);
    read_register(ROW_DRAIN, drain);
    if (rows != 16'd100)
      fail($sformatf("ROW_COUNT %0d after a solve of 100 rows", rows));
    span = int'({span_high, span_low});
    row_cycles = (span + (int'(rows) - 1) / 2) / (int'(rows) - 1);
    $display("row span %0d cycles over %0d rows, fill %0d cycles, drain %0d cycles", span, rows, fill, drain);
    $display("FIGURE row_cycles %0d", row_cycles);
    // the first row alone issues 465 lane operations before its write-back
    if (fill < 16'd465)
      fail($sformatf("ROW_FILL %0d is shorter than one row", fill));
    // the specification, section Solver schedule: the design reports a fill of 763 cycles
    if (fill != 16'd763)
      fail($sformatf("ROW_FILL %0d, expected 763 cycles from the start of SOLVE to the first write-back", fill));
    if (row_cycles != 465)
      fail($sformatf("steady-state row rate %0d cycles, expected 465 with one lane", row_cycles));
  endtask

  // every row of a full capture, n0 = 5 and ROWS clamped to 2,043. This run is not in CI.
  task automatic run_long();
    logic [15:0] span_low;
    logic [15:0] span_high;
    logic [15:0] rows;
    logic [15:0] fill;
    logic [15:0] drain;
    int span;
    int row_cycles;

    program_table();
    set_entry(2, rows_word(2048, 8), shape_word(3, 1));
    carrier_event(4'd2);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED, 1'b0);
    serve_path(0, SOURCE_A);
    wait_writeouts(1, 2043 * 465 + 20000);
    expect_status(WAIT_CMD, 1, CLAMPED | COLD_START);
    expect_register(PATHS, 16'h0012, 16'h00ff);

    read_register(ROW_COUNT, rows);
    read_register(ROW_SPAN_LO, span_low);
    read_register(ROW_SPAN_HI, span_high);
    read_register(ROW_FILL, fill);
    read_register(ROW_DRAIN, drain);
    if (rows != 16'd2043)
      fail($sformatf("ROW_COUNT %0d after a full capture, expected 2043", rows));
    span = int'({span_high, span_low});
    row_cycles = (span + (int'(rows) - 1) / 2) / (int'(rows) - 1);
    $display("row span %0d cycles over %0d rows, fill %0d cycles, drain %0d cycles", span, rows, fill, drain);
    $display("FIGURE long_row_cycles %0d", row_cycles);
    if (span_high == 16'h0000)
      fail($sformatf("ROW_SPAN_HI is zero with a span of %0d cycles", span));
    if (row_cycles != 465)
      fail($sformatf("steady-state row rate %0d cycles over a full capture, expected 465", row_cycles));
  endtask

  localparam logic [15:0] TMAP_4_TO_1 = TMAP + 16'(4 * (4 - 1) + (1 - 1));

  // whether path 0's map sees a TMAP write placed against the last sample
  task automatic tmap_probe(input int offset, output bit seen);
    logic [15:0] value;

    write_register(TMAP_4_TO_1, 16'h0000);
    write_register(COMMAND, 16'h0000);
    expect_status(CAPTURE, 0, 16'h0000, COMMAND_REFUSED, 1'b0);
    capture_around_write(SOURCE_A, TMAP_4_TO_1, {13'h0000, 1'b1, TRANSFORM_BANK}, offset);
    read_register(STATUS, value);
    if (int'(value[4:2]) < 3 || int'(value[4:2]) > SOLVE || value[1:0] != 2'd0)
      fail($sformatf("STATUS %h after a capture of path 0", value));
    if (value[15:8] != MAPPED_TRANSFORM[15:8] && value[15:8] != COLD_START[15:8])
      fail($sformatf("STATUS %h: flags neither a transform nor a cold start", value));
    seen = value[15];
    $display("TMAP write with the last sample %0d cycles after its request edge: %s", offset, seen ? "seen" : "not seen");

    carrier_event(4'd4);
    expect_status(WAIT_CMD, 0, CANCELLED, ALL_FLAGS & ~(MAPPED_TRANSFORM | COLD_START));
  endtask

  task automatic run_transform();
    logic [15:0] address;
    int seen_from;
    int unseen_at;
    bit seen;

    program_table();
    write_register(TMAP_4_TO_1, {13'h0000, 1'b1, TRANSFORM_BANK});
    expect_register(TMAP_4_TO_1, {13'h0000, 1'b1, TRANSFORM_BANK});

    // the transform is loaded while the paths start cold
    fork
      load_transform();
      begin
        carrier_event(4'd9);
        expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED);
        expect_register(PATHS, 16'h0009, 16'h00ff);
        for (int path = 0; path < 4; path++) begin
          serve_path(path, path % 2 == 0 ? SOURCE_A : SOURCE_B);
          wait_writeouts(path + 1, 30000);
          if (path < 3)
            expect_status(WAIT_CMD, path + 1, COLD_START);
          else
            expect_status(IDLE, -1, COLD_START);
          expect_register(ROW_COUNT, 16'd6);
        end
        expect_register(PATHS, 16'h00f9, 16'h00ff);
      end
    join

    carrier_event(4'd4);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED);
    expect_register(PATHS, 16'h00f4, 16'h00ff);

    // find the first offset at which the map sees the write, trying the expected 0 and 1 first.
    // Each probe is cancelled by the same event.
    seen_from = 1;
    unseen_at = 0;
    tmap_probe(seen_from, seen);
    if (!seen) begin
      unseen_at = seen_from;
      seen_from = 12;
    end else begin
      tmap_probe(unseen_at, seen);
      if (seen) begin
        seen_from = unseen_at;
        unseen_at = -12;
      end
    end
    while (seen_from - unseen_at > 1) begin
      int middle;
      middle = (seen_from + unseen_at) / 2;
      tmap_probe(middle, seen);
      if (seen)
        seen_from = middle;
      else
        unseen_at = middle;
    end
    if (seen_from == 12) begin
      tmap_probe(seen_from, seen);
      if (!seen)
        fail("a TMAP write that lands well before the end of the capture is not seen by the map");
    end
    if (unseen_at == -12) begin
      tmap_probe(unseen_at, seen);
      if (seen)
        fail("a TMAP write that lands well after the end of the capture is seen by the map");
    end

    // a bank change one cycle too late for the map kind must miss the bank select as well.
    // Bank 1 is never loaded, so a map through it cannot give the expected words.
    write_register(TMAP_4_TO_1, {13'h0000, 1'b1, TRANSFORM_BANK});
    write_register(COMMAND, 16'h0000);
    expect_status(CAPTURE, 0, 16'h0000, COMMAND_REFUSED, 1'b0);
    capture_around_write(SOURCE_A, TMAP_4_TO_1, {13'h0000, 1'b1, 2'd1}, seen_from - 1);
    expect_register(TMAP_4_TO_1, {13'h0000, 1'b1, 2'd1});

    // a transform write is refused while MAP reads the banks
    wait_phase(MAP, 0, 8'(1 << SOLVE | 1 << BACKSUB | 1 << WRITEOUT), 40);
    write_register(TRANSFORM_DATA + 16'd7, 16'h1234, BUSY);
    read_register(TRANSFORM_ADDR, address);
    if (address != {6'h00, TRANSFORM_BANK, 8'hf0})
      fail($sformatf("TRANSFORM_ADDR %h after a refused write during MAP", address));
    write_register(TMAP_4_TO_1, {13'h0000, 1'b1, TRANSFORM_BANK});
    wait_writeouts(5, 30000);
    expect_status(WAIT_CMD, 1, MAPPED_TRANSFORM);
    for (int path = 1; path < 4; path++) begin
      serve_path(path, path % 2 == 0 ? SOURCE_A : SOURCE_B);
      wait_writeouts(5 + path, 30000);
      if (path < 3)
        expect_status(WAIT_CMD, path + 1, MAPPED_TRANSFORM);
      else
        expect_status(IDLE, -1, MAPPED_TRANSFORM);
    end

    // copy with DELTA 14, so that the diagonal of 2^21 reaches the top digits of r squared
    carrier_event(4'd12);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED);
    serve_path(0, SOURCE_A);
    wait_writeouts(9, 30000);
    expect_status(WAIT_CMD, 1, MAPPED_COPY);
    expect_register(ROW_COUNT, 16'd6);
  endtask

  task automatic run_clamp();
    program_table();
    carrier_event(4'd5);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED, 1'b0);
    serve_path(0, SOURCE_A);
    wait_writeouts(1, 30000);
    expect_status(WAIT_CMD, 1, CLAMPED | COLD_START);
    expect_register(ROW_COUNT, 16'd8);
  endtask

  task automatic run_zero();
    program_table();
    carrier_event(4'd7);
    expect_status(IDLE, -1, EVENT_REFUSED);
    expect_register(PATHS, 16'h0000);

    carrier_event(4'd10);
    expect_status(WAIT_CMD, 0, 16'h0000);
    expect_register(PATHS, 16'h000a, 16'h00ff);
    serve_path(0, SOURCE_ZERO);
    wait_phase(WAIT_CMD, 1, 8'(1 << IDLE), 200);
    expect_status(WAIT_CMD, 1, DIAGONAL_ERROR | COLD_START);
    expect_register(PATHS, 16'h000a, 16'h00ff);
    if (writeouts != 0)
      fail("write-out after a diagonal error");

    // whether a waiting path counts as cancelled is left open
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000, ALL_FLAGS & ~CANCELLED);
    serve_path(0, SOURCE_ZERO);
    wait_writeouts(1, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);
    expect_register(PATHS, 16'h0013, 16'h00ff);
  endtask

  task automatic run_ring_reset();
    frame_words sent;
    frame_words returned;
    frame_words ignored;
    int unsigned start;
    int unsigned late_start;
    logic [15:0] status;

    program_table();
    write_register(CS_ROWS + 16'd30, 16'h1111);
    write_register(RING_SCRATCH, 16'hc3a5);
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED, 1'b0);
    serve_path(0, SOURCE_A);
    wait_phase(SOLVE, 0, 8'(1 << IDLE | 1 << BACKSUB | 1 << WRITEOUT), 200);

    // ring reset in the middle of a STATUS read, then an access in its first cycle
    sent = make_frame(1'b0, 4'h0, STATUS, 16'h0000);
    queue_frame(sent, start);
    fork
      collect_frame(start, ignored);
      begin
        while (ring_step < start + $urandom_range(15, 0))
          @(ring_word_done);
        #($urandom_range(90, 5) / 100.0 * ring_period);
        pulse_ring_reset(3);
        sent = make_frame(1'b1, 4'h0, CS_ROWS + 16'd30, 16'h2222);
        queue_frame(sent, late_start);
        collect_frame(late_start, returned);
      end
    join
    for (int w = 0; w < 16; w++)
      if (returned[w] != 16'h0000 && returned[w] != sent[w])
        fail($sformatf("frame sent as the ring reset ended: word %0d came back as %h", w, returned[w]));
    ring_idle(24);

    expect_register(RING_STATUS, 16'h0000);
    expect_register(RING_SCRATCH, 16'h0000);
    expect_register(CS_ROWS + 16'd30, 16'h1111);
    read_register(STATUS, status);
    if (status[1:0] != 2'd0 || status[4:2] < 3'(SOLVE))
      fail($sformatf("STATUS %h after a ring reset during the solve of path 0", status));

    wait_writeouts(1, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);
    serve_path(1, SOURCE_B);
    wait_writeouts(2, 30000);
    expect_status(WAIT_CMD, 2, COLD_START);
  endtask

  task automatic clear_after_both_resets();
    expect_register(STATUS, 16'h0000);
    expect_register(PATHS, 16'h0000);
    expect_register(CS_ROWS + 16'd6, 16'h0000);
    expect_register(CS_SHAPE + 16'd6, 16'h0000);
    expect_register(TMAP + 16'd12, 16'h0000);
    expect_register(TRANSFORM_ADDR, 16'h0000);
    expect_register(RING_SCRATCH, 16'h0000);
    expect_register(RING_STATUS, 16'h0000);
  endtask

  task automatic run_resets();
    frame_words sent;
    frame_words returned;
    int unsigned start;
    logic [15:0] address_before;
    logic [15:0] address_after;
    logic [15:0] status;
    logic [15:0] first_data;
    real fraction;
    int offsets;
    bit traffic_stop;
    int outcomes [0:7];
    int writes_done;

    // both resets together from a random state
    program_table();
    write_register(RING_SCRATCH, 16'($urandom));
    carrier_event(4'd3);
    write_register(COMMAND, 16'h0000);
    traffic_stop = 1'b0;
    fork
      stream_capture(SOURCE_A, 1500);
      while (!traffic_stop) begin
        frame_words background;
        frame_words dropped;
        int unsigned background_start;
        case ($urandom_range(3, 0))
          0: background = make_frame(1'b1, 4'h0, TRANSFORM_DATA + 16'd7, 16'($urandom));
          1: background = make_frame(1'b1, 4'h0, CS_ROWS + 16'd30, 16'($urandom));
          2: background = make_frame(1'b1, 4'h0, RING_SCRATCH, 16'($urandom));
          default: background = make_frame(1'b0, 4'h0, STATUS, 16'h0000);
        endcase
        queue_frame(background, background_start);
        collect_frame(background_start, dropped);
      end
      begin
        #(50.0 + $urandom_range(1400, 0));
        traffic_stop = 1'b1;
        fork
          pulse_core_reset(3);
          begin
            #($urandom_range(300, 0) / 100.0);
            pulse_ring_reset(3);
          end
        join
      end
    join
    ring_idle(40);
    wait_core_ready();
    clear_after_both_resets();

    // core reset in each clk cycle of a ring write transfer
    for (int code = 0; code < 8; code++)
      outcomes[code] = 0;
    writes_done = 0;
    fraction = $urandom_range(90, 10) / 100.0;
    offsets = int'(13.0 * ring_period / clk_period) + 2;
    for (int offset = 0; offset < offsets; offset++) begin
      sent = make_frame(1'b1, 4'h0, TRANSFORM_DATA + 16'd7, 16'(offset));
      queue_frame(sent, start);
      fork
        collect_frame(start, returned);
        begin
          while (ring_step < start + 3)
            @(ring_word_done);
          #((offset + fraction) * clk_period);
          pulse_core_reset(3);
        end
      join
      check_response(sent, returned, status, first_data);
      ring_idle(8);
      wait_core_ready();
      read_register(TRANSFORM_ADDR, address_after);
      if (address_after > 16'h0001)
        fail($sformatf("reset %0d clk cycles into a transfer: the write was done %0d times", offset, address_after));
      if (status != DONE && status != IN_RESET && status != NO_ANSWER)
        fail($sformatf("reset %0d clk cycles into a transfer: status %0d", offset, status));
      if (status != DONE && address_after != 16'h0000)
        fail($sformatf("reset %0d clk cycles into a transfer: status %0d, yet the write was done", offset, status));
      outcomes[status[2:0]] = outcomes[status[2:0]] + 1;
    end
    $display("core reset in %0d clk cycles of a transfer: status 1 in %0d, status 2 in %0d, status 5 in %0d", offsets, outcomes[1], outcomes[2], outcomes[5]);

    // ring reset in each ring cycle of a core write
    for (int word = 0; word < 17; word++) begin
      read_register(TRANSFORM_ADDR, address_before);
      sent = make_frame(1'b1, 4'h0, TRANSFORM_DATA + 16'd7, 16'(word));
      queue_frame(sent, start);
      fork
        collect_frame(start, returned);
        begin
          while (ring_step < start + word)
            @(ring_word_done);
          #(fraction * ring_period);
          pulse_ring_reset(3);
        end
      join
      ring_idle(40);
      read_register(TRANSFORM_ADDR, address_after);
      if (address_after[7:0] - address_before[7:0] > 8'd1)
        fail($sformatf("ring reset at word %0d: the write was done %0d times", word, address_after[7:0] - address_before[7:0]));
      if (returned[14] == DONE && address_after[7:0] == address_before[7:0])
        fail($sformatf("ring reset at word %0d: status 1 came back, yet the write was not done", word));
      if (returned[14] == NO_ANSWER && address_after[7:0] != address_before[7:0])
        fail($sformatf("ring reset at word %0d: status 5 came back, yet the write was done", word));
      if (returned[14] > NO_ANSWER || returned[14] == IN_RESET || returned[14] == BUSY || returned[14] == NO_REGISTER)
        fail($sformatf("ring reset at word %0d: status %0d", word, returned[14]));
      if (address_after[7:0] != address_before[7:0])
        writes_done = writes_done + 1;
    end
    $display("ring reset in 17 words of a core write: the write was done in %0d", writes_done);

    // core reset alone in mid-capture, then an event and a ring read in the first cycle after it
    write_register(RING_SCRATCH, 16'h5a3c);
    program_table();
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000, EVENT_REFUSED | CANCELLED);
    write_register(COMMAND, 16'h0000);
    expect_status(CAPTURE, 0, 16'h0000);
    fork
      stream_capture(SOURCE_A);
      begin
        while (samples_sent < 1000)
          @(posedge clk);
        #(fraction * clk_period);
        pulse_core_reset(3);
        sent = make_frame(1'b0, 4'h0, STATUS, 16'h0000);
        queue_frame(sent, start);
        fork
          carrier_event(4'd3);
          collect_frame(start, returned);
        join
      end
    join
    check_response(sent, returned, status, first_data);
    if (status == DONE && first_data != 16'h0000)
      fail($sformatf("STATUS %h read in the first cycle after a core reset", first_data));
    if (status != DONE && status != IN_RESET && status != NO_ANSWER)
      fail($sformatf("read in the first cycle after a core reset: status %0d", status));
    wait_core_ready();
    expect_register(STATUS, 16'h0000);
    expect_register(PATHS, 16'h0000);
    expect_register(CS_ROWS + 16'd6, 16'h0000);
    expect_register(RING_SCRATCH, 16'h5a3c);

    program_table();
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000);
    serve_path(0, SOURCE_A);
    wait_writeouts(1, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);
  endtask

  task automatic run_path();
    bit streaming;

    program_table();
    write_register(COMMAND, 16'h0000);
    expect_status(IDLE, -1, COMMAND_REFUSED);

    carrier_event(4'd13);
    expect_status(WAIT_CMD, 0, 16'h0000);
    stream_capture(SOURCE_JUNK, 200);
    write_register(COMMAND, 16'h0002);
    expect_status(WAIT_CMD, 0, COMMAND_REFUSED);

    // a second command restarts the capture, and samples past 2,048 are ignored
    write_register(COMMAND, 16'h0000);
    expect_status(CAPTURE, 0, 16'h0000);
    stream_capture(SOURCE_JUNK, 700);
    serve_path(0, SOURCE_A);
    streaming = 1'b1;
    fork
      while (streaming) begin
        west_cycle();
        cap_valid = 1'b1;
        cap_data = {$urandom, $urandom};
      end
      begin
        wait_phase(SOLVE, 0, 8'(1 << IDLE | 1 << WAIT_CMD | 1 << WRITEOUT), 200);
        write_register(COMMAND, 16'h0000);
        wait_writeouts(1, 30000);
        streaming = 1'b0;
      end
    join
    west_cycle();
    cap_valid = 1'b0;
    cap_data = 64'h0;
    expect_status(WAIT_CMD, 1, COMMAND_REFUSED | COLD_START);

    carrier_event(4'd7);
    expect_status(WAIT_CMD, 1, EVENT_REFUSED);
    write_register(COMMAND, 16'h0000);
    expect_status(WAIT_CMD, 1, COMMAND_REFUSED);
    serve_path(1, SOURCE_B);
    wait_writeouts(2, 30000);
    expect_status(WAIT_CMD, 2, COLD_START);
    expect_register(PATHS, 16'h003d, 16'h00ff);
  endtask

  task automatic run_event_busy();
    program_table();
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000);
    serve_path(0, SOURCE_A);
    wait_writeouts(1, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);

    serve_path(1, SOURCE_B);
    wait_phase(SOLVE, 1, 8'(1 << IDLE | 1 << BACKSUB | 1 << WRITEOUT), 200);
    carrier_event(4'd4);
    expect_status(WAIT_CMD, 0, CANCELLED | COLD_START);
    expect_register(PATHS, 16'h0014, 16'h00ff);

    // an event in the middle of a write-out waits for the swap
    serve_path(0, SOURCE_A);
    while (writeout_words == 0)
      @(east_sampled);
    carrier_event(4'd11);
    wait_writeouts(2, 100);
    expect_status(WAIT_CMD, 0, MAPPED_COPY, ALL_FLAGS & ~CANCELLED);
    expect_register(PATHS, 16'h001b, 16'h00ff);

    serve_path(0, SOURCE_A);
    wait_writeouts(3, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);
  endtask

  task automatic run_table_rewrite();
    program_table();
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000);
    serve_path(0, SOURCE_A);
    wait_writeouts(1, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);

    write_register(CS_SHAPE + 16'd6, shape_word(850, 2));
    carrier_event(4'd3);
    expect_status(WAIT_CMD, 0, 16'h0000, ALL_FLAGS & ~CANCELLED);
    write_register(COMMAND, 16'h0000);
    expect_status(CAPTURE, 0, 16'h0000);
    fork
      stream_capture(SOURCE_A);
      begin
        write_register(CS_ROWS + 16'd6, rows_word(2, 8));
        expect_status(CAPTURE, 0, 16'h0000, 16'h0000, 1'b0);
      end
    join
    wait_writeouts(2, 30000);
    expect_status(WAIT_CMD, 1, COLD_START);
    expect_register(ROW_COUNT, 16'd6);
    expect_register(CS_ROWS + 16'd6, rows_word(2, 8));
  endtask

  task automatic run_ring();
    frame_words sent [0:5];
    frame_words returned;
    int unsigned start [0:5];
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] word;
    int unsigned bad_start;

    expect_register(RING_STATUS, 16'h0000);
    expect_register(STATUS, 16'h0000);

    // frames back to back
    sent[0] = make_frame(1'b1, 4'h0, RING_SCRATCH, 16'h1234);
    sent[1] = make_frame(1'b0, 4'h0, RING_SCRATCH, 16'h0000);
    sent[2] = make_frame(1'b1, 4'h0, CS_ROWS + 16'd30, 16'hbeef);
    sent[3] = make_frame(1'b0, 4'h0, CS_ROWS + 16'd30, 16'h0000);
    sent[4] = make_frame(1'b1, 4'h0, CS_SHAPE + 16'd30, 16'hffff);
    sent[5] = make_frame(1'b0, 4'h0, CS_SHAPE + 16'd30, 16'h0000);
    for (int f = 0; f < 6; f++)
      queue_frame(sent[f], start[f]);
    for (int f = 0; f < 6; f++) begin
      logic [15:0] data;
      collect_frame(start[f], returned);
      check_response(sent[f], returned, status, data);
      if (status != DONE)
        fail($sformatf("back-to-back frame %0d: status %0d", f, status));
      if (f == 1 && data != 16'h1234)
        fail($sformatf("RING_SCRATCH reads %h back to back", data));
      if (f == 3 && data != 16'hbeef)
        fail($sformatf("CS_ROWS[15] reads %h back to back", data));
      if (f == 5 && data != 16'h9fff)
        fail($sformatf("CS_SHAPE[15] reads %h after a write of ffff", data));
    end

    // unused bits and reserved registers
    write_register(TMAP + 16'd5, 16'hffff);
    expect_register(TMAP + 16'd5, 16'h0007);
    write_register(CTRL, 16'hffff);
    expect_register(CTRL, 16'h0000);
    write_register(CLIP_COUNT, 16'hffff);
    expect_register(CLIP_COUNT, 16'h0000);
    write_register(PATHS, 16'hffff);
    expect_register(PATHS, 16'h0000);
    write_register(ROW_COUNT, 16'hffff);
    expect_register(ROW_COUNT, 16'h0000);
    write_register(RING_STATUS, 16'hffff);
    expect_register(RING_STATUS, 16'h0000);
    expect_register(COMMAND, 16'h0000);

    // a refused command and its flag cleared by a write of one
    write_register(COMMAND, 16'h0001);
    expect_status(IDLE, -1, COMMAND_REFUSED, ALL_FLAGS, 1'b0);
    write_register(STATUS, 16'h00ff);
    expect_register(STATUS, COMMAND_REFUSED);
    write_register(STATUS, COMMAND_REFUSED);
    expect_register(STATUS, 16'h0000);

    // unmapped addresses
    for (int i = 0; i < 7; i++) begin
      logic [15:0] address;
      logic [15:0] data;
      case (i)
        0: address = 16'h000a;
        1: address = 16'h000f;
        2: address = 16'h0049;
        3: address = 16'h0050;
        4: address = 16'h7fff;
        5: address = 16'h8002;
        default: address = 16'hffff;
      endcase
      ring_access(1'b0, address, 16'h0000, status, data);
      if (status != NO_REGISTER)
        fail($sformatf("read of unmapped address %h: status %0d", address, status));
      ring_access(1'b1, address, 16'h5555, status, data);
      if (status != NO_REGISTER)
        fail($sformatf("write to unmapped address %h: status %0d", address, status));
    end

    // frames for engines further down the chain pass with the hop count decremented
    for (int hop = 1; hop < 16; hop++) begin
      sent[0] = make_frame(1'b1, 4'(hop), RING_SCRATCH, 16'(hop));
      queue_frame(sent[0], start[0]);
      collect_frame(start[0], returned);
      if (returned[0] != {4'hA, 4'(hop - 1), 8'h80})
        fail($sformatf("hop count %0d: header came back as %h", hop, returned[0]));
      for (int w = 1; w < 16; w++)
        if (returned[w] != sent[0][w])
          fail($sformatf("hop count %0d: word %0d came back as %h", hop, w, returned[w]));
    end
    expect_register(RING_SCRATCH, 16'h1234);

    // resynchronization after a bad header
    queue_word(16'h5000);
    for (int w = 0; w < 4; w++)
      queue_word(16'h0000);
    sent[0] = make_frame(1'b1, 4'h0, RING_SCRATCH, 16'h7777);
    queue_frame(sent[0], start[0]);
    bad_start = start[0] - 5;
    collect_frame(start[0], returned);
    word = ring_history[(bad_start + 1) % 256];
    if (word != 16'h5000)
      fail($sformatf("bad header came back as %h", word));
    for (int w = 0; w < 16; w++)
      if (returned[w] != sent[0][w])
        fail($sformatf("frame after a bad header: word %0d came back as %h", w, returned[w]));
    ring_idle(16);
    expect_register(RING_SCRATCH, 16'h1234);

    // transform address auto-increment wraps within the bank
    write_register(TRANSFORM_ADDR, 16'hffff);
    expect_register(TRANSFORM_ADDR, 16'h03ff);
    write_register(TRANSFORM_ADDR, 16'h02fe);
    for (int k = 0; k < 7; k++)
      write_register(TRANSFORM_DATA + 16'(k), 16'($urandom));
    expect_register(TRANSFORM_ADDR, 16'h02fe);
    write_register(TRANSFORM_DATA + 16'd7, 16'($urandom));
    expect_register(TRANSFORM_ADDR, 16'h02ff);
    for (int k = 0; k < 8; k++)
      write_register(TRANSFORM_DATA + 16'(k), 16'($urandom));
    expect_register(TRANSFORM_ADDR, 16'h0200);

    // status 5 while clk is stopped
    clk_enable = 1'b0;
    #(5.0);
    ring_access(1'b0, STATUS, 16'h0000, status, value);
    if (status != NO_ANSWER)
      fail($sformatf("read with clk stopped: status %0d", status));
    expect_register(RING_STATUS, 16'h0002);
    expect_register(RING_SCRATCH, 16'h1234);
    clk_enable = 1'b1;
    status = NO_ANSWER;
    for (int poll = 0; poll < 4 && status != DONE; poll++) begin
      ring_access(1'b0, STATUS, 16'h0000, status, value);
      if (status != DONE && status != NO_ANSWER)
        fail($sformatf("read after clk restarted: status %0d", status));
    end
    if (status != DONE)
      fail("core accesses do not recover after clk restarts");
    expect_register(RING_STATUS, 16'h0000);
    expect_register(CS_ROWS + 16'd30, 16'hbeef);
  endtask

  // timed STATUS reads after the end of a capture

  int read_delay [0:63];
  logic [15:0] read_value [0:63];
  int reads_taken;

  // first clk edge after a frame's request edge, for a frame queued step ring words after the
  // rise at base_rise; gap is the time from the request edge to that clk edge
  function automatic real request_clk_edge(input real base_rise, input int step, input real clk_rise, output real gap);
    real request_time;
    real edge_time;

    request_time = base_rise + (step + 5) * ring_period;
    edge_time = clk_rise + ($floor((request_time - clk_rise) / clk_period) + 1.0) * clk_period;
    gap = edge_time - request_time;
    return edge_time;
  endfunction

  // The last sample is taken first_delay clk edges before the first clk edge that follows the
  // first read's request edge. Further reads follow back to back, each on a ring step whose request
  // edge lies more than 0.1 ns from any clk edge, so that every read reaches the core the same
  // number of cycles after its request edge. read_delay holds each read's request in clk cycles
  // after the edge that took the last sample. No read is sent after one that shows stop_phase.
  task automatic capture_then_status(input int source, input int first_delay, input int count, input int stop_phase);
    frame_words sent;
    frame_words returned;
    int unsigned base_step;
    int unsigned start [0:63];
    int step [0:63];
    real base_rise;
    real clk_rise;
    real edge_time;
    real gap;
    real target;
    logic [15:0] status;
    int queued;
    bit stopped;

    // a frame is queued five ring words before its request edge, after the last sample
    if (first_delay < 24)
      fail($sformatf("timed read %0d cycles after the last sample: 24 at least", first_delay));

    stream_capture(source, SAMPLES - 1);
    while (ring_queue.size() != 0)
      @(ring_word_done);
    @(ring_word_done);
    base_step = ring_step;
    base_rise = last_ring_rise;
    clk_rise = last_clk_rise;

    // the first frame leaves room to send the last sample
    step[0] = $rtoi((first_delay + 4) * clk_period / ring_period) + 2;
    do begin
      step[0] = step[0] + 1;
      edge_time = request_clk_edge(base_rise, step[0], clk_rise, gap);
    end while (gap <= 0.1 || gap >= clk_period - 0.1);
    target = edge_time - first_delay * clk_period;
    if (target - clk_period < $realtime + 0.5)
      fail($sformatf("last sample %0d cycles before the read is already past", first_delay));
    last_sample_at(source, target);

    sent = make_frame(1'b0, 4'h0, STATUS, 16'h0000);
    queued = 0;
    reads_taken = 0;
    stopped = 1'b0;
    while (reads_taken < queued || (!stopped && queued < count)) begin
      if (!stopped && queued < count) begin
        if (queued > 0) begin
          step[queued] = step[queued - 1] + 15;
          do begin
            step[queued] = step[queued] + 1;
            edge_time = request_clk_edge(base_rise, step[queued], clk_rise, gap);
          end while (gap <= 0.1 || gap >= clk_period - 0.1);
        end else begin
          edge_time = request_clk_edge(base_rise, step[0], clk_rise, gap);
        end
        read_delay[queued] = $rtoi((edge_time - target) / clk_period + 0.5);
        while (ring_step < base_step + step[queued])
          @(ring_word_done);
        if (ring_step != base_step + step[queued] || ring_queue.size() != 0)
          fail($sformatf("timed read %0d missed its ring step", queued));
        queue_frame(sent, start[queued]);
        queued = queued + 1;
      end
      if (reads_taken < queued - 1 || stopped || queued == count) begin
        collect_frame(start[reads_taken], returned);
        check_response(sent, returned, status, read_value[reads_taken]);
        if (status != DONE)
          fail($sformatf("timed STATUS read %0d cycles after the last sample: status %0d", read_delay[reads_taken], status));
        if (int'(read_value[reads_taken][4:2]) == stop_phase)
          stopped = 1'b1;
        reads_taken = reads_taken + 1;
      end
    end
  endtask

  // The phase that STATUS shows next to the end of back-substitution. A polling pass brackets
  // the end between a read in MAP, SOLVE or BACKSUB and a read in the next phase, and a search
  // between them, one timed read a reconvergence, ends on the last cycle of the path's solve and
  // the first cycle after it. The solve has the same timing in every repeat, because the entry,
  // map and capture are the same.
  localparam int WINDOW_ENTRY = 0;
  localparam int DIAGONAL_ENTRY = 15;
  localparam int WINDOW_PROBES = 6;

  function automatic bit in_solve(input logic [15:0] value);
    return value[1:0] == 2'd0 && (int'(value[4:2]) == MAP || int'(value[4:2]) == SOLVE || int'(value[4:2]) == BACKSUB);
  endfunction

  task automatic status_window_pass(input int entry, input int source, input int next_phase, input int next_path);
    int last_solve;
    int first_next;
    int probe_delay;
    bit left_seed;
    logic [15:0] value;
    logic [15:0] last_solve_value;
    int done_before;

    // polling pass
    done_before = writeouts;
    carrier_event(4'(entry));
    expect_status(WAIT_CMD, 0, 16'h0000, 16'h0000);
    write_register(COMMAND, 16'h0000);
    capture_then_status(source, 24, 64, next_phase);
    last_solve = -1;
    first_next = -1;
    left_seed = 1'b0;
    for (int read = 0; read < reads_taken; read++) begin
      value = read_value[read];
      if (in_solve(value))
        left_seed = 1'b1;
      if (left_seed && int'(value[4:2]) == 3 && value[1:0] == 2'd0)
        fail($sformatf("STATUS %h %0d cycles after the last sample: SEED after path 0 left it", value, read_delay[read]));
      if (first_next < 0 && in_solve(value)) begin
        last_solve = read_delay[read];
        last_solve_value = value;
      end
      if (last_solve >= 0 && first_next < 0 && int'(value[4:2]) == next_phase && int'(value[1:0]) == next_path)
        first_next = read_delay[read];
    end
    if (last_solve < 0 || first_next < 0)
      fail($sformatf("polling pass on entry %0d saw no solve followed by phase %0d", entry, next_phase));
    if (first_next - last_solve > (1 << WINDOW_PROBES))
      fail($sformatf("reads %0d and %0d cycles after the last sample are too far apart", last_solve, first_next));
    if (next_phase == WRITEOUT)
      wait_writeouts(done_before + 1, 10000);
    else
      wait_phase(next_phase, next_path, 8'h00, 20);

    // search
    for (int probe = 0; probe < WINDOW_PROBES; probe++) begin
      probe_delay = (first_next - last_solve > 1) ? (last_solve + first_next) / 2 : last_solve;
      done_before = writeouts;
      carrier_event(4'(entry));
      expect_status(WAIT_CMD, 0, 16'h0000, 16'h0000);
      write_register(COMMAND, 16'h0000);
      capture_then_status(source, probe_delay, 1, -1);
      value = read_value[0];
      if (in_solve(value)) begin
        last_solve = probe_delay;
        last_solve_value = value;
      end else if (int'(value[4:2]) == next_phase && int'(value[1:0]) == next_path && probe_delay != last_solve) begin
        first_next = probe_delay;
      end else begin
        fail($sformatf("STATUS %h %0d cycles after the last sample, between the solve %0d and phase %0d of path %0d %0d cycles after it",
                       value, probe_delay, last_solve, next_phase, next_path, first_next));
      end
      if (next_phase == WRITEOUT)
        wait_writeouts(done_before + 1, 10000);
      else
        wait_phase(next_phase, next_path, 8'h00, 20);
    end
    if (first_next - last_solve != 1)
      fail($sformatf("reads %0d and %0d cycles after the last sample are not adjacent", last_solve, first_next));

    // diagonal errors come from back-substitution too
    if (int'(last_solve_value[4:2]) != BACKSUB)
      fail($sformatf("STATUS %h in the last cycle of path 0, %0d cycles after the last sample", last_solve_value, last_solve));
    $display("entry %0d: BACKSUB to phase %0d between %0d and %0d cycles after the last sample", entry, next_phase, last_solve, first_next);
  endtask

  task automatic run_status_window();
    set_entry(WINDOW_ENTRY, rows_word(1, 9), shape_word(3, 1));
    set_entry(DIAGONAL_ENTRY, rows_word(1, 0), shape_word(3, 1));

    // a cold start, so that the passes map by copy
    carrier_event(4'(WINDOW_ENTRY));
    expect_status(WAIT_CMD, 0, 16'h0000);
    serve_path(0, SOURCE_A);
    wait_writeouts(1, 10000);
    expect_status(WAIT_CMD, 1, COLD_START);

    status_window_pass(WINDOW_ENTRY, SOURCE_A, WRITEOUT, 0);
    expect_status(WAIT_CMD, 1, MAPPED_COPY, ALL_FLAGS & ~CANCELLED);
    status_window_pass(DIAGONAL_ENTRY, SOURCE_ZERO, WAIT_CMD, 1);
    expect_status(WAIT_CMD, 1, DIAGONAL_ERROR | MAPPED_COPY, ALL_FLAGS & ~CANCELLED);
    if (writeouts != 1 + 1 + WINDOW_PROBES)
      fail($sformatf("%0d write-outs in run status_window", writeouts));
  endtask

  // main

  initial begin
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    void'($urandom(seed));
    ring_phase = 0.05 + 3.9 * ($urandom_range(9999, 0) / 10000.0);
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period, ring_period, ring_phase);

    case (test_name)
      "workload": watchdog_us = 150.0;
      "transform": watchdog_us = 500.0;
      "long": watchdog_us = 1300.0;
      default: watchdog_us = 120.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
      end
    join_none

    load_expected();
    load_captures();
    if (test_name == "transform")
      load_transform_vectors();

    start_clocks();
    power_on_reset();

    case (test_name)
      "workload": run_workload();
      "long": run_long();
      "transform": run_transform();
      "clamp": run_clamp();
      "zero": run_zero();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "path": run_path();
      "event_busy": run_event_busy();
      "table_rewrite": run_table_rewrite();
      "ring": run_ring();
      "status_window": run_status_window();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // nothing more may come out after the last write-out
    repeat (500)
      @(east_sampled);
    if (expected[expect_index] != END_MARKER)
      fail($sformatf("only %0d east transactions seen, more expected", expect_index));
    $display("%0d east transactions matched, %0d write-outs", expect_index, writeouts);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
