// Reset synchroniser

module reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,

  // resync, decoded from the symbol sampled at edge S
  input  logic restart_i,

  // synchronised reset, for the configuration and the band
  output logic reset_no,

  // reset that a resync repeats, for everything else
  output logic restart_no
);

  logic       first_q;
  logic       second_q;
  logic [2:0] count_q;
  logic       restart_q;

  // release two edges after rst_ni
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign reset_no = test_mode_i ? rst_ni : second_q;

  // Hold the restart low from S+1 and release it at S+6, where a reset
  // released at R = S+4 would release it.
  always_ff @(posedge clk_i or negedge reset_no) begin
    if (!reset_no) begin
      count_q <= '0;
      restart_q <= 1'b0;
    end else begin
      if (restart_i) begin
        count_q <= 3'd4;
      end else if (count_q != 3'd0) begin
        count_q <= count_q - 3'd1;
      end
      restart_q <= !restart_i && count_q == 3'd0;
    end
  end

  assign restart_no = test_mode_i ? rst_ni : restart_q;

endmodule
