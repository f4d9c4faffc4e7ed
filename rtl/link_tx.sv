// Link transmitter

module link_tx (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  // crossing captured at this edge
  input  logic        capture_i,
  input  logic [7:0]  tag_i,

  // outermost masked strips, from C1
  input  logic [7:0]  seed_i,
  input  logic [7:0]  corr_i,

  output logic [7:0]  link_o
);

  logic [2:0] word_q;
  logic [7:0] tag_q;
  logic       tag_clk;
  logic resetting;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // step through the three words
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      word_q <= '0;
    end else begin
      word_q <= {word_q[1:0], capture_i};
    end
  end

  // hold the tag from the capture
  clock_gate u_tag_gate (
    .clk_i(clk_i),
    .enable_i(capture_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tag_q <= '0;
    end else begin
      tag_q <= tag_i;
    end
  end

  // drive the pin register
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      link_o <= '0;
    end else if (word_q[0]) begin
      link_o <= seed_i;
    end else if (word_q[1]) begin
      link_o <= corr_i;
    end else if (word_q[2]) begin
      link_o <= tag_q;
    end else begin
      link_o <= '0;
    end
  end

endmodule
