module azeq_correct (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic               in_beat,
  input  logic               in_first,
  input  logic signed [17:0] coef_real,
  input  logic signed [17:0] coef_imag,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag,
  output logic               out_beat,
  output logic [7:0]         out_position
);

  localparam int PART_WIDTH = 28;
  localparam int SUM_WIDTH = 34;

  // Register widths from the ranges: data within 2^16 for a + b, coefficient components
  // within 65,541 and their sum and difference within 92,689 (the CORDIC's gain on the
  // largest start vector, plus its truncation), so the upper parts stay within 2^24, the
  // lower parts within 2^26 and the rounded product within 2^18.
  localparam int HIGH_WIDTH = 25;
  localparam int LOW_WIDTH = 27;
  localparam int ROUNDED_WIDTH = 19;
  localparam logic signed [ROUNDED_WIDTH-1:0] LARGEST = 32767;

  function automatic logic signed [PART_WIDTH-1:0] high(input logic signed [16:0] data,
                                                       input logic signed [8:0] upper);
    return data * upper;
  endfunction

  function automatic logic signed [PART_WIDTH-1:0] low(input logic signed [16:0] data,
                                                      input logic [8:0] lower);
    return data * signed'({1'b0, lower});
  endfunction

  logic                            clk;
  logic signed [15:0]              data_real;
  logic signed [15:0]              data_imag;
  logic signed [16:0]              data_sum;
  logic signed [17:0]              factor_real;
  logic signed [17:0]              factor_difference;
  logic signed [17:0]              factor_sum;
  logic                            beat_1;
  logic                            first_1;
  logic signed [HIGH_WIDTH-1:0]    part_real_high;
  logic signed [HIGH_WIDTH-1:0]    part_imag_high;
  logic signed [LOW_WIDTH-1:0]     part_real_low;
  logic signed [LOW_WIDTH-1:0]     part_imag_low;
  logic                            beat_2;
  logic                            first_2;
  logic signed [SUM_WIDTH-1:0]     sum_real;
  logic signed [SUM_WIDTH-1:0]     sum_imag;
  logic signed [ROUNDED_WIDTH-1:0] rounded_real;
  logic signed [ROUNDED_WIDTH-1:0] rounded_imag;
  logic                            beat_3;
  logic                            first_3;

  azeq_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // The product takes three multipliers: with data a + jb and coefficient c + jd,
  // ac - bd = c(a + b) - b(c + d) and ad + bc = c(a + b) + a(d - c).
  // |c + d| and |d - c| stay below 92683, so both fit 18 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_real <= '0;
      data_imag <= '0;
      data_sum <= '0;
      factor_real <= '0;
      factor_difference <= '0;
      factor_sum <= '0;
      beat_1 <= 1'b0;
      first_1 <= 1'b0;
    end else begin
      data_real <= in_real;
      data_imag <= in_imag;
      data_sum <= 17'(in_real) + 17'(in_imag);
      factor_real <= coef_real;
      factor_difference <= coef_imag - coef_real;
      factor_sum <= coef_real + coef_imag;
      beat_1 <= in_beat;
      first_1 <= in_first;
    end
  end

  // Each coefficient term is split into a signed upper part and an unsigned lower 9 bits,
  // whose products are added a stage later, because a full product does not fit one period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_real_high <= '0;
      part_imag_high <= '0;
      part_real_low <= '0;
      part_imag_low <= '0;
      beat_2 <= 1'b0;
      first_2 <= 1'b0;
    end else begin
      part_real_high <= HIGH_WIDTH'(high(data_sum, factor_real[17:9]) - high(17'(data_imag), factor_sum[17:9]));
      part_imag_high <= HIGH_WIDTH'(high(data_sum, factor_real[17:9]) + high(17'(data_real), factor_difference[17:9]));
      part_real_low <= LOW_WIDTH'(low(data_sum, factor_real[8:0]) - low(17'(data_imag), factor_sum[8:0]));
      part_imag_low <= LOW_WIDTH'(low(data_sum, factor_real[8:0]) + low(17'(data_real), factor_difference[8:0]));
      beat_2 <= beat_1;
      first_2 <= first_1;
    end
  end

  assign sum_real = (SUM_WIDTH'(part_real_high) <<< 9) + SUM_WIDTH'(part_real_low) + SUM_WIDTH'(8192);
  assign sum_imag = (SUM_WIDTH'(part_imag_high) <<< 9) + SUM_WIDTH'(part_imag_low) + SUM_WIDTH'(8192);

  // sum and round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_real <= '0;
      rounded_imag <= '0;
      beat_3 <= 1'b0;
      first_3 <= 1'b0;
    end else begin
      rounded_real <= ROUNDED_WIDTH'(sum_real >>> 14);
      rounded_imag <= ROUNDED_WIDTH'(sum_imag >>> 14);
      beat_3 <= beat_2;
      first_3 <= first_2;
    end
  end

  // symmetric saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
      out_beat <= 1'b0;
      out_position <= '0;
    end else begin
      if (rounded_real > LARGEST) begin
        out_real <= 16'sd32767;
      end else if (rounded_real < -LARGEST) begin
        out_real <= -16'sd32767;
      end else begin
        out_real <= 16'(rounded_real);
      end
      if (rounded_imag > LARGEST) begin
        out_imag <= 16'sd32767;
      end else if (rounded_imag < -LARGEST) begin
        out_imag <= -16'sd32767;
      end else begin
        out_imag <= 16'(rounded_imag);
      end
      out_beat <= beat_3;
      out_position <= first_3 ? 8'd0 : out_position + 8'd1;
    end
  end

endmodule
