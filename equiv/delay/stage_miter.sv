module stage_miter #(
  parameter int IN_WIDTH = 15,
  parameter int OUT_WIDTH = 15,
  parameter bit ROTATE = 1'b0,
  parameter int POSITION_WIDTH = 8
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       advance,
  input logic signed [IN_WIDTH-1:0] in_real,
  input logic signed [IN_WIDTH-1:0] in_imag,
  input logic [1:0]                 in_tag,
  input logic [ROTATE:0]            in_block
);

  localparam int OUT_BITS = 2 * OUT_WIDTH + 2 + POSITION_WIDTH;

  wire [OUT_BITS-1:0] golden_out;
  wire [OUT_BITS-1:0] candidate_out;
  reg  [1:0]          steps = 2'd0;

  golden u_golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .scan_en      (1'b0),
    .in_real      (in_real),
    .in_imag      (in_imag),
    .in_tag       (in_tag),
    .in_block     (in_block),
    .out_real     (golden_out[OUT_WIDTH-1:0]),
    .out_imag     (golden_out[2*OUT_WIDTH-1:OUT_WIDTH]),
    .out_tag      (golden_out[2*OUT_WIDTH+1:2*OUT_WIDTH]),
    .out_position (golden_out[OUT_BITS-1:2*OUT_WIDTH+2])
  );

  candidate u_candidate (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .scan_en      (1'b0),
    .in_real      (in_real),
    .in_imag      (in_imag),
    .in_tag       (in_tag),
    .in_block     (in_block),
    .out_real     (candidate_out[OUT_WIDTH-1:0]),
    .out_imag     (candidate_out[2*OUT_WIDTH-1:OUT_WIDTH]),
    .out_tag      (candidate_out[2*OUT_WIDTH+1:2*OUT_WIDTH]),
    .out_position (candidate_out[OUT_BITS-1:2*OUT_WIDTH+2])
  );

  // reset in the first two steps of the formal clock, then equal outputs in every step
  always @($global_clock) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always @* begin
    if (steps < 2'd2) begin
      assume (!rst_n);
    end else begin
      assert (golden_out == candidate_out);
    end
  end

endmodule
