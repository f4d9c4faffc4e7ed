// Programmable delay line

module alignment_delay #(
  parameter int WIDTH = 8,
  localparam int LENGTH = 15
) (
  input  logic             clk_i,
  input  logic             rst_ni,

  input  logic [WIDTH-1:0] data_i,
  input  logic [3:0]       delay_i,
  output logic [WIDTH-1:0] data_o
);

  logic [LENGTH-1:0][WIDTH-1:0] stage_q;

  // shift every cycle
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[LENGTH-2:0], data_i};
    end
  end

  // tap the selected stage
  assign data_o = delay_i == 4'd0 ? data_i : stage_q[delay_i - 4'd1];

endmodule
