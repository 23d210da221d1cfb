module azeq_chan_framing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] beat_real,
  input  logic signed [11:0] beat_imag,
  input  logic               beat_valid,
  input  logic               beat_last,
  input  logic [5:0]         load_count,
  input  logic               load,
  output logic               advance,
  output logic signed [11:0] sample_real,
  output logic signed [11:0] sample_imag,
  output logic [1:0]         sample_tag,
  output logic               sample_block,
  output logic               good_end,
  output logic               bad_end,
  output logic [5:0]         line_count
);

  logic       sample_valid;
  logic       sample_first;
  logic       in_line;
  logic       dropping;
  logic [7:0] last_position;
  logic [7:0] position;
  logic       line_end;

  assign advance = ~in_line | beat_valid;

  // beats after a 256th beat without TLAST are dropped up to the next TLAST
  assign sample_valid = beat_valid & ~dropping;
  assign sample_first = sample_valid & ~in_line;

  // The position keeps counting through idle slots, so the stages go on draining the
  // previous line in the mode its positions call for.
  assign position = sample_first ? 8'd0 : last_position + 8'd1;
  assign sample_block = position[7];

  // A line's first slot carries its burst (count 0) in place of the valid bit, and every
  // other sample slot carries the valid bit alone. An empty slot carries zero.
  assign sample_tag = {sample_first, sample_first ? line_count == 6'd0 : sample_valid};

  assign sample_real = sample_valid ? beat_real : '0;
  assign sample_imag = sample_valid ? beat_imag : '0;

  assign line_end = sample_valid & (beat_last | position == 8'd255);
  assign good_end = sample_valid & beat_last & position == 8'd255;
  assign bad_end = line_end & ~good_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      dropping <= 1'b0;
      last_position <= 8'd255;
      line_count <= '0;
    end else begin
      if (sample_valid) begin
        in_line <= ~line_end;
      end
      if (dropping) begin
        dropping <= ~(beat_valid & beat_last);
      end else begin
        dropping <= sample_valid & position == 8'd255 & ~beat_last;
      end
      if (advance) begin
        last_position <= position;
      end
      if (load) begin
        line_count <= load_count;
      end else if (line_end) begin
        line_count <= line_count + 6'd1;
      end
    end
  end

endmodule
