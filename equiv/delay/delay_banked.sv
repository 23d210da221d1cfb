module delay_banked #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 32,
  parameter int BANKS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] out_word
);

  logic stage_clk;

  // stage clock as the FFT gates it
  azeq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  azeq_fft_delay #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH),
    .BANKS (BANKS)
  ) u_delay (
    .clk       (clk),
    .stage_clk (stage_clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_word   (in_word),
    .out_word  (out_word)
  );

endmodule
