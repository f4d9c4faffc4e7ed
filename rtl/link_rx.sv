// Link receiver

module link_rx (
  input  logic       clk_i,
  input  logic       rst_ni,

  input  logic [7:0] link_i,
  input  logic [3:0] delay_i,

  // neighbour's strips, complete at C5+D
  output logic [7:0] seed_o,
  output logic [7:0] corr_o,
  output logic       moved_o,

  // tag check at C6+D, for the counter and for the edge window, which
  // ignores a mismatch while the check is off
  input  logic       check_i,
  input  logic [7:0] tag_i,
  input  logic       check_off_i,
  output logic       window_mismatch_o,
  output logic [3:0] mismatch_count_o
);

  logic [7:0] pin_q;
  logic [7:0] word;
  logic [7:0] seed_q;
  logic       mismatch_q;
  logic       window_mismatch_q;
  logic [3:0] count_q;
  logic       corr_moved;
  logic       seed_moved_q;

  // register the pin
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pin_q <= '0;
    end else begin
      pin_q <= link_i;
    end
  end

  // apply the link delay
  alignment_delay #(
    .WIDTH(8)
  ) u_delay (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .data_i(pin_q),
    .delay_i(delay_i),
    .data_o(word)
  );

  // hold the seed word
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_q <= '0;
    end else begin
      seed_q <= word;
    end
  end

  assign seed_o = seed_q;
  assign corr_o = word;

  // Flag a word that differs from the last edge's. The seed word is the
  // corr word one edge later, so it moves one edge after.
  assign corr_moved = word != seed_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_moved_q <= 1'b0;
    end else begin
      seed_moved_q <= corr_moved;
    end
  end

  assign moved_o = corr_moved || seed_moved_q;

  // check the tag
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      mismatch_q <= 1'b0;
      count_q <= '0;
    end else begin
      mismatch_q <= check_i && word != tag_i;
      if (mismatch_q && count_q != 4'd15) begin
        count_q <= count_q + 4'd1;
      end
    end
  end

  // tell the edge window, unless the check is off
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      window_mismatch_q <= 1'b0;
    end else begin
      window_mismatch_q <= check_i && word != tag_i && !check_off_i;
    end
  end

  assign window_mismatch_o = window_mismatch_q;
  assign mismatch_count_o = count_q;

endmodule
