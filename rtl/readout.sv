// Trigger queue and event readout

module readout #(
  localparam int PARTITIONS = 4,
  localparam int QUEUE_DEPTH = 8,
  localparam int EVENT_BYTES = 68
) (
  input  logic                           clk_i,
  input  logic                           rst_ni,
  input  logic                           scan_en_i,

  // trigger, for the symbol sampled at the last edge
  input  logic                           trigger_i,
  input  logic [8:0]                     latency_i,

  // crossing timer and mismatch counters
  input  logic [9:0]                     sequence_i,
  input  logic [11:0]                    bunch_i,
  input  logic [9:0]                     depth_i,
  input  logic [3:0]                     west_mismatch_i,
  input  logic [3:0]                     east_mismatch_i,

  // partitions' read ports, through the band
  output logic                           read_req_o,
  output logic [8:0]                     read_addr_o,
  output logic [3:0]                     read_byte_o,
  input  logic [PARTITIONS-1:0][7:0]     read_data_i,

  output logic [7:0]                     readout_o,
  output logic                           readout_valid_o
);

  localparam int LAST_STEP = EVENT_BYTES;
  localparam logic [11:0] ORBIT = 12'd3564;
  logic resetting;

  typedef struct packed {
    logic [7:0] number;
    logic [7:0] tag;
    logic [9:0] selected;
    logic       stale;
    logic [3:0] dropped;
    logic [7:0] mismatch;
  } entry_t;

  logic [7:0]  number_q;
  logic [3:0]  dropped_q;
  entry_t [QUEUE_DEPTH-1:0] queue_q;
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  waiting_q;
  logic        full;
  logic        push;
  logic        take;
  entry_t      arriving;
  logic [11:0] bunch_back;

  entry_t      event_q;
  logic        overwritten_q;
  logic        busy_q;
  logic [6:0]  step_q;
  logic        read_req_q;
  logic [8:0]  read_addr_q;
  logic [3:0]  read_byte_q;
  logic [6:0]  byte_q;
  logic [1:0]  partition;
  logic [7:0]  outgoing;
  logic        trigger_clk;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic        event_clk;

  // Clock the gated registers while the reset is applied. A simulator
  // enters an asynchronous reset branch only at an edge, and a reset that
  // is already low when it starts gives it none.
  assign resetting = !rst_ni;

  // accept or drop the trigger
  assign full = waiting_q == 4'(QUEUE_DEPTH);
  assign push = trigger_i && !full;

  clock_gate u_trigger_gate (
    .clk_i(clk_i),
    .enable_i(trigger_i || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      number_q <= '0;
      dropped_q <= '0;
    end else begin
      number_q <= number_q + 8'd1;
      if (full && dropped_q != 4'd15) begin
        dropped_q <= dropped_q + 4'd1;
      end
    end
  end

  // select crossing m - L
  assign bunch_back = bunch_i - 12'(latency_i);

  always_comb begin
    arriving.number = number_q;
    arriving.tag = bunch_i < 12'(latency_i) ? 8'(bunch_back + ORBIT) : bunch_back[7:0];
    arriving.selected = sequence_i - 10'(latency_i);
    arriving.stale = 10'(latency_i) >= depth_i;
    arriving.dropped = dropped_q;
    arriving.mismatch = {east_mismatch_i, west_mismatch_i};
  end

  // update the queue
  assign take = waiting_q != 4'd0 && (!busy_q || step_q == 7'(LAST_STEP));

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk_i(clk_i),
      .enable_i((push && tail_q == 3'(k)) || resetting),
      .test_enable_i(scan_en_i),
      .clk_o(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge rst_ni) begin
      if (!rst_ni) begin
        queue_q[k] <= '0;
      end else begin
        queue_q[k] <= arriving;
      end
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      head_q <= '0;
      tail_q <= '0;
      waiting_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (take) begin
        head_q <= head_q + 3'd1;
      end
      waiting_q <= waiting_q + 4'(push) - 4'(take);
    end
  end

  // Take a trigger every 69 cycles at most. The request leaves at step 0,
  // the select of byte n at step n - 1 and byte n itself at step n + 6.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      busy_q <= 1'b0;
      step_q <= '0;
      read_req_q <= 1'b0;
    end else begin
      read_req_q <= take;
      if (take) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 7'd1;
        if (step_q == 7'(LAST_STEP)) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // take the event from the queue
  clock_gate u_event_gate (
    .clk_i(clk_i),
    .enable_i(take || resetting),
    .test_enable_i(scan_en_i),
    .clk_o(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      event_q <= '0;
      read_addr_q <= '0;
    end else begin
      event_q <= queue_q[head_q];
      read_addr_q <= queue_q[head_q].selected[8:0];
    end
  end

  // Flag the event as overwritten when the row's next crossing was captured
  // at or before take+2. The partition reads the row at take+4, or at take+5
  // when the write of a crossing captured at take+2 holds that edge, so the
  // count at take+3 holds exactly the writes that come before the read.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      overwritten_q <= 1'b0;
    end else if (busy_q && step_q == 7'd2) begin
      overwritten_q <= 10'(sequence_i - event_q.selected) >= 10'd512;
    end
  end

  // select the byte of each data cycle
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_byte_q <= '0;
    end else begin
      read_byte_q <= 4'(step_q - 7'd2);
    end
  end

  assign read_req_o = read_req_q;
  assign read_addr_o = read_addr_q;
  assign read_byte_o = read_byte_q;

  // count the bytes out
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      byte_q <= 7'(EVENT_BYTES);
    end else if (busy_q && step_q == 7'd4) begin
      byte_q <= '0;
    end else if (byte_q != 7'(EVENT_BYTES)) begin
      byte_q <= byte_q + 7'd1;
    end
  end

  // pick the header or data byte
  assign partition = 2'((byte_q - 7'd4) >> 4);

  always_comb begin
    case (byte_q)
      7'd0: outgoing = event_q.number;
      7'd1: outgoing = event_q.tag;
      7'd2: outgoing = {event_q.dropped, 2'b00, event_q.stale, overwritten_q};
      7'd3: outgoing = event_q.mismatch;
      default: outgoing = read_data_i[partition];
    endcase
  end

  // drive the output register
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      readout_o <= '0;
      readout_valid_o <= 1'b0;
    end else if (byte_q != 7'(EVENT_BYTES)) begin
      readout_o <= outgoing;
      readout_valid_o <= 1'b1;
    end else begin
      readout_o <= '0;
      readout_valid_o <= 1'b0;
    end
  end

endmodule
