module azeq_fft_butterfly #(
  parameter int IN_WIDTH = 12,
  parameter int OUT_WIDTH = 13,
  parameter int SHIFT = 0,
  parameter int STORE_WIDTH = 13
) (
  input  logic                          second,
  input  logic                          rotate,
  input  logic signed [IN_WIDTH-1:0]    in_real,
  input  logic signed [IN_WIDTH-1:0]    in_imag,
  input  logic signed [STORE_WIDTH-1:0] delayed_real,
  input  logic signed [STORE_WIDTH-1:0] delayed_imag,
  output logic signed [OUT_WIDTH-1:0]   out_real,
  output logic signed [OUT_WIDTH-1:0]   out_imag,
  output logic signed [STORE_WIDTH-1:0] store_real,
  output logic signed [STORE_WIDTH-1:0] store_imag
);

  localparam int SUM_WIDTH = IN_WIDTH + 1;
  localparam int ROUND_WIDTH = SUM_WIDTH + 1;
  localparam int HALF = (2 ** SHIFT) / 2;
  localparam int LARGEST = (2 ** (OUT_WIDTH - 1)) - 1;

  function automatic logic signed [OUT_WIDTH-1:0] reduce(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [ROUND_WIDTH-1:0] rounded;
    rounded = (ROUND_WIDTH'(value) + ROUND_WIDTH'(HALF)) >>> SHIFT;
    if (rounded > ROUND_WIDTH'(LARGEST)) begin
      return OUT_WIDTH'(LARGEST);
    end
    if (rounded < -ROUND_WIDTH'(LARGEST) - 1) begin
      return OUT_WIDTH'(-LARGEST - 1);
    end
    return OUT_WIDTH'(rounded);
  endfunction

  logic signed [SUM_WIDTH-1:0] a_real;
  logic signed [SUM_WIDTH-1:0] a_imag;
  logic signed [SUM_WIDTH-1:0] b_real;
  logic signed [SUM_WIDTH-1:0] b_imag;
  logic signed [SUM_WIDTH-1:0] sum_real;
  logic signed [SUM_WIDTH-1:0] sum_imag;
  logic signed [SUM_WIDTH-1:0] difference_real;
  logic signed [SUM_WIDTH-1:0] difference_imag;

  // the delay holds the raw first half, so a is read at the input width
  assign a_real = SUM_WIDTH'(signed'(delayed_real[IN_WIDTH-1:0]));
  assign a_imag = SUM_WIDTH'(signed'(delayed_imag[IN_WIDTH-1:0]));

  // -j * b
  always_comb begin
    if (rotate) begin
      b_real = SUM_WIDTH'(in_imag);
      b_imag = -SUM_WIDTH'(in_real);
    end else begin
      b_real = SUM_WIDTH'(in_real);
      b_imag = SUM_WIDTH'(in_imag);
    end
  end

  assign sum_real = a_real + b_real;
  assign sum_imag = a_imag + b_imag;
  assign difference_real = a_real - b_real;
  assign difference_imag = a_imag - b_imag;

  // second half: a + b leaves, a - b is stored; first half: the stored a - b leaves, the input is stored
  always_comb begin
    if (second) begin
      out_real = reduce(sum_real);
      out_imag = reduce(sum_imag);
      store_real = STORE_WIDTH'(reduce(difference_real));
      store_imag = STORE_WIDTH'(reduce(difference_imag));
    end else begin
      out_real = delayed_real[OUT_WIDTH-1:0];
      out_imag = delayed_imag[OUT_WIDTH-1:0];
      store_real = STORE_WIDTH'(in_real);
      store_imag = STORE_WIDTH'(in_imag);
    end
  end

endmodule
