// Cluster centre finder

module cluster_finder #(
  parameter int STRIPS = 90,
  parameter int FIRST_CENTRE = 2,
  parameter int CENTRES = 85
) (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               scan_en_i,

  // One layer, sampled at the edges where load_i is high. Strips beyond
  // either end of strip_i read as empty, and centre_o[k] is the centre at
  // strip_i[FIRST_CENTRE + k]. A centre is only exact when strip_i reaches
  // 2 strips below it and 3 above it.
  input  logic               load_i,
  input  logic [STRIPS-1:0]  strip_i,
  input  logic [2:0]         cut_i,

  // high in the cycle after cut_i changes
  input  logic               cut_written_i,

  // strip_i sampled at edge E gives centre_o from E+1
  output logic [CENTRES-1:0] centre_o
);

  logic               load_clk;
  logic               load_q;
  logic               centre_clk;
  logic [STRIPS-1:0]  strip_q;
  logic [STRIPS+4:0]  padded;
  logic [4:1]         allowed;
  logic [CENTRES-1:0] centre;
  logic               resetting;

  // Open the gates in reset, so that gated registers take their reset values on the clock.
  assign resetting = !rst_ni;

  // register the strips
  clock_gate u_load_gate (
    .clk_i(clk_i),
    .enable_i(load_i),
    .test_enable_i(scan_en_i),
    .clk_o(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      strip_q <= '0;
    end else begin
      strip_q <= strip_i;
    end
  end

  // pad with empty strips
  assign padded = {3'b000, strip_q, 2'b00};

  // decode the width cut
  always_comb begin
    for (int width = 1; width <= 4; width++) begin
      allowed[width] = cut_i >= 3'(width);
    end
  end

  // find runs of width 1 to 4 around each centre
  for (genvar k = 0; k < CENTRES; k++) begin : g_centre
    localparam int P = FIRST_CENTRE + k + 2;

    logic [4:1] run;

    assign run[1] = !padded[P-1] && padded[P] && !padded[P+1];
    assign run[2] = !padded[P-1] && &padded[P+1:P] && !padded[P+2];
    assign run[3] = !padded[P-2] && &padded[P+1:P-1] && !padded[P+2];
    assign run[4] = !padded[P-2] && &padded[P+2:P-1] && !padded[P+3];

    assign centre[k] = |(run & allowed);
  end

  // Reload the centres at the edge after a strip load or a cut change. The
  // strips reset to empty, which gives no centre at any cut.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load_i;
    end
  end

  clock_gate u_centre_gate (
    .clk_i(clk_i),
    .enable_i(load_q || cut_written_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(centre_clk)
  );

  always_ff @(posedge centre_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      centre_o <= '0;
    end else begin
      centre_o <= centre;
    end
  end

endmodule
