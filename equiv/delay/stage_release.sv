module stage_release #(
  parameter int STAGE = 3,
  parameter int IN_WIDTH = 15,
  parameter int OUT_WIDTH = 15,
  parameter int SHIFT = 1,
  parameter bit ROTATE = 1'b0,
  parameter int POSITION_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        scan_en,
  input  logic signed [IN_WIDTH-1:0]  in_real,
  input  logic signed [IN_WIDTH-1:0]  in_imag,
  input  logic [1:0]                  in_tag,
  input  logic [ROTATE:0]             in_block,
  output logic signed [OUT_WIDTH-1:0] out_real,
  output logic signed [OUT_WIDTH-1:0] out_imag,
  output logic [1:0]                  out_tag,
  output logic [POSITION_WIDTH-1:0]   out_position
);

  logic stage_clk;

  azeq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // the stage of release 1.3, which has no free clock
  azeq_fft_stage #(
    .STAGE          (STAGE),
    .IN_WIDTH       (IN_WIDTH),
    .OUT_WIDTH      (OUT_WIDTH),
    .SHIFT          (SHIFT),
    .ROTATE         (ROTATE),
    .POSITION_WIDTH (POSITION_WIDTH)
  ) u_stage (
    .clk          (stage_clk),
    .rst_n        (rst_n),
    .in_real      (in_real),
    .in_imag      (in_imag),
    .in_tag       (in_tag),
    .in_block     (in_block),
    .out_real     (out_real),
    .out_imag     (out_imag),
    .out_tag      (out_tag),
    .out_position (out_position)
  );

endmodule
