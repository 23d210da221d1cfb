module azeq_fit_moments (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               bin_valid,
  input  logic        [15:0] weight,
  input  logic        [25:0] magnitude,
  input  logic               power_valid,
  input  logic        [20:0] power,
  input  logic               first_valid,
  input  logic               second_valid,
  input  logic signed [36:0] product,
  output logic        [23:0] s0,
  output logic signed [30:0] s1,
  output logic        [36:0] s2,
  output logic        [31:0] magnitude_sum,
  output logic        [29:0] power_sum
);

  logic gated_clk;

  // the gate stays open in reset, so that a simulation without a reset edge still
  // resets the registers behind it
  azeq_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || clear || bin_valid || power_valid || first_valid || second_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // products arrive as w*f first, then w*f*f
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s0            <= '0;
      s1            <= '0;
      s2            <= '0;
      magnitude_sum <= '0;
      power_sum     <= '0;
    end else if (clear) begin
      s0            <= '0;
      s1            <= '0;
      s2            <= '0;
      magnitude_sum <= '0;
      power_sum     <= '0;
    end else begin
      if (bin_valid) begin
        s0            <= s0 + 24'(weight);
        magnitude_sum <= magnitude_sum + 32'(magnitude);
      end
      if (power_valid) begin
        power_sum <= power_sum + 30'(power);
      end
      if (first_valid) begin
        s1 <= s1 + 31'(product);
      end
      if (second_valid) begin
        s2 <= s2 + product;
      end
    end
  end

endmodule
