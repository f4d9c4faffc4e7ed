// Hit pipeline SRAMs

module hit_pipeline (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  // write_i and write_addr_i sampled at edge E write the data held at E+1
  input  logic        write_i,
  input  logic [8:0]  write_addr_i,
  input  logic [63:0] write_seed_i,
  input  logic [63:0] write_corr_i,

  input  logic        read_req_i,
  input  logic [8:0]  read_addr_i,
  input  logic [3:0]  read_byte_i,
  output logic [7:0]  read_data_o
);

  logic         read_req_q;
  logic [8:0]   read_addr_q;
  logic [3:0]   read_byte_q;
  logic         pending_q;
  logic [8:0]   pending_addr_q;
  logic         pending_clk;
  logic         address_clk;
  logic         sram_enable_q;
  logic         sram_write_q;
  logic         sram_read_q;
  logic [8:0]   sram_addr_q;
  logic         read_done_q;
  logic [63:0]  seed_data;
  logic [63:0]  corr_data;
  logic         seed_hold_clk;
  logic         corr_hold_clk;
  logic [63:0]  seed_hold_q;
  logic [63:0]  corr_hold_q;
  logic [7:0]   seed_select_q;
  logic [7:0]   corr_select_q;
  logic         corr_pick_q;
  logic         corr_pick_d;
  logic [7:0]   seed_byte;
  logic [7:0]   corr_byte;
  logic [7:0]   seed_byte_q;
  logic [7:0]   corr_byte_q;
  logic         resetting;

  // Open the gates in reset, so that gated registers take their reset values on the clock.
  assign resetting = !rst_ni;

  // register the read port
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_req_q <= 1'b0;
      read_addr_q <= '0;
      read_byte_q <= '0;
    end else begin
      read_req_q <= read_req_i;
      read_addr_q <= read_addr_i;
      read_byte_q <= read_byte_i;
    end
  end

  // Give the write its slot and hold back a read that meets it. A read
  // request overrides one that is still waiting.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pending_q <= 1'b0;
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_read_q <= 1'b0;
    end else begin
      pending_q <= write_i && (read_req_q || pending_q);

      if (write_i) begin
        sram_enable_q <= 1'b1;
        sram_write_q <= 1'b1;
        sram_read_q <= 1'b0;
      end else if (read_req_q || pending_q) begin
        sram_enable_q <= 1'b1;
        sram_write_q <= 1'b0;
        sram_read_q <= 1'b1;
      end else begin
        sram_enable_q <= 1'b0;
        sram_write_q <= 1'b0;
        sram_read_q <= 1'b0;
      end
    end
  end

  // keep the waiting address
  clock_gate u_pending_gate (
    .clk_i(clk_i),
    .enable_i(read_req_q || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      pending_addr_q <= '0;
    end else begin
      pending_addr_q <= read_addr_q;
    end
  end

  // load the address with every access
  clock_gate u_address_gate (
    .clk_i(clk_i),
    .enable_i(write_i || read_req_q || pending_q || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      sram_addr_q <= '0;
    end else if (write_i) begin
      sram_addr_q <= write_addr_i;
    end else begin
      sram_addr_q <= read_req_q ? read_addr_q : pending_addr_q;
    end
  end

  sram_512x64 u_sram_seed (
    .clk_i(clk_i),
    .enable_i(sram_enable_q),
    .write_i(sram_write_q),
    .read_i(sram_read_q),
    .addr_i(sram_addr_q),
    .data_i(write_seed_i),
    .data_o(seed_data)
  );

  sram_512x64 u_sram_corr (
    .clk_i(clk_i),
    .enable_i(sram_enable_q),
    .write_i(sram_write_q),
    .read_i(sram_read_q),
    .addr_i(sram_addr_q),
    .data_i(write_corr_i),
    .data_o(corr_data)
  );

  // Capture the read data on a gated clock, with no logic between the SRAM
  // outputs and the register, because the data arrives 6.4 ns after the edge.
  // Each SRAM has its own gate, so that each branch stays beside its pins.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= sram_read_q;
    end
  end

  clock_gate u_seed_hold_gate (
    .clk_i(clk_i),
    .enable_i(read_done_q),
    .test_enable_i(scan_en_i),
    .clk_o(seed_hold_clk)
  );

  clock_gate u_corr_hold_gate (
    .clk_i(clk_i),
    .enable_i(read_done_q),
    .test_enable_i(scan_en_i),
    .clk_o(corr_hold_clk)
  );

  always_ff @(posedge seed_hold_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_hold_q <= '0;
    end else begin
      seed_hold_q <= seed_data;
    end
  end

  always_ff @(posedge corr_hold_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      corr_hold_q <= '0;
    end else begin
      corr_hold_q <= corr_data;
    end
  end

  // Select the byte in two stages, first inside each SRAM's held row and then
  // between the two, because the rows sit at opposite ends of the SRAM stack.
  // Each half registers its own one-hot select beside its row, so that no
  // path that selects a byte crosses the stack twice.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_select_q <= '0;
      corr_select_q <= '0;
      corr_pick_q <= 1'b0;
    end else begin
      seed_select_q <= read_byte_q[3] ? 8'd0 : 8'(1) << read_byte_q[2:0];
      corr_select_q <= read_byte_q[3] ? 8'(1) << read_byte_q[2:0] : 8'd0;
      corr_pick_q <= read_byte_q[3];
    end
  end

  always_comb begin
    seed_byte = '0;
    corr_byte = '0;
    for (int j = 0; j < 8; j++) begin
      seed_byte = seed_byte | (seed_hold_q[8*j +: 8] & {8{seed_select_q[j]}});
      corr_byte = corr_byte | (corr_hold_q[8*j +: 8] & {8{corr_select_q[j]}});
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      corr_pick_d <= 1'b0;
      seed_byte_q <= '0;
      corr_byte_q <= '0;
    end else begin
      corr_pick_d <= corr_pick_q;
      seed_byte_q <= seed_byte;
      corr_byte_q <= corr_byte;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_data_o <= '0;
    end else begin
      read_data_o <= corr_pick_d ? corr_byte_q : seed_byte_q;
    end
  end

endmodule
