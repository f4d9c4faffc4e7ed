// Reset rules for the crossing proof

// The clock, rst_ni and test_mode_i are free at every step, within two rules
// of the Reset section of the interface page. test_mode_i changes only in a
// step where rst_ni is low, or once edges R and R+1 of the last reset have
// passed. A reset that ends in test mode holds rst_ni low at a rising edge.
// An edge in the step where rst_ni falls does not count, because the flops
// take the values of the step before, as if the edge came first. The zero
// state at the first step counts as a reset just released.
module reset_rules #(
  parameter SPAN_RULE = 1
) (
  input         clk_i,
  input         rst_ni,
  input         test_mode_i,
  input  [7:0]  ctrl_i,
  input  [63:0] strip_seed_i,
  input  [63:0] strip_corr_i,
  input         read_req_i,
  input  [8:0]  read_addr_i,
  input  [3:0]  read_byte_i
);

  reg       clk_q = 1'b0;
  reg       rst_q = 1'b1;
  reg       test_mode_q = 1'b0;
  reg       started_q = 1'b0;
  reg       spanned_q = 1'b0;
  reg [1:0] released_q = 2'd0;
  reg       pending_q = 1'b0;

  // last release: in test mode, over no edge, after a crossing
  reg       tested_q = 1'b0;
  reg       short_q = 1'b0;
  reg       struck_q = 1'b0;

  wire      rising;
  wire      crossing;
  wire      captured;

  assign rising = clk_i && !clk_q;

  // follow the reset pulses
  always @($global_clock) begin
    clk_q <= clk_i;
    rst_q <= rst_ni;
    test_mode_q <= test_mode_i;
    started_q <= 1'b1;
    spanned_q <= !rst_ni && (spanned_q || (rising && !rst_q));
    if (!rst_ni) begin
      released_q <= 2'd0;
    end else if (rising && released_q != 2'd2) begin
      released_q <= released_q + 2'd1;
    end
    if (rst_ni) begin
      pending_q <= crossing;
    end
    if (rst_ni && !rst_q) begin
      tested_q <= test_mode_i;
      short_q <= !spanned_q;
      struck_q <= pending_q;
    end
  end

  // apply the rules
  always @* begin
    if (started_q && test_mode_i != test_mode_q) begin
      assume (!rst_ni || released_q == 2'd2);
    end
    if (SPAN_RULE && rst_ni && !rst_q && test_mode_i) begin
      assume (spanned_q);
    end
  end

  // reach a capture after each kind of reset
  always @* begin
    if (rst_ni && captured) begin
      cover (tested_q && test_mode_i);
      cover (tested_q && !test_mode_i);
      cover (tested_q && struck_q);
      cover (!tested_q && short_q && struck_q && !test_mode_i);
    end
  end

  partition_input u_partition (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .test_mode_i(test_mode_i),
    .ctrl_i(ctrl_i),
    .strip_seed_i(strip_seed_i),
    .strip_corr_i(strip_corr_i),
    .read_req_i(read_req_i),
    .read_addr_i(read_addr_i),
    .read_byte_i(read_byte_i),
    .crossing_o(crossing),
    .captured_o(captured)
  );

endmodule
