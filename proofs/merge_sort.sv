// Merge and sort as the top wires them

module merge_sort
  import gourami_pkg::SOURCE_STUBS;
(
  input  logic                          clk_i,
  input  logic                          rst_ni,
  input  logic                          capture_i,
  input  logic [3:0]                    alignment_i,
  input  logic [3:0]                    partition_valid_i,
  input  logic [3:0][9:0]               partition_stub_i,
  input  logic [3:0][5:0]               partition_count_i,
  input  logic [SOURCE_STUBS-1:0]       west_valid_i,
  input  logic [SOURCE_STUBS-1:0][11:0] west_stub_i,
  input  logic [3:0]                    west_count_i,
  input  logic [SOURCE_STUBS-1:0]       east_valid_i,
  input  logic [SOURCE_STUBS-1:0][11:0] east_stub_i,
  input  logic [3:0]                    east_count_i,
  input  logic                          record_valid_i,
  input  logic [2:0]                    record_slot_i,
  input  logic [7:0]                    record_tag_i,
  input  logic [2:0]                    bend_cut_i,
  input  logic                          alignment_moved_i,
  input  logic                          west_moved_i,
  input  logic                          east_moved_i,
  output logic [35:0]                   stub_o,
  output logic                          stub_frame_o
);

  logic        load;
  logic [7:0]  tag;
  logic [3:0]  partition_count;
  logic [3:0]  west_count;
  logic [3:0]  east_count;
  logic [17:0] valid;
  logic [17:0][11:0] stub;

  stub_merge u_merge (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .scan_en_i(1'b0),
    .alignment_moved_i(alignment_moved_i),
    .west_moved_i(west_moved_i),
    .east_moved_i(east_moved_i),
    .capture_i(capture_i),
    .alignment_i(alignment_i),
    .partition_valid_i(partition_valid_i),
    .partition_stub_i(partition_stub_i),
    .partition_count_i(partition_count_i),
    .west_valid_i(west_valid_i),
    .west_stub_i(west_stub_i),
    .west_count_i(west_count_i),
    .east_valid_i(east_valid_i),
    .east_stub_i(east_stub_i),
    .east_count_i(east_count_i),
    .record_valid_i(record_valid_i),
    .record_slot_i(record_slot_i),
    .record_tag_i(record_tag_i),
    .load_o(load),
    .tag_o(tag),
    .partition_count_o(partition_count),
    .west_count_o(west_count),
    .east_count_o(east_count),
    .stub_valid_o(valid),
    .stub_o(stub)
  );

  stub_sort u_sort (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .scan_en_i(1'b0),
    .load_i(load),
    .tag_i(tag),
    .partition_count_i(partition_count),
    .west_count_i(west_count),
    .east_count_i(east_count),
    .stub_valid_i(valid),
    .stub_i(stub),
    .bend_cut_i(bend_cut_i),
    .stub_o(stub_o),
    .stub_frame_o(stub_frame_o)
  );

endmodule
