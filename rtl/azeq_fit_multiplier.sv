module azeq_fit_multiplier (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic signed [23:0] operand_a,
  input  logic signed [21:0] operand_b,
  output logic signed [45:0] product
);

  logic signed [35:0] partial_low;
  logic signed [34:0] partial_high;

  // b is split at bit 11 so that each stage holds a 24 by 11 product or the final add
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      partial_low  <= operand_a * $signed({1'b0, operand_b[10:0]});
      partial_high <= operand_a * $signed(operand_b[21:11]);
      product      <= {partial_high, 11'd0} + {{10{partial_low[35]}}, partial_low};
    end
  end

endmodule
