// Gourami-SBR top level

module gourami_sbr (
  input  logic         clk_i,
  input  logic         rst_ni,

  input  logic [255:0] strip_seed_i,
  input  logic [255:0] strip_corr_i,
  input  logic [7:0]   ctrl_i,

  input  logic [7:0]   link_west_i,
  input  logic [7:0]   link_east_i,
  output logic [7:0]   link_west_o,
  output logic [7:0]   link_east_o,

  output logic [35:0]  stub_o,
  output logic         stub_frame_o,
  output logic [7:0]   readout_o,
  output logic         readout_valid_o,

  input  logic         scan_en_i,
  input  logic         test_mode_i,
  input  logic [23:0]  scan_in_i,
  output logic [23:0]  scan_out_o
);

  localparam int PARTITIONS = 4;

  // resets
  logic reset_n;
  logic restart_n;

  // control and settings
  logic        trigger;
  logic        bc0;
  logic        resync;
  logic        write;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic [1:0]  edge_enable_ahead;
  logic [1:0]  cut;
  logic [2:0]  offset;
  logic [8:0]  latency;
  logic [3:0]  west_delay;
  logic [3:0]  east_delay;
  logic [3:0]  alignment;
  logic [2:0]  bend;
  logic [1:0]  check_off;
  logic [3:0]  cfg_we;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        alignment_moved;
  logic        cluster_moved;
  logic        cfg_moved;
  logic        band_load;

  // crossing timer
  logic        crossing;
  logic [8:0]  crossing_row;
  logic        capture;
  logic [2:0]  slot;
  logic [7:0]  tag;
  logic [1:0]  edge_enable;
  logic        aligned_valid;
  logic [2:0]  aligned_slot;
  logic [9:0]  capture_number;
  logic [11:0] bunch;
  logic [9:0]  depth;

  // readout requests
  logic        read_req;
  logic [8:0]  read_addr;
  logic [3:0]  read_byte;

  // partitions and their band registers
  logic [PARTITIONS-1:0]            part_rst_n;
  logic [PARTITIONS-1:0]            part_crossing;
  logic [PARTITIONS-1:0][8:0]       part_write_addr;
  logic [PARTITIONS-1:0]            part_skip_west;
  logic [PARTITIONS-1:0]            part_skip_east;
  logic [PARTITIONS-1:0]            part_cfg_we;
  logic [PARTITIONS-1:0][3:0]       part_cfg_addr;
  logic [PARTITIONS-1:0][15:0]      part_cfg_data;
  logic [PARTITIONS-1:0]            part_read_req;
  logic [PARTITIONS-1:0][8:0]       part_read_addr;
  logic [PARTITIONS-1:0][3:0]       part_read_byte;
  logic [PARTITIONS-1:0][41:0]      part_margin_west;
  logic [PARTITIONS-1:0][41:0]      part_margin_east;
  logic [PARTITIONS-1:0][15:0]      part_margin_west_in;
  logic [PARTITIONS-1:0][15:0]      part_margin_east_in;
  logic [PARTITIONS-1:0]            part_stub_valid;
  logic [PARTITIONS-1:0][9:0]       part_stub;
  logic [PARTITIONS-1:0][5:0]       part_stub_count;
  logic [PARTITIONS-1:0][7:0]       part_read_data;
  logic [PARTITIONS-1:0]            band_stub_valid;
  logic [PARTITIONS-1:0][9:0]       band_stub;
  logic [PARTITIONS-1:0][5:0]       band_stub_count;
  logic [PARTITIONS-1:0][7:0]       band_read_data;
  logic [PARTITIONS-1:0][1:0]       skip_ahead;

  // edges
  logic [7:0]  west_seed;
  logic [7:0]  west_corr;
  logic [7:0]  east_seed;
  logic [7:0]  east_corr;
  logic        west_check;
  logic        east_check;
  logic [7:0]  west_tag;
  logic [7:0]  east_tag;
  logic        west_window_mismatch;
  logic        east_window_mismatch;
  logic        west_link_moved;
  logic        east_link_moved;
  logic        west_moved;
  logic        east_moved;
  logic [3:0]  west_mismatch_count;
  logic [3:0]  east_mismatch_count;
  logic [2:0]  west_stub_valid;
  logic [2:0][11:0] west_stub;
  logic [3:0]  west_count;
  logic [2:0]  east_stub_valid;
  logic [2:0][11:0] east_stub;
  logic [3:0]  east_count;
  logic        record_valid;
  logic [2:0]  record_slot;
  logic [7:0]  record_tag;
  logic        unused_east_valid;
  logic [2:0]  unused_east_slot;
  logic [7:0]  unused_east_tag;
  logic [7:0]  unused_scan_in;

  // merge register
  logic        merge_load;
  logic [7:0]  merge_tag;
  logic [3:0]  merge_partition_count;
  logic [3:0]  merge_west_count;
  logic [3:0]  merge_east_count;
  logic [17:0] merge_valid;
  logic [17:0][11:0] merge_stub;

  // synchronise resets and decode control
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
    .edge_enable_o(edge_enable_ahead),
    .cut_o(cut),
    .offset_o(offset),
    .latency_o(latency),
    .west_delay_o(west_delay),
    .east_delay_o(east_delay),
    .alignment_o(alignment),
    .bend_o(bend),
    .link_o(check_off),
    .delays_moved_o(alignment_moved),
    .cluster_moved_o(cluster_moved),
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
    .edge_enable_i(edge_enable_ahead),
    .alignment_i(alignment),
    .crossing_o(crossing),
    .write_addr_o(crossing_row),
    .capture_o(capture),
    .slot_o(slot),
    .tag_o(tag),
    .edge_enable_o(edge_enable),
    .aligned_valid_o(aligned_valid),
    .aligned_slot_o(aligned_slot),
    .sequence_o(capture_number),
    .bunch_o(bunch),
    .depth_o(depth)
  );

  // skip the edge seeds in the end partitions only
  assign skip_ahead[0] = {1'b0, edge_enable_ahead[0]};
  assign skip_ahead[1] = 2'b00;
  assign skip_ahead[2] = 2'b00;
  assign skip_ahead[3] = {edge_enable_ahead[1], 1'b0};

  // Load the band's held registers after a capture, a configuration write
  // or a read request, and while the timer and readout are held in restart,
  // which clears the write row and read address without a band reset.
  assign band_load = capture || cfg_moved || read_req || !restart_n;

  // register everything at the partitions' north edges
  partition_band u_band0 (
    .clk_i(clk_i),
    .reset_ni(reset_n),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i),
    .load_i(band_load),
    .crossing_i(crossing),
    .write_addr_i(crossing_row),
    .edge_skip_west_i(skip_ahead[0][0]),
    .edge_skip_east_i(skip_ahead[0][1]),
    .cfg_we_i(cfg_we[0]),
    .cfg_addr_i(cfg_addr),
    .cfg_data_i(cfg_data),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(part_rst_n[0]),
    .crossing_o(part_crossing[0]),
    .write_addr_o(part_write_addr[0]),
    .edge_skip_west_o(part_skip_west[0]),
    .edge_skip_east_o(part_skip_east[0]),
    .cfg_we_o(part_cfg_we[0]),
    .cfg_addr_o(part_cfg_addr[0]),
    .cfg_data_o(part_cfg_data[0]),
    .read_req_o(part_read_req[0]),
    .read_addr_o(part_read_addr[0]),
    .read_byte_o(part_read_byte[0]),
    .stub_valid_i(part_stub_valid[0]),
    .stub_i(part_stub[0]),
    .stub_count_i(part_stub_count[0]),
    .read_data_i(part_read_data[0]),
    .stub_valid_o(band_stub_valid[0]),
    .stub_o(band_stub[0]),
    .stub_count_o(band_stub_count[0]),
    .read_data_o(band_read_data[0])
  );

  partition_band u_band1 (
    .clk_i(clk_i),
    .reset_ni(reset_n),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i),
    .load_i(band_load),
    .crossing_i(crossing),
    .write_addr_i(crossing_row),
    .edge_skip_west_i(skip_ahead[1][0]),
    .edge_skip_east_i(skip_ahead[1][1]),
    .cfg_we_i(cfg_we[1]),
    .cfg_addr_i(cfg_addr),
    .cfg_data_i(cfg_data),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(part_rst_n[1]),
    .crossing_o(part_crossing[1]),
    .write_addr_o(part_write_addr[1]),
    .edge_skip_west_o(part_skip_west[1]),
    .edge_skip_east_o(part_skip_east[1]),
    .cfg_we_o(part_cfg_we[1]),
    .cfg_addr_o(part_cfg_addr[1]),
    .cfg_data_o(part_cfg_data[1]),
    .read_req_o(part_read_req[1]),
    .read_addr_o(part_read_addr[1]),
    .read_byte_o(part_read_byte[1]),
    .stub_valid_i(part_stub_valid[1]),
    .stub_i(part_stub[1]),
    .stub_count_i(part_stub_count[1]),
    .read_data_i(part_read_data[1]),
    .stub_valid_o(band_stub_valid[1]),
    .stub_o(band_stub[1]),
    .stub_count_o(band_stub_count[1]),
    .read_data_o(band_read_data[1])
  );

  partition_band u_band2 (
    .clk_i(clk_i),
    .reset_ni(reset_n),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i),
    .load_i(band_load),
    .crossing_i(crossing),
    .write_addr_i(crossing_row),
    .edge_skip_west_i(skip_ahead[2][0]),
    .edge_skip_east_i(skip_ahead[2][1]),
    .cfg_we_i(cfg_we[2]),
    .cfg_addr_i(cfg_addr),
    .cfg_data_i(cfg_data),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(part_rst_n[2]),
    .crossing_o(part_crossing[2]),
    .write_addr_o(part_write_addr[2]),
    .edge_skip_west_o(part_skip_west[2]),
    .edge_skip_east_o(part_skip_east[2]),
    .cfg_we_o(part_cfg_we[2]),
    .cfg_addr_o(part_cfg_addr[2]),
    .cfg_data_o(part_cfg_data[2]),
    .read_req_o(part_read_req[2]),
    .read_addr_o(part_read_addr[2]),
    .read_byte_o(part_read_byte[2]),
    .stub_valid_i(part_stub_valid[2]),
    .stub_i(part_stub[2]),
    .stub_count_i(part_stub_count[2]),
    .read_data_i(part_read_data[2]),
    .stub_valid_o(band_stub_valid[2]),
    .stub_o(band_stub[2]),
    .stub_count_o(band_stub_count[2]),
    .read_data_o(band_read_data[2])
  );

  partition_band u_band3 (
    .clk_i(clk_i),
    .reset_ni(reset_n),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i),
    .load_i(band_load),
    .crossing_i(crossing),
    .write_addr_i(crossing_row),
    .edge_skip_west_i(skip_ahead[3][0]),
    .edge_skip_east_i(skip_ahead[3][1]),
    .cfg_we_i(cfg_we[3]),
    .cfg_addr_i(cfg_addr),
    .cfg_data_i(cfg_data),
    .read_req_i(read_req),
    .read_addr_i(read_addr),
    .read_byte_i(read_byte),
    .rst_no(part_rst_n[3]),
    .crossing_o(part_crossing[3]),
    .write_addr_o(part_write_addr[3]),
    .edge_skip_west_o(part_skip_west[3]),
    .edge_skip_east_o(part_skip_east[3]),
    .cfg_we_o(part_cfg_we[3]),
    .cfg_addr_o(part_cfg_addr[3]),
    .cfg_data_o(part_cfg_data[3]),
    .read_req_o(part_read_req[3]),
    .read_addr_o(part_read_addr[3]),
    .read_byte_o(part_read_byte[3]),
    .stub_valid_i(part_stub_valid[3]),
    .stub_i(part_stub[3]),
    .stub_count_i(part_stub_count[3]),
    .read_data_i(part_read_data[3]),
    .stub_valid_o(band_stub_valid[3]),
    .stub_o(band_stub[3]),
    .stub_count_o(band_stub_count[3]),
    .read_data_o(band_read_data[3])
  );

  // Wire the margins across the channels: 13 correlation and 3 seed strips
  // from each neighbour, nothing beyond the chip ends.
  assign part_margin_west_in[0] = '0;
  assign part_margin_east_in[3] = '0;

  for (genvar k = 0; k < PARTITIONS - 1; k++) begin : g_channel
    assign part_margin_west_in[k + 1] = {part_margin_east[k][41:39], part_margin_east[k][25:13]};
    assign part_margin_east_in[k] = {part_margin_west[k + 1][28:26], part_margin_west[k + 1][12:0]};
  end

  // place the partitions
  stub_finder u_part0 (
    .clk_i(clk_i),
    .rst_ni(part_rst_n[0]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[11:8]),
    .scan_out_o(scan_out_o[11:8]),
    .strip_seed_i(strip_seed_i[63:0]),
    .strip_corr_i(strip_corr_i[63:0]),
    .crossing_i(part_crossing[0]),
    .write_addr_i(part_write_addr[0]),
    .edge_skip_west_i(part_skip_west[0]),
    .edge_skip_east_i(part_skip_east[0]),
    .margin_west_o(part_margin_west[0]),
    .margin_east_o(part_margin_east[0]),
    .margin_west_i(part_margin_west_in[0]),
    .margin_east_i(part_margin_east_in[0]),
    .stub_valid_o(part_stub_valid[0]),
    .stub_o(part_stub[0]),
    .stub_count_o(part_stub_count[0]),
    .cfg_we_i(part_cfg_we[0]),
    .cfg_addr_i(part_cfg_addr[0]),
    .cfg_data_i(part_cfg_data[0]),
    .read_req_i(part_read_req[0]),
    .read_addr_i(part_read_addr[0]),
    .read_byte_i(part_read_byte[0]),
    .read_data_o(part_read_data[0])
  );

  stub_finder u_part1 (
    .clk_i(clk_i),
    .rst_ni(part_rst_n[1]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[15:12]),
    .scan_out_o(scan_out_o[15:12]),
    .strip_seed_i(strip_seed_i[127:64]),
    .strip_corr_i(strip_corr_i[127:64]),
    .crossing_i(part_crossing[1]),
    .write_addr_i(part_write_addr[1]),
    .edge_skip_west_i(part_skip_west[1]),
    .edge_skip_east_i(part_skip_east[1]),
    .margin_west_o(part_margin_west[1]),
    .margin_east_o(part_margin_east[1]),
    .margin_west_i(part_margin_west_in[1]),
    .margin_east_i(part_margin_east_in[1]),
    .stub_valid_o(part_stub_valid[1]),
    .stub_o(part_stub[1]),
    .stub_count_o(part_stub_count[1]),
    .cfg_we_i(part_cfg_we[1]),
    .cfg_addr_i(part_cfg_addr[1]),
    .cfg_data_i(part_cfg_data[1]),
    .read_req_i(part_read_req[1]),
    .read_addr_i(part_read_addr[1]),
    .read_byte_i(part_read_byte[1]),
    .read_data_o(part_read_data[1])
  );

  stub_finder u_part2 (
    .clk_i(clk_i),
    .rst_ni(part_rst_n[2]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[19:16]),
    .scan_out_o(scan_out_o[19:16]),
    .strip_seed_i(strip_seed_i[191:128]),
    .strip_corr_i(strip_corr_i[191:128]),
    .crossing_i(part_crossing[2]),
    .write_addr_i(part_write_addr[2]),
    .edge_skip_west_i(part_skip_west[2]),
    .edge_skip_east_i(part_skip_east[2]),
    .margin_west_o(part_margin_west[2]),
    .margin_east_o(part_margin_east[2]),
    .margin_west_i(part_margin_west_in[2]),
    .margin_east_i(part_margin_east_in[2]),
    .stub_valid_o(part_stub_valid[2]),
    .stub_o(part_stub[2]),
    .stub_count_o(part_stub_count[2]),
    .cfg_we_i(part_cfg_we[2]),
    .cfg_addr_i(part_cfg_addr[2]),
    .cfg_data_i(part_cfg_data[2]),
    .read_req_i(part_read_req[2]),
    .read_addr_i(part_read_addr[2]),
    .read_byte_i(part_read_byte[2]),
    .read_data_o(part_read_data[2])
  );

  stub_finder u_part3 (
    .clk_i(clk_i),
    .rst_ni(part_rst_n[3]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[23:20]),
    .scan_out_o(scan_out_o[23:20]),
    .strip_seed_i(strip_seed_i[255:192]),
    .strip_corr_i(strip_corr_i[255:192]),
    .crossing_i(part_crossing[3]),
    .write_addr_i(part_write_addr[3]),
    .edge_skip_west_i(part_skip_west[3]),
    .edge_skip_east_i(part_skip_east[3]),
    .margin_west_o(part_margin_west[3]),
    .margin_east_o(part_margin_east[3]),
    .margin_west_i(part_margin_west_in[3]),
    .margin_east_i(part_margin_east_in[3]),
    .stub_valid_o(part_stub_valid[3]),
    .stub_o(part_stub[3]),
    .stub_count_o(part_stub_count[3]),
    .cfg_we_i(part_cfg_we[3]),
    .cfg_addr_i(part_cfg_addr[3]),
    .cfg_data_i(part_cfg_data[3]),
    .read_req_i(part_read_req[3]),
    .read_addr_i(part_read_addr[3]),
    .read_byte_i(part_read_byte[3]),
    .read_data_o(part_read_data[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out_o[7:0] = '0;
  assign unused_scan_in = scan_in_i[7:0];

  // send the edge strips
  link_tx u_link_tx_west (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .capture_i(capture),
    .tag_i(tag),
    .seed_i(part_margin_west[0][33:26]),
    .corr_i(part_margin_west[0][7:0]),
    .link_o(link_west_o)
  );

  link_tx u_link_tx_east (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .capture_i(capture),
    .tag_i(tag),
    .seed_i(part_margin_east[3][41:34]),
    .corr_i(part_margin_east[3][25:18]),
    .link_o(link_east_o)
  );

  // receive the neighbours' words
  link_rx u_link_rx_west (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .link_i(link_west_i),
    .delay_i(west_delay),
    .seed_o(west_seed),
    .corr_o(west_corr),
    .moved_o(west_link_moved),
    .check_i(west_check),
    .tag_i(west_tag),
    .check_off_i(check_off[0]),
    .window_mismatch_o(west_window_mismatch),
    .mismatch_count_o(west_mismatch_count)
  );

  link_rx u_link_rx_east (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .link_i(link_east_i),
    .delay_i(east_delay),
    .seed_o(east_seed),
    .corr_o(east_corr),
    .moved_o(east_link_moved),
    .check_i(east_check),
    .tag_i(east_tag),
    .check_off_i(check_off[1]),
    .window_mismatch_o(east_window_mismatch),
    .mismatch_count_o(east_mismatch_count)
  );

  // find the edge stubs
  edge_window #(
    .EAST(1'b0)
  ) u_edge_west (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .capture_i(capture),
    .slot_i(slot),
    .tag_i(tag),
    .enable_i(edge_enable[0]),
    .margin_i(part_margin_west[0]),
    .aligned_valid_i(aligned_valid),
    .aligned_slot_i(aligned_slot),
    .neighbour_seed_i(west_seed),
    .neighbour_corr_i(west_corr),
    .neighbour_moved_i(west_link_moved),
    .check_o(west_check),
    .tag_o(west_tag),
    .mismatch_i(west_window_mismatch),
    .cut_i(cut),
    .offset_i(offset),
    .cluster_moved_i(cluster_moved),
    .stub_valid_o(west_stub_valid),
    .stub_o(west_stub),
    .count_o(west_count),
    .record_valid_o(record_valid),
    .record_slot_o(record_slot),
    .record_tag_o(record_tag),
    .moved_o(west_moved)
  );

  edge_window #(
    .EAST(1'b1)
  ) u_edge_east (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .capture_i(capture),
    .slot_i(slot),
    .tag_i(tag),
    .enable_i(edge_enable[1]),
    .margin_i(part_margin_east[3]),
    .aligned_valid_i(aligned_valid),
    .aligned_slot_i(aligned_slot),
    .neighbour_seed_i(east_seed),
    .neighbour_corr_i(east_corr),
    .neighbour_moved_i(east_link_moved),
    .check_o(east_check),
    .tag_o(east_tag),
    .mismatch_i(east_window_mismatch),
    .cut_i(cut),
    .offset_i(offset),
    .cluster_moved_i(cluster_moved),
    .stub_valid_o(east_stub_valid),
    .stub_o(east_stub),
    .count_o(east_count),
    .record_valid_o(unused_east_valid),
    .record_slot_o(unused_east_slot),
    .record_tag_o(unused_east_tag),
    .moved_o(east_moved)
  );

  // merge and sort the stubs
  stub_merge u_merge (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .capture_i(capture),
    .alignment_i(alignment),
    .alignment_moved_i(alignment_moved),
    .partition_valid_i(band_stub_valid),
    .partition_stub_i(band_stub),
    .partition_count_i(band_stub_count),
    .west_valid_i(west_stub_valid),
    .west_stub_i(west_stub),
    .west_count_i(west_count),
    .east_valid_i(east_stub_valid),
    .east_stub_i(east_stub),
    .east_count_i(east_count),
    .record_valid_i(record_valid),
    .record_slot_i(record_slot),
    .record_tag_i(record_tag),
    .west_moved_i(west_moved),
    .east_moved_i(east_moved),
    .load_o(merge_load),
    .tag_o(merge_tag),
    .partition_count_o(merge_partition_count),
    .west_count_o(merge_west_count),
    .east_count_o(merge_east_count),
    .stub_valid_o(merge_valid),
    .stub_o(merge_stub)
  );

  stub_sort u_sort (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .load_i(merge_load),
    .tag_i(merge_tag),
    .partition_count_i(merge_partition_count),
    .west_count_i(merge_west_count),
    .east_count_i(merge_east_count),
    .stub_valid_i(merge_valid),
    .stub_i(merge_stub),
    .bend_cut_i(bend),
    .stub_o(stub_o),
    .stub_frame_o(stub_frame_o)
  );

  // queue triggers and read events out
  readout u_readout (
    .clk_i(clk_i),
    .rst_ni(restart_n),
    .scan_en_i(scan_en_i),
    .trigger_i(trigger),
    .latency_i(latency),
    .sequence_i(capture_number),
    .bunch_i(bunch),
    .depth_i(depth),
    .west_mismatch_i(west_mismatch_count),
    .east_mismatch_i(east_mismatch_count),
    .read_req_o(read_req),
    .read_addr_o(read_addr),
    .read_byte_o(read_byte),
    .read_data_i(band_read_data),
    .readout_o(readout_o),
    .readout_valid_o(readout_valid_o)
  );

endmodule
