module cross_sum_unit (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               real_valid,
  input  logic               imag_valid,
  input  logic signed [45:0] product_a,
  input  logic signed [45:0] product_b,
  input  logic               scale_start,
  output logic               scale_ready,
  output logic signed [25:0] x_scaled,
  output logic signed [25:0] y_scaled
);

  azeq_fit_cross_sum u_unit (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .real_valid  (real_valid),
    .imag_valid  (imag_valid),
    .product_a   (product_a),
    .product_b   (product_b),
    .scale_start (scale_start),
    .scale_ready (scale_ready),
    .x_scaled    (x_scaled),
    .y_scaled    (y_scaled)
  );

endmodule
