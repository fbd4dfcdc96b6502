`timescale 1ns/1ps

module xcheck_tb;

  localparam int SETTLE = 8;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] cap_data = '0;
  logic        cap_valid = 1'b0;
  logic        cs_event = 1'b0;
  logic [3:0]  cs_index = '0;
  logic [15:0] ring_in = '0;
  wire  [33:0] cw_data;
  wire  [6:0]  cw_addr;
  wire         cw_valid;
  wire         cw_swap;
  wire  [15:0] ring_out;
  wire  [15:0] scan_out;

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
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // 900 MHz and 250 MHz, unrelated phases
  always #0.556 clk = ~clk;

  initial begin
    #0.7;
    forever #2 ring_clk = ~ring_clk;
  end

  // Outputs are checked from SETTLE cycles after the first release of each reset
  // until the end, through the later resets too. A reduction XOR finds X and Z,
  // because $isunknown in a condition gave wrong answers in Icarus 13.
  int core_countdown = -1;
  int ring_countdown = -1;
  int core_checked = 0;
  int ring_checked = 0;
  int unknowns = 0;

  always @(negedge clk) begin
    if (core_countdown > 0) begin
      core_countdown--;
    end else if (core_countdown == 0) begin
      core_checked++;
      if (^{cw_data, cw_addr, cw_valid, cw_swap, scan_out} === 1'bx) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("error: %t: cw_valid %b cw_swap %b cw_addr %b cw_data %b scan_out %b", $time, cw_valid, cw_swap, cw_addr, cw_data, scan_out);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_countdown > 0) begin
      ring_countdown--;
    end else if (ring_countdown == 0) begin
      ring_checked++;
      if (^ring_out === 1'bx) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("error: %t: ring_out %b", $time, ring_out);
        end
      end
    end
  end

  // minimum lengths, asserted between clock edges
  task automatic core_reset();
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    #3.4 rst_n = 1'b1;
    if (core_countdown < 0) begin
      core_countdown = SETTLE;
    end
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    #0.5 ring_rst_n = 1'b0;
    #12 ring_rst_n = 1'b1;
    if (ring_countdown < 0) begin
      ring_countdown = SETTLE;
    end
  endtask

  // One frame to this engine, hop count 0. It answers in words 14 and 15 of the
  // frame that it passes on, counted from its header with hop count 15.
  int reads = 0;
  int bad_reads = 0;

  task automatic ring_read(input logic [15:0] address, input logic [15:0] expected_status);
    logic [15:0] words [0:19];
    int header;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge ring_clk);
      words[cycle] = ring_out;
      case (cycle)
        0: ring_in = 16'hA000;
        1: ring_in = address;
        default: ring_in = 16'h0000;
      endcase
    end
    header = -1;
    for (int cycle = 4; cycle >= 0; cycle--) begin
      if (words[cycle] === 16'hAF00) begin
        header = cycle;
      end
    end
    reads++;
    if (header < 0) begin
      bad_reads++;
      $display("error: read of %h: no header came back", address);
    end else begin
      $display("read %h: status %h data %h", address, words[header+14], words[header+15]);
      if (words[header+14] !== expected_status || (^words[header+15] === 1'bx)) begin
        bad_reads++;
        $display("error: read of %h: expected status %h and defined data", address, expected_status);
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  string skip;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("skip=%s", skip)) begin
      skip = "";
    end

    // power-up, state unknown, then both resets together
    idle(4);
    fork
      if (skip != "core") core_reset();
      if (skip != "ring") ring_reset();
    join
    if (core_countdown < 0) core_countdown = SETTLE;
    if (ring_countdown < 0) ring_countdown = SETTLE;

    // the ring node leaves its reset and resyncs within 28 idle words, the core stretches its reset
    idle(40);
    ring_read(16'h0002, 16'h0001);
    ring_read(16'h0003, 16'h0001);
    ring_read(16'h8001, 16'h0001);

    // core reset alone, then a read in the first frame and after the stretch
    if (skip != "core") core_reset();
    ring_read(16'h0002, 16'h0002);
    idle(20);
    ring_read(16'h0010, 16'h0001);

    // ring reset alone, then a read after 32 idle words
    if (skip != "ring") ring_reset();
    idle(32);
    ring_read(16'h0003, 16'h0001);
    ring_read(16'h8000, 16'h0001);
    idle(40);

    if (core_checked < 300 || ring_checked < 100) begin
      $display("error: only %0d clk and %0d ring_clk cycles checked", core_checked, ring_checked);
      unknowns++;
    end
    if (unknowns == 0 && bad_reads == 0) begin
      $display("XCHECK PASS: %0d clk and %0d ring_clk cycles without X or Z, %0d reads", core_checked, ring_checked, reads);
    end else begin
      $display("XCHECK FAIL: %0d cycles with X or Z, %0d bad reads of %0d", unknowns, bad_reads, reads);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
