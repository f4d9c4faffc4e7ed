// Partition 2 read timing

module read_window (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 test_mode_i,
  input  logic                 scan_en_i,
  input  logic [7:0]           ctrl_i,
  input  logic [63:0]          strip_seed_i,
  input  logic [63:0]          strip_corr_i,
  input  logic [15:0]          margin_west_i,
  input  logic [15:0]          margin_east_i,
  input  logic [3:0]           west_mismatch_i,
  input  logic [3:0]           east_mismatch_i,
  input  logic [3:0][7:0]      band_read_data_i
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
  logic [3:0]  cfg_we;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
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
  logic        part_skip_west;
  logic        part_skip_east;
  logic        part_cfg_we;
  logic [3:0]  part_cfg_addr;
  logic [15:0] part_cfg_data;
  logic        part_read_req;
  logic [8:0]  part_read_addr;
  logic [3:0]  part_read_byte;
  logic [7:0]  part_read_data;
  logic [3:0][7:0] read_data;
  logic        capture;
  logic        cfg_moved;
  logic        band_load;
  logic        reset_seen_q = 1'b0;
  logic        ready;
  logic        taken;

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
    .scan_en_i(scan_en_i),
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
    .cfg_we_o(cfg_we),
    .cfg_addr_o(cfg_addr),
    .cfg_data_o(cfg_data),
    .cfg_moved_o(cfg_moved)
  );

  crossing_timer u_timer (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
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

  // wire band 2 and partition 2 as the chip does
  assign band_load = capture || cfg_moved || read_req || !restart_n;

  partition_band u_band2 (
    .clk_i(clk_i),
    .reset_ni(reset_n),
    .scan_en_i(scan_en_i),
    .load_i(band_load),
    .test_mode_i(test_mode_i),
    .crossing_i(crossing),
    .write_addr_i(crossing_row),
    .edge_skip_west_i(1'b0),
    .edge_skip_east_i(1'b0),
    .cfg_we_i(cfg_we[2]),
    .cfg_addr_i(cfg_addr),
    .cfg_data_i(cfg_data),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(part_rst_n),
    .crossing_o(part_crossing),
    .write_addr_o(part_write_addr),
    .edge_skip_west_o(part_skip_west),
    .edge_skip_east_o(part_skip_east),
    .cfg_we_o(part_cfg_we),
    .cfg_addr_o(part_cfg_addr),
    .cfg_data_o(part_cfg_data),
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
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(4'd0),
    .scan_out_o(),
    .strip_seed_i(strip_seed_i),
    .strip_corr_i(strip_corr_i),
    .crossing_i(part_crossing),
    .write_addr_i(part_write_addr),
    .edge_skip_west_i(part_skip_west),
    .edge_skip_east_i(part_skip_east),
    .margin_west_o(),
    .margin_east_o(),
    .margin_west_i(margin_west_i),
    .margin_east_i(margin_east_i),
    .stub_valid_o(),
    .stub_o(),
    .stub_count_o(),
    .cfg_we_i(part_cfg_we),
    .cfg_addr_i(part_cfg_addr),
    .cfg_data_i(part_cfg_data),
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
    .scan_en_i(scan_en_i),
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
    .readout_o(),
    .readout_valid_o()
  );

  // Check nothing before the first reset, because the flip-flops start
  // from any value.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reset_seen_q <= 1'b1;
    end else begin
      reset_seen_q <= reset_seen_q;
    end
  end

  hold_ready u_ready (
    .clk_i(clk_i),
    .rst_ni(u_part2.reset_n),
    .read_done_i(u_part2.u_hits.read_done_q),
    .ready_o(ready)
  );

  // The readout sends the band's byte of partition 2 at the edges where
  // byte_q is 36 to 51, so the band samples it where byte_q is 35 to 50.
  assign taken = u_readout.byte_q >= 7'd35 && u_readout.byte_q <= 7'd50;

  always_comb begin
    if (reset_seen_q && taken) begin
      assert (ready);
    end
  end

endmodule
