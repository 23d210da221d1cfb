module azeq_out_stage (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  input  logic [7:0]  in_tuser,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic [7:0]  out_tuser
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_tdata  <= '0;
      out_tvalid <= 1'b0;
      out_tlast  <= 1'b0;
      out_tuser  <= '0;
    end else begin
      out_tdata  <= in_tdata;
      out_tvalid <= in_tvalid;
      out_tlast  <= in_tlast;
      out_tuser  <= in_tuser;
    end
  end

endmodule
