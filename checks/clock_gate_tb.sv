`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   pulses = 0;
  int   faults = 0;

  always #5ns clk = ~clk;
  always @(posedge gated_clk) pulses++;

  sg13g2_slgcp_1 dut (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

  task automatic expect_pulses(string name, int cycles, int wanted);
    pulses = 0;
    repeat (cycles) @(negedge clk);
    if (pulses != wanted) begin
      faults++;
      $error("%s: %0d pulses in %0d cycles, expected %0d", name, pulses, cycles, wanted);
    end
    if ($isunknown(gated_clk)) begin
      faults++;
      $error("%s: gated clock is %b", name, gated_clk);
    end
  endtask

  // an enable that rises while the clock is high must wait for the next rising edge
  task automatic expect_no_glitch();
    @(posedge clk);
    #1ns enable = 1'b1;
    #1ns if (gated_clk !== 1'b0) begin
      faults++;
      $error("enable raised with the clock high passed a partial pulse");
    end
    @(negedge clk);
    enable = 1'b0;
  endtask

  initial begin
    @(negedge clk);
    expect_pulses("both enables low", 8, 0);
    enable = 1'b1;
    expect_pulses("enable", 8, 8);
    enable = 1'b0;
    test_enable = 1'b1;
    expect_pulses("test enable", 8, 8);
    test_enable = 1'b0;
    expect_pulses("enables dropped", 8, 0);
    expect_no_glitch();
    $display("clock gate model: %0d faults", faults);
    if (faults == 0) $display("clock gate model done");
    $finish;
  end

endmodule
