// Stub finder partition

module stub_finder
  import gourami_pkg::WINDOW_HALF_WIDTH;
#(
  parameter int HALF_WIDTH = WINDOW_HALF_WIDTH,
  localparam int MARGIN_CORR = HALF_WIDTH + 6,
  localparam int EDGE_CORR = 2 * HALF_WIDTH + 12,
  localparam int EDGE_SEED = HALF_WIDTH + 9,
  localparam int MARGIN_IN = MARGIN_CORR + 3,
  localparam int MARGIN_OUT = EDGE_CORR + EDGE_SEED
) (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  scan_en_i,
  input  logic                  test_mode_i,

  // scan_in_i is read by the chains that the flow inserts
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]            scan_in_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out_o,

  input  logic [63:0]           strip_seed_i,
  input  logic [63:0]           strip_corr_i,
  input  logic                  crossing_i,
  input  logic [8:0]            write_addr_i,
  input  logic                  edge_skip_west_i,
  input  logic                  edge_skip_east_i,

  output logic [MARGIN_OUT-1:0] margin_west_o,
  output logic [MARGIN_OUT-1:0] margin_east_o,
  input  logic [MARGIN_IN-1:0]  margin_west_i,
  input  logic [MARGIN_IN-1:0]  margin_east_i,

  output logic                  stub_valid_o,
  output logic [9:0]            stub_o,
  output logic [5:0]            stub_count_o,

  input  logic                  cfg_we_i,
  input  logic [3:0]            cfg_addr_i,
  input  logic [15:0]           cfg_data_i,

  input  logic                  read_req_i,
  input  logic [8:0]            read_addr_i,
  input  logic [3:0]            read_byte_i,
  output logic [7:0]            read_data_o
);

  localparam int SEED_STRIPS = 64 + 6;
  localparam int CORR_STRIPS = 64 + 2 * MARGIN_CORR;
  localparam int CORR_CENTRES = 64 + 2 * HALF_WIDTH + 7;

  logic                    reset_q;
  logic                    reset_n;
  logic [63:0]             seed_mask;
  logic [63:0]             corr_mask;
  logic [2:0]              cut;
  logic signed [2:0]       offset;
  logic                    mask_written;
  logic                    cluster_written;
  logic                    cluster_written_q;
  logic                    search_load;
  logic                    captured;
  logic [8:0]              write_addr;
  logic                    skip_west;
  logic                    skip_east;
  logic [63:0]             seed_hits;
  logic [63:0]             corr_hits;
  logic [3:1][1:0]         skip_q;
  logic [5:1]              stage_q;
  logic [63:0]             skip;
  logic [63:0]             seed_centre;
  logic [CORR_CENTRES-1:0] corr_centre;
  logic [63:0]             stub_valid;
  logic [63:0][3:0]        bend;

  // Register the reset once more. In test mode every flop is reset from
  // rst_ni itself, so that the tester controls the resets.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  assign reset_n = test_mode_i ? rst_ni : reset_q;

  // The flow stitches the chains and drives scan_out_o, so the RTL ties it low.
  assign scan_out_o = '0;

  partition_config u_config (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(scan_en_i),
    .cfg_we_i(cfg_we_i),
    .cfg_addr_i(cfg_addr_i),
    .cfg_data_i(cfg_data_i),
    .seed_mask_o(seed_mask),
    .corr_mask_o(corr_mask),
    .cut_o(cut),
    .offset_o(offset),
    .mask_written_o(mask_written),
    .cluster_written_o(cluster_written)
  );

  // capture and mask
  strip_input #(
    .HALF_WIDTH(HALF_WIDTH)
  ) u_input (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(scan_en_i),
    .strip_seed_i(strip_seed_i),
    .strip_corr_i(strip_corr_i),
    .crossing_i(crossing_i),
    .write_addr_i(write_addr_i),
    .edge_skip_west_i(edge_skip_west_i),
    .edge_skip_east_i(edge_skip_east_i),
    .seed_mask_i(seed_mask),
    .corr_mask_i(corr_mask),
    .mask_written_i(mask_written),
    .captured_o(captured),
    .write_addr_o(write_addr),
    .skip_west_o(skip_west),
    .skip_east_o(skip_east),
    .seed_hits_o(seed_hits),
    .corr_hits_o(corr_hits),
    .margin_west_o(margin_west_o),
    .margin_east_o(margin_east_o)
  );

  // store and read back
  hit_pipeline u_hits (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(scan_en_i),
    .write_i(captured),
    .write_addr_i(write_addr),
    .write_seed_i(seed_hits),
    .write_corr_i(corr_hits),
    .read_req_i(read_req_i),
    .read_addr_i(read_addr_i),
    .read_byte_i(read_byte_i),
    .read_data_o(read_data_o)
  );

  // find clusters beside the neighbours' margins
  cluster_finder #(
    .STRIPS(SEED_STRIPS),
    .FIRST_CENTRE(3),
    .CENTRES(64)
  ) u_seed_clusters (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(scan_en_i),
    .load_i(stage_q[1]),
    .strip_i({margin_east_i[MARGIN_IN-1 -: 3], seed_hits, margin_west_i[MARGIN_IN-1 -: 3]}),
    .cut_i(cut),
    .cut_written_i(cluster_written),
    .centre_o(seed_centre)
  );

  cluster_finder #(
    .STRIPS(CORR_STRIPS),
    .FIRST_CENTRE(2),
    .CENTRES(CORR_CENTRES)
  ) u_corr_clusters (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(scan_en_i),
    .load_i(stage_q[1]),
    .strip_i({margin_east_i[MARGIN_CORR-1:0], corr_hits, margin_west_i[MARGIN_CORR-1:0]}),
    .cut_i(cut),
    .cut_written_i(cluster_written),
    .centre_o(corr_centre)
  );

  // carry the skips and the crossing strobe along
  always_ff @(posedge clk_i or negedge reset_n) begin
    if (!reset_n) begin
      skip_q <= '0;
      stage_q <= '0;
      cluster_written_q <= 1'b0;
    end else begin
      skip_q <= {skip_q[2:1], {skip_east, skip_west}};
      stage_q <= {stage_q[4:1], captured};
      cluster_written_q <= cluster_written;
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      skip[s] = (skip_q[3][0] && s <= HALF_WIDTH + 5) || (skip_q[3][1] && s >= 58 - HALF_WIDTH);
    end
  end

  // Load the search when the centres and skips move on (stage 3), when the
  // offset changes, and one edge later when the centres follow a new cut.
  assign search_load = stage_q[3] || cluster_written || cluster_written_q;

  window_search #(
    .SEEDS(64),
    .HALF_WIDTH(HALF_WIDTH)
  ) u_window (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .scan_en_i(scan_en_i),
    .load_i(search_load),
    .seed_centre_i(seed_centre),
    .corr_centre_i(corr_centre),
    .skip_i(skip),
    .offset_i(offset),
    .stub_valid_o(stub_valid),
    .bend_o(bend)
  );

  stub_encoder #(
    .SEEDS(64),
    .ONE_PER_CYCLE(1'b1),
    .HALF_WIDTH(HALF_WIDTH)
  ) u_encoder (
    .clk_i(clk_i),
    .rst_ni(reset_n),
    .start_i(stage_q[5]),
    .valid_i(stub_valid),
    .bend_i(bend),
    .stub_valid_o(stub_valid_o),
    .stub_o(stub_o),
    .stub_count_o(stub_count_o)
  );

endmodule
