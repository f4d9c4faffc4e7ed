// Gourami-SBR top-level testbench

`timescale 1ns / 1ps

module gourami_sbr_tb;

  localparam int SHOWN_MISSES = 5;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int TAIL_CYCLES = 24;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int EVENT_BYTES = 68;
  localparam int EVENT_BITS = 8 * EVENT_BYTES;
  localparam int READOUT_WAIT = 16;
  localparam int LINK_QUIET_CYCLES = 10;
  localparam int RESYNC_DELAY = 4;
  localparam int RESYNC_BLIND = 7;
  localparam logic [7:0] RESYNC = 8'h03;

  typedef enum int {
    VECTORS,
    RESET,
    FRAMES,
    LINKS,
    EVENTS,
    CHECKS
  } check_t;

  // chip ports
  logic clk_i = 1'b0;
  logic rst_ni;
  logic [255:0] strip_seed_i;
  logic [255:0] strip_corr_i;
  logic [7:0] ctrl_i;
  logic [7:0] link_west_i;
  logic [7:0] link_east_i;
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

  // run settings
  string test_name = "";
  string case_dir = "";
  real period_ns = 8.316;

  // vectors
  int unsigned counts[$];
  logic [24:0] cycles[$];
  int cycle_count = 0;
  int crossing_count = 0;
  int trigger_symbols = 0;
  logic [511:0] hits_at[int];
  logic [15:0] link_words_at[int];
  int link_t0[$];
  logic [35:0] frame_word_at[int];
  bit frame_start_at[int];
  int frame_of_edge[int];
  int frame_e0[$];
  int frame_t0[$];
  int frame_words_checked[$];
  int quiet_first[$];
  int quiet_last[$];
  int event_trigger[$];
  logic [EVENT_BITS-1:0] event_bytes[$];
  logic [EVENT_BITS-1:0] event_care[$];

  // Gate-level runs fill uninitialised variables with random bits, so every
  // piece of bench state below starts from an explicit value.

  // check results
  int errors[CHECKS] = '{default: 0};
  string check_names[CHECKS] = '{"vectors", "reset", "frames", "links", "events"};
  int reset_cycles_checked = 0;
  int stub_cycles_checked = 0;
  int link_words_checked = 0;
  int frames_correct = 0;
  int frame_words_unchecked = 0;

  // chip state seen from the ports
  bit reset_seen = 1'b0;
  bit reset_low = 1'b0;
  int release_edge = -1;
  int resync_edge = -1000;
  int resync_count = 0;

  // readout runs
  int run_length = 0;
  int run_start = 0;
  bit run_in_resync = 1'b0;
  logic [EVENT_BITS-1:0] run_bytes = '0;
  int events_received = 0;
  int events_correct = 0;
  int runs_cut = 0;
  int last_byte_edge = -1;
  int last_activity_edge = 0;

  // figures
  int last_frame_edge = -1;
  int frame_gap_sum = 0;
  int frame_gap_count = 0;
  int largest_latency = -1;
  int first_trigger_edge = -1;
  int last_event_edge = -1;

  function automatic void miss(check_t check, string text);
    errors[check]++;
    if (errors[check] <= SHOWN_MISSES) begin
      $display("MISMATCH %s: %s", check_names[check], text);
    end
    if (errors[check] == SHOWN_MISSES + 1) begin
      $display("MISMATCH %s: further misses are counted only", check_names[check]);
    end
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F");
  endfunction

  // read one vector file into lines
  task automatic read_lines(input string name, input int digits, output string lines[$]);
    string path;
    string line;
    int file;
    int number;

    lines.delete();
    path = {case_dir, name};
    file = $fopen(path, "r");
    if (file == 0) begin
      miss(VECTORS, $sformatf("cannot open %s", path));
      return;
    end

    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() != digits) begin
        miss(VECTORS, $sformatf("%s line %0d has %0d characters, %0d expected", path, number, line.len(), digits));
        continue;
      end
      for (int i = 0; i < digits; i++) begin
        if (!is_hex_digit(line.getc(i))) begin
          miss(VECTORS, $sformatf("%s line %0d is not hex: %s", path, number, line));
          break;
        end
      end
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  function automatic void expect_lines(string name, int found, int listed);
    if (found != listed) begin
      miss(VECTORS, $sformatf("%s has %0d lines, counts.hex says %0d", name, found, listed));
    end
  endfunction

  // load the vector set
  task automatic load_vectors();
    string lines[$];
    logic [31:0] count;
    logic [24:0] cycle;
    logic [531:0] crossing;
    logic [67:0] link;
    logic [147:0] frame;
    logic [39:0] quiet;
    logic [1107:0] event_line;
    int edge_number;
    int previous;

    read_lines("counts.hex", 8, lines);
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", count));
      counts.push_back(count);
    end
    if (counts.size() != 7) begin
      miss(VECTORS, $sformatf("counts.hex has %0d lines, 7 expected", counts.size()));
      return;
    end
    trigger_symbols = counts[6];

    read_lines("cycles.hex", 7, lines);
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", cycle));
      cycles.push_back(cycle);
    end
    cycle_count = cycles.size();
    expect_lines("cycles.hex", cycle_count, counts[0]);
    if (cycle_count == 0) begin
      miss(VECTORS, "cycles.hex is empty");
      return;
    end

    read_lines("crossings.hex", 133, lines);
    previous = -1;
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", crossing));
      edge_number = int'(crossing[531:512]);
      if (edge_number <= previous || edge_number >= cycle_count) begin
        miss(VECTORS, $sformatf("crossings.hex line %0d: capture edge %0d out of order or past the cycles", i + 1, edge_number));
      end
      hits_at[edge_number] = crossing[511:0];
      previous = edge_number;
    end
    crossing_count = lines.size();
    expect_lines("crossings.hex", crossing_count, counts[1]);

    read_lines("links.hex", 17, lines);
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", link));
      edge_number = int'(link[67:48]);
      link_t0.push_back(edge_number);
      if (edge_number + 2 >= cycle_count) begin
        miss(VECTORS, $sformatf("links.hex line %0d: T0 %0d has no word inside the cycles", i + 1, edge_number));
      end
      for (int word = 0; word < 3; word++) begin
        logic [15:0] pair;
        pair = {link[47 - 8 * word -: 8], link[23 - 8 * word -: 8]};
        if (link_words_at.exists(edge_number + 2 + word) && link_words_at[edge_number + 2 + word] != pair) begin
          miss(VECTORS, $sformatf("links.hex line %0d: edge %0d already holds another word", i + 1, edge_number + 2 + word));
        end
        link_words_at[edge_number + 2 + word] = pair;
      end
    end
    expect_lines("links.hex", lines.size(), counts[2]);

    read_lines("frames.hex", 37, lines);
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", frame));
      edge_number = int'(frame[147:128]);
      frame_e0.push_back(edge_number);
      frame_t0.push_back(int'(frame[127:108]));
      frame_words_checked.push_back(0);
      if (edge_number >= cycle_count) begin
        miss(VECTORS, $sformatf("frames.hex line %0d: E0 %0d past the cycles", i + 1, edge_number));
      end
      for (int word = 0; word < 3; word++) begin
        if (frame_of_edge.exists(edge_number + word)) begin
          miss(VECTORS, $sformatf("frames.hex line %0d: edge %0d overlaps another frame", i + 1, edge_number + word));
        end
        frame_word_at[edge_number + word] = frame[107 - 36 * word -: 36];
        frame_start_at[edge_number + word] = word == 0;
        frame_of_edge[edge_number + word] = i;
      end
    end
    expect_lines("frames.hex", lines.size(), counts[3]);

    read_lines("quiet.hex", 10, lines);
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", quiet));
      quiet_first.push_back(int'(quiet[39:20]));
      quiet_last.push_back(int'(quiet[19:0]));
      if (quiet[39:20] > quiet[19:0]) begin
        miss(VECTORS, $sformatf("quiet.hex line %0d: first edge after last edge", i + 1));
      end
    end
    expect_lines("quiet.hex", lines.size(), counts[4]);

    read_lines("events.hex", 277, lines);
    previous = -1;
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%h", event_line));
      edge_number = int'(event_line[1107:1088]);
      if (edge_number < previous || edge_number >= cycle_count) begin
        miss(VECTORS, $sformatf("events.hex line %0d: trigger edge %0d out of order or past the cycles", i + 1, edge_number));
      end
      event_trigger.push_back(edge_number);
      event_bytes.push_back(event_line[1087:544]);
      event_care.push_back(event_line[543:0]);
      previous = edge_number;
    end
    expect_lines("events.hex", lines.size(), counts[5]);
    if (event_trigger.size() > 0) begin
      first_trigger_edge = event_trigger[0];
    end
  endtask

  function automatic bit in_quiet(int edge_number);
    foreach (quiet_first[i]) begin
      if (edge_number >= quiet_first[i] && edge_number <= quiet_last[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [24:0] cycle_at(int edge_number);
    if (edge_number < cycle_count) begin
      return cycles[edge_number];
    end
    return {cycles[cycle_count - 1][24], 24'h0};
  endfunction

  // drive the inputs sampled at one edge
  task automatic drive(int edge_number);
    logic [24:0] cycle;

    cycle = cycle_at(edge_number);
    rst_ni = cycle[24];
    ctrl_i = cycle[23:16];
    link_west_i = cycle[15:8];
    link_east_i = cycle[7:0];
    if (hits_at.exists(edge_number)) begin
      {strip_seed_i, strip_corr_i} = hits_at[edge_number];
    end else begin
      for (int i = 0; i < 8; i++) begin
        strip_seed_i[32 * i +: 32] = $urandom;
        strip_corr_i[32 * i +: 32] = $urandom;
      end
    end
  endtask

  // Follow resets and accepted resyncs from the inputs, because both cut an
  // event in progress and restart the idle checks on the outputs.
  function automatic void track_state(int edge_number);
    logic [24:0] cycle;

    cycle = cycle_at(edge_number);
    if (!cycle[24]) begin
      reset_seen = 1'b1;
      reset_low = 1'b1;
      resync_edge = -1000;
      return;
    end
    if (reset_low) begin
      reset_low = 1'b0;
      release_edge = edge_number;
      last_frame_edge = -1;
    end
    if (reset_seen && edge_number >= release_edge + RESYNC_DELAY && edge_number > resync_edge + RESYNC_BLIND && cycle[23:16] == RESYNC) begin
      resync_edge = edge_number;
      resync_count++;
    end
  endfunction

  // check outputs held in reset
  function automatic void check_reset(int edge_number);
    reset_cycles_checked++;
    if (link_west_o !== 8'h0 || link_east_o !== 8'h0 || stub_o !== 36'h0 || stub_frame_o !== 1'b0 || readout_o !== 8'h0 || readout_valid_o !== 1'b0 || scan_out_o !== 24'h0) begin
      miss(RESET, $sformatf("edge %0d in reset: link_west_o %h link_east_o %h stub_o %h stub_frame_o %b readout_o %h readout_valid_o %b scan_out_o %h", edge_number, link_west_o, link_east_o, stub_o, stub_frame_o, readout_o, readout_valid_o, scan_out_o));
    end
  endfunction

  // check the stub port
  function automatic void check_frames(int edge_number);
    logic [35:0] word;
    logic start;
    int frame;

    if (edge_number >= cycle_count || in_quiet(edge_number)) begin
      return;
    end
    stub_cycles_checked++;
    word = '0;
    start = 1'b0;
    frame = -1;
    if (frame_of_edge.exists(edge_number)) begin
      frame = frame_of_edge[edge_number];
      word = frame_word_at[edge_number];
      start = frame_start_at[edge_number];
    end

    if (stub_frame_o === 1'b1) begin
      if (last_frame_edge >= 0) begin
        frame_gap_sum += edge_number - last_frame_edge;
        frame_gap_count++;
      end
      last_frame_edge = edge_number;
      if (start && edge_number + 2 - frame_t0[frame] > largest_latency) begin
        largest_latency = edge_number + 2 - frame_t0[frame];
      end
    end

    if (stub_frame_o !== start || stub_o !== word) begin
      if (frame >= 0) begin
        miss(FRAMES, $sformatf("edge %0d (frame E0 %0d, T0 %0d, word %0d): expected frame %b word %h, seen frame %b word %h", edge_number, frame_e0[frame], frame_t0[frame], edge_number - frame_e0[frame], start, word, stub_frame_o, stub_o));
      end else begin
        miss(FRAMES, $sformatf("edge %0d (no frame listed): expected frame 0 word 0, seen frame %b word %h", edge_number, stub_frame_o, stub_o));
      end
    end else if (frame >= 0) begin
      frame_words_checked[frame]++;
      if (frame_words_checked[frame] == 3) begin
        frames_correct++;
      end
    end
  endfunction

  // check the link outputs
  function automatic void check_links(int edge_number);
    logic [15:0] pair;

    if (link_words_at.exists(edge_number)) begin
      pair = link_words_at[edge_number];
      link_words_checked++;
      if ({link_west_o, link_east_o} !== pair) begin
        miss(LINKS, $sformatf("edge %0d: expected west %h east %h, seen west %h east %h", edge_number, pair[15:8], pair[7:0], link_west_o, link_east_o));
      end
      return;
    end

    // no link word before the first capture
    if (edge_number - release_edge < LINK_QUIET_CYCLES || (edge_number >= resync_edge + RESYNC_DELAY && edge_number - resync_edge < RESYNC_DELAY + LINK_QUIET_CYCLES)) begin
      link_words_checked++;
      if (link_west_o !== 8'h0 || link_east_o !== 8'h0) begin
        miss(LINKS, $sformatf("edge %0d before the first link word: seen west %h east %h", edge_number, link_west_o, link_east_o));
      end
    end
  endfunction

  // close one run of valid bytes
  function automatic void close_run(int edge_number, bit cut);
    int index;
    int reference;
    int previous_last_byte;
    logic [EVENT_BITS-1:0] difference;

    previous_last_byte = last_byte_edge;
    last_activity_edge = edge_number;
    last_byte_edge = edge_number - 1;
    if (cut) begin
      runs_cut++;
      $display("edge %0d: readout run of %0d bytes from edge %0d cut by the resync at edge %0d", edge_number, run_length, run_start, resync_edge);
      return;
    end
    if (run_length != EVENT_BYTES) begin
      miss(EVENTS, $sformatf("valid run of %0d cycles from edge %0d, %0d expected", run_length, run_start, EVENT_BYTES));
      return;
    end

    index = events_received;
    events_received++;
    if (index >= event_trigger.size()) begin
      miss(EVENTS, $sformatf("extra event from edge %0d: %h", run_start, run_bytes));
      return;
    end

    reference = event_trigger[index];
    if (previous_last_byte > reference) begin
      reference = previous_last_byte;
    end
    last_event_edge = edge_number - 1;

    difference = (run_bytes ^ event_bytes[index]) & event_care[index];
    if (run_start <= event_trigger[index]) begin
      miss(EVENTS, $sformatf("event %0d starts at edge %0d, not after its trigger at edge %0d", index, run_start, event_trigger[index]));
    end else if (run_start > reference + READOUT_WAIT) begin
      miss(EVENTS, $sformatf("event %0d starts at edge %0d, more than %0d cycles after edge %0d (trigger at %0d)", index, run_start, READOUT_WAIT, reference, event_trigger[index]));
    end else if (difference != '0) begin
      string bytes;
      bytes = "";
      for (int i = 0; i < EVENT_BYTES; i++) begin
        if (difference[EVENT_BITS - 1 - 8 * i -: 8] != 8'h0) begin
          bytes = {bytes, $sformatf(" byte %0d expected %h seen %h care %h;", i, event_bytes[index][EVENT_BITS - 1 - 8 * i -: 8], run_bytes[EVENT_BITS - 1 - 8 * i -: 8], event_care[index][EVENT_BITS - 1 - 8 * i -: 8])};
        end
      end
      miss(EVENTS, $sformatf("event %0d (trigger at edge %0d, bytes from edge %0d):%s expected %h seen %h care %h", index, event_trigger[index], run_start, bytes, event_bytes[index], run_bytes, event_care[index]));
    end else begin
      events_correct++;
    end
  endfunction

  // collect and check readout bytes
  function automatic void check_readout(int edge_number);
    bit resync_window;

    resync_window = edge_number > resync_edge && edge_number < resync_edge + RESYNC_DELAY;

    // drop an event cut by resync
    if (edge_number == resync_edge + RESYNC_DELAY) begin
      if (run_length > 0) begin
        runs_cut++;
        $display("edge %0d: readout run of %0d bytes from edge %0d cut by the resync at edge %0d", edge_number, run_length, run_start, resync_edge);
        if (readout_valid_o === 1'b1) begin
          miss(EVENTS, $sformatf("edge %0d: readout still valid %0d edges after the resync at edge %0d", edge_number, RESYNC_DELAY, resync_edge));
        end
        run_length = 0;
        return;
      end
    end

    if (readout_valid_o === 1'b1) begin
      if (run_length == 0) begin
        run_start = edge_number;
        run_in_resync = 1'b0;
      end
      run_bytes = {run_bytes[EVENT_BITS-9:0], readout_o};
      run_length++;
      run_in_resync |= resync_window;
      return;
    end

    if (readout_valid_o !== 1'b0) begin
      miss(EVENTS, $sformatf("edge %0d: readout_valid_o is %b", edge_number, readout_valid_o));
    end
    if (run_length > 0) begin
      close_run(edge_number, run_in_resync || (resync_window && run_length != EVENT_BYTES));
      run_length = 0;
    end
    if (!resync_window && readout_o !== 8'h0) begin
      miss(EVENTS, $sformatf("edge %0d: readout_o %h while readout_valid_o is low", edge_number, readout_o));
    end
  endfunction

  // check every output after one edge
  function automatic void check_edge(int edge_number);
    track_state(edge_number);
    if (reset_low) begin
      if (run_length > 0) begin
        runs_cut++;
        $display("edge %0d: readout run of %0d bytes from edge %0d cut by reset", edge_number, run_length, run_start);
        run_length = 0;
      end
      check_reset(edge_number);
      return;
    end
    if (!reset_seen) begin
      return;
    end
    check_frames(edge_number);
    check_links(edge_number);
    check_readout(edge_number);
  endfunction

  // Run on past the vectors until every event is out, and some edges longer
  // so that an extra event can show.
  function automatic bit run_done(int edge_number);
    if (edge_number < cycle_count - 1 || run_length > 0) begin
      return 1'b0;
    end
    if (events_received < event_trigger.size()) begin
      return 1'b0;
    end
    return edge_number >= last_activity_edge + TAIL_CYCLES;
  endfunction

  function automatic void print_progress(int edge_number);
    $display("edge %0d: stub cycles %0d, frames correct %0d of %0d, link words %0d, events %0d of %0d, errors %0d", edge_number, stub_cycles_checked, frames_correct, frame_e0.size(), link_words_checked, events_received, event_trigger.size(), errors.sum());
  endfunction

  // report checks and figures
  task automatic report_checks(int edges_run);
    int events_lost;
    real rate;

    foreach (frame_words_checked[i]) begin
      if (frame_words_checked[i] < 3) begin
        frame_words_unchecked += 3 - frame_words_checked[i];
      end
    end
    events_lost = event_trigger.size() - events_correct;
    if (events_received < event_trigger.size()) begin
      miss(EVENTS, $sformatf("%0d of %0d expected events never came", event_trigger.size() - events_received, event_trigger.size()));
    end

    $display("summary vectors: %0d cycles, %0d crossings, %0d link lines, %0d frames, %0d quiet windows, %0d events, %0d errors", cycle_count, crossing_count, link_t0.size(), frame_e0.size(), quiet_first.size(), event_trigger.size(), errors[VECTORS]);
    $display("summary reset: %0d cycles checked, %0d errors", reset_cycles_checked, errors[RESET]);
    $display("summary frames: %0d stub cycles checked, %0d of %0d frames correct, %0d frame words not correct or not checked, %0d errors", stub_cycles_checked, frames_correct, frame_e0.size(), frame_words_unchecked, errors[FRAMES]);
    $display("summary links: %0d words checked, %0d errors", link_words_checked, errors[LINKS]);
    $display("summary events: %0d expected, %0d received, %0d correct, %0d runs cut by reset or resync, %0d resyncs seen, %0d errors", event_trigger.size(), events_received, events_correct, runs_cut, resync_count, errors[EVENTS]);
    $display("FIGURE cycles %0d", edges_run);

    if (test_name == "workload") begin
      $display("FIGURE crossing_cycles %0.3f", frame_gap_count > 0 ? real'(frame_gap_sum) / frame_gap_count : 0.0);
      rate = 0.0;
      if (first_trigger_edge >= 0 && last_event_edge > first_trigger_edge) begin
        rate = 1000.0 * trigger_symbols / ((last_event_edge - first_trigger_edge) * period_ns);
      end
      $display("FIGURE trigger_rate_mhz %0.4f", rate);
      $display("FIGURE events_lost %0d", events_lost);
      $display("FIGURE stub_latency_cycles %0d", largest_latency);
    end
  endtask

  task automatic finish_bench();
    if (errors.sum() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // main sequence
  initial begin
    int edge_number;
    bit watchdog;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      miss(VECTORS, "no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns given, the clock runs at %0.3f ns", period_ns);
    end
    case_dir = {"tests/cases/", test_name, "/"};
    $display("test %s, clock period %0.3f ns, vectors from %s", test_name, period_ns, case_dir);

    // read the vectors
    if (errors[VECTORS] == 0) begin
      load_vectors();
    end
    if (errors[VECTORS] != 0) begin
      finish_bench();
    end else begin
      $display("loaded %0d cycles, %0d crossings, %0d link lines, %0d frames, %0d quiet windows, %0d events", cycle_count, crossing_count, link_t0.size(), frame_e0.size(), quiet_first.size(), event_trigger.size());

      // start the clock and a time limit
      drive(0);
      fork
        forever #(period_ns / 2.0) clk_i = ~clk_i;
        begin
          #((cycle_count + WATCHDOG_CYCLES + 100) * period_ns);
          $display("WATCHDOG: simulation time limit reached");
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      // run edge by edge
      watchdog = 1'b0;
      edge_number = 0;
      forever begin
        @(posedge clk_i);
        @(negedge clk_i);
        check_edge(edge_number);
        if (edge_number > 0 && edge_number % PROGRESS_CYCLES == 0) begin
          print_progress(edge_number);
        end
        if (run_done(edge_number)) begin
          break;
        end
        if (edge_number >= cycle_count + WATCHDOG_CYCLES) begin
          watchdog = 1'b1;
          break;
        end
        edge_number++;
        drive(edge_number);
      end

      print_progress(edge_number);
      if (watchdog) begin
        errors[EVENTS]++;
        $display("WATCHDOG: run went %0d cycles past the vectors", WATCHDOG_CYCLES);
      end
      report_checks(edge_number + 1);
      finish_bench();
    end
  end

endmodule
