// Readout through partition 2

module read_path (
  input  logic            clk_i,
  input  logic            rst_ni,
  input  logic            test_mode_i,
  input  logic [7:0]      ctrl_i,
  input  logic [63:0]     strip_seed_i,
  input  logic [63:0]     strip_corr_i,
  input  logic [3:0]      west_mismatch_i,
  input  logic [3:0]      east_mismatch_i,
  input  logic [3:0][7:0] band_read_data_i,
  output logic [7:0]      readout_o,
  output logic            readout_valid_o
);

  logic        reset_n;
  logic        restart_n;
  logic        trigger;
  logic        bc0;
  logic        resync;
  logic        write;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic [1:0]  edge_enable;
  logic [8:0]  latency;
  logic [3:0]  alignment;
  logic        crossing;
  logic [8:0]  crossing_row;
  logic [9:0]  capture_number;
  logic [11:0] bunch;
  logic [9:0]  depth;
  logic        read_req;
  logic [8:0]  read_addr;
  logic [3:0]  read_byte;
  logic        part_rst_n;
  logic        part_crossing;
  logic [8:0]  part_write_addr;
  logic        part_read_req;
  logic        capture;
  logic        cfg_moved;
  logic        band_load;
  logic [8:0]  part_read_addr;
  logic [3:0]  part_read_byte;
  logic [7:0]  part_read_data;
  logic [3:0][7:0] read_data;

  reset_sync u_reset (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_mode_i(test_mode_i),
    .restart_i(resync),
    .reset_no(reset_n),
    .restart_no(restart_n)
  );

  control_decoder u_decoder (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .ctrl_i(ctrl_i),
    .trigger_o(trigger),
    .bc0_o(bc0),
    .resync_o(resync),
    .write_o(write),
    .write_addr_o(write_addr),
    .write_data_o(write_data)
  );

  config_registers u_config (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(1'b0),
    .write_i(write),
    .write_addr_i(write_addr),
    .write_data_i(write_data),
    .edge_enable_o(edge_enable),
    .cut_o(),
    .offset_o(),
    .latency_o(latency),
    .west_delay_o(),
    .east_delay_o(),
    .alignment_o(alignment),
    .cfg_we_o(),
    .cfg_addr_o(),
    .cfg_data_o(),
    .cfg_moved_o(cfg_moved)
  );

  crossing_timer u_timer (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(1'b0),
    .bc0_i(bc0),
    .edge_enable_i(edge_enable),
    .alignment_i(alignment),
    .crossing_o(crossing),
    .write_addr_o(crossing_row),
    .capture_o(capture),
    .slot_o(),
    .tag_o(),
    .edge_enable_o(),
    .aligned_valid_o(),
    .aligned_slot_o(),
    .sequence_o(capture_number),
    .bunch_o(bunch),
    .depth_o(depth)
  );

  // load the band as the top does
  assign band_load = capture || cfg_moved || read_req || !restart_n;

  partition_band u_band2 (
    .clk_i(clk_i),
    .reset_ni(reset_n),
    .scan_en_i(1'b0),
    .load_i(band_load),
    .test_mode_i(test_mode_i),
    .crossing_i(crossing),
    .write_addr_i(crossing_row),
    .edge_skip_west_i(1'b0),
    .edge_skip_east_i(1'b0),
    .cfg_we_i(1'b0),
    .cfg_addr_i(4'd0),
    .cfg_data_i(16'd0),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(part_rst_n),
    .crossing_o(part_crossing),
    .write_addr_o(part_write_addr),
    .edge_skip_west_o(),
    .edge_skip_east_o(),
    .cfg_we_o(),
    .cfg_addr_o(),
    .cfg_data_o(),
    .read_req_o(part_read_req),
    .read_addr_o(part_read_addr),
    .read_byte_o(part_read_byte),
    .stub_valid_i(1'b0),
    .stub_i(10'd0),
    .stub_count_i(6'd0),
    .read_data_i(part_read_data),
    .stub_valid_o(),
    .stub_o(),
    .stub_count_o(),
    .read_data_o(read_data[2])
  );

  stub_finder u_part2 (
    .clk_i(clk_i),
    .rst_ni(part_rst_n),
    .scan_en_i(1'b0),
    .test_mode_i(test_mode_i),
    .scan_in_i(4'd0),
    .scan_out_o(),
    .strip_seed_i(strip_seed_i),
    .strip_corr_i(strip_corr_i),
    .crossing_i(part_crossing),
    .write_addr_i(part_write_addr),
    .edge_skip_west_i(1'b0),
    .edge_skip_east_i(1'b0),
    .margin_west_o(),
    .margin_east_o(),
    .margin_west_i(16'd0),
    .margin_east_i(16'd0),
    .stub_valid_o(),
    .stub_o(),
    .stub_count_o(),
    .cfg_we_i(1'b0),
    .cfg_addr_i(4'd0),
    .cfg_data_i(16'd0),
    .read_req_i(part_read_req),
    .read_addr_i(part_read_addr),
    .read_byte_i(part_read_byte),
    .read_data_o(part_read_data)
  );

  // the other partitions' bytes come from free inputs
  assign read_data[0] = band_read_data_i[0];
  assign read_data[1] = band_read_data_i[1];
  assign read_data[3] = band_read_data_i[3];

  readout u_readout (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(1'b0),
    .trigger_i(trigger),
    .latency_i(latency),
    .sequence_i(capture_number),
    .bunch_i(bunch),
    .depth_i(depth),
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
