module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_valid,
  input  logic [3:0]  event_index,
  input  logic        entry_valid,
  input  logic [11:0] entry_rows,
  input  logic [3:0]  entry_delta,
  input  logic [10:0] entry_delay,
  input  logic [1:0]  entry_spacing,
  output logic [3:0]  tmap_index,
  input  logic [2:0]  tmap_entry,
  input  logic        command_valid,
  input  logic [1:0]  command_path,
  output logic        capture_start,
  output logic        capture_active,
  input  logic        capture_full,
  output logic        solver_start,
  output logic        solver_cancel,
  output logic [1:0]  map_kind,
  output logic [1:0]  map_bank,
  output logic [3:0]  delta,
  output logic [11:0] rows,
  output logic [10:0] first_row,
  output logic [1:0]  spacing,
  output logic [10:0] delay,
  input  logic [2:0]  solver_phase,
  input  logic        solver_done,
  input  logic        solver_diag_error,
  output logic        writeout_start,
  input  logic        swap_done,
  output logic [1:0]  path,
  output logic [2:0]  phase,
  output logic [3:0]  running_index,
  output logic [3:0]  applied_valid,
  output logic [7:0]  flag_set
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT_CMD,
    STATE_CAPTURE,
    STATE_PREPARE,
    STATE_SOLVE,
    STATE_WRITEOUT
  } state_t;

  localparam logic [1:0] MAP_COLD = 2'd0;
  localparam logic [1:0] MAP_COPY = 2'd1;
  localparam logic [1:0] MAP_TRANSFORM = 2'd2;

  localparam int FLAG_EVENT_REFUSED = 0;
  localparam int FLAG_CLAMP = 1;
  localparam int FLAG_COLD = 2;
  localparam int FLAG_DIAGONAL = 3;
  localparam int FLAG_COMMAND_REFUSED = 4;
  localparam int FLAG_CANCEL = 5;
  localparam int FLAG_COPY = 6;
  localparam int FLAG_TRANSFORM = 7;

  state_t      state;
  logic        prepare_step;
  logic        event_pending;
  logic [1:0]  applied_spacing [4];
  logic [1:0]  solve_spacing;
  logic [11:0] work_rows;

  // event and command decisions
  logic event_accept;
  logic event_refuse;
  logic event_restart;
  logic command_open;
  logic command_accept;
  logic last_path;

  assign event_accept = event_valid && entry_valid;
  assign event_refuse = event_valid && !entry_valid;
  assign event_restart = event_accept && (state != STATE_WRITEOUT);
  assign command_open = (state == STATE_WAIT_CMD) || (state == STATE_CAPTURE) || (state == STATE_PREPARE);
  assign last_path = path == 2'd3;

  always_comb begin
    if (event_restart) begin
      command_accept = command_valid && (command_path == 2'd0);
    end else begin
      command_accept = command_valid && command_open && (command_path == path);
    end
  end

  // map kind from the recorded spacing of the path
  logic [1:0] old_spacing;
  logic       old_valid;
  logic       clamp;
  logic [11:0] row_limit;
  logic [4:0]  tap_span;

  assign old_spacing = applied_spacing[path];
  assign old_valid = applied_valid[path];
  assign tmap_index = {old_spacing, spacing};
  assign tap_span = 5'(spacing) * 5'd5 + 5'd5;
  assign row_limit = 12'd2048 - {1'b0, first_row};
  assign clamp = work_rows > row_limit;

  // phase control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      path <= '0;
      prepare_step <= 1'b0;
      event_pending <= 1'b0;
      capture_start <= 1'b0;
      solver_start <= 1'b0;
      solver_cancel <= 1'b0;
      writeout_start <= 1'b0;
      flag_set <= '0;
      map_kind <= MAP_COLD;
      map_bank <= '0;
      first_row <= '0;
      rows <= '0;
      solve_spacing <= '0;
      applied_valid <= '0;
      for (int index = 0; index < 4; index++) begin
        applied_spacing[index] <= '0;
      end
    end else begin
      capture_start <= 1'b0;
      solver_start <= 1'b0;
      solver_cancel <= 1'b0;
      writeout_start <= 1'b0;
      flag_set <= '0;
      flag_set[FLAG_EVENT_REFUSED] <= event_refuse;
      flag_set[FLAG_COMMAND_REFUSED] <= command_valid && !command_accept;

      if (event_restart) begin
        path <= '0;
        event_pending <= 1'b0;
        flag_set[FLAG_CANCEL] <= state != STATE_IDLE;
        solver_cancel <= state == STATE_SOLVE;
        if (command_accept) begin
          state <= STATE_CAPTURE;
          capture_start <= 1'b1;
        end else begin
          state <= STATE_WAIT_CMD;
        end
      end else if (command_accept) begin
        state <= STATE_CAPTURE;
        capture_start <= 1'b1;
      end else begin
        if (event_accept) begin
          event_pending <= 1'b1;
        end

        case (state)
          STATE_CAPTURE: begin
            if (capture_full) begin
              state <= STATE_PREPARE;
              prepare_step <= 1'b0;
            end
          end

          STATE_PREPARE: begin
            if (!prepare_step) begin
              prepare_step <= 1'b1;
              first_row <= (11'(tap_span) > delay) ? 11'(tap_span) : delay;
              map_bank <= tmap_entry[1:0];
              if (old_valid && (old_spacing == spacing)) begin
                map_kind <= MAP_COPY;
              end else if (old_valid && tmap_entry[2]) begin
                map_kind <= MAP_TRANSFORM;
              end else begin
                map_kind <= MAP_COLD;
              end
            end else begin
              state <= STATE_SOLVE;
              solver_start <= 1'b1;
              solve_spacing <= spacing;
              rows <= clamp ? row_limit : work_rows;
              flag_set[FLAG_CLAMP] <= clamp;
              flag_set[FLAG_COLD] <= map_kind == MAP_COLD;
              flag_set[FLAG_COPY] <= map_kind == MAP_COPY;
              flag_set[FLAG_TRANSFORM] <= map_kind == MAP_TRANSFORM;
            end
          end

          STATE_SOLVE: begin
            if (solver_done) begin
              state <= STATE_WRITEOUT;
              writeout_start <= 1'b1;
            end else if (solver_diag_error) begin
              flag_set[FLAG_DIAGONAL] <= 1'b1;
              path <= path + 1'b1;
              if (last_path) begin
                state <= STATE_IDLE;
              end else begin
                state <= STATE_WAIT_CMD;
              end
            end
          end

          // an event held during the write-out restarts at path 0 after the swap
          STATE_WRITEOUT: begin
            if (swap_done) begin
              applied_spacing[path] <= solve_spacing;
              applied_valid[path] <= 1'b1;
              event_pending <= 1'b0;
              if (event_pending || event_accept) begin
                path <= '0;
                state <= STATE_WAIT_CMD;
              end else begin
                path <= path + 1'b1;
                if (last_path) begin
                  state <= STATE_IDLE;
                end else begin
                  state <= STATE_WAIT_CMD;
                end
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // working copy of the accepted entry
  always_ff @(posedge clk) begin
    if (rst) begin
      running_index <= '0;
      work_rows <= '0;
      delta <= '0;
      delay <= '0;
      spacing <= '0;
    end else if (event_accept) begin
      running_index <= event_index;
      work_rows <= entry_rows;
      delta <= entry_delta;
      delay <= entry_delay;
      spacing <= entry_spacing;
    end
  end

  // status view
  assign capture_active = state == STATE_CAPTURE;

  always_comb begin
    case (state)
      STATE_IDLE: phase = 3'd0;
      STATE_WAIT_CMD: phase = 3'd1;
      STATE_CAPTURE: phase = 3'd2;
      STATE_PREPARE: phase = 3'd2;
      // the solver is idle in the first cycle of a solve (SEED follows) and in the cycle
      // of solver_done or solver_diag_error, which end back-substitution
      STATE_SOLVE: begin
        if (solver_done || solver_diag_error) phase = 3'd6;
        else if (solver_phase == 3'd0) phase = 3'd3;
        else phase = solver_phase;
      end
      default: phase = 3'd7;
    endcase
  end

endmodule
