// Strip input

module strip_input
  import gourami_pkg::WINDOW_HALF_WIDTH;
#(
  parameter int HALF_WIDTH = WINDOW_HALF_WIDTH,
  localparam int EDGE_CORR = 2 * HALF_WIDTH + 12,
  localparam int EDGE_SEED = HALF_WIDTH + 9,
  localparam int MARGIN_BITS = EDGE_CORR + EDGE_SEED
) (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   scan_en_i,

  input  logic [63:0]            strip_seed_i,
  input  logic [63:0]            strip_corr_i,
  input  logic                   crossing_i,
  input  logic [8:0]             write_addr_i,
  input  logic                   edge_skip_west_i,
  input  logic                   edge_skip_east_i,

  input  logic [63:0]            seed_mask_i,
  input  logic [63:0]            corr_mask_i,

  // high in the cycle after a mask changes
  input  logic                   mask_written_i,

  // captured_o is high in the cycle after the capture edge
  output logic                   captured_o,
  output logic [8:0]             write_addr_o,
  output logic                   skip_west_o,
  output logic                   skip_east_o,

  // masked hits, from the capture edge plus 1
  output logic [63:0]            seed_hits_o,
  output logic [63:0]            corr_hits_o,
  output logic [MARGIN_BITS-1:0] margin_west_o,
  output logic [MARGIN_BITS-1:0] margin_east_o
);

  logic        crossing_q;
  logic [8:0]  write_addr_q;
  logic        skip_west_q;
  logic        skip_east_q;
  logic        capture_clk;
  logic        hit_clk;
  logic        margin_clk;
  logic [63:0] seed_q;
  logic [63:0] corr_q;
  logic [63:0] seed_masked;
  logic [63:0] corr_masked;
  logic        resetting;

  // Open the gates in reset, so that gated registers take their reset values on the clock.
  assign resetting = !rst_ni;

  // register the crossing inputs
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      crossing_q <= 1'b0;
      write_addr_q <= '0;
      skip_west_q <= 1'b0;
      skip_east_q <= 1'b0;
      captured_o <= 1'b0;
    end else begin
      crossing_q <= crossing_i;
      write_addr_q <= write_addr_i;
      skip_west_q <= edge_skip_west_i;
      skip_east_q <= edge_skip_east_i;
      captured_o <= crossing_q;
    end
  end

  // capture the crossing
  clock_gate u_capture_gate (
    .clk_i(clk_i),
    .enable_i(crossing_q),
    .test_enable_i(scan_en_i),
    .clk_o(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_q <= '0;
      corr_q <= '0;
      write_addr_o <= '0;
      skip_west_o <= 1'b0;
      skip_east_o <= 1'b0;
    end else begin
      seed_q <= strip_seed_i;
      corr_q <= strip_corr_i;
      write_addr_o <= write_addr_q;
      skip_west_o <= skip_west_q;
      skip_east_o <= skip_east_q;
    end
  end

  // mask the hits
  assign seed_masked = seed_q & ~seed_mask_i;
  assign corr_masked = corr_q & ~corr_mask_i;

  // Reload the hits after a capture and after a mask write, the only edges
  // at which the masked hits can change.
  clock_gate u_hit_gate (
    .clk_i(clk_i),
    .enable_i(captured_o || mask_written_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(hit_clk)
  );

  always_ff @(posedge hit_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_hits_o <= '0;
      corr_hits_o <= '0;
    end else begin
      seed_hits_o <= seed_masked;
      corr_hits_o <= corr_masked;
    end
  end

  // Load the margin registers once per crossing on their own gated clock.
  // They then differ from the hit registers, so synthesis keeps them apart
  // and they can be placed at the margin pins.
  clock_gate u_margin_gate (
    .clk_i(clk_i),
    .enable_i(captured_o),
    .test_enable_i(scan_en_i),
    .clk_o(margin_clk)
  );

  always_ff @(posedge margin_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      margin_west_o <= '0;
      margin_east_o <= '0;
    end else begin
      margin_west_o <= {seed_masked[EDGE_SEED-1:0], corr_masked[EDGE_CORR-1:0]};
      margin_east_o <= {seed_masked[63 -: EDGE_SEED], corr_masked[63 -: EDGE_CORR]};
    end
  end

endmodule
