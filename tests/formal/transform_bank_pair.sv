// One transform bank of both copies of a miter, in place of a cut that
// compares every pin. Writes must match, so the two copies' contents stay
// equal, and a read leaves them unchanged. Read data are shared only after both
// copies accessed the same word in the cycle before. Otherwise each copy gets
// its own free data, as the macro model returns X without an access.
module transform_bank_pair (
  input  logic         clk,
  input  logic         gold_ce_in,
  input  logic         gold_we_in,
  input  logic [7:0]   gold_addr_in,
  input  logic [127:0] gold_wd_in,
  input  logic         gate_ce_in,
  input  logic         gate_we_in,
  input  logic [7:0]   gate_addr_in,
  input  logic [127:0] gate_wd_in,
  input  logic [127:0] shared_data,
  input  logic [127:0] gold_free_data,
  input  logic [127:0] gate_free_data,
  output logic [127:0] gold_rd_out,
  output logic [127:0] gate_rd_out,
  output logic         differs
);

  logic gold_write;
  logic gate_write;
  logic same_access;

  // writes
  assign gold_write = gold_ce_in && gold_we_in;
  assign gate_write = gate_ce_in && gate_we_in;
  assign differs = gold_write != gate_write
                   || (gold_write && (gold_addr_in != gate_addr_in || gold_wd_in != gate_wd_in));

  // reads
  always_ff @(posedge clk)
    same_access <= gold_ce_in && gate_ce_in && gold_addr_in == gate_addr_in;

  assign gold_rd_out = same_access ? shared_data : gold_free_data;
  assign gate_rd_out = same_access ? shared_data : gate_free_data;

endmodule
