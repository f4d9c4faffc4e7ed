// Stub merge

module stub_merge
  import gourami_pkg::SOURCE_STUBS;
#(
  localparam int PARTITIONS = 4,
  localparam int SLOTS = 6,
  localparam int CANDIDATES = (PARTITIONS + 2) * SOURCE_STUBS
) (
  input  logic                                clk_i,
  input  logic                                rst_ni,
  input  logic                                scan_en_i,

  input  logic                                capture_i,
  input  logic [3:0]                          alignment_i,
  input  logic                                alignment_moved_i,

  // partitions' stubs from the band, slot j at C7+j
  input  logic [PARTITIONS-1:0]               partition_valid_i,
  input  logic [PARTITIONS-1:0][9:0]          partition_stub_i,
  input  logic [PARTITIONS-1:0][5:0]          partition_count_i,

  // edge windows' stubs at C8+D, with the west window's crossing record
  input  logic [SOURCE_STUBS-1:0]             west_valid_i,
  input  logic [SOURCE_STUBS-1:0][11:0]       west_stub_i,
  input  logic [3:0]                          west_count_i,
  input  logic [SOURCE_STUBS-1:0]             east_valid_i,
  input  logic [SOURCE_STUBS-1:0][11:0]       east_stub_i,
  input  logic [3:0]                          east_count_i,
  input  logic                                record_valid_i,
  input  logic [2:0]                          record_slot_i,
  input  logic [7:0]                          record_tag_i,

  // the edge windows' outputs were loaded at the last edge
  input  logic                                west_moved_i,
  input  logic                                east_moved_i,

  // merge register at C10+D
  output logic                                load_o,
  output logic [7:0]                          tag_o,
  output logic [3:0]                          partition_count_o,
  output logic [3:0]                          west_count_o,
  output logic [3:0]                          east_count_o,
  output logic [CANDIDATES-1:0]               stub_valid_o,
  output logic [CANDIDATES-1:0][11:0]         stub_o
);

  localparam logic [3:0] NO_BEND = 4'b1000;
  logic resetting;

  typedef logic [SOURCE_STUBS-1:0][PARTITIONS-1:0][9:0] crossing_stubs_t;

  logic [9:1]                      arrival_q;
  logic [2:0]                      write_slot_q;
  crossing_stubs_t [SLOTS-1:0]     store_q;
  logic [SLOTS-1:0][3:0]           store_count_q;
  logic [PARTITIONS-1:0][9:0]      arriving;
  logic [7:0]                      count_sum;

  logic                            hop_valid_q;
  logic [2:0]                      hop_slot_q;
  logic [7:0]                      hop_tag_q;
  logic [SOURCE_STUBS-1:0]         hop_west_valid_q;
  logic [SOURCE_STUBS-1:0][11:0]   hop_west_stub_q;
  logic [3:0]                      hop_west_count_q;
  logic [SOURCE_STUBS-1:0]         hop_east_valid_q;
  logic [SOURCE_STUBS-1:0][11:0]   hop_east_stub_q;
  logic [3:0]                      hop_east_count_q;

  crossing_stubs_t                 stored;
  logic                            load_q;
  logic [7:0]                      tag_q;
  logic [3:0]                      partition_count_q;
  logic [3:0]                      west_count_q;
  logic [3:0]                      east_count_q;
  logic [SOURCE_STUBS-1:0][PARTITIONS-1:0]      partition_valid_q;
  logic [SOURCE_STUBS-1:0][PARTITIONS-1:0][9:0] partition_stub_q;
  logic [SOURCE_STUBS-1:0]         west_valid_q;
  logic [SOURCE_STUBS-1:0][11:0]   west_stub_q;
  logic [SOURCE_STUBS-1:0]         east_valid_q;
  logic [SOURCE_STUBS-1:0][11:0]   east_stub_q;

  logic [SLOTS-1:0][SOURCE_STUBS-1:0] store_clk;
  logic                            written_q;
  logic [2:0]                      written_slot_q;
  logic                            hop_west_moved_q;
  logic                            hop_east_moved_q;
  logic                            started_q;
  logic                            stored_move;
  logic                            hop_west_clk;
  logic                            hop_east_clk;
  logic                            west_clk;
  logic                            east_clk;
  logic                            stored_clk;
  logic                            bypass_clk;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // time the partitions' slots
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      arrival_q <= '0;
      write_slot_q <= '0;
    end else begin
      arrival_q <= {arrival_q[8:1], capture_i};
      if (arrival_q[9]) begin
        write_slot_q <= write_slot_q == 3'(SLOTS - 1) ? 3'd0 : write_slot_q + 3'd1;
      end
    end
  end

  // mark empty slots with bend -8
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      arriving[k] = partition_valid_i[k] ? partition_stub_i[k] : {6'b000000, NO_BEND};
    end
  end

  // add the partitions' counts
  always_comb begin
    count_sum = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      count_sum = count_sum + 8'(partition_count_i[k]);
    end
  end

  // Store each crossing's slots in the entry of its capture, in capture
  // order. The alignment side reads the entry with the timer's slot number,
  // which counts the same captures. Every slot of every entry has its own
  // gate, and the first slot's gate also clocks the entry's count.
  for (genvar k = 0; k < SLOTS; k++) begin : g_entry
    for (genvar j = 0; j < SOURCE_STUBS; j++) begin : g_slot
      clock_gate u_store_gate (
        .clk_i(clk_i),
        .enable_i((arrival_q[7 + j] && write_slot_q == 3'(k)) || resetting),
        .test_enable_i(scan_en_i),
        .clk_o(store_clk[k][j])
      );

      always_ff @(posedge store_clk[k][j] or negedge rst_ni) begin
        if (!rst_ni) begin
          store_q[k][j] <= '0;
        end else begin
          store_q[k][j] <= arriving;
        end
      end
    end

    always_ff @(posedge store_clk[k][0] or negedge rst_ni) begin
      if (!rst_ni) begin
        store_count_q[k] <= '0;
      end else begin
        store_count_q[k] <= count_sum > 8'd15 ? 4'd15 : count_sum[3:0];
      end
    end
  end

  // hop the edge stubs toward the centre
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      hop_valid_q <= 1'b0;
    end else begin
      hop_valid_q <= record_valid_i;
    end
  end

  clock_gate u_hop_west_gate (
    .clk_i(clk_i),
    .enable_i(west_moved_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(hop_west_clk)
  );

  always_ff @(posedge hop_west_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      hop_slot_q <= '0;
      hop_tag_q <= '0;
      hop_west_valid_q <= '0;
      hop_west_stub_q <= '0;
      hop_west_count_q <= '0;
    end else begin
      hop_slot_q <= record_slot_i;
      hop_tag_q <= record_tag_i;
      hop_west_valid_q <= west_valid_i;
      hop_west_stub_q <= west_stub_i;
      hop_west_count_q <= west_count_i;
    end
  end

  clock_gate u_hop_east_gate (
    .clk_i(clk_i),
    .enable_i(east_moved_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(hop_east_clk)
  );

  always_ff @(posedge hop_east_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      hop_east_valid_q <= '0;
      hop_east_stub_q <= '0;
      hop_east_count_q <= '0;
    end else begin
      hop_east_valid_q <= east_valid_i;
      hop_east_stub_q <= east_stub_i;
      hop_east_count_q <= east_count_i;
    end
  end

  // Read the crossing's entry. With no alignment delay its last slot is
  // still in the band and not yet stored.
  always_comb begin
    stored = store_q[hop_slot_q];
    if (alignment_i == 4'd0) begin
      stored[SOURCE_STUBS-1] = arriving;
    end
  end

  // Load the merge register in every cycle. Only load_q tells a crossing
  // from the cycles between crossings.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_q <= 1'b0;
    end else begin
      load_q <= hop_valid_q;
    end
  end

  // follow the hop stage one edge later
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      hop_west_moved_q <= 1'b0;
      hop_east_moved_q <= 1'b0;
    end else begin
      hop_west_moved_q <= west_moved_i;
      hop_east_moved_q <= east_moved_i;
    end
  end

  clock_gate u_west_gate (
    .clk_i(clk_i),
    .enable_i(hop_west_moved_q || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(west_clk)
  );

  always_ff @(posedge west_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      tag_q <= '0;
      west_count_q <= '0;
      west_valid_q <= '0;
      west_stub_q <= '0;
    end else begin
      tag_q <= hop_tag_q;
      west_count_q <= hop_west_count_q;
      west_valid_q <= hop_west_valid_q;
      west_stub_q <= hop_west_stub_q;
    end
  end

  clock_gate u_east_gate (
    .clk_i(clk_i),
    .enable_i(hop_east_moved_q || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(east_clk)
  );

  always_ff @(posedge east_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      east_count_q <= '0;
      east_valid_q <= '0;
      east_stub_q <= '0;
    end else begin
      east_count_q <= hop_east_count_q;
      east_valid_q <= hop_east_valid_q;
      east_stub_q <= hop_east_stub_q;
    end
  end

  // Reload the stored slots when the hop slot moves or its entry was
  // written at the last edge. Open the gate for the first edge after a
  // reset too, because an all-zero entry reads as valid stubs.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      written_q <= 1'b0;
      written_slot_q <= '0;
      started_q <= 1'b0;
    end else begin
      written_q <= |arrival_q[9:7];
      written_slot_q <= write_slot_q;
      started_q <= 1'b1;
    end
  end

  assign stored_move = hop_west_moved_q || (written_q && written_slot_q == hop_slot_q) || !started_q;

  clock_gate u_stored_gate (
    .clk_i(clk_i),
    .enable_i(stored_move),
    .test_enable_i(scan_en_i),
    .clk_o(stored_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      partition_count_q <= '0;
    end else begin
      partition_count_q <= store_count_q[hop_slot_q];
    end
  end

  // With no alignment delay the last slot comes straight from the band,
  // so its gate stays open.
  clock_gate u_bypass_gate (
    .clk_i(clk_i),
    .enable_i(stored_move || alignment_i == 4'd0 || alignment_moved_i),
    .test_enable_i(scan_en_i),
    .clk_o(bypass_clk)
  );

  for (genvar j = 0; j < SOURCE_STUBS; j++) begin : g_merge
    logic [PARTITIONS-1:0] slot_valid;
    logic [PARTITIONS-1:0][9:0] slot_stubs;
    logic slot_clk;

    assign slot_stubs = stored[j];

    always_comb begin
      for (int k = 0; k < PARTITIONS; k++) begin
        slot_valid[k] = 4'(slot_stubs[k]) != NO_BEND;
      end
    end

    if (j == SOURCE_STUBS - 1) begin : g_bypass
      assign slot_clk = bypass_clk;
    end else begin : g_stored
      assign slot_clk = stored_clk;
    end

    always_ff @(posedge slot_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        partition_valid_q[j] <= '0;
        partition_stub_q[j] <= '0;
      end else begin
        partition_valid_q[j] <= slot_valid;
        partition_stub_q[j] <= slot_stubs;
      end
    end
  end

  // order the candidates from west to east
  always_comb begin
    for (int j = 0; j < SOURCE_STUBS; j++) begin
      stub_valid_o[j] = west_valid_q[j];
      stub_o[j] = west_stub_q[j];
      begin
        logic [PARTITIONS-1:0] slot_valid;
        logic [PARTITIONS-1:0][9:0] slot_stubs;
        slot_valid = partition_valid_q[j];
        slot_stubs = partition_stub_q[j];
        for (int k = 0; k < PARTITIONS; k++) begin
          stub_valid_o[(k + 1) * SOURCE_STUBS + j] = slot_valid[k];
          stub_o[(k + 1) * SOURCE_STUBS + j] = {2'(k), slot_stubs[k]};
        end
      end
      stub_valid_o[(PARTITIONS + 1) * SOURCE_STUBS + j] = east_valid_q[j];
      stub_o[(PARTITIONS + 1) * SOURCE_STUBS + j] = east_stub_q[j];
    end
  end

  assign load_o = load_q;
  assign tag_o = tag_q;
  assign partition_count_o = partition_count_q;
  assign west_count_o = west_count_q;
  assign east_count_o = east_count_q;

endmodule
