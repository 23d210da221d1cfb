module delay_shift #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] out_word
);

  logic                        stage_clk;
  logic [DEPTH-1:0][WIDTH-1:0] word;

  azeq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // the feedback delay of release 1.3 (g_shift of the stage)
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word[0] <= in_word;
      for (int index = 1; index < DEPTH; index++) begin
        word[index] <= word[index-1];
      end
    end
  end

  assign out_word = word[DEPTH-1];

endmodule
