// Correlation window search

module window_search
  import gourami_pkg::WINDOW_HALF_WIDTH;
#(
  parameter int SEEDS = 64,
  parameter int HALF_WIDTH = WINDOW_HALF_WIDTH,
  localparam int CORR_CENTRES = SEEDS + 2 * HALF_WIDTH + 7
) (
  input  logic                    clk_i,
  input  logic                    rst_ni,
  input  logic                    scan_en_i,

  // The centres are sampled at edges where load_i is high, and the stubs
  // load at the edge after. The caller holds load_i high whenever an input
  // may have changed, so the registers match an ungated search.
  input  logic                    load_i,

  // Bit 0 of corr_centre_i is the strip HALF_WIDTH + 4 below seed 0, so the
  // vector covers every offset from -4 to +3.
  input  logic [SEEDS-1:0]        seed_centre_i,
  input  logic [CORR_CENTRES-1:0] corr_centre_i,
  input  logic [SEEDS-1:0]        skip_i,
  input  logic signed [2:0]       offset_i,

  // centres sampled at edge E give stubs from E+1
  output logic [SEEDS-1:0]        stub_valid_o,
  output logic [SEEDS-1:0][3:0]   bend_o
);

  localparam int SHIFTED = SEEDS + 2 * HALF_WIDTH;

  logic [SEEDS-1:0]   seed_q;
  logic [SHIFTED-1:0] shifted_q;
  logic [SHIFTED-1:0] shifted;
  logic [2:0]         offset_index;
  logic               load_q;
  logic               centre_clk;
  logic               stub_clk;
  logic               resetting;

  // Open the gates in reset, so that gated registers take their reset values on the clock.
  assign resetting = !rst_ni;

  // Shift by the offset. Inverting its sign bit maps -4 to +3 onto 0 to 7.
  assign offset_index = {~offset_i[2], offset_i[1:0]};

  always_comb begin
    for (int k = 0; k < SHIFTED; k++) begin
      shifted[k] = corr_centre_i[k + int'(offset_index)];
    end
  end

  // register the centres
  clock_gate u_centre_gate (
    .clk_i(clk_i),
    .enable_i(load_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(centre_clk)
  );

  always_ff @(posedge centre_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_q <= '0;
      shifted_q <= '0;
    end else begin
      seed_q <= seed_centre_i & ~skip_i;
      shifted_q <= shifted;
    end
  end

  // load the stubs one edge later
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load_i;
    end
  end

  clock_gate u_stub_gate (
    .clk_i(clk_i),
    .enable_i(load_q || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(stub_clk)
  );

  // nearest centre per seed
  for (genvar s = 0; s < SEEDS; s++) begin : g_seed
    logic [2*HALF_WIDTH:0] window;
    logic [HALF_WIDTH:0]   near;
    logic [HALF_WIDTH:0]   below;
    logic [HALF_WIDTH:0]   nearest;
    logic [2:0]            magnitude;
    logic                  negative;

    // window[HALF_WIDTH + b] holds bend b
    assign window = shifted_q[s +: 2 * HALF_WIDTH + 1];

    always_comb begin
      near[0] = window[HALF_WIDTH];
      below[0] = 1'b0;
      for (int d = 1; d <= HALF_WIDTH; d++) begin
        near[d] = window[HALF_WIDTH - d] || window[HALF_WIDTH + d];
        below[d] = window[HALF_WIDTH - d];
      end
    end

    // keep the smallest distance
    always_comb begin
      logic closer;
      closer = 1'b0;
      for (int d = 0; d <= HALF_WIDTH; d++) begin
        nearest[d] = near[d] && !closer;
        closer = closer || near[d];
      end
    end

    // encode the bend
    always_comb begin
      magnitude = '0;
      for (int d = 1; d <= HALF_WIDTH; d++) begin
        magnitude = magnitude | ({3{nearest[d]}} & 3'(d));
      end
    end

    assign negative = |(nearest & below);

    always_ff @(posedge stub_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        stub_valid_o[s] <= 1'b0;
        bend_o[s] <= '0;
      end else begin
        stub_valid_o[s] <= seed_q[s] && |near;
        bend_o[s] <= negative ? -{1'b0, magnitude} : {1'b0, magnitude};
      end
    end
  end

endmodule
