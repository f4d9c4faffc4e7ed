// Stub sort

module stub_sort
  import gourami_pkg::SOURCE_STUBS;
  import gourami_pkg::EMPTY_STUB;
#(
  localparam int SOURCES = 6,
  localparam int CANDIDATES = SOURCES * SOURCE_STUBS,
  localparam int FRAME_STUBS = 8
) (
  input  logic                           clk_i,
  input  logic                           rst_ni,
  input  logic                           scan_en_i,

  // merge register, sources from west to east
  input  logic                           load_i,
  input  logic [7:0]                     tag_i,
  input  logic [3:0]                     partition_count_i,
  input  logic [3:0]                     west_count_i,
  input  logic [3:0]                     east_count_i,
  input  logic [CANDIDATES-1:0]          stub_valid_i,
  input  logic [CANDIDATES-1:0][11:0]    stub_i,
  input  logic [2:0]                     bend_cut_i,

  output logic [35:0]                    stub_o,
  output logic                           stub_frame_o
);

  logic [CANDIDATES-1:0][2:0]            magnitude;
  logic [CANDIDATES-1:0]                 kept;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beaten;
  logic [CANDIDATES-1:0][4:0]            rank;
  logic [FRAME_STUBS-1:0][11:0]          sorted;
  logic [5:0]                            total;
  logic [3:0]                            count;
  logic resetting;

  logic [CANDIDATES-1:0]                 valid_q;
  logic [CANDIDATES-1:0][11:0]           stub_q;
  logic [CANDIDATES-1:0][4:0]            rank_q;
  logic [11:0]                           header_q;
  logic [2:0]                            word_q;
  logic                                  frame_clk;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // take absolute bends
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [3:0] bend;
      bend = 4'(stub_i[i]);
      magnitude[i] = bend[3] ? 3'(-bend) : bend[2:0];
    end
  end

  // Compare sources by bend alone. Their positions never overlap and rise
  // from west to east, because an end partition skips the seeds of its
  // enabled edge window, so the lower source wins a tie.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [CANDIDATES-1:0] row;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j / SOURCE_STUBS == i / SOURCE_STUBS) begin
          row[j] = stub_valid_i[j] && j < i;
        end else if (j < i) begin
          row[j] = stub_valid_i[j] && magnitude[j] <= magnitude[i];
        end else begin
          row[j] = stub_valid_i[j] && magnitude[j] < magnitude[i];
        end
      end
      beaten[i] = row;
    end
  end

  // Count the stubs that beat each candidate. Every source arrives in key
  // order, so those of another source form a prefix and its own earlier
  // slots always count.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      rank[i] = 5'(i % SOURCE_STUBS);
      for (int source = 0; source < SOURCES; source++) begin
        logic [2:0] prefix;
        logic [CANDIDATES-1:0] row;
        row = beaten[i];
        prefix = row[source * SOURCE_STUBS +: SOURCE_STUBS];
        if (source != i / SOURCE_STUBS) begin
          rank[i] = rank[i] + {3'b000, prefix[1], ^prefix};
        end
      end
    end
  end

  // Drop stubs above the bend cut from the frame. They can never outrank a
  // kept stub, so the ranks of the kept ones stay as computed.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      kept[i] = stub_valid_i[i] && magnitude[i] <= bend_cut_i;
    end
  end

  // saturate the count
  assign total = 6'(partition_count_i) + 6'(west_count_i) + 6'(east_count_i);
  assign count = total > 6'd15 ? 4'd15 : total[3:0];

  // Hold the ranks and the stubs, and fill the slots of each word in the
  // cycle before it is sent, so that the rank sum and the slot select fall in
  // different cycles. Word 0 needs only slots 0 and 1, one cycle after the
  // ranks.
  clock_gate u_frame_gate (
    .clk_i(clk_i),
    .enable_i(load_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= '0;
      stub_q <= '0;
      rank_q <= '0;
      header_q <= '0;
    end else begin
      valid_q <= kept;
      stub_q <= stub_i;
      rank_q <= rank;
      header_q <= {tag_i, count};
    end
  end

  // fill slots by rank
  always_comb begin
    for (int k = 0; k < FRAME_STUBS; k++) begin
      logic taken;
      taken = 1'b0;
      sorted[k] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (valid_q[i] && rank_q[i] == 5'(k) && i % SOURCE_STUBS <= k) begin
          taken = 1'b1;
          sorted[k] = sorted[k] | stub_q[i];
        end
      end
      if (!taken) begin
        sorted[k] = EMPTY_STUB;
      end
    end
  end

  // step through the words
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      word_q <= '0;
    end else begin
      word_q <= {word_q[1:0], load_i};
    end
  end

  // drive the output register
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stub_o <= '0;
      stub_frame_o <= 1'b0;
    end else begin
      stub_frame_o <= word_q[0];
      if (word_q[0]) begin
        stub_o <= {header_q, sorted[0], sorted[1]};
      end else if (word_q[1]) begin
        stub_o <= {sorted[2], sorted[3], sorted[4]};
      end else if (word_q[2]) begin
        stub_o <= {sorted[5], sorted[6], sorted[7]};
      end else begin
        stub_o <= '0;
      end
    end
  end

endmodule
