module azeq_fit_mac (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               clear,
  input  logic               negate,
  input  logic signed [45:0] multiplicand,
  input  logic        [36:0] multiplier,
  input  logic        [5:0]  length,
  input  logic               signed_multiplier,
  input  logic               load,
  input  logic        [79:0] load_value,
  input  logic               shift,
  input  logic        [79:0] shifted,
  output logic signed [79:0] accumulator,
  output logic               done
);

  logic [79:0] addend;
  logic [63:0] multiplier_bits;
  logic [5:0]  position;
  logic        running;
  logic        last_step;
  logic        step_subtract;
  logic [79:0] term;
  logic        gated_clk;

  // The multiplier, its length and both signs are read in every step, so the caller must
  // hold them from start until done. The multiplicand is taken at start. Between products the
  // divider uses the accumulator for its remainder and quotient (load, then shift).
  assign multiplier_bits = 64'(multiplier);
  assign last_step       = (position == length - 6'd1);

  // the top bit of a signed multiplier weighs -2^(length-1), so its step subtracts
  assign step_subtract = negate ^ (signed_multiplier && last_step);
  assign term          = step_subtract ? ~addend : addend;

  // the gate stays open in reset, so that a simulation without a reset edge still
  // resets the registers behind it
  azeq_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || start || running || load || shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one multiplier bit per cycle, least significant first
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator <= '0;
      addend      <= '0;
      position    <= '0;
      running     <= 1'b0;
    end else if (start) begin
      if (clear) begin
        accumulator <= '0;
      end
      addend   <= {{34{multiplicand[45]}}, multiplicand};
      position <= '0;
      running  <= 1'b1;
    end else if (running) begin
      if (multiplier_bits[position]) begin
        accumulator <= accumulator + term + 80'(step_subtract);
      end
      addend   <= addend << 1;
      position <= position + 6'd1;
      running  <= !last_step;
    end else if (load) begin
      accumulator <= load_value;
    end else if (shift) begin
      accumulator <= shifted;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running && last_step && !start;
    end
  end

  // held operands, and no division during a product
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    running && !start |-> $stable({multiplier, length, negate, signed_multiplier}));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    load || shift |-> !running && !start);

endmodule
