// Settled hold registers

module hold_ready (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic read_done_i,
  output logic ready_o
);

  logic [3:1] done_q;
  logic       read_seen_q;

  // follow the reads for three edges
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      done_q <= '0;
      read_seen_q <= 1'b0;
    end else begin
      done_q <= {done_q[2:1], read_done_i};
      read_seen_q <= read_seen_q || done_q[3];
    end
  end

  // The byte on read_data_o after edge Y comes from the hold registers as
  // they stood after edge Y-2. They load at Y-2 only after a read at Y-3,
  // so ready_o asks for no read at Y-3 and one at Y-4 or earlier.
  assign ready_o = read_seen_q && !done_q[3];

endmodule
