module azeq_fft_stage_memory #(
  parameter int STAGE = 1,
  parameter int IN_WIDTH = 12,
  parameter int OUT_WIDTH = 13,
  parameter int SHIFT = 0,
  parameter bit ROTATE = 1'b0,
  parameter int POSITION_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [IN_WIDTH-1:0]  in_real,
  input  logic signed [IN_WIDTH-1:0]  in_imag,
  input  logic [1:0]                  in_tag,
  input  logic [ROTATE:0]              in_block,
  output logic [7:0]                  write_address,
  output logic [31:0]                 write_data,
  output logic [7:0]                  read_address,
  input  logic [31:0]                 read_data,
  output logic signed [OUT_WIDTH-1:0] out_real,
  output logic signed [OUT_WIDTH-1:0] out_imag,
  output logic [1:0]                  out_tag,
  output logic [POSITION_WIDTH-1:0]   out_position
);

  localparam int DEPTH = 2 ** (8 - STAGE);
  localparam int STORE_WIDTH = IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH;
  localparam int SPARE = 30 - 2 * STORE_WIDTH;
  localparam logic [7:0] LAST = 8'(DEPTH - 2);

  logic [31:0]                   captured;
  // the spare bits between the data and the tags are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                   word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          filled;
  logic                          primed;
  logic                          second;
  logic                          rotate;
  logic signed [OUT_WIDTH-1:0]   result_real;
  logic signed [OUT_WIDTH-1:0]   result_imag;
  logic signed [STORE_WIDTH-1:0] store_real;
  logic signed [STORE_WIDTH-1:0] store_imag;

  // circular buffer of DEPTH - 1 words, read one ahead of the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address <= 8'd1;
    end else begin
      write_address <= write_address == LAST ? 8'd0 : write_address + 8'd1;
      read_address <= read_address == LAST ? 8'd0 : read_address + 8'd1;
    end
  end

  // read data straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  // Words read before the buffer has been written once are unknown, so their tags and data
  // are forced to zero until the first read of a written word reaches the capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
      primed <= 1'b0;
    end else begin
      filled <= filled | (write_address == LAST);
      primed <= filled;
    end
  end

  assign word = primed ? captured : '0;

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
    .delayed_real (signed'(word[STORE_WIDTH-1:0])),
    .delayed_imag (signed'(word[2*STORE_WIDTH-1:STORE_WIDTH])),
    .out_real     (result_real),
    .out_imag     (result_imag),
    .store_real   (store_real),
    .store_imag   (store_imag)
  );

  // tags in the top bits of the word
  assign write_data = {in_tag, SPARE'(0), store_imag, store_real};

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
      out_tag <= word[31:30];
      out_position <= word[31] ? '0 : out_position + POSITION_WIDTH'(1);
    end
  end

endmodule
