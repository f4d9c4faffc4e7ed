// Gourami-SBR top-level testbench

`timescale 1ns / 1ps

module gourami_sbr_tb;

  localparam int SHOWN_MISSES = 5;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int WATCHDOG_POLL_CYCLES = 100;
  localparam int TAIL_CYCLES = 24;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int EVENT_BYTES = 68;
  localparam int EVENT_BITS = 8 * EVENT_BYTES;
  localparam int READOUT_WAIT = 16;
  localparam int LINK_QUIET_CYCLES = 10;
  localparam int RESYNC_DELAY = 4;
  localparam int RESYNC_BLIND = 7;
  localparam logic [7:0] RESYNC = 8'h03;
  localparam logic [7:0] TRIGGER = 8'h01;
  localparam logic [7:0] BC0 = 8'h02;
  localparam int ORBIT_BUNCHES = 3564;
  localparam int ORBIT_CYCLES = 3 * ORBIT_BUNCHES;
  localparam int ORBIT_RUN_CYCLES = 4 + 2 * ORBIT_CYCLES + 616;
  localparam int RESET_LATENCY = 64;
  localparam int TEST_MODE_LEAD = 3;
  localparam int TEST_MODE_HOLD = 2;
  localparam logic [11:0] EMPTY_SLOT = 12'h008;
  localparam int LINK_FLIGHT = 2;

  typedef enum int {
    NORMAL,
    PULSE,
    TEST_MODE
  } reset_kind_t;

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
  string then_name = "";
  string then_names[$];
  string face_name = "";
  string cases_root = "tests/cases/";
  string case_dir = "";
  string reset_style = "";
  real period_ns = 8.316;
  real deadline_ns = 0.0;
  int edges_total = 0;
  int earlier_errors = 0;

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

  // resets released inside the vectors, and how the bench applies each
  int reset_fall[$];
  int reset_release[$];
  reset_kind_t reset_kind[$];
  int reset_index = -1;

  // Gate-level runs fill uninitialised variables with random bits, so every
  // piece of bench state below starts from an explicit value.

  // Link words of the set before, for a set that plays its east neighbour.
  // The words that this chip sends east are kept for the next set.
  bit facing = 1'b0;
  logic [24:0] facing_cycles[$];
  logic [7:0] facing_sent[int];
  logic [7:0] east_sent[int];
  int facing_words_checked = 0;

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

  // List one frame of a crossing with at most one stub.
  function automatic void add_frame(int t0, logic [7:0] tag, int strip);
    logic [35:0] words[3];
    int e0;
    int index;

    e0 = t0 + 12;
    index = frame_e0.size();
    if (strip >= 0) begin
      words[0] = {tag, 4'd1, 8'(strip), 4'h0, EMPTY_SLOT};
    end else begin
      words[0] = {tag, 4'd0, EMPTY_SLOT, EMPTY_SLOT};
    end
    words[1] = {3{EMPTY_SLOT}};
    words[2] = {3{EMPTY_SLOT}};
    frame_e0.push_back(e0);
    frame_t0.push_back(t0);
    frame_words_checked.push_back(0);
    for (int word = 0; word < 3; word++) begin
      frame_word_at[e0 + word] = words[word];
      frame_start_at[e0 + word] = word == 0;
      frame_of_edge[e0 + word] = index;
    end
  endfunction

  // List one event of a crossing with at most one stub.
  function automatic void add_event(int trigger_edge, int number, logic [7:0] tag, int strip);
    logic [EVENT_BITS-1:0] bytes;

    bytes = '0;
    bytes[EVENT_BITS - 1 -: 8] = 8'(number);
    bytes[EVENT_BITS - 9 -: 8] = tag;
    if (strip >= 0) begin
      int seed_byte;
      int corr_byte;
      seed_byte = 4 + 16 * (strip / 64) + (strip % 64) / 8;
      corr_byte = seed_byte + 8;
      bytes[EVENT_BITS - 1 - 8 * seed_byte - (7 - strip % 8)] = 1'b1;
      bytes[EVENT_BITS - 1 - 8 * corr_byte - (7 - strip % 8)] = 1'b1;
    end
    event_trigger.push_back(trigger_edge);
    event_bytes.push_back(bytes);
    event_care.push_back('1);
  endfunction

  // Build the orbit run: two orbits with a BC0 that changes nothing in
  // each, one stub in the crossings around every wrap and some others, and
  // triggers whose crossings lie on both sides of the wraps.
  task automatic build_orbit();
    int start_edge;
    int last_checked;
    int crossing_strip[$];
    int capture_edge[$];
    int trigger_edge;
    int selected;
    int number;
    int trigger_offsets[$] = '{-40, -20, -1, 0, 1, 20, 40};

    start_edge = 4;
    cycle_count = ORBIT_RUN_CYCLES;
    last_checked = cycle_count - 4 - 2;
    for (int e = 0; e < cycle_count; e++) begin
      cycles.push_back({e >= start_edge && e < cycle_count - 4, 24'h0});
    end

    // BC0 eight edges before bunch 0 of orbits 1 and 2
    for (int orbit = 1; orbit <= 2; orbit++) begin
      cycles[start_edge + orbit * ORBIT_CYCLES][23:16] = BC0;
    end

    // crossings, frames and link words
    for (int n = 0; start_edge + 8 + 3 * n < cycle_count - 4; n++) begin
      int t0;
      int bunch;
      int strip;
      logic [511:0] hits;

      t0 = start_edge + 8 + 3 * n;
      bunch = n % ORBIT_BUNCHES;
      strip = -1;
      if (bunch >= ORBIT_BUNCHES - 30 || bunch < 110 || n % 29 == 0) begin
        strip = 16 + (n * 37) % 224;
      end
      hits = '0;
      if (strip >= 0) begin
        hits[256 + strip] = 1'b1;
        hits[strip] = 1'b1;
      end
      hits_at[t0] = hits;
      crossing_strip.push_back(strip);
      capture_edge.push_back(t0);

      if (t0 + 4 <= last_checked) begin
        link_t0.push_back(t0);
        link_words_at[t0 + 2] = 16'h0;
        link_words_at[t0 + 3] = 16'h0;
        link_words_at[t0 + 4] = {2{8'(bunch)}};
      end
      if (t0 + 14 <= last_checked) begin
        add_frame(t0, 8'(bunch), strip);
      end else if (quiet_first.size() == 0) begin
        quiet_first.push_back(t0 + 12);
        quiet_last.push_back(cycle_count - 1);
      end
    end
    crossing_count = capture_edge.size();

    // Trigger two edges after the capture of crossing m, so that no trigger
    // meets a BC0 symbol, and read crossing m - L with the reset latency.
    number = 0;
    for (int orbit = 0; orbit <= 2; orbit++) begin
      foreach (trigger_offsets[i]) begin
        int m;
        m = orbit * ORBIT_BUNCHES + RESET_LATENCY + trigger_offsets[i];
        if (orbit == 0) begin
          m = RESET_LATENCY + 1000 + 60 * i;
        end
        selected = m - RESET_LATENCY;
        trigger_edge = capture_edge[m] + 2;
        cycles[trigger_edge][23:16] = TRIGGER;
        trigger_symbols++;
        add_event(trigger_edge, number, 8'(selected % ORBIT_BUNCHES), crossing_strip[selected]);
        number++;
      end
    end
    first_trigger_edge = event_trigger[0];
  endtask

  // Find the resets that the vectors release, and choose how to apply each.
  function automatic void plan_resets();
    bit low;
    int fall;

    low = 1'b0;
    fall = 0;
    for (int e = 0; e < cycle_count; e++) begin
      if (!cycles[e][24] && !low) begin
        low = 1'b1;
        fall = e;
      end else if (cycles[e][24] && low) begin
        low = 1'b0;
        reset_fall.push_back(fall);
        reset_release.push_back(e);
        if (reset_style == "mixed") begin
          reset_kind.push_back(reset_kind.size() % 2 == 0 ? PULSE : TEST_MODE);
        end else begin
          reset_kind.push_back(NORMAL);
        end
        $display("reset %0d: low at edges %0d to %0d in the vectors, applied as %s", reset_kind.size() - 1, fall, e - 1, reset_kind[$].name());
      end
    end
  endfunction

  function automatic reset_kind_t kind_of_reset(int index);
    if (index >= 0 && index < reset_kind.size()) begin
      return reset_kind[index];
    end
    return NORMAL;
  endfunction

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

  // Drive the inputs sampled at one edge. A PULSE reset keeps rst_ni high
  // at the vectors' low edges and pulses it low between the last of them and
  // the release edge R, so that the pulse spans no rising edge. A TEST_MODE
  // reset raises test_mode_i with rst_ni, holds rst_ni low until R+3, since a
  // release in test mode bypasses the synchroniser, and lowers test_mode_i
  // after edge R+4. Both must then match the vectors from R on.
  task automatic drive(int edge_number);
    logic [24:0] cycle;
    logic reset_n;
    logic test_mode;
    bit pulse;

    cycle = cycle_at(edge_number);
    reset_n = cycle[24];
    test_mode = 1'b0;
    pulse = 1'b0;
    foreach (reset_kind[k]) begin
      if (reset_kind[k] == PULSE && edge_number >= reset_fall[k] && edge_number < reset_release[k]) begin
        reset_n = 1'b1;
      end
      if (reset_kind[k] == PULSE && edge_number == reset_release[k]) begin
        pulse = 1'b1;
      end
      if (reset_kind[k] == TEST_MODE && edge_number >= reset_fall[k]) begin
        if (edge_number < reset_release[k] + TEST_MODE_LEAD) begin
          reset_n = 1'b0;
        end
        if (edge_number < reset_release[k] + TEST_MODE_LEAD + TEST_MODE_HOLD) begin
          test_mode = 1'b1;
        end
      end
    end
    rst_ni = reset_n;
    test_mode_i = test_mode;
    ctrl_i = cycle[23:16];
    link_west_i = cycle[15:8];
    link_east_i = cycle[7:0];
    if (facing) begin
      drive_facing(edge_number, cycle);
    end
    if (hits_at.exists(edge_number)) begin
      {strip_seed_i, strip_corr_i} = hits_at[edge_number];
    end else begin
      for (int i = 0; i < 8; i++) begin
        strip_seed_i[32 * i +: 32] = $urandom;
        strip_corr_i[32 * i +: 32] = $urandom;
      end
    end
    if (pulse) begin
      rst_ni = 1'b0;
      #(period_ns / 8.0);
      rst_ni = 1'b1;
    end
  endtask

  // Drive link_west_i from the words that the chip of the set before sent
  // east, over the 2-cycle link, and check that the vectors expect them.
  function automatic void drive_facing(int edge_number, logic [24:0] cycle);
    logic [7:0] word;

    word = 8'h00;
    if (facing_sent.exists(edge_number - LINK_FLIGHT)) begin
      word = facing_sent[edge_number - LINK_FLIGHT];
    end
    link_west_i = word;
    if (cycle[24] && edge_number < cycle_count && word !== cycle[15:8]) begin
      miss(LINKS, $sformatf("edge %0d: the west chip drives %h, the vectors hold %h", edge_number, word, cycle[15:8]));
    end
  endfunction

  // Follow resets and accepted resyncs from the inputs, because both cut an
  // event in progress and restart the idle checks on the outputs.
  function automatic void track_state(int edge_number);
    logic [24:0] cycle;

    cycle = cycle_at(edge_number);
    if (!cycle[24]) begin
      if (!reset_low) begin
        reset_index++;
      end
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

    // the west chip of the set before must have been given these words
    if (facing && edge_number + LINK_FLIGHT < facing_cycles.size() && facing_cycles[edge_number + LINK_FLIGHT][24]) begin
      facing_words_checked++;
      if (link_west_o !== facing_cycles[edge_number + LINK_FLIGHT][7:0]) begin
        miss(LINKS, $sformatf("edge %0d: link_west_o %h, the west chip was given %h at edge %0d", edge_number, link_west_o, facing_cycles[edge_number + LINK_FLIGHT][7:0], edge_number + LINK_FLIGHT));
      end
    end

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
      // the chip runs on until a PULSE reset's pulse
      if (kind_of_reset(reset_index) != PULSE) begin
        check_reset(edge_number);
      end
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
  task automatic report_checks();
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
    if (facing) begin
      $display("summary facing: %0d words checked against the west chip's inputs, %0d driven from its outputs", facing_words_checked, facing_sent.size());
    end
    $display("summary events: %0d expected, %0d received, %0d correct, %0d runs cut by reset or resync, %0d resyncs seen, %0d errors", event_trigger.size(), events_received, events_correct, runs_cut, resync_count, errors[EVENTS]);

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
    if (earlier_errors + errors.sum() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clear every check and the vectors before the next set. The chip keeps
  // running, held in reset by the last line of the set before.
  function automatic void clear_set();
    earlier_errors += errors.sum();
    errors = '{default: 0};
    facing = 1'b0;
    facing_cycles = cycles;
    facing_sent = east_sent;
    east_sent.delete();
    facing_words_checked = 0;
    counts.delete();
    cycles.delete();
    cycle_count = 0;
    crossing_count = 0;
    trigger_symbols = 0;
    hits_at.delete();
    link_words_at.delete();
    link_t0.delete();
    frame_word_at.delete();
    frame_start_at.delete();
    frame_of_edge.delete();
    frame_e0.delete();
    frame_t0.delete();
    frame_words_checked.delete();
    quiet_first.delete();
    quiet_last.delete();
    event_trigger.delete();
    event_bytes.delete();
    event_care.delete();
    reset_fall.delete();
    reset_release.delete();
    reset_kind.delete();
    reset_index = -1;

    reset_cycles_checked = 0;
    stub_cycles_checked = 0;
    link_words_checked = 0;
    frames_correct = 0;
    frame_words_unchecked = 0;
    reset_seen = 1'b0;
    reset_low = 1'b0;
    release_edge = -1;
    resync_edge = -1000;
    resync_count = 0;

    run_length = 0;
    run_start = 0;
    run_in_resync = 1'b0;
    run_bytes = '0;
    events_received = 0;
    events_correct = 0;
    runs_cut = 0;
    last_byte_edge = -1;
    last_activity_edge = 0;

    last_frame_edge = -1;
    frame_gap_sum = 0;
    frame_gap_count = 0;
    largest_latency = -1;
    first_trigger_edge = -1;
    last_event_edge = -1;
  endfunction

  // split a comma-separated list of set names
  function automatic void split_names(string text, ref string names[$]);
    int first;

    names.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > first) begin
          names.push_back(text.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endfunction

  // look a set name up in a list
  function automatic bit listed(string name, string names[$]);
    foreach (names[i]) begin
      if (names[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // read or build one vector set
  task automatic load_set(string name);
    test_name = name;
    case_dir = {cases_root, name, "/"};
    if (test_name == "orbit") begin
      $display("test %s, clock period %0.3f ns, vectors built by the bench", test_name, period_ns);
      build_orbit();
    end else begin
      $display("test %s, clock period %0.3f ns, vectors from %s", test_name, period_ns, case_dir);
      load_vectors();
    end
    if (test_name == face_name) begin
      facing = 1'b1;
      if (facing_cycles.size() != cycle_count) begin
        miss(VECTORS, $sformatf("+face=%s: the set before has %0d cycles, this one %0d", face_name, facing_cycles.size(), cycle_count));
      end
      $display("%s plays the east neighbour of the set before, linked over %0d cycles", test_name, LINK_FLIGHT);
    end
    if (errors[VECTORS] == 0) begin
      plan_resets();
    end
    if (errors[VECTORS] == 0) begin
      $display("loaded %0d cycles, %0d crossings, %0d link lines, %0d frames, %0d quiet windows, %0d events", cycle_count, crossing_count, link_t0.size(), frame_e0.size(), quiet_first.size(), event_trigger.size());
    end
  endtask

  // run the loaded set edge by edge and report its checks
  task automatic run_set();
    int edge_number;
    bit watchdog;

    deadline_ns = $realtime + (cycle_count + WATCHDOG_CYCLES + 100) * period_ns;
    watchdog = 1'b0;
    edge_number = 0;
    forever begin
      @(posedge clk_i);
      @(negedge clk_i);
      check_edge(edge_number);
      east_sent[edge_number] = link_east_o;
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
    report_checks();
    edges_total += edge_number + 1;
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      miss(VECTORS, "no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns given, the clock runs at %0.3f ns", period_ns);
    end
    if ($value$plusargs("reset=%s", reset_style) && reset_style != "mixed") begin
      miss(VECTORS, $sformatf("unknown +reset=%s, only mixed is known", reset_style));
    end
    void'($value$plusargs("cases=%s", cases_root));
    if (cases_root.len() > 0 && cases_root.getc(cases_root.len() - 1) != "/") begin
      cases_root = {cases_root, "/"};
    end
    void'($value$plusargs("then=%s", then_name));
    split_names(then_name, then_names);
    void'($value$plusargs("face=%s", face_name));
    if (face_name != "" && !listed(face_name, then_names)) begin
      miss(VECTORS, $sformatf("+face=%s names no set after the first", face_name));
    end

    // read or build the first set
    if (errors[VECTORS] == 0) begin
      load_set(test_name);
    end
    if (errors[VECTORS] != 0) begin
      finish_bench();
    end else begin
      // start the clock and a time limit
      drive(0);
      fork
        forever #(period_ns / 2.0) clk_i = ~clk_i;
        forever begin
          #(WATCHDOG_POLL_CYCLES * period_ns);
          if ($realtime > deadline_ns) begin
            $display("WATCHDOG: simulation time limit reached");
            $display("BENCH FAIL");
            $finish;
          end
        end
      join_none
      run_set();

      // Play each further set from the reset that ends the one before, so
      // that every set's checks stand as they are.
      foreach (then_names[i]) begin
        $display("then %s, after %0d edges", then_names[i], edges_total);
        clear_set();
        load_set(then_names[i]);
        if (errors[VECTORS] == 0) begin
          drive(0);
          run_set();
        end
      end

      $display("FIGURE cycles %0d", edges_total);
      finish_bench();
    end
  end

endmodule
