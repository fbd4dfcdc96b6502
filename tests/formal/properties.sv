// Invariants of the original design. They are asserted when the invariant
// check proves them and assumed on the original copy of a mutant's miter.
`ifdef PROPERTIES_ASSUMED
`define holds(label, condition) label: assume (condition)
`else
`define holds(label, condition) label: assert (condition)
`endif

module scheduler_properties (
  input logic        rst,
  input logic        abort,
  input logic        solve_start,
  input logic        solving,
  input logic        request_open,
  input logic [1:0]  fill_slot,
  input logic [2:0]  slot_free,
  input logic [2:0]  slot_filled,
  input logic [1:0]  flight,
  input logic [1:0]  head,
  input logic [2:0]  in_flight,
  input logic        enter,
  input logic [1:0]  entry_slot,
  input logic        lane_go,
  input logic [1:0]  lane_pick,
  input logic        settle_valid,
  input logic [1:0]  settle_slot,
  input logic [8:0]  operation [3],
  input logic [4:0]  level [3],
  input logic [4:0]  column [3],
  input logic [4:0]  boundary_next [3],
  input logic [8:0]  settled [3],
  input logic [2:0]  pending [3],
  input logic [4:0]  ready [3],
  input logic        lane_issue,
  input logic [1:0]  lane_source,
  input logic [8:0]  lane_address,
  input logic [1:0]  lane_slot,
  input logic        boundary_issue,
  input logic [1:0]  boundary_slot,
  input logic [23:0] operation_line [1:6],
  input logic [2:0]  boundary_line [1:17],
  input logic        map_active,
  input logic        map_copy_mode,
  input logic [4:0]  map_level,
  input logic [4:0]  map_column,
  input logic [8:0]  map_address,
  input logic [4:0]  lane_column,
  input logic [4:0]  lane_level,
  input logic [11:0] row_next,
  input logic        backsub_active
);

  localparam logic [1:0] ROTATE = 2'd0;

  // operation_line fields: valid 23, rotate 22, last 21, address 20:12, slot 11:10
  function automatic logic rotate_at(input logic [23:0] stage, input int slot);
    return stage[23] && stage[22] && stage[11:10] == 2'(slot);
  endfunction

  // one row's operation count from its level and column
  function automatic int position(input logic [4:0] row_level, input logic [4:0] row_column);
    int l;
    l = int'(row_level);
    return 30 * l - l * (l - 1) / 2 + int'(row_column) - l - 1;
  endfunction

  logic       rotate_any;
  logic       pipeline_empty;
  logic       last_word_any;
  logic       map_order;
  logic [2:0] occupied;
  logic [7:0] rotate_ops [3];
  logic [7:0] boundary_ops [3];
  logic       lane_rotate [3];
  logic       clean;

  always_comb begin
    clean = !solving && flight == 2'd0 && !request_open && !(lane_issue && lane_source == ROTATE)
            && !boundary_issue;
    for (int stage = 1; stage <= 6; stage++)
      if (operation_line[stage][23] && operation_line[stage][22])
        clean = 1'b0;
    for (int stage = 1; stage <= 17; stage++)
      if (boundary_line[stage][2])
        clean = 1'b0;
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      lane_rotate[slot] = lane_issue && lane_source == ROTATE && lane_slot == 2'(slot);
      rotate_ops[slot] = {7'b0, lane_rotate[slot]};
      for (int stage = 1; stage <= 5; stage++)
        rotate_ops[slot] = rotate_ops[slot] + {7'b0, rotate_at(operation_line[stage], slot)};
      boundary_ops[slot] = {7'b0, boundary_issue && boundary_slot == 2'(slot)};
      for (int stage = 1; stage <= 14; stage++)
        boundary_ops[slot] = boundary_ops[slot]
                             + {7'b0, boundary_line[stage][2] && boundary_line[stage][1:0] == 2'(slot)};
    end
  end

  // summaries for the solver's properties
  always_comb begin
    logic lane_last;
    rotate_any = lane_issue && lane_source == ROTATE;
    pipeline_empty = !lane_issue;
    lane_last = lane_source == 2'd2 || (lane_source == 2'd1 && lane_column == 5'd29)
                || (lane_source == 2'd3 && lane_column == lane_level + 5'd1);
    last_word_any = lane_issue && lane_last && lane_address == 9'd464;
    for (int stage = 1; stage <= 6; stage++) begin
      if (operation_line[stage][23] && operation_line[stage][22])
        rotate_any = 1'b1;
      if (operation_line[stage][23])
        pipeline_empty = 1'b0;
      if (operation_line[stage][23] && operation_line[stage][21] && operation_line[stage][20:12] == 9'd464)
        last_word_any = 1'b1;
    end
    map_order = map_level <= 5'd29 && map_column <= 5'd29 && (!map_copy_mode || map_column == 5'd0)
                && int'(map_address) == 29 + 29 * int'(map_level) - int'(map_level) * (int'(map_level) - 1) / 2;
    occupied = 3'(!slot_free[0]) + 3'(!slot_free[1]) + 3'(!slot_free[2]) - 3'(request_open);
  end

  // a row may start only in a scheduler that is empty
  always_comb
    if (!rst && !abort && solve_start)
      `holds(start_clean, clean);

  always_comb
    `holds(flight_range, flight != 2'd3);
  always_comb
    `holds(head_range, head != 2'd3);
  always_comb
    `holds(fill_slot_range, fill_slot != 2'd3);

  // slot fields never hold 3, which would index past the slot arrays
  logic slots_valid;

  always_comb begin
    slots_valid = lane_slot != 2'd3 && boundary_slot != 2'd3;
    for (int stage = 1; stage <= 6; stage++)
      if (operation_line[stage][11:10] == 2'd3)
        slots_valid = 1'b0;
    for (int stage = 1; stage <= 17; stage++)
      if (boundary_line[stage][1:0] == 2'd3)
        slots_valid = 1'b0;
  end

  always_comb
    `holds(slot_range, slots_valid);

  // slot states: free, requested, filled, in flight, or draining after the row's last issue
  for (genvar slot = 0; slot < 3; slot++) begin : slot_properties
    logic requested;
    logic idle;
    logic line_rotate;
    logic line_early;
    logic last_alone;

    assign requested = request_open && fill_slot == 2'(slot);
    assign idle = slot_free[slot] || requested || slot_filled[slot];

    always_comb begin
      logic younger;
      line_rotate = 1'b0;
      line_early = 1'b1;
      last_alone = 1'b1;
      younger = lane_rotate[slot];
      for (int stage = 1; stage <= 6; stage++) begin
        if (rotate_at(operation_line[stage], slot)) begin
          line_rotate = 1'b1;
          if (operation_line[stage][20:12] >= operation[slot])
            line_early = 1'b0;
          if (operation_line[stage][20:12] == 9'd464 && (younger || in_flight[slot] || idle))
            last_alone = 1'b0;
          younger = 1'b1;
        end
      end
    end

    always_comb `holds(one_state, 3'(slot_free[slot]) + 3'(requested) + 3'(slot_filled[slot])
                                  + 3'(in_flight[slot]) <= 3'd1);
    always_comb `holds(settle_count, {1'b0, settled[slot]} + {7'b0, pending[slot]} == {1'b0, operation[slot]});
    always_comb `holds(operation_range, operation[slot] <= 9'd465);
    always_comb `holds(pending_count, {5'b0, pending[slot]} == rotate_ops[slot]);
    always_comb `holds(ready_range, ready[slot] <= 5'd30);
    always_comb if (idle) `holds(idle_empty, !lane_rotate[slot] && !line_rotate);
    always_comb if (in_flight[slot]) `holds(flight_operation, operation[slot] <= 9'd464);
    always_comb if (in_flight[slot]) `holds(flight_level, level[slot] <= 5'd29);
    always_comb if (in_flight[slot]) `holds(flight_column, column[slot] > level[slot] && column[slot] <= 5'd30);
    always_comb if (in_flight[slot]) `holds(flight_position, int'(operation[slot]) == position(level[slot], column[slot]));
    always_comb if (in_flight[slot]) `holds(flight_boundary_next, boundary_next[slot] <= 5'd30);
    always_comb if (in_flight[slot]) `holds(flight_boundary_count, {3'b0, ready[slot]} + boundary_ops[slot]
                                                                   == {3'b0, boundary_next[slot]});
    always_comb if (in_flight[slot] && lane_rotate[slot]) `holds(flight_lane_address, lane_address < operation[slot]);
    always_comb if (in_flight[slot]) `holds(flight_line_address, line_early);
    always_comb if (!in_flight[slot]) `holds(boundary_idle, boundary_ops[slot] == 8'd0);

    // the last operation of a row is the youngest of its slot in the lane pipeline
    always_comb `holds(last_line, last_alone);
    always_comb if (lane_rotate[slot] && lane_address == 9'd464) `holds(last_lane, !in_flight[slot] && !idle);
  end

  // a row enters slot 0 with nothing of the slot left in the issue and settle stages
  always_comb
    if (!rst && !abort && !solve_start && enter && entry_slot == 2'd0)
      `holds(entry_empty, pending[0] + {2'b0, lane_go && lane_pick == 2'd0}
             - {2'b0, settle_valid && settle_slot == 2'd0} == 3'd0);

endmodule

module solver_properties (
  input logic        rst,
  input logic [2:0]  phase,
  input logic        backsub_phase,
  input logic [1:0]  map_kind,
  input logic [11:0] rows,
  input logic [11:0] row_count,
  input logic        row_done,
  input logic        done,
  input logic        diag_error,
  input logic        mapped_valid,
  input logic [8:0]  mapped_address,
  input logic        seeded_valid,
  input logic [8:0]  seeded_address
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SEED = 3'd3;
  localparam logic [2:0] MAP = 3'd4;
  localparam logic [2:0] SOLVE = 3'd5;
  localparam logic [2:0] BACKSUB = 3'd6;

  logic        scheduler_clean;
  logic        scheduler_backsub;
  logic        solving;
  logic        request_open;
  logic [1:0]  flight;
  logic        map_active;
  logic [11:0] row_next;
  logic        rotate_any;
  logic        pipeline_empty;
  logic        last_word_any;
  logic        map_order;
  logic [2:0]  occupied;

  assign scheduler_clean = u_scheduler.u_scheduler_properties.clean;
  assign scheduler_backsub = u_scheduler.backsub_active;
  assign solving = u_scheduler.solving;
  assign request_open = u_scheduler.request_open;
  assign flight = u_scheduler.flight;
  assign map_active = u_scheduler.map_active;
  assign row_next = u_scheduler.row_next;
  assign rotate_any = u_scheduler.u_scheduler_properties.rotate_any;
  assign pipeline_empty = u_scheduler.u_scheduler_properties.pipeline_empty;
  assign last_word_any = u_scheduler.u_scheduler_properties.last_word_any;
  assign map_order = u_scheduler.u_scheduler_properties.map_order;
  assign occupied = u_scheduler.u_scheduler_properties.occupied;

  always_comb `holds(phase_range, phase == IDLE || phase == SEED || phase == MAP || phase == SOLVE
                                 || phase == BACKSUB);
  always_comb `holds(backsub_copy, backsub_phase == (phase == BACKSUB));
  always_comb if (phase == SEED || phase == MAP) `holds(map_clean, scheduler_clean && !scheduler_backsub);

  // the map runs in MAP only, and its last word ends it
  always_comb if (phase == SEED) `holds(seed_empty, pipeline_empty && !mapped_valid && !seeded_valid && !map_active);
  always_comb if (map_active) `holds(map_phase, phase == MAP && map_order);
  always_comb if (map_active) `holds(map_last, !last_word_any && !(mapped_valid && mapped_address == 9'd464)
                                               && !(seeded_valid && seeded_address == 9'd464));

  // rows of the solve: every row counted once, from its fill to its last write-back
  always_comb `holds(solving_phase, solving == (phase == SOLVE));
  always_comb if (phase != SOLVE) `holds(solve_empty, flight == 2'd0 && !rotate_any && !request_open);
  always_comb if (phase == SOLVE) `holds(row_balance, {1'b0, row_next} == {1'b0, row_count} + 13'(occupied));
  always_comb if (phase == SOLVE) `holds(row_limit, row_next <= rows && (!request_open || row_next < rows));
  always_comb if (row_done) `holds(row_done_solve, phase == SOLVE);
  always_comb if (done || diag_error) `holds(done_idle, phase == IDLE);

endmodule

module block_properties (
  input logic       solver_start,
  input logic       solver_cancel,
  input logic       solver_done,
  input logic       solver_diag_error,
  input logic [2:0] solver_phase,
  input logic [1:0] map_kind
);

  localparam logic [2:0] STATE_WAIT_CMD = 3'd1;
  localparam logic [2:0] STATE_CAPTURE = 3'd2;
  localparam logic [2:0] STATE_PREPARE = 3'd3;
  localparam logic [2:0] STATE_SOLVE = 3'd4;

  logic [2:0] state;
  logic       map_active;
  logic       map_copy_mode;

  assign state = u_sequencer.state;
  assign map_active = u_solver.u_scheduler.map_active;
  assign map_copy_mode = u_solver.u_scheduler.map_copy_mode;

  // the solver runs only while the sequencer is in SOLVE, so map_kind and rows stay fixed
  always_comb `holds(state_range, state <= 3'd5);
  always_comb if (solver_start) `holds(start_solve, state == STATE_SOLVE && !solver_done && !solver_diag_error);
  always_comb if (solver_cancel) `holds(cancel_left, state == STATE_WAIT_CMD || state == STATE_CAPTURE);
  always_comb if (state != STATE_SOLVE) `holds(solver_idle, solver_phase == 3'd0 || solver_cancel);
  always_comb if (state == STATE_PREPARE) `holds(prepare_idle, solver_phase == 3'd0 && !solver_cancel);
  always_comb if (map_active) `holds(map_kind_fixed, map_kind != 2'd0 && map_copy_mode == (map_kind == 2'd1));

endmodule

bind solver_scheduler scheduler_properties u_scheduler_properties (.*);
bind solver solver_properties u_solver_properties (.*);
bind dpd_reconf block_properties u_block_properties (.*);
