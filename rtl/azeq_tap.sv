module azeq_tap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic [3:0]         shift,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic               in_valid,
  input  logic               in_burst,
  input  logic               in_good,
  input  logic [7:0]         in_position,
  output logic               tap_valid,
  output logic [15:0]        tap_data,
  output logic [7:0]         tap_bin,
  output logic               tap_first,
  output logic               tap_last,
  output logic               tap_error
);

  function automatic logic [7:0] reduce(input logic signed [15:0] value, input logic [3:0] amount);
    logic signed [16:0] half;
    logic signed [16:0] shifted;
    half = (17'sd1 <<< amount) >>> 1;
    shifted = (17'(value) + half) >>> amount;
    if (shifted > 17'sd127) begin
      return 8'sd127;
    end
    if (shifted < -17'sd127) begin
      return -8'sd127;
    end
    return 8'(shifted);
  endfunction

  logic taken;

  // The FFT output register holds a sample through a stall, so the tap is counted only in
  // the advance cycle that moves it on.
  assign taken = advance & in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_data <= '0;
      tap_bin <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_error <= 1'b0;
    end else begin
      tap_valid <= taken;
      tap_data <= {reduce(in_imag, shift), reduce(in_real, shift)};
      tap_bin <= {in_position[0], in_position[1], in_position[2], in_position[3], in_position[4], in_position[5], in_position[6], in_position[7]};
      tap_first <= taken & in_burst;
      tap_last <= taken & (in_position == 8'd255);
      tap_error <= taken & ~in_good;
    end
  end

endmodule
