// Observed signals of a mutant's miter. Both copies read this file, and the
// miter compares the observed signals of a mutant as it compares outputs, so
// the induction proves the relation between the copies along with the ports.

// the row statistics counters matter only in SOLVE, which solve_start enters
module solve_statistics (
  input logic [2:0]  phase,
  input logic [15:0] fill_counter,
  input logic [20:0] span_counter
);

  localparam logic [2:0] SOLVE = 3'd5;

  logic [15:0] solve_fill;
  logic [20:0] solve_span;

  assign solve_fill = phase == SOLVE ? fill_counter : '0;
  assign solve_span = phase == SOLVE ? span_counter : '0;

endmodule

bind solver solve_statistics u_solve_statistics (.*);

// the transform read data matter only to an operand of a transform
module transform_operand (
  input logic [127:0] tf_rd_data
);

  localparam logic [1:0] SOURCE_TRANSFORM = 2'd1;

  logic [127:0] operand_data;

  assign operand_data = u_solver.operand_source == SOURCE_TRANSFORM ? tf_rd_data : '0;

endmodule

bind dpd_reconf transform_operand u_transform_operand (.*);
