// Clock and first reset for the read path proof

// The clock toggles at every step of the proof, and rst_ni is low at the
// first step, so the proof starts from a reset as the chip does. rst_ni may
// change at any step after that, also between two rising edges, and
// test_mode_i only in a step where rst_ni is low.
module read_clock (
  input         rst_ni,
  input         test_mode_i,
  input  [7:0]  ctrl_i,
  input  [63:0] strip_seed_i,
  input  [63:0] strip_corr_i,
  input  [3:0]  west_mismatch_i,
  input  [3:0]  east_mismatch_i,
  input  [31:0] band_read_data_i,
  output [7:0]  readout_o,
  output        readout_valid_o
);

  reg clk = 1'b0;
  reg test_mode_q = 1'b0;
  reg started_q = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    test_mode_q <= test_mode_i;
    started_q <= 1'b1;
  end

  initial assume (!rst_ni);

  always @* begin
    if (started_q && test_mode_i != test_mode_q) begin
      assume (!rst_ni);
    end
  end

  read_path u_path (
    .clk_i(clk),
    .rst_ni(rst_ni),
    .test_mode_i(test_mode_i),
    .ctrl_i(ctrl_i),
    .strip_seed_i(strip_seed_i),
    .strip_corr_i(strip_corr_i),
    .west_mismatch_i(west_mismatch_i),
    .east_mismatch_i(east_mismatch_i),
    .band_read_data_i(band_read_data_i),
    .readout_o(readout_o),
    .readout_valid_o(readout_valid_o)
  );

endmodule
