// SRAM and clock gate models for the proofs

// The data output changes only at a read, as in the kit's model, and takes
// a free value there (the wire fresh, which the proof makes an input), so
// every content of the array is covered without modelling it.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] fresh;
  logic        loaded_q;
  logic [63:0] data_q;

  // load a free value at the first edge, for the contents at power-up
  always_ff @(posedge A_CLK) begin
    loaded_q <= 1'b1;
    if ((A_MEN && A_REN) || !loaded_q) begin
      data_q <= fresh;
    end
  end

  assign A_DOUT = data_q;

endmodule

// latch open while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
