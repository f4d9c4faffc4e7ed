// Hit pipeline bytes while the hold registers are settled

module read_hold (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        write_i,
  input  logic [8:0]  write_addr_i,
  input  logic [63:0] write_seed_i,
  input  logic [63:0] write_corr_i,
  input  logic        read_req_i,
  input  logic [8:0]  read_addr_i,
  input  logic [3:0]  read_byte_i,
  input  logic        taken_i,
  output logic [7:0]  read_data_o
);

  logic [7:0] read_data;
  logic       ready;

  hit_pipeline u_hits (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .scan_en_i(scan_en_i),
    .write_i(write_i),
    .write_addr_i(write_addr_i),
    .write_seed_i(write_seed_i),
    .write_corr_i(write_corr_i),
    .read_req_i(read_req_i),
    .read_addr_i(read_addr_i),
    .read_byte_i(read_byte_i),
    .read_data_o(read_data)
  );

  hold_ready u_ready (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .read_done_i(u_hits.read_done_q),
    .ready_o(ready)
  );

  // The readout takes the byte only while the hold registers are settled,
  // which the proof read_window shows on the chip's read path.
  always_comb begin
    if (taken_i) begin
      assume (ready);
    end
  end

  // compare the byte only where it is taken
  assign read_data_o = taken_i ? read_data : 8'd0;

endmodule
