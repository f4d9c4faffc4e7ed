// Partition configuration

module partition_config (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic              scan_en_i,

  input  logic              cfg_we_i,
  input  logic [3:0]        cfg_addr_i,
  input  logic [15:0]       cfg_data_i,

  output logic [63:0]       seed_mask_o,
  output logic [63:0]       corr_mask_o,
  output logic [2:0]        cut_o,
  output logic signed [2:0] offset_o,

  // high in the cycle after a write to the masks or to CLUSTER
  output logic              mask_written_o,
  output logic              cluster_written_o
);

  logic        we_q;
  logic [3:0]  addr_q;
  logic [15:0] data_q;
  logic        resetting;

  // Open the gates in reset, so that gated registers take their reset values on the clock.
  assign resetting = !rst_ni;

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

  // Give each mask word its own register and gate, opened only by a write
  // to that word.
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic        seed_clk;
    logic        corr_clk;
    logic [15:0] seed_word_q;
    logic [15:0] corr_word_q;

    clock_gate u_seed_gate (
      .clk_i(clk_i),
      .enable_i(we_q && addr_q == {2'b00, 2'(word)} || resetting),
      .test_enable_i(scan_en_i),
      .clk_o(seed_clk)
    );

    clock_gate u_corr_gate (
      .clk_i(clk_i),
      .enable_i(we_q && addr_q == {2'b01, 2'(word)} || resetting),
      .test_enable_i(scan_en_i),
      .clk_o(corr_clk)
    );

    always_ff @(posedge seed_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        seed_word_q <= '0;
      end else begin
        seed_word_q <= data_q;
      end
    end

    always_ff @(posedge corr_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        corr_word_q <= '0;
      end else begin
        corr_word_q <= data_q;
      end
    end

    assign seed_mask_o[16*word +: 16] = seed_word_q;
    assign corr_mask_o[16*word +: 16] = corr_word_q;
  end

  // Write CLUSTER and keep the cut itself (1 to 4), not the field value. The
  // reset value 0x0003 gives a cut of 4 and an offset of 0. These six flops
  // are too few for a gate of their own, so they keep the hold multiplexer.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cut_o <= 3'd4;
      offset_o <= 3'sd0;
    end else if (we_q && addr_q == 4'd8) begin
      cut_o <= {1'b0, data_q[1:0]} + 3'd1;
      offset_o <= data_q[6:4];
    end
  end

  // flag the writes for the gates downstream
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mask_written_o <= 1'b0;
      cluster_written_o <= 1'b0;
    end else begin
      mask_written_o <= we_q && !addr_q[3];
      cluster_written_o <= we_q && addr_q == 4'd8;
    end
  end

endmodule
