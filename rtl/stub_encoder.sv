// Stub selection and count

module stub_encoder
  import gourami_pkg::WINDOW_HALF_WIDTH;
  import gourami_pkg::SOURCE_STUBS;
#(
  parameter int SEEDS = 64,
  parameter int STUBS = SOURCE_STUBS,
  parameter bit ONE_PER_CYCLE = 1'b1,
  parameter int HALF_WIDTH = WINDOW_HALF_WIDTH,
  localparam int POSITION_BITS = $clog2(SEEDS),
  localparam int COUNT_BITS = $clog2((SEEDS + 1) / 2 + 1),
  localparam int LANES = ONE_PER_CYCLE ? 1 : STUBS
) (
  input  logic                                clk_i,
  input  logic                                rst_ni,

  // start_i is high in the first cycle of a crossing's valid_i and bend_i,
  // which must then hold for STUBS cycles.
  input  logic                                start_i,
  input  logic [SEEDS-1:0]                    valid_i,
  input  logic [SEEDS-1:0][3:0]               bend_i,

  // With ONE_PER_CYCLE, lane 0 carries stub j from the edge that samples
  // start_i plus j and is idle after the last one. Otherwise every lane is
  // loaded at that edge and held. A stub is {position, bend}.
  output logic [LANES-1:0]                    stub_valid_o,
  output logic [LANES-1:0][POSITION_BITS+3:0] stub_o,
  output logic [COUNT_BITS-1:0]               stub_count_o
);

  localparam int MAGNITUDES = HALF_WIDTH + 1;
  localparam int PICK_BITS = $clog2(STUBS + 1);
  localparam int LEAVES = 2 ** POSITION_BITS;

  logic [MAGNITUDES-1:0][SEEDS-1:0]  magnitude_is;
  logic [SEEDS-1:0]                  sign;
  logic [SEEDS-1:0]                  remaining_q;
  logic [PICK_BITS-1:0]              picks_q;
  logic [COUNT_BITS-1:0]             count;
  logic                              emit;

  // Walk a binary tree from the leaves, so that the lowest hit, its index and
  // its sign are found in POSITION_BITS levels of 2:1 multiplexers.
  function automatic logic [POSITION_BITS+1:0] lowest(input logic [SEEDS-1:0] hit,
                                                      input logic [SEEDS-1:0] negative);
    logic [LEAVES-1:0]                    any;
    logic [LEAVES-1:0]                    below;
    logic [LEAVES-1:0][POSITION_BITS-1:0] index;
    any = LEAVES'(hit);
    below = LEAVES'(negative);
    index = '0;
    for (int level = 0; level < POSITION_BITS; level++) begin
      for (int k = 0; k < (LEAVES >> (level + 1)); k++) begin
        if (any[2*k]) begin
          below[k] = below[2*k];
          index[k] = index[2*k];
        end else begin
          below[k] = below[2*k+1];
          index[k] = index[2*k+1] | POSITION_BITS'(1 << level);
        end
        any[k] = any[2*k] || any[2*k+1];
      end
    end
    return {any[0], below[0], index[0]};
  endfunction

  // split the bends into magnitude and sign
  for (genvar i = 0; i < SEEDS; i++) begin : g_bend
    for (genvar m = 0; m < MAGNITUDES; m++) begin : g_magnitude
      assign magnitude_is[m][i] = bend_i[i] == 4'(m) || bend_i[i] == -4'(m);
    end

    assign sign[i] = bend_i[i][3];
  end

  // pick the smallest key, lane after lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    logic [SEEDS-1:0]                         candidate;
    logic [SEEDS-1:0]                         winner;
    logic [MAGNITUDES-1:0]                    any;
    logic [MAGNITUDES-1:0]                    negative;
    logic [MAGNITUDES-1:0][POSITION_BITS-1:0] first;
    logic [MAGNITUDES-1:0]                    chosen;
    logic [POSITION_BITS-1:0]                 position;
    logic [3:0]                               bend;

    if (lane == 0) begin : g_head
      assign candidate = (ONE_PER_CYCLE && !start_i) ? remaining_q : valid_i;
    end else begin : g_next
      assign candidate = g_pick[lane-1].candidate & ~g_pick[lane-1].winner;
    end

    // find the lowest position of each magnitude
    always_comb begin
      for (int m = 0; m < MAGNITUDES; m++) begin
        {any[m], negative[m], first[m]} = lowest(candidate & magnitude_is[m], sign);
      end
    end

    // take the smallest magnitude present
    always_comb begin
      logic lower;
      lower = 1'b0;
      for (int m = 0; m < MAGNITUDES; m++) begin
        chosen[m] = any[m] && !lower;
        lower = lower || any[m];
      end
    end

    always_comb begin
      position = '0;
      bend = '0;
      for (int m = 0; m < MAGNITUDES; m++) begin
        position = position | ({POSITION_BITS{chosen[m]}} & first[m]);
        bend = bend | ({4{chosen[m]}} & (negative[m] ? -4'(m) : 4'(m)));
      end
    end

    // clear the winner for the next pick
    always_comb begin
      for (int i = 0; i < SEEDS; i++) begin
        winner[i] = position == POSITION_BITS'(i);
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        stub_valid_o[lane] <= 1'b0;
        stub_o[lane] <= '0;
      end else if (emit) begin
        stub_valid_o[lane] <= |candidate;
        stub_o[lane] <= {position, bend};
      end else if (ONE_PER_CYCLE) begin
        stub_valid_o[lane] <= 1'b0;
        stub_o[lane] <= '0;
      end
    end
  end

  // Count the stubs in COUNT_BITS. Centres of two clusters are at least two
  // strips apart, so no more than (SEEDS + 1) / 2 stubs can be found.
  always_comb begin
    count = '0;
    for (int i = 0; i < SEEDS; i++) begin
      count = count + COUNT_BITS'(valid_i[i]);
    end
  end

  assign emit = start_i || (ONE_PER_CYCLE && picks_q != '0);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      remaining_q <= '0;
      picks_q <= '0;
      stub_count_o <= '0;
    end else begin
      remaining_q <= g_pick[LANES-1].candidate & ~g_pick[LANES-1].winner;

      if (start_i) begin
        picks_q <= PICK_BITS'(STUBS - 1);
      end else if (picks_q != '0) begin
        picks_q <= picks_q - 1'b1;
      end

      if (start_i) begin
        stub_count_o <= count;
      end
    end
  end

endmodule
