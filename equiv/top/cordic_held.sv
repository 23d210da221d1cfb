module cordic_unit #(
  parameter logic [15:0] OFFSET = 16'd0
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [25:0] x_in,
  input  logic signed [25:0] y_in,
  output logic               done,
  output logic        [15:0] angle,
  output logic signed [25:0] magnitude
);

  // the cross passes start every angle at 0
  azeq_fit_cordic u_unit (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .x_in       (x_in),
    .y_in       (y_in),
    .angle_in   (OFFSET),
    .done       (done),
    .angle      (angle),
    .magnitude  (magnitude)
  );

endmodule
