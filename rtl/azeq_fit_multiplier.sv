module azeq_fit_multiplier (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic signed [23:0] operand_a,
  input  logic signed [21:0] operand_b,
  output logic signed [45:0] product
);

  logic signed [34:0] partial_low;
  logic signed [34:0] partial_high;

  // b is split at bit 11 so that each half is a 24 by 11 product; the halves are added where
  // the product is used, one cycle after the operands
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
    end else begin
      partial_low  <= 35'(operand_a * $signed({1'b0, operand_b[10:0]}));
      partial_high <= operand_a * $signed(operand_b[21:11]);
    end
  end

  assign product = {partial_high, 11'd0} + {{11{partial_low[34]}}, partial_low};

endmodule
