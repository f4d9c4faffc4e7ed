// Band registers of one partition

module partition_band (
  input  logic        clk_i,
  input  logic        reset_ni,
  input  logic        test_mode_i,
  input  logic        scan_en_i,

  // the write row, the configuration write or the read address may have
  // moved at the last edge
  input  logic        load_i,

  // from the top
  input  logic        crossing_i,
  input  logic [8:0]  write_addr_i,
  input  logic        edge_skip_west_i,
  input  logic        edge_skip_east_i,
  input  logic        cfg_we_i,
  input  logic [3:0]  cfg_addr_i,
  input  logic [15:0] cfg_data_i,
  input  logic        read_req_i,
  input  logic [8:0]  read_addr_i,
  input  logic [3:0]  read_byte_i,

  // to the partition
  output logic        rst_no,
  output logic        crossing_o,
  output logic [8:0]  write_addr_o,
  output logic        edge_skip_west_o,
  output logic        edge_skip_east_o,
  output logic        cfg_we_o,
  output logic [3:0]  cfg_addr_o,
  output logic [15:0] cfg_data_o,
  output logic        read_req_o,
  output logic [8:0]  read_addr_o,
  output logic [3:0]  read_byte_o,

  // from the partition
  input  logic        stub_valid_i,
  input  logic [9:0]  stub_i,
  input  logic [5:0]  stub_count_i,
  input  logic [7:0]  read_data_i,

  // to the top
  output logic        stub_valid_o,
  output logic [9:0]  stub_o,
  output logic [5:0]  stub_count_o,
  output logic [7:0]  read_data_o
);

  logic reset_q;
  logic load_clk;

  // Keep these registers apart from the other partitions' copies, which
  // have the same inputs. Each must stay at its own partition's north edge.
  (* keep *)
  always_ff @(posedge clk_i or negedge reset_ni) begin
    if (!reset_ni) begin
      reset_q <= 1'b0;
      crossing_o <= 1'b0;
      edge_skip_west_o <= 1'b0;
      edge_skip_east_o <= 1'b0;
      cfg_we_o <= 1'b0;
      read_req_o <= 1'b0;
      read_byte_o <= '0;
    end else begin
      reset_q <= 1'b1;
      crossing_o <= crossing_i;
      edge_skip_west_o <= edge_skip_west_i;
      edge_skip_east_o <= edge_skip_east_i;
      cfg_we_o <= cfg_we_i;
      read_req_o <= read_req_i;
      read_byte_o <= read_byte_i;
    end
  end

  // clock the held addresses and data only when they may move
  clock_gate u_load_gate (
    .clk_i(clk_i),
    .enable_i(load_i),
    .test_enable_i(scan_en_i),
    .clk_o(load_clk)
  );

  (* keep *)
  always_ff @(posedge load_clk or negedge reset_ni) begin
    if (!reset_ni) begin
      write_addr_o <= '0;
      cfg_addr_o <= '0;
      cfg_data_o <= '0;
      read_addr_o <= '0;
    end else begin
      write_addr_o <= write_addr_i;
      cfg_addr_o <= cfg_addr_i;
      cfg_data_o <= cfg_data_i;
      read_addr_o <= read_addr_i;
    end
  end

  // pass rst_ni through in test mode
  assign rst_no = test_mode_i ? reset_ni : reset_q;

  // register the partition's outputs
  always_ff @(posedge clk_i or negedge reset_ni) begin
    if (!reset_ni) begin
      stub_valid_o <= 1'b0;
      stub_o <= '0;
      stub_count_o <= '0;
      read_data_o <= '0;
    end else begin
      stub_valid_o <= stub_valid_i;
      stub_o <= stub_i;
      stub_count_o <= stub_count_i;
      read_data_o <= read_data_i;
    end
  end

endmodule
