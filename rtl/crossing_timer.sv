// Crossing timer

module crossing_timer (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  // control and settings
  input  logic        bc0_i,
  input  logic [1:0]  edge_enable_i,
  input  logic [3:0]  alignment_i,

  // partitions, through the band
  output logic        crossing_o,
  output logic [8:0]  write_addr_o,

  // crossing captured at this edge
  output logic        capture_o,
  output logic [2:0]  slot_o,
  output logic [7:0]  tag_o,
  output logic [1:0]  edge_enable_o,

  // crossing record after the alignment delay, at C4+D
  output logic        aligned_valid_o,
  output logic [2:0]  aligned_slot_o,

  // trigger bookkeeping
  output logic [9:0]  sequence_o,
  output logic [11:0] bunch_o,
  output logic [9:0]  depth_o
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;
  localparam int ALIGNED_STAGES = 4;
  logic resetting;

  logic [2:0]  countdown_q;
  logic [11:0] bunch_q;
  logic [9:0]  sequence_q;
  logic [9:0]  depth_q;
  logic [2:0]  slot_q;
  logic        capture_q;
  logic [1:0]  pending_enable_q;
  logic [1:0]  crossing_enable_q;
  logic        capture;
  logic        same_phase;
  logic [3:0]  delayed;
  logic        count_clk;

  logic [ALIGNED_STAGES-1:0]      aligned_valid_q;
  logic [ALIGNED_STAGES-1:0][2:0] aligned_slot_q;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // decide this edge's capture
  assign capture = countdown_q == 3'd1 && !bc0_i;

  // A BC0 keeps the phase when its B+8 is already a capture edge, which
  // is the case exactly when the next capture is two edges away.
  assign same_phase = countdown_q == 3'd2;

  // count down to the next capture
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      countdown_q <= 3'd6;
    end else if (bc0_i && !same_phase) begin
      countdown_q <= 3'd7;
    end else if (countdown_q == 3'd1) begin
      countdown_q <= 3'd3;
    end else begin
      countdown_q <= countdown_q - 3'd1;
    end
  end

  // Clock the counters only at a capture edge or a BC0, the only edges at
  // which any of them moves.
  clock_gate u_count_gate (
    .clk_i(clk_i),
    .enable_i(bc0_i || countdown_q == 3'd1 || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(count_clk)
  );

  // preset or advance the bunch number
  always_ff @(posedge count_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      bunch_q <= LAST_BUNCH;
    end else if (bc0_i) begin
      bunch_q <= same_phase ? LAST_BUNCH - 12'd2 : LAST_BUNCH;
    end else begin
      bunch_q <= bunch_q == LAST_BUNCH ? 12'd0 : bunch_q + 12'd1;
    end
  end

  // Restart the depth on a BC0 that moves the counter or the phase, so
  // that older crossings read as stale. It saturates at 512.
  always_ff @(posedge count_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      depth_q <= '0;
    end else if (bc0_i && !(same_phase && bunch_q == LAST_BUNCH - 12'd2)) begin
      depth_q <= '0;
    end else if (capture && !depth_q[9]) begin
      depth_q <= depth_q + 10'd1;
    end
  end

  // count captures
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture;
    end
  end

  always_ff @(posedge count_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sequence_q <= '1;
      slot_q <= 3'd5;
    end else if (capture) begin
      sequence_q <= sequence_q + 10'd1;
      slot_q <= slot_q == 3'd5 ? 3'd0 : slot_q + 3'd1;
    end
  end

  // Sample the edge enables with the partitions' band, two edges before
  // the capture, and keep them from the capture on.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pending_enable_q <= '0;
    end else if (crossing_o) begin
      pending_enable_q <= edge_enable_i;
    end
  end

  always_ff @(posedge count_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      crossing_enable_q <= '0;
    end else if (capture) begin
      crossing_enable_q <= pending_enable_q;
    end
  end

  // announce the capture to the band
  assign crossing_o = countdown_q == 3'd3;
  assign write_addr_o = sequence_q[8:0] + 9'd1;

  assign capture_o = capture_q;
  assign slot_o = slot_q;
  assign tag_o = bunch_q[7:0];
  assign edge_enable_o = crossing_enable_q;

  // delay the record by D
  alignment_delay #(
    .WIDTH(4)
  ) u_alignment (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .data_i({capture_q, slot_q}),
    .delay_i(alignment_i),
    .data_o(delayed)
  );

  // carry it to C4+D
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      aligned_valid_q <= '0;
      aligned_slot_q <= '0;
    end else begin
      aligned_valid_q <= {aligned_valid_q[ALIGNED_STAGES-2:0], delayed[3]};
      aligned_slot_q <= {aligned_slot_q[ALIGNED_STAGES-2:0], delayed[2:0]};
    end
  end

  assign aligned_valid_o = aligned_valid_q[ALIGNED_STAGES-1];
  assign aligned_slot_o = aligned_slot_q[ALIGNED_STAGES-1];

  assign sequence_o = sequence_q;
  assign bunch_o = bunch_q;
  assign depth_o = depth_q;

endmodule
