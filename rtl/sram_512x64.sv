// SRAM 512 x 64

module sram_512x64 (
  input  logic        clk_i,
  input  logic        enable_i,
  input  logic        write_i,
  input  logic        read_i,
  input  logic [8:0]  addr_i,
  input  logic [63:0] data_i,
  output logic [63:0] data_o
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk_i),
    .A_MEN(enable_i),
    .A_WEN(write_i),
    .A_REN(read_i),
    .A_ADDR(addr_i),
    .A_DIN(data_i),
    .A_DLY(1'b1),
    .A_DOUT(data_o),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
