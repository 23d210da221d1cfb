// Feedback delay of an FFT stage, built as BANKS banks of DEPTH/BANKS words each.
//
// The word that enters on an advance leaves DEPTH advances later, as in a shift register of
// DEPTH words. Bank b takes the input word and shifts only on the advances whose count modulo
// BANKS is b, through a clock gate of its own, so that one bank in BANKS is clocked on an
// advance. The delayed word is the last word of the bank of the current count: that bank
// shifts on this advance, and its last word entered DEPTH advances before.
//
// The count is a state of its own. It is clocked by the stage's clock, which runs only on
// advances, so that it stops in a stall as the banks do. The core reset clears the count and
// every bank. In scan shift every bank gate is open.
module azeq_fft_delay #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 32,
  parameter int BANKS = 4
) (
  input  logic             clk,
  input  logic             stage_clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] out_word
);

  localparam int LENGTH = DEPTH / BANKS;
  localparam int COUNT_WIDTH = BANKS > 1 ? $clog2(BANKS) : 1;

  logic [COUNT_WIDTH-1:0]                    count;
  logic [BANKS-1:0]                          bank_clk;
  logic [BANKS-1:0][LENGTH-1:0][WIDTH-1:0]   bank;
  logic [BANKS-1:0][WIDTH-1:0]               bank_last;

  // bank of this advance
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(1);
    end
  end

  // The gates stay open in reset, so that every bank also takes its reset values at a clock edge
  // where simulation starts with the reset already low.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    azeq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((advance && count == COUNT_WIDTH'(b)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank[b] <= '0;
      end else begin
        bank[b][0] <= in_word;
        for (int index = 1; index < LENGTH; index++) begin
          bank[b][index] <= bank[b][index-1];
        end
      end
    end

    assign bank_last[b] = bank[b][LENGTH-1];
  end

  assign out_word = bank_last[count];

endmodule
