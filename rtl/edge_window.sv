// Edge window

module edge_window
  import gourami_pkg::WINDOW_HALF_WIDTH;
  import gourami_pkg::EDGE_SEEDS;
  import gourami_pkg::SOURCE_STUBS;
#(
  parameter bit EAST = 1'b0,
  localparam int SLOTS = 6,
  localparam int SEED_STRIPS = 24,
  localparam int CORR_STRIPS = 34,
  localparam int CORR_CENTRES = EDGE_SEEDS + 2 * WINDOW_HALF_WIDTH + 7,
  localparam int SEED_INDEX = EAST ? 10 - WINDOW_HALF_WIDTH : 8,
  localparam int CORR_INDEX = EAST ? 16 - 2 * WINDOW_HALF_WIDTH : 4 - WINDOW_HALF_WIDTH,
  localparam int FIRST_POSITION = EAST ? 250 - WINDOW_HALF_WIDTH : 0,
  localparam int PAD = 8,
  localparam int PAIRS = (EDGE_SEEDS + 1) / 2
) (
  input  logic                            clk_i,
  input  logic                            rst_ni,
  input  logic                            scan_en_i,

  // crossing captured at this edge
  input  logic                            capture_i,
  input  logic [2:0]                      slot_i,
  input  logic [7:0]                      tag_i,
  input  logic                            enable_i,

  // end partition's margin, from C1
  input  logic [41:0]                     margin_i,

  // crossing record at C4+D
  input  logic                            aligned_valid_i,
  input  logic [2:0]                      aligned_slot_i,

  // neighbour's strips at C5+D and tag check at C6+D
  input  logic [7:0]                      neighbour_seed_i,
  input  logic [7:0]                      neighbour_corr_i,
  input  logic                            neighbour_moved_i,
  output logic                            check_o,
  output logic [7:0]                      tag_o,
  input  logic                            mismatch_i,

  input  logic [1:0]                      cut_i,
  input  logic [2:0]                      offset_i,
  input  logic                            cluster_moved_i,

  // stubs at C8+D, with the crossing record
  output logic [SOURCE_STUBS-1:0]         stub_valid_o,
  output logic [SOURCE_STUBS-1:0][11:0]   stub_o,
  output logic [3:0]                      count_o,
  output logic                            record_valid_o,
  output logic [2:0]                      record_slot_o,
  output logic [7:0]                      record_tag_o,

  // the stubs or the record were loaded at the last edge
  output logic                            moved_o
);

  typedef struct packed {
    logic [41:0] margin;
    logic [7:0]  tag;
    logic        enable;
  } entry_t;
  logic resetting;

  typedef struct packed {
    logic       valid;
    logic [2:0] slot;
    logic [7:0] tag;
    logic       enable;
  } record_t;

  logic                                   stored_q;
  logic [7:0]                             tag_q;
  logic                                   tag_clk;
  entry_t [SLOTS-1:0]                     store_q;
  logic [41:0]                            local_q;
  record_t                                cluster_record_q;
  record_t                                window_record_q;
  record_t                                bend_record_q;
  logic                                   record_valid_q;
  logic [2:0]                             record_slot_q;
  logic [7:0]                             record_tag_q;
  logic [SEED_STRIPS-1:0]                 seed_strip;
  logic [CORR_STRIPS-1:0]                 corr_strip;
  logic [EDGE_SEEDS-1:0]                  seed_centre;
  logic [CORR_CENTRES-1:0]                corr_centre;
  logic [EDGE_SEEDS-1:0]                  window_valid;
  logic [EDGE_SEEDS-1:0][3:0]             window_bend;
  logic [EDGE_SEEDS-1:0]                  found;
  logic [PAIRS-1:0]                       pair_found;
  logic [PAIRS-1:0][11:0]                 pair_stub;
  logic [PAIRS-1:0][2:0]                  magnitude;
  logic [PAIRS-1:0][2:0]                  rank;
  logic [SOURCE_STUBS-1:0]                stub_valid;
  logic [SOURCE_STUBS-1:0][11:0]          stub;
  logic [3:0]                             count;
  logic [SLOTS-1:0]                       slot_clk;
  logic [2:0]                             previous_slot_q;
  logic                                   rewrite_q;
  logic [2:0]                             rewrite_slot_q;
  logic                                   cluster_move;
  logic                                   window_move_q;
  logic                                   bend_move_q;
  logic                                   record_move_q;
  logic                                   stub_move;
  logic                                   output_move_q;
  logic                                   window_load;
  logic                                   cluster_clk;
  logic                                   record_clk;
  logic                                   stub_clk;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // Find a cluster centre at index p: a run of width 1 to 4 within the cut,
  // centred on its first strip plus floor((width - 1) / 2).
  function automatic logic centre_at(input logic [PAD+CORR_STRIPS+PAD-1:0] padded,
                                     input int p, input logic [1:0] cut);
    logic [4:1] run;
    logic [4:1] allowed;
    int q;
    q = p + PAD;
    run[1] = !padded[q-1] && padded[q] && !padded[q+1];
    run[2] = !padded[q-1] && padded[q] && padded[q+1] && !padded[q+2];
    run[3] = !padded[q-2] && padded[q-1] && padded[q] && padded[q+1] && !padded[q+2];
    run[4] = !padded[q-2] && padded[q-1] && padded[q] && padded[q+1] && padded[q+2] && !padded[q+3];
    for (int width = 1; width <= 4; width++) begin
      allowed[width] = 3'(cut) >= 3'(width - 1);
    end
    return |(run & allowed);
  endfunction

  // Hold the tag from the capture. A BC0 sampled at the capture edge presets
  // the bunch number at the next edge, before the slot below is written.
  clock_gate u_tag_gate (
    .clk_i(clk_i),
    .enable_i(capture_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tag_q <= '0;
    end else begin
      tag_q <= tag_i;
    end
  end

  // store the local strips per crossing
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stored_q <= 1'b0;
    end else begin
      stored_q <= capture_i;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    clock_gate u_slot_gate (
      .clk_i(clk_i),
      .enable_i((stored_q && slot_i == 3'(k)) || resetting),
      .test_enable_i(scan_en_i),
      .clk_o(slot_clk[k])
    );

    always_ff @(posedge slot_clk[k] or negedge rst_ni) begin
      if (!rst_ni) begin
        store_q[k] <= '0;
      end else begin
        store_q[k] <= {margin_i, tag_q, enable_i};
      end
    end
  end

  // Load the cluster stage when the aligned slot moves or when the slot it
  // reads was written at the last edge. The second case arises at the
  // longest alignment delays, where a slot is reused while it is still read.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      previous_slot_q <= '0;
      rewrite_q <= 1'b0;
      rewrite_slot_q <= '0;
    end else begin
      previous_slot_q <= aligned_slot_i;
      rewrite_q <= stored_q;
      rewrite_slot_q <= slot_i;
    end
  end

  assign cluster_move = aligned_slot_i != previous_slot_q || (rewrite_q && rewrite_slot_q == aligned_slot_i);

  clock_gate u_cluster_gate (
    .clk_i(clk_i),
    .enable_i(cluster_move || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(cluster_clk)
  );

  // meet the neighbour's strips
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cluster_record_q.valid <= 1'b0;
    end else begin
      cluster_record_q.valid <= aligned_valid_i;
    end
  end

  always_ff @(posedge cluster_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      local_q <= '0;
      cluster_record_q.slot <= '0;
      cluster_record_q.tag <= '0;
      cluster_record_q.enable <= 1'b0;
    end else begin
      local_q <= store_q[aligned_slot_i].margin;
      cluster_record_q.slot <= aligned_slot_i;
      cluster_record_q.tag <= store_q[aligned_slot_i].tag;
      cluster_record_q.enable <= store_q[aligned_slot_i].enable;
    end
  end

  // lay the strips out from the lowest
  if (EAST) begin : g_east
    assign seed_strip = {neighbour_seed_i, local_q[41:26]};
    assign corr_strip = {neighbour_corr_i, local_q[25:0]};
  end else begin : g_west
    assign seed_strip = {local_q[41:26], neighbour_seed_i};
    assign corr_strip = {local_q[25:0], neighbour_corr_i};
  end

  // find the centres
  always_comb begin
    logic [PAD+CORR_STRIPS+PAD-1:0] seed_padded;
    logic [PAD+CORR_STRIPS+PAD-1:0] corr_padded;
    seed_padded = '0;
    seed_padded[PAD +: SEED_STRIPS] = seed_strip;
    corr_padded = {{PAD{1'b0}}, corr_strip, {PAD{1'b0}}};
    for (int k = 0; k < EDGE_SEEDS; k++) begin
      seed_centre[k] = centre_at(seed_padded, SEED_INDEX + k, cut_i);
    end
    for (int b = 0; b < CORR_CENTRES; b++) begin
      if (CORR_INDEX + b >= 0 && CORR_INDEX + b < CORR_STRIPS) begin
        corr_centre[b] = centre_at(corr_padded, CORR_INDEX + b, cut_i);
      end else begin
        corr_centre[b] = 1'b0;
      end
    end
  end

  // Load the window search whenever one of its inputs moved at the last
  // edge: the local strips, either neighbour word, or the cut and offset.
  assign window_load = window_move_q || neighbour_moved_i || cluster_moved_i || resetting;

  // search the windows
  window_search #(
    .SEEDS(EDGE_SEEDS)
  ) u_window (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .scan_en_i(scan_en_i),
    .load_i(window_load),
    .seed_centre_i(seed_centre),
    .corr_centre_i(corr_centre),
    .skip_i('0),
    .offset_i(offset_i),
    .stub_valid_o(window_valid),
    .bend_o(window_bend)
  );

  // follow the crossing
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      window_record_q.valid <= 1'b0;
      bend_record_q.valid <= 1'b0;
      window_move_q <= 1'b0;
      bend_move_q <= 1'b0;
      record_move_q <= 1'b0;
    end else begin
      window_record_q.valid <= cluster_record_q.valid;
      bend_record_q.valid <= window_record_q.valid;
      window_move_q <= cluster_move;
      bend_move_q <= window_move_q;
      record_move_q <= bend_move_q;
    end
  end

  // Share one gate between the two record stages. The east window uses
  // little more than the tag of either, so separate gates would clock only
  // a few registers each.
  clock_gate u_record_gate (
    .clk_i(clk_i),
    .enable_i(window_move_q || bend_move_q || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      window_record_q.slot <= '0;
      window_record_q.tag <= '0;
      window_record_q.enable <= 1'b0;
    end else begin
      window_record_q.slot <= cluster_record_q.slot;
      window_record_q.tag <= cluster_record_q.tag;
      window_record_q.enable <= cluster_record_q.enable;
    end
  end

  always_ff @(posedge record_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      bend_record_q.slot <= '0;
      bend_record_q.tag <= '0;
      bend_record_q.enable <= 1'b0;
    end else begin
      bend_record_q.slot <= window_record_q.slot;
      bend_record_q.tag <= window_record_q.tag;
      bend_record_q.enable <= window_record_q.enable;
    end
  end

  // check the neighbour's tag
  assign check_o = window_record_q.valid && window_record_q.enable;
  assign tag_o = window_record_q.tag;

  // drop everything when disabled or mismatched
  assign found = bend_record_q.valid && bend_record_q.enable && !mismatch_i ? window_valid : '0;

  // Fold the seeds into pairs. Two seed centres are never adjacent, since
  // a strip without a hit separates every two clusters, so a pair holds at
  // most one stub and the pairs keep the position order.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      logic upper;
      logic [3:0] pair_bend;
      upper = 2 * p + 1 < EDGE_SEEDS && found[(2 * p + 1) % EDGE_SEEDS];
      pair_found[p] = found[2 * p] || upper;
      pair_stub[p] = upper ? {8'(FIRST_POSITION + 2 * p + 1), window_bend[(2 * p + 1) % EDGE_SEEDS]}
                           : {8'(FIRST_POSITION + 2 * p), window_bend[2 * p]};
      pair_bend = 4'(pair_stub[p]);
      magnitude[p] = pair_bend[3] ? 3'(-pair_bend) : pair_bend[2:0];
    end
  end

  // rank the stubs by absolute bend, then position
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      rank[p] = '0;
      for (int q = 0; q < PAIRS; q++) begin
        if (pair_found[q] && (q < p ? magnitude[q] <= magnitude[p] : magnitude[q] < magnitude[p])) begin
          rank[p] = rank[p] + 3'd1;
        end
      end
    end
  end

  // keep the three best and count all
  always_comb begin
    count = '0;
    for (int p = 0; p < PAIRS; p++) begin
      count = count + 4'(pair_found[p]);
    end
    for (int k = 0; k < SOURCE_STUBS; k++) begin
      stub_valid[k] = 1'b0;
      stub[k] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_found[p] && rank[p] == 3'(k)) begin
          stub_valid[k] = 1'b1;
          stub[k] = stub[k] | pair_stub[p];
        end
      end
    end
  end

  // Outside the crossing's own edge the stubs are all zero, so the stub
  // register moves only at that edge and the edge after it, and the record
  // only one edge behind the bend stage.
  assign stub_move = bend_record_q.valid || record_valid_q || record_move_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      record_valid_q <= 1'b0;
      output_move_q <= 1'b0;
    end else begin
      record_valid_q <= bend_record_q.valid;
      output_move_q <= stub_move;
    end
  end

  clock_gate u_stub_gate (
    .clk_i(clk_i),
    .enable_i(stub_move || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(stub_clk)
  );

  // register the stubs
  always_ff @(posedge stub_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      stub_valid_o <= '0;
      stub_o <= '0;
      count_o <= '0;
      record_slot_q <= '0;
      record_tag_q <= '0;
    end else begin
      stub_valid_o <= stub_valid;
      stub_o <= stub;
      count_o <= count;
      record_slot_q <= bend_record_q.slot;
      record_tag_q <= bend_record_q.tag;
    end
  end

  assign moved_o = output_move_q;

  assign record_valid_o = record_valid_q;
  assign record_slot_o = record_slot_q;
  assign record_tag_o = record_tag_q;

endmodule
