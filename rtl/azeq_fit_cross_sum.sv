module azeq_fit_cross_sum (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               cross_pass,
  input  logic               real_valid,
  input  logic               imag_valid,
  input  logic signed [45:0] product_a,
  input  logic signed [45:0] product_b,
  input  logic               scale_start,
  output logic               scale_ready,
  output logic signed [25:0] x_scaled,
  output logic signed [25:0] y_scaled,
  output logic signed [39:0] t0,
  output logic signed [45:0] t1
);

  logic signed [53:0] sum_real;
  logic signed [53:0] sum_imag;
  logic signed [53:0] selected;
  logic signed [53:0] term_a;
  logic signed [53:0] term_b;
  logic signed [53:0] updated;
  logic               subtract;
  logic        [5:0]  shift;
  logic               gated_clk;

  // shift that brings the larger magnitude down to 22 bits
  function automatic logic [5:0] scale_shift(input logic signed [53:0] real_part, input logic signed [53:0] imag_part);
    logic [53:0] magnitude_bits;
    magnitude_bits = (real_part[53] ? -real_part : real_part) | (imag_part[53] ? -imag_part : imag_part);
    scale_shift = 6'd0;
    for (int position = 22; position < 54; position++) begin
      if (magnitude_bits[position]) begin
        scale_shift = 6'(position - 21);
      end
    end
  endfunction

  // Real cross terms add the two products and imaginary ones subtract the second. In the
  // residual pass only the second product is summed, w*theta into the real sum and
  // w*f*theta into the imaginary one.
  assign subtract = cross_pass && !real_valid;
  assign selected = real_valid ? sum_real : sum_imag;
  assign term_a   = cross_pass ? {{8{product_a[45]}}, product_a} : 54'd0;
  assign term_b   = subtract ? ~{{8{product_b[45]}}, product_b} : {{8{product_b[45]}}, product_b};
  assign updated  = selected + term_a + term_b + 54'(subtract);

  // the gate stays open in reset, so that a simulation without a reset edge still
  // resets the registers behind it
  azeq_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || clear || real_valid || imag_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (clear) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else if (real_valid) begin
      sum_real <= updated;
    end else begin
      sum_imag <= updated;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift       <= '0;
      scale_ready <= 1'b0;
    end else begin
      if (scale_start) begin
        shift <= scale_shift(sum_real, sum_imag);
      end
      scale_ready <= scale_start;
    end
  end

  assign x_scaled = 26'(sum_real >>> shift);
  assign y_scaled = 26'(sum_imag >>> shift);
  assign t0       = 40'(sum_real);
  assign t1       = 46'(sum_imag);

endmodule
