// Control stream decoder

module control_decoder (
  input  logic        clk_i,
  input  logic        rst_ni,

  input  logic [7:0]  ctrl_i,

  // fast commands, for the symbol sampled at the last edge
  output logic        trigger_o,
  output logic        bc0_o,
  output logic        resync_o,

  // register write, on the S3 symbol
  output logic        write_o,
  output logic [7:0]  write_addr_o,
  output logic [15:0] write_data_o
);

  localparam logic [7:0] TRIGGER = 8'h01;
  localparam logic [7:0] BC0 = 8'h02;
  localparam logic [7:0] RESYNC = 8'h03;

  logic        ready_q;
  logic [7:0]  symbol_q;
  logic [1:0]  expect_q;
  logic [7:0]  addr_q;
  logic [15:6] data_q;
  logic        start;
  logic        continuation;

  // Hold the pin register at idle for the first edge after the release,
  // so that decoding starts with the symbol sampled at R+4.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      ready_q <= 1'b0;
      symbol_q <= '0;
    end else begin
      ready_q <= 1'b1;
      symbol_q <= ready_q ? ctrl_i : 8'h00;
    end
  end

  // decode fast commands
  assign trigger_o = symbol_q == TRIGGER;
  assign bc0_o = symbol_q == BC0;
  assign resync_o = symbol_q == RESYNC;

  // follow the packet
  assign start = symbol_q[7:6] == 2'b11;
  assign continuation = symbol_q[7:6] == 2'b10 && expect_q != 2'd0;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      expect_q <= '0;
      addr_q <= '0;
      data_q <= '0;
    end else if (start) begin
      expect_q <= 2'd1;
      addr_q[7:2] <= symbol_q[5:0];
    end else if (continuation) begin
      expect_q <= expect_q + 2'd1;
      case (expect_q)
        2'd1: begin
          addr_q[1:0] <= symbol_q[5:4];
          data_q[15:12] <= symbol_q[3:0];
        end
        2'd2: data_q[11:6] <= symbol_q[5:0];
        default: ;
      endcase
    end
  end

  // write on S3
  assign write_o = continuation && expect_q == 2'd3;
  assign write_addr_o = addr_q;
  assign write_data_o = {data_q, symbol_q[5:0]};

endmodule
