// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS = 8.316;
  localparam int RELEASE_EDGE = 2;
  localparam int IDLE_CYCLES = 60;
  localparam int LAST_OFFSET = 800;
  localparam int PROGRESS_CYCLES = 100;
  localparam int SHOWN_FAILURES = 10;
  localparam int HEADER_BYTES = 4;

  localparam logic [7:0] IDLE = 8'h00;
  localparam logic [7:0] TRIGGER = 8'h01;
  localparam logic [7:0] BC0 = 8'h02;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] CLUSTER = 8'h01;
  localparam logic [7:0] LATENCY = 8'h02;
  localparam logic [7:0] MASK = 8'h10;

  // chip ports
  logic clk_i = 1'b0;
  logic rst_ni = 1'bx;
  logic [255:0] strip_seed_i = '0;
  logic [255:0] strip_corr_i = '0;
  logic [7:0] ctrl_i = IDLE;
  logic [7:0] link_west_i = '0;
  logic [7:0] link_east_i = '0;
  logic [7:0] link_west_o;
  logic [7:0] link_east_o;
  logic [35:0] stub_o;
  logic stub_frame_o;
  logic [7:0] readout_o;
  logic readout_valid_o;
  logic scan_en_i = 1'b0;
  logic test_mode_i = 1'b0;
  logic [23:0] scan_in_i = '0;
  logic [23:0] scan_out_o;

  gourami_sbr dut (
    .clk_i(clk_i),
    .rst_ni(rst_ni),
    .strip_seed_i(strip_seed_i),
    .strip_corr_i(strip_corr_i),
    .ctrl_i(ctrl_i),
    .link_west_i(link_west_i),
    .link_east_i(link_east_i),
    .link_west_o(link_west_o),
    .link_east_o(link_east_o),
    .stub_o(stub_o),
    .stub_frame_o(stub_frame_o),
    .readout_o(readout_o),
    .readout_valid_o(readout_valid_o),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i),
    .scan_out_o(scan_out_o)
  );

  // hits held at every edge
  int seed_strips[10] = '{3, 4, 11, 63, 64, 70, 130, 131, 200, 250};
  int corr_strips[9] = '{6, 12, 60, 66, 69, 133, 198, 245, 252};

  // control symbols by edge after the release
  logic [7:0] symbol_at[LAST_OFFSET + 2];
  string note_at[LAST_OFFSET + 2];
  int triggers_sent;

  // results
  int edge_number = -1;
  int edges_checked;
  int failures;
  int frames_seen;
  int events_seen;
  int stale_events;
  int data_bytes_checked;
  int event_byte;
  bit previous_valid;
  logic stale;
  logic [7:0] header[HEADER_BYTES];

  always #(PERIOD_NS / 2.0) clk_i = ~clk_i;

  always @(posedge clk_i) begin
    edge_number <= edge_number + 1;
  end

  function automatic void trigger_at(int offset);
    symbol_at[offset] = TRIGGER;
    note_at[offset] = "trigger";
    triggers_sent++;
  endfunction

  // Write one register with a packet whose symbols start at the given edges.
  function automatic void packet_at(int s0, int s1, int s2, int s3, logic [7:0] address, logic [15:0] data);
    symbol_at[s0] = {2'b11, address[7:2]};
    symbol_at[s1] = {2'b10, address[1:0], data[15:12]};
    symbol_at[s2] = {2'b10, data[11:6]};
    symbol_at[s3] = {2'b10, data[5:0]};
    note_at[s3] = $sformatf("packet end, register 0x%02h = 0x%04h", address, data);
  endfunction

  function automatic void check(string name, logic [35:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= SHOWN_FAILURES) begin
        $display("edge %0d: %s is unknown (%h)", edge_number, name, value);
      end
      if (failures == SHOWN_FAILURES + 1) begin
        $display("further unknown outputs are counted only");
      end
    end
  endfunction

  // Check the ports after one rising edge. The control outputs and stub_o are
  // defined in every cycle. The data bytes of a stale event are skipped
  // because they come from SRAM rows that need not have been written since
  // power-up. Header bytes, the data of events with the stale flag (byte 2,
  // bit 1) clear and the idle port before the first event are checked.
  task automatic check_outputs();
    bit data_defined;

    edges_checked++;
    check("stub_frame_o", stub_frame_o);
    check("readout_valid_o", readout_valid_o);
    check("link_west_o", link_west_o);
    check("link_east_o", link_east_o);
    check("stub_o", stub_o);

    if (stub_frame_o === 1'b1) begin
      frames_seen++;
    end

    if (readout_valid_o === 1'b1) begin
      event_byte = previous_valid ? event_byte + 1 : 0;
      if (event_byte == 0) begin
        events_seen++;
        stale = 1'bx;
      end
      if (event_byte < HEADER_BYTES) begin
        header[event_byte] = readout_o;
      end
      if (event_byte == 2) begin
        stale = readout_o[1];
        if (stale === 1'b1) begin
          stale_events++;
        end
      end
      if (event_byte == HEADER_BYTES - 1) begin
        $display("edge %0d: event %0d, trigger number %h, tag %h, flags %h, mismatches %h", edge_number, events_seen,
                 header[0], header[1], header[2], header[3]);
      end
      data_defined = event_byte < HEADER_BYTES || stale === 1'b0;
      if (event_byte >= HEADER_BYTES && data_defined) begin
        data_bytes_checked++;
      end
    end else begin
      data_defined = events_seen == 0;
    end
    previous_valid = readout_valid_o === 1'b1;

    if (data_defined) begin
      check("readout_o", readout_o);
    end
  endtask

  initial begin
    // lay out the control stream
    foreach (symbol_at[offset]) begin
      symbol_at[offset] = IDLE;
      note_at[offset] = "";
    end
    trigger_at(IDLE_CYCLES);
    packet_at(66, 67, 69, 70, LATENCY, 16'd16);
    trigger_at(68);
    packet_at(76, 77, 78, 79, CTRL, 16'h0003);
    symbol_at[100] = BC0;
    note_at[100] = "BC0";
    trigger_at(200);
    trigger_at(201);
    packet_at(260, 262, 263, 264, CLUSTER, 16'h0012);
    trigger_at(320);
    symbol_at[400] = BC0;
    note_at[400] = "BC0";
    trigger_at(480);
    packet_at(520, 521, 522, 523, MASK, 16'h0018);
    trigger_at(560);
    trigger_at(640);
    $display("xcheck: clock %0.3f ns, %0d edges, %0d triggers", PERIOD_NS, RELEASE_EDGE + LAST_OFFSET, triggers_sent);

    // hold the hits
    foreach (seed_strips[i]) begin
      strip_seed_i[seed_strips[i]] = 1'b1;
    end
    foreach (corr_strips[i]) begin
      strip_corr_i[corr_strips[i]] = 1'b1;
    end

    // Take rst_ni from unknown to low before the first edge. An edge that
    // sampled it unknown would run the else branch of every reset test and
    // clear registers that a missing reset leaves unknown.
    #(PERIOD_NS / 4.0);
    rst_ni = 1'b0;
    $display("rst_ni low from %0.3f ns", PERIOD_NS / 4.0);

    // Hold the reset for two edges, the minimum. The outputs are defined as 0
    // while it is low, so they are checked from the first edge.
    repeat (2) begin
      @(negedge clk_i);
      check_outputs();
    end
    rst_ni = 1'b1;
    $display("edge %0d: rst_ni released, %0d idle cycles follow", RELEASE_EDGE, IDLE_CYCLES);

    // run the control stream and check every falling edge
    while (edge_number < RELEASE_EDGE + LAST_OFFSET) begin
      @(negedge clk_i);
      check_outputs();
      ctrl_i = symbol_at[edge_number + 1 - RELEASE_EDGE];
      if (note_at[edge_number + 1 - RELEASE_EDGE] != "") begin
        $display("edge %0d: %s", edge_number + 1, note_at[edge_number + 1 - RELEASE_EDGE]);
      end
      if ((edge_number - RELEASE_EDGE) % PROGRESS_CYCLES == 0) begin
        $display("edge %0d: %0d frames, %0d events, %0d unknown", edge_number, frames_seen, events_seen, failures);
      end
    end

    // report
    $display("xcheck: %0d falling edges checked, %0d frames, %0d of %0d events, %0d stale, %0d data bytes checked",
             edges_checked, frames_seen, events_seen, triggers_sent, stale_events, data_bytes_checked);
    if (frames_seen == 0) begin
      $display("xcheck: no frame was seen");
    end
    if (events_seen != triggers_sent) begin
      $display("xcheck: %0d events expected, %0d seen", triggers_sent, events_seen);
    end
    $display("xcheck: %0d unknown output values", failures);
    if (failures == 0 && frames_seen > 0 && events_seen == triggers_sent) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

endmodule
