// Control decoder to the partitions' configuration

module config_path (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 test_mode_i,
  input  logic [7:0]           ctrl_i,
  input  logic [3:0]           part_rst_ni,
  output logic                 trigger_o,
  output logic                 bc0_o,
  output logic [1:0]           edge_enable_o,
  output logic [1:0]           cut_o,
  output logic [2:0]           offset_o,
  output logic [8:0]           latency_o,
  output logic [3:0]           west_delay_o,
  output logic [3:0]           east_delay_o,
  output logic [3:0]           alignment_o,
  output logic [2:0]           bend_o,
  output logic [3:0]           band_rst_no,
  output logic [3:0][63:0]     seed_mask_o,
  output logic [3:0][63:0]     corr_mask_o,
  output logic [3:0][2:0]      part_cut_o,
  output logic [3:0][2:0]      part_offset_o
);

  logic        reset_n;
  logic        restart_n;
  logic        resync;
  logic        write;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic [3:0]  cfg_we;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;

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
    .trigger_o(trigger_o),
    .bc0_o(bc0_o),
    .resync_o(resync),
    .write_o(write),
    .write_addr_o(write_addr),
    .write_data_o(write_data)
  );

  config_registers u_config (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .write_i(write),
    .write_addr_i(write_addr),
    .write_data_i(write_data),
    .edge_enable_o(edge_enable_o),
    .cut_o(cut_o),
    .offset_o(offset_o),
    .latency_o(latency_o),
    .west_delay_o(west_delay_o),
    .east_delay_o(east_delay_o),
    .alignment_o(alignment_o),
    .bend_o(bend_o),
    .cfg_we_o(cfg_we),
    .cfg_addr_o(cfg_addr),
    .cfg_data_o(cfg_data)
  );

  // Each partition's configuration takes its reset from a free input, which
  // covers every timing that the partition's own reset register can give.
  for (genvar k = 0; k < 4; k++) begin : g_partition
    logic        we;
    logic [3:0]  addr;
    logic [15:0] data;

    partition_band u_band (
      .clk_i(clk_i),
      .reset_ni(reset_n),
      .test_mode_i(test_mode_i),
      .crossing_i(1'b0),
      .write_addr_i(9'd0),
      .edge_skip_west_i(1'b0),
      .edge_skip_east_i(1'b0),
      .cfg_we_i(cfg_we[k]),
      .cfg_addr_i(cfg_addr),
      .cfg_data_i(cfg_data),
      .read_req_i(1'b0),
      .read_addr_i(9'd0),
      .read_byte_i(4'd0),
      .rst_no(band_rst_no[k]),
      .crossing_o(),
      .write_addr_o(),
      .edge_skip_west_o(),
      .edge_skip_east_o(),
      .cfg_we_o(we),
      .cfg_addr_o(addr),
      .cfg_data_o(data),
      .read_req_o(),
      .read_addr_o(),
      .read_byte_o(),
      .stub_valid_i(1'b0),
      .stub_i(10'd0),
      .stub_count_i(6'd0),
      .read_data_i(8'd0),
      .stub_valid_o(),
      .stub_o(),
      .stub_count_o(),
      .read_data_o()
    );

    partition_config u_config (
      .clk_i(clk_i),
      .rst_ni(part_rst_ni[k]),
      .cfg_we_i(we),
      .cfg_addr_i(addr),
      .cfg_data_i(data),
      .seed_mask_o(seed_mask_o[k]),
      .corr_mask_o(corr_mask_o[k]),
      .cut_o(part_cut_o[k]),
      .offset_o(part_offset_o[k])
    );
  end

endmodule
