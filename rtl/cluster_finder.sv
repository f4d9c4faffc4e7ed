// Cluster centre finder

module cluster_finder #(
  parameter int STRIPS = 90,
  parameter int FIRST_CENTRE = 2,
  parameter int CENTRES = 85
) (
  input  logic               clk_i,
  input  logic               rst_ni,

  // One layer. Strips beyond either end of strip_i read as empty, and
  // centre_o[k] is the centre at strip_i[FIRST_CENTRE + k]. A centre is only
  // exact when strip_i reaches 2 strips below it and 3 above it.
  input  logic [STRIPS-1:0]  strip_i,
  input  logic [2:0]         cut_i,

  // strip_i sampled at edge E gives centre_o from E+1
  output logic [CENTRES-1:0] centre_o
);

  logic [STRIPS-1:0]  strip_q;
  logic [STRIPS+4:0]  padded;
  logic [4:1]         allowed;
  logic [CENTRES-1:0] centre;

  // register the strips
  always_ff @(posedge clk_i or negedge rst_ni) begin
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

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      centre_o <= '0;
    end else begin
      centre_o <= centre;
    end
  end

endmodule
