module azeq_fft_stage #(
  parameter int STAGE = 3,
  parameter int IN_WIDTH = 15,
  parameter int OUT_WIDTH = 15,
  parameter int SHIFT = 1,
  parameter bit ROTATE = 1'b0,
  parameter int POSITION_WIDTH = 8,
  // banks of the feedback delay: 1 keeps it a shift register on the stage's clock
  parameter int BANKS = 1
) (
  input  logic                        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        free_clk,
  input  logic                        advance,
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        rst_n,
  input  logic signed [IN_WIDTH-1:0]  in_real,
  input  logic signed [IN_WIDTH-1:0]  in_imag,
  input  logic [1:0]                  in_tag,
  input  logic [ROTATE:0]              in_block,
  output logic signed [OUT_WIDTH-1:0] out_real,
  output logic signed [OUT_WIDTH-1:0] out_imag,
  output logic [1:0]                  out_tag,
  output logic [POSITION_WIDTH-1:0]   out_position
);

  localparam int DEPTH = 2 ** (8 - STAGE);
  localparam int STORE_WIDTH = IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH;

  localparam int WORD_WIDTH = 2 * STORE_WIDTH + 2;

  logic [STORE_WIDTH-1:0]            delayed_real;
  logic [STORE_WIDTH-1:0]            delayed_imag;
  logic [1:0]                        delayed_tag;
  logic                              second;
  logic                              rotate;
  logic signed [OUT_WIDTH-1:0]       result_real;
  logic signed [OUT_WIDTH-1:0]       result_imag;
  logic signed [STORE_WIDTH-1:0]     store_real;
  logic signed [STORE_WIDTH-1:0]     store_imag;

  // mode from the block bits of the input position
  assign second = in_block[0];
  assign rotate = ROTATE && in_block[ROTATE] && second;

  azeq_fft_butterfly #(
    .IN_WIDTH    (IN_WIDTH),
    .OUT_WIDTH   (OUT_WIDTH),
    .SHIFT       (SHIFT),
    .STORE_WIDTH (STORE_WIDTH)
  ) u_butterfly (
    .second       (second),
    .rotate       (rotate),
    .in_real      (in_real),
    .in_imag      (in_imag),
    .delayed_real (signed'(delayed_real)),
    .delayed_imag (signed'(delayed_imag)),
    .out_real     (result_real),
    .out_imag     (result_imag),
    .store_real   (store_real),
    .store_imag   (store_imag)
  );

  // feedback delay
  if (BANKS > 1) begin : g_banked
    azeq_fft_delay #(
      .DEPTH (DEPTH),
      .WIDTH (WORD_WIDTH),
      .BANKS (BANKS)
    ) u_delay (
      .clk       (free_clk),
      .stage_clk (clk),
      .rst_n     (rst_n),
      .advance   (advance),
      .scan_en   (scan_en),
      .in_word   ({in_tag, store_imag, store_real}),
      .out_word  ({delayed_tag, delayed_imag, delayed_real})
    );
  end else begin : g_shift
    logic [DEPTH-1:0][STORE_WIDTH-1:0] delay_real;
    logic [DEPTH-1:0][STORE_WIDTH-1:0] delay_imag;
    logic [DEPTH-1:0][1:0]             delay_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_real <= '0;
        delay_imag <= '0;
        delay_tag <= '0;
      end else begin
        delay_real[0] <= store_real;
        delay_imag[0] <= store_imag;
        delay_tag[0] <= in_tag;
        for (int index = 1; index < DEPTH; index++) begin
          delay_real[index] <= delay_real[index-1];
          delay_imag[index] <= delay_imag[index-1];
          delay_tag[index] <= delay_tag[index-1];
        end
      end
    end

    assign delayed_real = delay_real[DEPTH-1];
    assign delayed_imag = delay_imag[DEPTH-1];
    assign delayed_tag = delay_tag[DEPTH-1];
  end

  // butterfly output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
      out_tag <= '0;
      out_position <= '0;
    end else begin
      out_real <= result_real;
      out_imag <= result_imag;
      out_tag <= delayed_tag;
      out_position <= delayed_tag[1] ? '0 : out_position + POSITION_WIDTH'(1);
    end
  end

endmodule
