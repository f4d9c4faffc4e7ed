// Partition 2 bytes at the readout pins

module read_pins #(
  parameter bit SPLIT = 1'b0
) (
  input  logic            clk_i,
  input  logic            reset_ni,
  input  logic            restart_ni,
  input  logic            test_mode_i,
  input  logic            trigger_i,
  input  logic [8:0]      latency_i,
  input  logic [9:0]      sequence_i,
  input  logic [11:0]     bunch_i,
  input  logic [9:0]      depth_i,
  input  logic [3:0]      west_mismatch_i,
  input  logic [3:0]      east_mismatch_i,
  input  logic [3:0][7:0] band_read_data_i,
  input  logic [7:0]      taken_data_i,
  input  logic [7:0]      other_data_i,
  input  logic            band_load_i,
  output logic            part_read_req_o,
  output logic [8:0]      part_read_addr_o,
  output logic [3:0]      part_read_byte_o,
  output logic [7:0]      readout_o,
  output logic            readout_valid_o
);

  logic            read_req;
  logic [8:0]      read_addr;
  logic [3:0]      read_byte;
  logic            taken;
  logic [7:0]      part_read_data;
  logic [3:0][7:0] read_data;

  // The readout sends partition 2's byte only where the band sampled it
  // with byte_q at 35 to 50. With SPLIT set, a free byte replaces it
  // everywhere else.
  assign taken = u_readout.byte_q >= 7'd35 && u_readout.byte_q <= 7'd50;
  assign part_read_data = SPLIT && !taken ? other_data_i : taken_data_i;

  // The band's load enable is free here, which covers the one that the top
  // derives from the crossing, the write and the read request.
  partition_band u_band2 (
    .clk_i(clk_i),
    .reset_ni(reset_ni),
    .scan_en_i(1'b0),
    .load_i(band_load_i),
    .test_mode_i(test_mode_i),
    .crossing_i(1'b0),
    .write_addr_i(9'd0),
    .edge_skip_west_i(1'b0),
    .edge_skip_east_i(1'b0),
    .cfg_we_i(1'b0),
    .cfg_addr_i(4'd0),
    .cfg_data_i(16'd0),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(),
    .crossing_o(),
    .write_addr_o(),
    .edge_skip_west_o(),
    .edge_skip_east_o(),
    .cfg_we_o(),
    .cfg_addr_o(),
    .cfg_data_o(),
    .read_req_o(part_read_req_o),
    .read_addr_o(part_read_addr_o),
    .read_byte_o(part_read_byte_o),
    .stub_valid_i(1'b0),
    .stub_i(10'd0),
    .stub_count_i(6'd0),
    .read_data_i(part_read_data),
    .stub_valid_o(),
    .stub_o(),
    .stub_count_o(),
    .read_data_o(read_data[2])
  );

  // the other partitions' bytes come from free inputs
  assign read_data[0] = band_read_data_i[0];
  assign read_data[1] = band_read_data_i[1];
  assign read_data[3] = band_read_data_i[3];

  readout u_readout (
    .clk_i(clk_i),
    .rst_ni(restart_ni),
    .scan_en_i(1'b0),
    .trigger_i(trigger_i),
    .latency_i(latency_i),
    .sequence_i(sequence_i),
    .bunch_i(bunch_i),
    .depth_i(depth_i),
    .west_mismatch_i(west_mismatch_i),
    .east_mismatch_i(east_mismatch_i),
    .read_req_o(read_req),
    .read_addr_o(read_addr),
    .read_byte_o(read_byte),
    .read_data_i(read_data),
    .readout_o(readout_o),
    .readout_valid_o(readout_valid_o)
  );

endmodule
