// Configuration registers

module config_registers (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,

  // write on the S3 symbol
  input  logic        write_i,
  input  logic [7:0]  write_addr_i,
  input  logic [15:0] write_data_i,

  // CTRL as it will be sampled two edges later
  output logic [1:0]  edge_enable_o,

  // settings
  output logic [1:0]  cut_o,
  output logic [2:0]  offset_o,
  output logic [8:0]  latency_o,
  output logic [3:0]  west_delay_o,
  output logic [3:0]  east_delay_o,
  output logic [3:0]  alignment_o,
  output logic [2:0]  bend_o,
  output logic [1:0]  link_o,

  // DELAYS and the edge windows' cut and offset were loaded at the last edge
  output logic        delays_moved_o,
  output logic        cluster_moved_o,

  // partitions' mask and cluster registers, through the band
  output logic [3:0]  cfg_we_o,
  output logic [3:0]  cfg_addr_o,
  output logic [15:0] cfg_data_o,

  // the forwarded address and data were loaded at the last edge
  output logic        cfg_moved_o
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] CLUSTER = 8'h01;
  localparam logic [7:0] LATENCY = 8'h02;
  localparam logic [7:0] DELAYS = 8'h03;
  localparam logic [7:0] BEND = 8'h04;
  localparam logic [7:0] LINK = 8'h05;
  localparam logic [7:0] MASK_FIRST = 8'h10;
  localparam logic [7:0] MASK_LAST = 8'h2F;
  localparam int CLUSTER_WAIT = 7;
  logic resetting;

  logic [1:0]  control_q;
  logic [4:0]  cluster_q;
  logic [4:0]  edge_cluster_q;
  logic [8:0]  latency_q;
  logic [11:0] delays_q;
  logic [2:0]  bend_q;
  logic [1:0]  link_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] data_q;
  logic        latency_write_q;
  logic [CLUSTER_WAIT-1:0] cluster_wait_q;
  logic        mask_write;
  logic [4:0]  mask_index;
  logic        delays_moved_q;
  logic        cluster_moved_q;
  logic        write_clk;
  logic        setting_clk;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // Take CTRL straight from the decoder and look through it, because the
  // band samples the edge skips two edges before the capture that uses them.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      control_q <= '0;
    end else if (write_i && write_addr_i == CTRL) begin
      control_q <= write_data_i[1:0];
    end
  end

  assign edge_enable_o = write_i && write_addr_i == CTRL ? write_data_i[1:0] : control_q;

  // register the write
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_i;
    end
  end

  clock_gate u_write_gate (
    .clk_i(clk_i),
    .enable_i(write_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      addr_q <= '0;
      data_q <= '0;
    end else begin
      addr_q <= write_addr_i;
      data_q <= write_data_i;
    end
  end

  // Clock the settings only on a write, on the LATENCY edge after it and
  // when the edge windows take the cluster setting. Each register keeps its
  // own condition, since the three strobes share the gate.
  clock_gate u_setting_gate (
    .clk_i(clk_i),
    .enable_i(write_q || latency_write_q || cluster_wait_q[CLUSTER_WAIT-1] || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(setting_clk)
  );

  // write the top's registers
  always_ff @(posedge setting_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      cluster_q <= 5'h03;
      delays_q <= '0;
      bend_q <= 3'h7;
    end else if (write_q) begin
      if (addr_q == CLUSTER) begin
        cluster_q <= {data_q[6:4], data_q[1:0]};
      end
      if (addr_q == DELAYS) begin
        delays_q <= data_q[11:0];
      end
      if (addr_q == BEND) begin
        bend_q <= data_q[2:0];
      end
    end
  end

  // Write LINK like BEND, in a register of its own: bit 0 turns the west
  // tag check off, bit 1 the east one.
  always_ff @(posedge setting_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      link_q <= '0;
    end else if (write_q && addr_q == LINK) begin
      link_q <= data_q[1:0];
    end
  end

  // Apply LATENCY one edge later, so that a trigger decoded at its own edge
  // uses the value sampled there.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      latency_write_q <= 1'b0;
    end else begin
      latency_write_q <= write_q && addr_q == LATENCY;
    end
  end

  always_ff @(posedge setting_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      latency_q <= 9'h040;
    end else if (latency_write_q) begin
      latency_q <= data_q[8:0];
    end
  end

  // Give the edge windows a new cut and offset at E+8. Their cluster stage
  // runs at C5+D, so crossings from E-16 keep the old value and crossings
  // from E+8 get the new one at every alignment delay.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cluster_wait_q <= '0;
    end else begin
      cluster_wait_q <= {cluster_wait_q[CLUSTER_WAIT-2:0], write_i && write_addr_i == CLUSTER};
    end
  end

  always_ff @(posedge setting_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      edge_cluster_q <= 5'h03;
    end else if (cluster_wait_q[CLUSTER_WAIT-1]) begin
      edge_cluster_q <= cluster_q;
    end
  end

  // mark the loads for the gates downstream
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      delays_moved_q <= 1'b0;
      cluster_moved_q <= 1'b0;
    end else begin
      delays_moved_q <= write_q && addr_q == DELAYS;
      cluster_moved_q <= cluster_wait_q[CLUSTER_WAIT-1];
    end
  end

  assign delays_moved_o = delays_moved_q;
  assign cluster_moved_o = cluster_moved_q;

  assign cut_o = edge_cluster_q[1:0];
  assign offset_o = edge_cluster_q[4:2];
  assign latency_o = latency_q;
  assign west_delay_o = delays_q[3:0];
  assign east_delay_o = delays_q[7:4];
  assign alignment_o = delays_q[11:8];
  assign bend_o = bend_q;
  assign link_o = link_q;

  // forward masks and cluster settings
  assign mask_write = write_q && addr_q >= MASK_FIRST && addr_q <= MASK_LAST;
  assign mask_index = 5'(addr_q - MASK_FIRST);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cfg_we_o[k] = (mask_write && mask_index[4:3] == 2'(k)) || (write_q && addr_q == CLUSTER);
    end
  end

  assign cfg_addr_o = addr_q == CLUSTER ? 4'd8 : {1'b0, mask_index[2:0]};
  assign cfg_data_o = data_q;
  assign cfg_moved_o = write_q;

endmodule
