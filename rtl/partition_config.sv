// Partition configuration

module partition_config (
  input  logic              clk_i,
  input  logic              rst_ni,

  input  logic              cfg_we_i,
  input  logic [3:0]        cfg_addr_i,
  input  logic [15:0]       cfg_data_i,

  output logic [63:0]       seed_mask_o,
  output logic [63:0]       corr_mask_o,
  output logic [2:0]        cut_o,
  output logic signed [2:0] offset_o
);

  logic        we_q;
  logic [3:0]  addr_q;
  logic [15:0] data_q;

  // register the write port
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      we_q <= 1'b0;
      addr_q <= '0;
      data_q <= '0;
    end else begin
      we_q <= cfg_we_i;
      addr_q <= cfg_addr_i;
      data_q <= cfg_data_i;
    end
  end

  // Write the mask words by a decoded word index, because Yosys reads a
  // part-select write with a variable base into wrong shift logic.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_mask_o <= '0;
      corr_mask_o <= '0;
    end else if (we_q && !addr_q[3]) begin
      for (int word = 0; word < 4; word++) begin
        if (addr_q[1:0] == 2'(word)) begin
          if (addr_q[2]) begin
            corr_mask_o[16*word +: 16] <= data_q;
          end else begin
            seed_mask_o[16*word +: 16] <= data_q;
          end
        end
      end
    end
  end

  // Write CLUSTER and keep the cut itself (1 to 4), not the field value. The
  // reset value 0x0003 gives a cut of 4 and an offset of 0.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cut_o <= 3'd4;
      offset_o <= 3'sd0;
    end else if (we_q && addr_q == 4'd8) begin
      cut_o <= {1'b0, data_q[1:0]} + 3'd1;
      offset_o <= data_q[6:4];
    end
  end

endmodule
