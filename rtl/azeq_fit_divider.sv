module azeq_fit_divider (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [79:0] value,
  input  logic [62:0] divisor,
  output logic        shift,
  output logic [79:0] shifted,
  output logic [16:0] quotient,
  output logic        overflow,
  output logic        done
);

  logic [62:0] remainder;
  logic [16:0] bits;
  logic [4:0]  step;
  logic        running;
  logic [63:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        gated_clk;

  // The remainder and the quotient bits live in the multiply-accumulate's accumulator, which
  // holds the dividend from the start; this unit forms each step and counts the steps.
  assign remainder = value[79:17];
  assign bits      = value[16:0];
  assign quotient  = bits;

  // step 0 compares the top of the dividend alone, which flags a quotient of 2^17 or more
  assign trial      = (step == 5'd0) ? {1'b0, remainder} : {remainder, bits[16]};
  assign difference = {1'b0, trial} - {2'b00, divisor};

  // restoring division, the quotient shifts in behind the dividend bits
  assign shift   = running && (step != 5'd0) && !start;
  assign shifted = {(difference[64] ? trial[62:0] : difference[62:0]), bits[15:0], !difference[64]};

  // the gate stays open in reset, so that a simulation without a reset edge still
  // resets the registers behind it
  azeq_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || start || running),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step     <= '0;
      running  <= 1'b0;
      overflow <= 1'b0;
    end else if (start) begin
      step    <= '0;
      running <= 1'b1;
    end else if (step == 5'd0) begin
      overflow <= !difference[64];
      step     <= 5'd1;
    end else begin
      step    <= step + 5'd1;
      running <= (step != 5'd17);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running && (step == 5'd17) && !start;
    end
  end

endmodule
