`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 5,
  parameter int FILL = 1100
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam logic [63:0] PATTERN = 64'hb53c_9e01_f26d_48a7;
  localparam int TRAIL = 16;
  localparam int CYCLES = 2 * FILL + 64 + TRAIL;
  localparam time PERIOD = 50ns;

  logic [CHAINS-1:0] samples [CYCLES + 1];

  // zeros flush the chains, then a pattern led by a one, then zeros again
  function automatic logic stream(int cycle);
    if (cycle >= FILL && cycle < FILL + 64) begin
      return PATTERN[63 - (cycle - FILL)];
    end
    return 1'b0;
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      samples[cycle + 1] = scan_out;
      scan_in = {CHAINS{stream(cycle + 1)}};
    end
    report();
    $display("scan shift done");
    $finish;
  end

  // a chain of L flops shows stream(n - L) after n clocks
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int bad = 0;
      for (int cycle = FILL; cycle <= CYCLES; cycle++) begin
        if ($isunknown(samples[cycle][chain])) begin
          $error("scan chain %0d is unknown after %0d shifts", chain, cycle);
          bad = 1;
          break;
        end
        if (samples[cycle][chain] === 1'b1) begin
          length = cycle - FILL;
          break;
        end
      end
      if (bad) continue;
      if (length < 1) begin
        $error("scan chain %0d never shows the pattern in %0d shifts", chain, CYCLES);
        continue;
      end
      for (int offset = 0; offset < 64 + TRAIL && FILL + length + offset <= CYCLES; offset++) begin
        if (samples[FILL + length + offset][chain] !== stream(FILL + offset)) begin
          $error("scan chain %0d bit %0d of the pattern is %b, shifted in as %b", chain, offset,
                 samples[FILL + length + offset][chain], stream(FILL + offset));
          bad = 1;
          break;
        end
      end
      if (FILL + length + 64 + TRAIL > CYCLES) begin
        $error("scan chain %0d is too long to check the whole pattern", chain);
        bad = 1;
      end
      if (!bad) $display("scan chain %0d length %0d", chain, length);
    end
  endtask

endmodule
