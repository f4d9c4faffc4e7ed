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

  input  logic                                capture_i,
  input  logic [3:0]                          alignment_i,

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
  // which counts the same captures.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      store_q <= '0;
      store_count_q <= '0;
    end else begin
      begin : merge_entry
        crossing_stubs_t entry;
        entry = store_q[write_slot_q];
        for (int j = 0; j < SOURCE_STUBS; j++) begin
          if (arrival_q[7 + j]) begin
            entry[j] = arriving;
          end
        end
        store_q[write_slot_q] <= entry;
      end
      if (arrival_q[7]) begin
        store_count_q[write_slot_q] <= count_sum > 8'd15 ? 4'd15 : count_sum[3:0];
      end
    end
  end

  // hop the edge stubs toward the centre
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      hop_valid_q <= 1'b0;
      hop_slot_q <= '0;
      hop_tag_q <= '0;
      hop_west_valid_q <= '0;
      hop_west_stub_q <= '0;
      hop_west_count_q <= '0;
      hop_east_valid_q <= '0;
      hop_east_stub_q <= '0;
      hop_east_count_q <= '0;
    end else begin
      hop_valid_q <= record_valid_i;
      hop_slot_q <= record_slot_i;
      hop_tag_q <= record_tag_i;
      hop_west_valid_q <= west_valid_i;
      hop_west_stub_q <= west_stub_i;
      hop_west_count_q <= west_count_i;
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
      tag_q <= '0;
      partition_count_q <= '0;
      west_count_q <= '0;
      east_count_q <= '0;
      partition_valid_q <= '0;
      partition_stub_q <= '0;
      west_valid_q <= '0;
      west_stub_q <= '0;
      east_valid_q <= '0;
      east_stub_q <= '0;
    end else begin
      load_q <= hop_valid_q;
      tag_q <= hop_tag_q;
      partition_count_q <= store_count_q[hop_slot_q];
      west_count_q <= hop_west_count_q;
      east_count_q <= hop_east_count_q;
      for (int j = 0; j < SOURCE_STUBS; j++) begin
        logic [PARTITIONS-1:0][9:0] slot_stubs;
        logic [PARTITIONS-1:0] slot_valid;
        slot_stubs = stored[j];
        for (int k = 0; k < PARTITIONS; k++) begin
          slot_valid[k] = 4'(slot_stubs[k]) != NO_BEND;
        end
        partition_valid_q[j] <= slot_valid;
      end
      partition_stub_q <= stored;
      west_valid_q <= hop_west_valid_q;
      west_stub_q <= hop_west_stub_q;
      east_valid_q <= hop_east_valid_q;
      east_stub_q <= hop_east_stub_q;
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
