`timescale 1ns/1ps

module reset_x_tb;

  localparam time CORE_PERIOD = 7.142ns;
  localparam time RING_PERIOD = 50ns;
  localparam int RUN_CYCLES = 3000;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic [3:0]  out_tvalid;
  logic [3:0]  out_tlast;
  logic        ring_so;
  logic [25:0] scan_out;
  logic [31:0] out_tdata [4];
  logic [7:0]  out_tuser [4];

  // the ring clock starts off the core clock's grid, as it is asynchronous
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  azeq_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in0_tdata    (32'd0),
    .in0_tvalid   (1'b0),
    .in0_tlast    (1'b0),
    .in1_tdata    (32'd0),
    .in1_tvalid   (1'b0),
    .in1_tlast    (1'b0),
    .in2_tdata    (32'd0),
    .in2_tvalid   (1'b0),
    .in2_tlast    (1'b0),
    .in3_tdata    (32'd0),
    .in3_tvalid   (1'b0),
    .in3_tlast    (1'b0),
    .out0_tdata   (out_tdata[0]),
    .out0_tvalid  (out_tvalid[0]),
    .out0_tlast   (out_tlast[0]),
    .out0_tuser   (out_tuser[0]),
    .out1_tdata   (out_tdata[1]),
    .out1_tvalid  (out_tvalid[1]),
    .out1_tlast   (out_tlast[1]),
    .out1_tuser   (out_tuser[1]),
    .out2_tdata   (out_tdata[2]),
    .out2_tvalid  (out_tvalid[2]),
    .out2_tlast   (out_tlast[2]),
    .out2_tuser   (out_tuser[2]),
    .out3_tdata   (out_tdata[3]),
    .out3_tvalid  (out_tvalid[3]),
    .out3_tlast   (out_tlast[3]),
    .out3_tuser   (out_tuser[3]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (1'b0),
    .ring_so      (ring_so),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (26'd0),
    .scan_out     (scan_out)
  );

  string phase = "power-on reset";
  int    checks = 0;
  int    faults = 0;

  task automatic fault(string text);
    faults++;
    if (faults <= 20) $error("%s: %s at %0t", phase, text, $time);
  endtask

  // a port whose logic is in reset must be quiet, and every control output must be known
  task automatic check_outputs(bit core_in_reset, bit ring_in_reset);
    checks++;
    for (int channel = 0; channel < 4; channel++) begin
      if ($isunknown(out_tvalid[channel])) fault($sformatf("out%0d_tvalid is %b", channel, out_tvalid[channel]));
      if ($isunknown(out_tlast[channel])) fault($sformatf("out%0d_tlast is %b", channel, out_tlast[channel]));
      if (core_in_reset && out_tvalid[channel] !== 1'b0) fault($sformatf("out%0d_tvalid is %b in reset", channel, out_tvalid[channel]));
    end
    if ($isunknown(ring_so)) fault($sformatf("ring_so is %b", ring_so));
    if (ring_in_reset && ring_so !== 1'b0) fault($sformatf("ring_so is %b in reset", ring_so));
    if ($isunknown(scan_out)) fault($sformatf("scan_out is %b", scan_out));
  endtask

  task automatic run(int cycles, bit core_in_reset, bit ring_in_reset);
    repeat (cycles) begin
      @(negedge core_clk);
      check_outputs(core_in_reset, ring_in_reset);
    end
  endtask

  initial begin
    // both resets from power-up, asserted before the first clock edge
    #0.5ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.5ns;
    run(20, 1, 1);
    @(negedge ring_clk);
    #1.7ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after power-on reset";
    run(RUN_CYCLES, 0, 0);

    // core reset alone, released between core clock edges
    phase = "core reset";
    #2.1ns;
    core_rst_n = 1'b0;
    #0.5ns;
    run(10, 1, 0);
    #1.3ns;
    core_rst_n = 1'b1;
    phase = "after core reset";
    run(RUN_CYCLES, 0, 0);

    // ring reset alone, across several ring clock edges
    phase = "ring reset";
    @(posedge ring_clk);
    #4.4ns;
    ring_rst_n = 1'b0;
    #0.5ns;
    run(30, 0, 1);
    ring_rst_n = 1'b1;
    phase = "after ring reset";
    run(RUN_CYCLES, 0, 0);

    $display("reset x check: %0d cycles checked, %0d faults", checks, faults);
    if (faults == 0) $display("reset x check done");
    $finish;
  end

endmodule
