module azeq_twiddle_constant (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic [1:0]         in_tag,
  input  logic [3:0]         in_position,
  output logic signed [16:0] out_real,
  output logic signed [16:0] out_imag,
  output logic [1:0]         out_tag,
  output logic [1:0]         out_position
);

  localparam logic signed [31:0] HALF = 32'sd8192;

  // c x for c = 16384, 15137 (sixteenth) or 11585 (eighth), as signed digits
  function automatic logic signed [31:0] cosine(input logic signed [17:0] value,
                                                input logic sixteenth,
                                                input logic eighth);
    logic signed [31:0] wide;
    wide = 32'(value);
    return (wide <<< 14)
         - (sixteenth || eighth ? wide <<< 8 : 32'sd0)
         + (sixteenth || eighth ? wide : 32'sd0)
         - (sixteenth ? wide <<< 10 : eighth ? wide <<< 12 : 32'sd0)
         + (sixteenth ? wide <<< 5 : eighth ? wide <<< 6 : 32'sd0)
         - (eighth ? wide <<< 9 : 32'sd0);
  endfunction

  // 6270 x, or zero
  function automatic logic signed [31:0] sine(input logic signed [17:0] value, input logic enable);
    logic signed [31:0] wide;
    wide = enable ? 32'(value) : 32'sd0;
    return (wide <<< 13) - (wide <<< 11) + (wide <<< 7) - (wide <<< 1);
  endfunction

  logic [1:0]         turns;
  logic [1:0]         factor;
  logic signed [16:0] turned_real;
  logic signed [16:0] turned_imag;
  logic signed [17:0] data_real;
  logic signed [17:0] data_imag;
  logic               sixteenth;
  logic               eighth;
  logic               conjugate;
  logic [1:0]         tag_1;
  logic signed [31:0] cosine_real;
  logic signed [31:0] cosine_imag;
  logic signed [31:0] sine_real;
  logic signed [31:0] sine_imag;
  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imag;
  logic signed [16:0] product_real;
  logic signed [16:0] product_imag;
  logic [1:0]         tag_2;

  azeq_twiddle_turns u_turns (
    .position (in_position),
    .turns    (turns),
    .factor   (factor)
  );

  // quarter turns, (-j)^turns
  always_comb begin
    case (turns)
      2'd1: begin
        turned_real = 17'(in_imag);
        turned_imag = -17'(in_real);
      end
      2'd2: begin
        turned_real = -17'(in_real);
        turned_imag = -17'(in_imag);
      end
      default: begin
        turned_real = 17'(in_real);
        turned_imag = 17'(in_imag);
      end
    endcase
  end

  // The eighth-turn factor (11585, -11585) takes a + b and b - a, so that both of its
  // products are one constant times one register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_real <= '0;
      data_imag <= '0;
      sixteenth <= 1'b0;
      eighth <= 1'b0;
      conjugate <= 1'b0;
      tag_1 <= '0;
    end else begin
      if (factor == 2'd3) begin
        data_real <= 18'(turned_real) + 18'(turned_imag);
        data_imag <= 18'(turned_imag) - 18'(turned_real);
      end else begin
        data_real <= 18'(turned_real);
        data_imag <= 18'(turned_imag);
      end
      sixteenth <= factor == 2'd1 || factor == 2'd2;
      eighth <= factor == 2'd3;
      conjugate <= factor == 2'd2;
      tag_1 <= in_tag;
    end
  end

  // With the factor c - js, the product is (ac + bs) + j(bc - as). Every sum stays below
  // 2^30 in magnitude, so the 17-bit result never saturates.
  assign cosine_real = cosine(data_real, sixteenth, eighth);
  assign cosine_imag = cosine(data_imag, sixteenth, eighth);
  assign sine_real = sine(data_real, sixteenth);
  assign sine_imag = sine(data_imag, sixteenth);
  assign sum_real = cosine_real + (conjugate ? -sine_imag : sine_imag) + HALF;
  assign sum_imag = cosine_imag + (conjugate ? sine_real : -sine_real) + HALF;

  // rounded product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real <= '0;
      product_imag <= '0;
      tag_2 <= '0;
    end else begin
      product_real <= 17'(sum_real >>> 14);
      product_imag <= 17'(sum_imag >>> 14);
      tag_2 <= tag_1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
      out_tag <= '0;
      out_position <= '0;
    end else begin
      out_real <= product_real;
      out_imag <= product_imag;
      out_tag <= tag_2;
      out_position <= tag_2[1] ? '0 : out_position + 2'd1;
    end
  end

endmodule
