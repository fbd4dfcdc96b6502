module regressor_generator (
  input  logic               clk,
  input  logic               rst,
  input  logic               cancel,
  input  logic [10:0]        first_row,
  input  logic [1:0]         spacing,
  input  logic [10:0]        delay,
  input  logic               row_request,
  input  logic [11:0]        row_number,
  output logic               sample_read,
  output logic [10:0]        sample_index,
  input  logic [63:0]        sample_data,
  output logic               fill_valid,
  output logic [4:0]         fill_column,
  output logic signed [23:0] fill_i,
  output logic signed [23:0] fill_q
);

  // steps counted from the request, with capture data two cycles after its read
  localparam logic [5:0] STEP_LAST_READ = 6'd7;
  localparam logic [5:0] STEP_FIRST_TAP = 6'd3;
  localparam logic [5:0] STEP_LAST_TAP = 6'd8;
  localparam logic [5:0] STEP_REFERENCE = 6'd9;
  localparam logic [5:0] STEP_FIRST_LOAD = 6'd4;
  localparam logic [5:0] STEP_LAST_LOAD = 6'd9;
  localparam logic [5:0] STEP_FIRST_BEAT = 6'd10;
  localparam logic [5:0] STEP_LAST_BEAT = 6'd40;
  localparam logic [4:0] REFERENCE_COLUMN = 5'd30;

  logic       active;
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      active <= 1'b0;
      step <= '0;
    end else if (row_request) begin
      active <= 1'b1;
      step <= 6'd1;
    end else if (active) begin
      active <= step != STEP_LAST_BEAT;
      step <= step + 1'b1;
    end
  end

  // capture reads: taps n - m*d for m = 0 to 5, then the reference at n - delay
  logic [10:0] row_index;
  logic [10:0] reference_index;
  logic [2:0]  tap_distance;

  assign row_index = 11'(first_row + row_number);
  assign tap_distance = 3'(spacing) + 3'd1;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      sample_read <= 1'b0;
      sample_index <= '0;
      reference_index <= '0;
    end else if (row_request) begin
      sample_read <= 1'b1;
      sample_index <= row_index;
      reference_index <= row_index - delay;
    end else if (active && (step < STEP_LAST_READ)) begin
      sample_read <= 1'b1;
      if (step == STEP_LAST_READ - 6'd1) begin
        sample_index <= reference_index;
      end else begin
        sample_index <= sample_index - 11'(tap_distance);
      end
    end else begin
      sample_read <= 1'b0;
    end
  end

  // first-stage results that load the ring
  logic signed [15:0] term_u_i;
  logic signed [15:0] term_u_q;
  logic [15:0]        power_new;

  // tap ring
  // the six entries rotate once a beat, so that the tap of column 6*o + m is at
  // position 0 when the column is formed
  // the power field of position 5 is the p-chain multiplier stage, which writes
  // p(o+1) = p(o) * e >> 16 into position 4 before the entry comes round again
  logic signed [15:0] ring_u_i [6];
  logic signed [15:0] ring_u_q [6];
  logic [15:0]        ring_e [6];
  logic [15:0]        ring_p [5];
  logic               ring_load;
  logic               ring_shift;
  logic [19:0]        chain_part [4];
  logic               chain_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        chain_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ring_load = (step >= STEP_FIRST_LOAD) && (step <= STEP_LAST_LOAD);
  assign ring_shift = active && (step >= STEP_FIRST_LOAD) && (step < STEP_LAST_BEAT);
  assign chain_product = {chain_part[3], 12'd0} + {4'd0, chain_part[2], 8'd0} + {8'd0, chain_part[1], 4'd0} + {12'd0, chain_part[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int position = 0; position < 6; position++) begin
        ring_u_i[position] <= '0;
        ring_u_q[position] <= '0;
        ring_e[position] <= '0;
      end
      for (int position = 0; position < 5; position++) begin
        ring_p[position] <= '0;
      end
    end else if (ring_shift) begin
      for (int position = 0; position < 5; position++) begin
        ring_u_i[position] <= ring_u_i[position + 1];
        ring_u_q[position] <= ring_u_q[position + 1];
        ring_e[position] <= ring_e[position + 1];
      end
      for (int position = 0; position < 4; position++) begin
        ring_p[position] <= ring_p[position + 1];
      end
      if (ring_load) begin
        ring_u_i[5] <= term_u_i;
        ring_u_q[5] <= term_u_q;
        ring_e[5] <= power_new;
      end else begin
        ring_u_i[5] <= ring_u_i[0];
        ring_u_q[5] <= ring_u_q[0];
        ring_e[5] <= ring_e[0];
      end
      ring_p[4] <= chain_first ? ring_e[5] : chain_product[31:16];
    end
  end

  // beats: columns 0 to 29 from the ring, column 30 from the reference
  logic       beat;
  logic [4:0] column;
  logic       first_order;

  // beat and square_load equal active && step in their ranges, decoded a cycle early
  // from the step count so that the multiplier operand select leaves a register
  always_ff @(posedge clk) begin
    if (rst || cancel || row_request) begin
      beat <= 1'b0;
    end else begin
      beat <= active && (step >= STEP_FIRST_BEAT - 6'd1) && (step <= STEP_LAST_BEAT - 6'd1);
    end
  end

  assign first_order = column < 5'd6;

  always_ff @(posedge clk) begin
    if (rst || row_request) begin
      column <= '0;
    end else if (beat) begin
      column <= column + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int part = 0; part < 4; part++) begin
        chain_part[part] <= '0;
      end
      chain_first <= 1'b0;
    end else if (ring_shift) begin
      for (int part = 0; part < 4; part++) begin
        chain_part[part] <= 20'(ring_p[0]) * 20'(ring_e[0][4 * part +: 4]);
      end
      chain_first <= first_order;
    end
  end

  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_i <= '0;
      reference_q <= '0;
    end else if (active && (step == STEP_REFERENCE)) begin
      reference_i <= sample_data[47:32];
      reference_q <= sample_data[63:48];
    end
  end

  // shared multipliers, u * u while the taps load and u * p(o) for the beats
  // the factor is split into three unsigned nibbles and a signed top part to
  // fit the cycle
  logic signed [15:0] feedback_i;
  logic signed [15:0] feedback_q;
  logic               square_load;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [16:0] factor_i;
  logic signed [16:0] factor_q;

  assign feedback_i = sample_data[15:0];
  assign feedback_q = sample_data[31:16];
  always_ff @(posedge clk) begin
    if (rst || cancel || row_request) begin
      square_load <= 1'b0;
    end else begin
      square_load <= active && (step >= STEP_FIRST_TAP - 6'd1) && (step <= STEP_LAST_TAP - 6'd1);
    end
  end

  always_comb begin
    if (beat) begin
      operand_i = ring_u_i[0];
      operand_q = ring_u_q[0];
      factor_i = {1'b0, ring_p[0]};
      factor_q = {1'b0, ring_p[0]};
    end else begin
      operand_i = feedback_i;
      operand_q = feedback_q;
      factor_i = 17'(feedback_i);
      factor_q = 17'(feedback_q);
    end
  end

  logic               term_valid;
  logic [4:0]         term_column;
  logic               term_first;
  logic signed [20:0] term_i_part [4];
  logic signed [20:0] term_q_part [4];

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_column <= '0;
      term_first <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        term_i_part[part] <= '0;
        term_q_part[part] <= '0;
      end
      term_u_i <= '0;
      term_u_q <= '0;
    end else if (beat || square_load) begin
      term_column <= column;
      term_first <= first_order;
      for (int part = 0; part < 3; part++) begin
        term_i_part[part] <= 21'(operand_i) * 21'($signed({1'b0, factor_i[4 * part +: 4]}));
        term_q_part[part] <= 21'(operand_q) * 21'($signed({1'b0, factor_q[4 * part +: 4]}));
      end
      term_i_part[3] <= 21'(operand_i) * 21'($signed(factor_i[16:12]));
      term_q_part[3] <= 21'(operand_q) * 21'($signed(factor_q[16:12]));
      term_u_i <= operand_i;
      term_u_q <= operand_q;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] term_product_i;
  logic signed [32:0] term_product_q;
  logic signed [32:0] square_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign term_product_i = (33'(term_i_part[3]) <<< 12) + (33'(term_i_part[2]) <<< 8) + (33'(term_i_part[1]) <<< 4) + 33'(term_i_part[0]);
  assign term_product_q = (33'(term_q_part[3]) <<< 12) + (33'(term_q_part[2]) <<< 8) + (33'(term_q_part[1]) <<< 4) + 33'(term_q_part[0]);

  // e = min((ui*ui + uq*uq) >> 14, 65535)
  assign square_sum = term_product_i + term_product_q;
  assign power_new = (square_sum[32:30] != 3'd0) ? 16'hffff : square_sum[29:14];

  // second stage: t = (u * p) >>> 14, x = t >>> 1, or u << 1 for order 1,
  // or the reference << 1 for column 30
  logic signed [17:0] term_t_i;
  logic signed [17:0] term_t_q;
  logic signed [23:0] residual_i;
  logic signed [23:0] residual_q;

  assign term_t_i = term_product_i[31:14];
  assign term_t_q = term_product_q[31:14];

  always_comb begin
    if (term_column == REFERENCE_COLUMN) begin
      residual_i = {{7{reference_i[15]}}, reference_i, 1'b0};
      residual_q = {{7{reference_q[15]}}, reference_q, 1'b0};
    end else if (term_first) begin
      residual_i = {{7{term_u_i[15]}}, term_u_i, 1'b0};
      residual_q = {{7{term_u_q[15]}}, term_u_q, 1'b0};
    end else begin
      residual_i = 24'(term_t_i >>> 1);
      residual_q = 24'(term_t_q >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_column <= '0;
      fill_i <= '0;
      fill_q <= '0;
    end else if (term_valid) begin
      fill_column <= term_column;
      fill_i <= residual_i;
      fill_q <= residual_q;
    end
  end

endmodule
