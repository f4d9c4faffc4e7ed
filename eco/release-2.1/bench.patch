--- a/tb/gourami_sbr_tb.sv
+++ b/tb/gourami_sbr_tb.sv
@@ -25,6 +25,7 @@
   localparam int TEST_MODE_LEAD = 3;
   localparam int TEST_MODE_HOLD = 2;
   localparam logic [11:0] EMPTY_SLOT = 12'h008;
+  localparam int LINK_FLIGHT = 2;
 
   typedef enum int {
     NORMAL,
@@ -83,6 +84,8 @@
   // run settings
   string test_name = "";
   string then_name = "";
+  string then_names[$];
+  string face_name = "";
   string cases_root = "tests/cases/";
   string case_dir = "";
   string reset_style = "";
@@ -121,6 +124,14 @@
   // Gate-level runs fill uninitialised variables with random bits, so every
   // piece of bench state below starts from an explicit value.
 
+  // Link words of the set before, for a set that plays its east neighbour.
+  // The words that this chip sends east are kept for the next set.
+  bit facing = 1'b0;
+  logic [24:0] facing_cycles[$];
+  logic [7:0] facing_sent[int];
+  logic [7:0] east_sent[int];
+  int facing_words_checked = 0;
+
   // check results
   int errors[CHECKS] = '{default: 0};
   string check_names[CHECKS] = '{"vectors", "reset", "frames", "links", "events"};
@@ -545,6 +556,9 @@
     ctrl_i = cycle[23:16];
     link_west_i = cycle[15:8];
     link_east_i = cycle[7:0];
+    if (facing) begin
+      drive_facing(edge_number, cycle);
+    end
     if (hits_at.exists(edge_number)) begin
       {strip_seed_i, strip_corr_i} = hits_at[edge_number];
     end else begin
@@ -560,6 +574,21 @@
     end
   endtask
 
+  // Drive link_west_i from the words that the chip of the set before sent
+  // east, over the 2-cycle link, and check that the vectors expect them.
+  function automatic void drive_facing(int edge_number, logic [24:0] cycle);
+    logic [7:0] word;
+
+    word = 8'h00;
+    if (facing_sent.exists(edge_number - LINK_FLIGHT)) begin
+      word = facing_sent[edge_number - LINK_FLIGHT];
+    end
+    link_west_i = word;
+    if (cycle[24] && edge_number < cycle_count && word !== cycle[15:8]) begin
+      miss(LINKS, $sformatf("edge %0d: the west chip drives %h, the vectors hold %h", edge_number, word, cycle[15:8]));
+    end
+  endfunction
+
   // Follow resets and accepted resyncs from the inputs, because both cut an
   // event in progress and restart the idle checks on the outputs.
   function automatic void track_state(int edge_number);
@@ -642,6 +671,14 @@
   function automatic void check_links(int edge_number);
     logic [15:0] pair;
 
+    // the west chip of the set before must have been given these words
+    if (facing && edge_number + LINK_FLIGHT < facing_cycles.size() && facing_cycles[edge_number + LINK_FLIGHT][24]) begin
+      facing_words_checked++;
+      if (link_west_o !== facing_cycles[edge_number + LINK_FLIGHT][7:0]) begin
+        miss(LINKS, $sformatf("edge %0d: link_west_o %h, the west chip was given %h at edge %0d", edge_number, link_west_o, facing_cycles[edge_number + LINK_FLIGHT][7:0], edge_number + LINK_FLIGHT));
+      end
+    end
+
     if (link_words_at.exists(edge_number)) begin
       pair = link_words_at[edge_number];
       link_words_checked++;
@@ -812,6 +849,9 @@
     $display("summary reset: %0d cycles checked, %0d errors", reset_cycles_checked, errors[RESET]);
     $display("summary frames: %0d stub cycles checked, %0d of %0d frames correct, %0d frame words not correct or not checked, %0d errors", stub_cycles_checked, frames_correct, frame_e0.size(), frame_words_unchecked, errors[FRAMES]);
     $display("summary links: %0d words checked, %0d errors", link_words_checked, errors[LINKS]);
+    if (facing) begin
+      $display("summary facing: %0d words checked against the west chip's inputs, %0d driven from its outputs", facing_words_checked, facing_sent.size());
+    end
     $display("summary events: %0d expected, %0d received, %0d correct, %0d runs cut by reset or resync, %0d resyncs seen, %0d errors", event_trigger.size(), events_received, events_correct, runs_cut, resync_count, errors[EVENTS]);
 
     if (test_name == "workload") begin
@@ -840,6 +880,11 @@
   function automatic void clear_set();
     earlier_errors += errors.sum();
     errors = '{default: 0};
+    facing = 1'b0;
+    facing_cycles = cycles;
+    facing_sent = east_sent;
+    east_sent.delete();
+    facing_words_checked = 0;
     counts.delete();
     cycles.delete();
     cycle_count = 0;
@@ -893,6 +938,32 @@
     last_event_edge = -1;
   endfunction
 
+  // split a comma-separated list of set names
+  function automatic void split_names(string text, ref string names[$]);
+    int first;
+
+    names.delete();
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        if (i > first) begin
+          names.push_back(text.substr(first, i - 1));
+        end
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  // look a set name up in a list
+  function automatic bit listed(string name, string names[$]);
+    foreach (names[i]) begin
+      if (names[i] == name) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // read or build one vector set
   task automatic load_set(string name);
     test_name = name;
@@ -904,6 +975,13 @@
       $display("test %s, clock period %0.3f ns, vectors from %s", test_name, period_ns, case_dir);
       load_vectors();
     end
+    if (test_name == face_name) begin
+      facing = 1'b1;
+      if (facing_cycles.size() != cycle_count) begin
+        miss(VECTORS, $sformatf("+face=%s: the set before has %0d cycles, this one %0d", face_name, facing_cycles.size(), cycle_count));
+      end
+      $display("%s plays the east neighbour of the set before, linked over %0d cycles", test_name, LINK_FLIGHT);
+    end
     if (errors[VECTORS] == 0) begin
       plan_resets();
     end
@@ -924,6 +1002,7 @@
       @(posedge clk_i);
       @(negedge clk_i);
       check_edge(edge_number);
+      east_sent[edge_number] = link_east_o;
       if (edge_number > 0 && edge_number % PROGRESS_CYCLES == 0) begin
         print_progress(edge_number);
       end
@@ -964,6 +1043,11 @@
       cases_root = {cases_root, "/"};
     end
     void'($value$plusargs("then=%s", then_name));
+    split_names(then_name, then_names);
+    void'($value$plusargs("face=%s", face_name));
+    if (face_name != "" && !listed(face_name, then_names)) begin
+      miss(VECTORS, $sformatf("+face=%s names no set after the first", face_name));
+    end
 
     // read or build the first set
     if (errors[VECTORS] == 0) begin
@@ -987,12 +1071,12 @@
       join_none
       run_set();
 
-      // Play the second set from the reset that ends the first, so that
-      // both sets' checks stand as they are.
-      if (then_name != "") begin
-        $display("then %s, after %0d edges", then_name, edges_total);
+      // Play each further set from the reset that ends the one before, so
+      // that every set's checks stand as they are.
+      foreach (then_names[i]) begin
+        $display("then %s, after %0d edges", then_names[i], edges_total);
         clear_set();
-        load_set(then_name);
+        load_set(then_names[i]);
         if (errors[VECTORS] == 0) begin
           drive(0);
           run_set();
--- a/model/gourami_model.py
+++ b/model/gourami_model.py
@@ -31,6 +31,7 @@
 RELEASE_AFTER_RESYNC = 4
 FRAME_AFTER_CAPTURE = 12
 SORT_LOAD_AFTER_CAPTURE = 11
+TAG_FLAG_AFTER_CAPTURE = 7
 BC0_TO_CAPTURE = 8
 PHASE_HAZARD_EDGES = 15
 
@@ -120,6 +121,7 @@
     seed: int = 0
     corr: int = 0
     tag_matches: bool = True
+    tag_check: bool = True
 
 
 @dataclass
@@ -168,7 +170,7 @@
         sources.append(source_report(f"u_part{partition}", owned))
     for name, edge, owned in (("west", west, west_owned), ("east", east, east_owned)):
         found = [(position, stubs[position]) for position in owned if position in stubs]
-        if not edge.tag_matches:
+        if not edge.tag_matches and edge.tag_check:
             found = []
         sources.append(source_report(name, found))
     return sources
@@ -210,10 +212,13 @@
 LATENCY = 0x02
 DELAYS = 0x03
 BEND = 0x04
+LINK = 0x05
 MASK_BASE = 0x10
 MASK_WORDS = 32
-REGISTER_BITS = {CONTROL: 0x0003, CLUSTER: 0x0073, LATENCY: 0x01FF, DELAYS: 0x0FFF, BEND: 0x0007}
-REGISTER_NAMES = {CONTROL: "control", CLUSTER: "cluster", LATENCY: "latency", DELAYS: "delays", BEND: "bend"}
+REGISTER_BITS = {CONTROL: 0x0003, CLUSTER: 0x0073, LATENCY: 0x01FF, DELAYS: 0x0FFF, BEND: 0x0007, LINK: 0x0003}
+REGISTER_NAMES = {CONTROL: "control", CLUSTER: "cluster", LATENCY: "latency", DELAYS: "delays", BEND: "bend",
+                  LINK: "link"}
+SIDE_BITS = {"west": 1, "east": 2}
 
 
 @dataclass(frozen=True)
@@ -223,6 +228,7 @@
     latency: int = 0x0040
     delays: int = 0x0000
     bend: int = 0x0007
+    link: int = 0x0000
     masks: tuple = (0,) * MASK_WORDS
 
     def written(self, address, data):
@@ -355,6 +361,7 @@
     delays: Settings = None
     delay_choices: tuple = ()
     bend_cut: int = None
+    link: int = None
 
     @property
     def row(self):
@@ -554,6 +561,12 @@
             load = edge + SORT_LOAD_AFTER_CAPTURE + capture.delays.align_delay
             capture.bend_cut = self.settings_at(load, generation).bend_cut
 
+        # Read LINK where the edge window registers its mismatch flag, at
+        # T0+7+D, so a write at E reaches exactly the crossings from E-4-D on.
+        if capture.delays is not None:
+            flag = edge + TAG_FLAG_AFTER_CAPTURE + capture.delays.align_delay
+            capture.link = self.settings_at(flag, generation).link
+
 
 # Expected outputs
 
@@ -650,13 +663,14 @@
         if first < capture.epoch.decode_from or first + 2 >= self.length:
             return None
         words = self.link_inputs[side][first:first + 3]
+        check = not capture.link & SIDE_BITS[side]
 
         # a tag that fits neither numbering is a mismatch either way
         if not capture.tag_known:
             if words[2] in (capture.tag, capture.other_tag):
                 return None
-            return EdgeInput(True, words[0], words[1], False)
-        return EdgeInput(True, words[0], words[1], words[2] == capture.tag)
+            return EdgeInput(True, words[0], words[1], False, check)
+        return EdgeInput(True, words[0], words[1], words[2] == capture.tag, check)
 
     # frame, link words and mismatch counts of one crossing
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -8,7 +8,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from gourami_model import (  # noqa: E402
-    BC0, BEND, CLUSTER, CONTROL, DELAYS, IDLE, LATENCY, MASK_BASE, RESYNC, TRIGGER, WINDOW_HALF_WIDTH,
+    BC0, BEND, CLUSTER, CONTROL, DELAYS, IDLE, LATENCY, LINK, MASK_BASE, RESYNC, TRIGGER, WINDOW_HALF_WIDTH,
     ChipModel, StimulusError, Timeline, cluster_value, delays_value, packet_symbols, word_of,
 )
 
@@ -16,6 +16,7 @@
 CASES = ROOT / "tests" / "cases"
 START_RESET = 4
 END_RESET = 4
+LINK_FLIGHT = 2
 
 
 class Run:
@@ -30,6 +31,7 @@
         self.lateness_changes = {"west": [], "east": []}
         self.wrong_tags = {"west": set(), "east": set()}
         self.silent_from = {"west": length, "east": length}
+        self.facing = {}
         self.make_hits = lambda capture: random_crossing(self.random, 6)
         self.release = self.hold_reset(0, START_RESET) if start_reset else None
         self.hold_reset(length - END_RESET, END_RESET)
@@ -169,7 +171,7 @@
 
         # send the neighbours' words
         for side, first_strip in (("west", -8), ("east", 256)):
-            if capture.edge >= run.silent_from[side]:
+            if capture.edge >= run.silent_from[side] or side in run.facing:
                 continue
             tag = capture.tag
             if capture.edge in run.wrong_tags[side]:
@@ -185,9 +187,55 @@
                 owner[side][edge] = capture.edge
                 links[side][edge] = word
 
+    for side, partner in run.facing.items():
+        links[side] = facing_words(run, partner, side)
+
     return ChipModel(run.reset_n, run.control, links["west"], links["east"], hits), links
 
 
+def sent_words(chip, reset_n, side):
+    """What link_<side>_o holds after each edge, None where the model leaves it open."""
+    words = [0] * chip.length
+    for capture in chip.captures():
+        for edge in range(capture.edge + 2, min(capture.edge + 5, chip.length)):
+            words[edge] = None
+    for check in chip.links:
+        for step, word in enumerate(check.west if side == "west" else check.east):
+            words[check.capture_edge + 2 + step] = word
+
+    # open after a resync, 0 in reset
+    for epoch in chip.timeline.epochs:
+        if epoch.ended_by == "resync":
+            for edge in range(epoch.quiet[0], min(epoch.quiet[1] + 1, chip.length)):
+                words[edge] = None
+    return [word if reset_n[edge] else 0 for edge, word in enumerate(words)]
+
+
+def facing_words(run, partner, side):
+    # Play the partner chip through the model. Its link outputs depend on its
+    # own strips and control stream alone, so any link inputs will do here.
+    if partner.length != run.length or partner.reset_n != run.reset_n:
+        raise StimulusError(f"{run.name}: the facing chip must share the length and the resets")
+    timeline = Timeline(partner.reset_n, partner.control)
+    hits = {}
+    for capture in (capture for epoch in timeline.epochs for capture in epoch.captures):
+        seed, corr = partner.make_hits(capture)
+        hits[capture.edge] = (word_of(seed, 0, 256), word_of(corr, 0, 256))
+    idle = [0] * partner.length
+    chip = ChipModel(partner.reset_n, partner.control, idle, idle, hits)
+    sent = sent_words(chip, partner.reset_n, "east" if side == "west" else "west")
+
+    words = []
+    for edge in range(run.length):
+        word = sent[edge - LINK_FLIGHT] if edge >= LINK_FLIGHT else 0
+        if word is None:
+            if run.reset_n[edge]:
+                raise StimulusError(f"{run.name}: the {side} partner's word at edge {edge} is not known")
+            word = 0
+        words.append(word)
+    return words
+
+
 def wrong_tag(rng, avoided):
     while True:
         tag = rng.randrange(256)
@@ -945,8 +993,268 @@
     return run
 
 
+# Tag check switch
+
+def link_probe_hits(rng, capture):
+    # Seeds 3 and 251 pair only with the neighbours' strips -3 and 258, and
+    # seeds 10 and 243 only with the chip's own strips 11 and 242, so an edge
+    # window that reports nothing loses two stubs of the frame.
+    seed, corr = random_crossing(rng, 4, noise=0.0, low=40, high=200)
+    seed |= {3, 10, 243, 251}
+    corr |= {-3, 11, 242, 258}
+    return seed, corr
+
+
+def mixed_tags(run, first, last):
+    # Give every fourth crossing a wrong tag on the west, both sides or the
+    # east in turn, so that the counters are read before they saturate.
+    for edge in range(first, last):
+        turn = edge // 3 % 12
+        if turn in (0, 4):
+            run.wrong_tags["west"].add(edge)
+        if turn in (4, 8):
+            run.wrong_tags["east"].add(edge)
+
+
+def link_sides():
+    block_cycles = 240
+    length = 40 + 10 * block_cycles + 40
+    run = Run("link_sides", 1500, length, "tag check on both sides at the reset value, each LINK bit alone "
+              "and both, each side's edge disabled, unnamed bits, addresses one bit off 0x05, a neighbour "
+              "one cycle late, with wrong tags on both sides")
+    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x0003)
+    run.write(decode + 4, LATENCY, 10)
+    starts = [40 + block_cycles * block for block in range(10)]
+    for start in starts:
+        mixed_tags(run, start + 20, start + 200)
+        run.triggers(start + 70, start + 150)
+
+    # Clear the counters with a resync before each new LINK value, which
+    # also shows that LINK and CTRL keep their values.
+    for start, value in zip(starts[1:4], (0x0001, 0x0002, 0x0003)):
+        run.put(start, RESYNC)
+        run.write(start + 10, LINK, value)
+
+    # each edge disabled, with both checks off
+    run.write(starts[4], CONTROL, 0x0002)
+    run.write(starts[5], CONTROL, 0x0001)
+
+    # unnamed bits
+    run.put(starts[6], RESYNC)
+    run.write(starts[6] + 10, CONTROL, 0x0003)
+    run.write(starts[6] + 14, LINK, 0xFFFC)
+    run.write(starts[7], LINK, 0xFFFD)
+
+    # Write 0x0003 or a value with bits 1:0 set to every address one bit off
+    # 0x05. BEND and CLUSTER keep their values, and the two mask words each
+    # mask two correlation strips away from the edges.
+    run.write(starts[8], LINK, 0x0000)
+    neighbours = ((0x04, 0x0007), (0x01, 0x0003), (0x07, 0x0003), (0x0D, 0x0003), (0x15, 0x0003),
+                  (0x25, 0x0003), (0x45, 0x0003), (0x85, 0x0003))
+    for step, (address, data) in enumerate(neighbours):
+        run.write(starts[8] + 4 + 4 * step, address, data)
+
+    # east neighbour one cycle late with D = 2 and link delays 2 and 1
+    run.write(starts[9] - 40, CONTROL, 0x0000)
+    run.write(starts[9], DELAYS, delays_value(2, 1, 2))
+    run.late_from("east", starts[9] + 4, 1)
+    run.write(starts[9] + 40, CONTROL, 0x0003)
+    run.write(starts[9] + 44, LINK, 0x0002)
+    return run
+
+
+def link_writes():
+    length = 1500
+    run = Run("link_writes", 1600, length, "LINK written in traffic at D = 0 and D = 15 with S3 at each phase "
+              "of the captures, two writes four edges apart, unnamed bits, abandoned packets, wrong tags on "
+              "both sides throughout")
+    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
+    for side in ("west", "east"):
+        run.wrong_tags[side] |= set(range(length))
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x0003)
+    run.write(decode + 4, LATENCY, 30)
+
+    # S3 at edges 2, 0 and 1 modulo 3, then two writes four edges apart
+    writes = (((200, 0x0001), (300, 0xFFFF), (400, 0x0002), (500, 0x0000), (504, 0x0003)),
+              ((800, 0x0000), (900, 0x0001), (1000, 0xFFFF), (1100, 0x0002), (1104, 0x0000)))
+    for group in writes:
+        for last_symbol, data in group:
+            run.write(last_symbol - 3, LINK, data)
+    run.write(620, DELAYS, delays_value(15, 15, 15))
+
+    # abandoned by another packet's start, each visible if it wrote LINK
+    for first, data, next_address, next_data in ((1200, 0x0003, CONTROL, 0x0003), (1300, 0x0003, LINK, 0x0001)):
+        for step, symbol in enumerate(packet_symbols(LINK, data)[:3]):
+            run.put(first + step, symbol)
+        run.write(first + 3, next_address, next_data)
+
+    run.triggers(*range(150, 1450, 110))
+    return run
+
+
+def link_resets():
+    length = 1500
+    run = Run("link_resets", 1700, length, "LINK at its reset value, kept through resyncs, a write just before "
+              "a resync, packets cut by resync and by rst_ni, a write just before rst_ni falls, cleared by "
+              "rst_ni")
+    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
+    mixed_tags(run, 0, length)
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x0003)
+    run.write(decode + 4, LATENCY, 25)
+    run.write(104, LINK, 0x0003)
+
+    # resync keeps LINK, and a write at S-1 still lands
+    run.put(200, RESYNC)
+    run.write(396, LINK, 0x0001)
+    run.put(400, RESYNC)
+
+    # packets open at a resync, with S3 after it and inside its blind edges
+    for first, resync, last in ((496, 500, 508), (596, 600, 603)):
+        symbols = packet_symbols(LINK, 0x0003)
+        for step in range(3):
+            run.put(first + step, symbols[step])
+        run.put(resync, RESYNC)
+        run.put(last, symbols[3])
+
+    # rst_ni with a packet open, then the reset value
+    run.write(700, LINK, 0x0003)
+    symbols = packet_symbols(LINK, 0x0002)
+    for step in range(3):
+        run.put(797 + step, symbols[step])
+    release = run.hold_reset(800, 2)
+    run.put(release + 4, symbols[3])
+    run.write(release + 8, CONTROL, 0x0003)
+    run.write(release + 12, LATENCY, 25)
+
+    # a write whose S3 comes just before rst_ni falls
+    run.write(1000, LINK, 0x0002)
+    run.write(1096, LINK, 0x0003)
+    release = run.hold_reset(1100, 2)
+    run.write(release + 4, CONTROL, 0x0003)
+    run.write(release + 8, LATENCY, 25)
+    run.write(1300, LINK, 0x0002)
+
+    run.triggers(100, 300, 450, 560, 680, 760, 900, 960, 1060, 1200, 1280, 1380)
+    return run
+
+
+def link_legacy():
+    length = 1500
+    run = Run("link_legacy", 1800, length, "release 2.0 configuration: CTRL with unnamed bits set, nothing "
+              "written at 0x05, wrong tags on both sides")
+    run.make_hits = lambda capture: link_probe_hits(run.random, capture)
+    mixed_tags(run, 0, length)
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x000F)
+    run.write(decode + 4, LATENCY, 10)
+    for edge, value in ((420, 0xFFFF), (720, 0x000D), (1020, 0x000E), (1220, 0x000F)):
+        run.write(edge, CONTROL, value)
+    run.triggers(*range(100, 1400, 100))
+    return run
+
+
+# Two facing chips
+
+PAIR_EDGE = 256
+
+
+def owner_view(centre):
+    # strips that the chip owning this seed centre sees, in the west chip's numbers
+    return (-8, 263) if centre < PAIR_EDGE else (PAIR_EDGE - 8, 2 * PAIR_EDGE + 7)
+
+
+def visible_corr(rng, centre):
+    low, high = owner_view(centre)
+    while True:
+        width = rng.randint(1, 2)
+        first = centre + rng.randint(-6, 6) - (width - 1) // 2
+        if low <= first and first + width - 1 <= high:
+            return cluster_run(first, width)
+
+
+def pair_hits(rng):
+    """One row over both chips, in the west chip's strip numbers (-8 to 519)."""
+    seed, corr = set(), set()
+
+    # a seed cluster over the shared edge, and now and then one more in an edge window
+    width = rng.randint(2, 4)
+    first = rng.randint(PAIR_EDGE + 1 - width, PAIR_EDGE - 1)
+    seed |= cluster_run(first, width)
+    corr |= visible_corr(rng, first + (width - 1) // 2)
+    if rng.random() < 0.5:
+        centre = rng.choice((rng.randint(243, 250), rng.randint(PAIR_EDGE + 5, PAIR_EDGE + 12)))
+        seed.add(centre)
+        corr |= visible_corr(rng, centre)
+
+    # seeds 3 and 251 of the outer ends, which pair only with the outer neighbours' strips
+    seed |= {3, 2 * PAIR_EDGE - 5}
+    corr |= {-3, 2 * PAIR_EDGE + 2}
+
+    # tracks away from the edges, and the outer neighbours' strips
+    for low, high in ((20, 220), (PAIR_EDGE + 36, PAIR_EDGE + 236)):
+        for _ in range(rng.randint(0, 2)):
+            track_seed, track_corr = track_hits(rng, low, high, 0)
+            seed |= track_seed
+            corr |= track_corr
+    for strip in list(range(-8, 0)) + list(range(2 * PAIR_EDGE, 2 * PAIR_EDGE + 8)):
+        if rng.random() < 0.15:
+            seed.add(strip)
+        if rng.random() < 0.15:
+            corr.add(strip)
+    return seed, corr
+
+
+def link_pair():
+    length = 1400
+    west = Run("link_pair_west", 1900, length, "west chip of two facing chips whose captures line up and whose "
+               "tags differ by one, east tag check off, clusters over the shared edge")
+    east = Run("link_pair_east", 1901, length, "east chip of the pair, its BC0 one crossing later, west tag "
+               "check off, driven by the west chip's link words")
+    west.facing["east"] = east
+    east.facing["west"] = west
+
+    # The west chip's BC0 moves its phase to edge 16, the east chip's to
+    # edge 19, so the captures line up and the east tags are one lower.
+    for run, bc0_edge, value in ((west, 8, 0x0002), (east, 11, 0x0001)):
+        run.put(bc0_edge, BC0)
+        run.write(12, CONTROL, 0x0003)
+        run.write(16, LINK, value)
+        run.write(20, LATENCY, 20)
+        run.triggers(*range(100, length - 150, 110))
+    west.wrong_tags["west"] |= set(range(301, 400, 9))
+    east.wrong_tags["east"] |= set(range(601, 700, 9))
+
+    rng = random.Random(1902)
+    edges = sorted({capture.edge for run in (west, east)
+                    for epoch in Timeline(run.reset_n, run.control).epochs for capture in epoch.captures})
+    row = {edge: pair_hits(rng) for edge in edges}
+    west.make_hits = lambda capture: tuple({strip for strip in hits if -8 <= strip < PAIR_EDGE + 8}
+                                           for hits in row[capture.edge])
+    east.make_hits = lambda capture: tuple({strip - PAIR_EDGE for strip in hits if strip >= PAIR_EDGE - 8}
+                                           for hits in row[capture.edge])
+    return west, east, row
+
+
+def link_pair_west():
+    return link_pair()[0]
+
+
+def link_pair_east():
+    return link_pair()[1]
+
+
 RUNS = [workload, chip_edges, dense, partition_edges, link, resets, config, readout, bc0, random_start,
-        bend_cuts, bend_writes, bend_resets]
+        bend_cuts, bend_writes, bend_resets, link_sides, link_writes, link_resets, link_legacy, link_pair_west,
+        link_pair_east]
+
 
 
 def write_readme(runs, cases=CASES):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,8 +10,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
 from gourami_model import (  # noqa: E402
-    BC0, BEND, EMPTY_SLOT, RESYNC, TRIGGER, ChipModel, EdgeInput, Settings, StimulusError, Timeline,
-    cluster_centres, cluster_value, crossing_frame, delays_value, find_stubs, packet_symbols,
+    BC0, BEND, CONTROL, EMPTY_SLOT, LINK, RESYNC, TRIGGER, ChipModel, EdgeInput, Settings, StimulusError,
+    Timeline, cluster_centres, cluster_value, crossing_frame, delays_value, find_stubs, packet_symbols,
     word_of,
 )
 
@@ -24,12 +24,12 @@
     return word_of(numbers, first, 8)
 
 
-def west_edge(seed=(), corr=(), tag_matches=True):
-    return EdgeInput(True, neighbour(*seed, first=-8), neighbour(*corr, first=-8), tag_matches)
+def west_edge(seed=(), corr=(), tag_matches=True, tag_check=True):
+    return EdgeInput(True, neighbour(*seed, first=-8), neighbour(*corr, first=-8), tag_matches, tag_check)
 
 
-def east_edge(seed=(), corr=(), tag_matches=True):
-    return EdgeInput(True, neighbour(*seed, first=256), neighbour(*corr, first=256), tag_matches)
+def east_edge(seed=(), corr=(), tag_matches=True, tag_check=True):
+    return EdgeInput(True, neighbour(*seed, first=256), neighbour(*corr, first=256), tag_matches, tag_check)
 
 
 def stubs_of(result):
@@ -239,6 +239,82 @@
     assert [epoch.captures[1].bend_cut for epoch in timeline.epochs] == [2, 2, 7]
 
 
+# Tag check switch
+
+def test_link_register_reset_and_unnamed_bits():
+    assert Settings().link == 0
+    assert Settings().written(LINK, 0xFFFD).link == 1
+    assert Settings().written(LINK, 0x0006).link == 2
+    assert Settings().written(CONTROL, 0x000F).link == 0
+    assert Settings().written(CONTROL, 0x000F).control == 3
+
+
+def test_link_bit_reports_edge_stubs_under_a_mismatch():
+    seed, corr = strips(3, 10, 100, 243, 251), strips(11, 100, 242)
+    matched = crossing_frame(0, seed, corr, 4, 0, west_edge(corr=(-3,)), east_edge(corr=(258,)))
+    west_off = crossing_frame(0, seed, corr, 4, 0, west_edge(corr=(-3,), tag_matches=False, tag_check=False),
+                              east_edge(corr=(258,), tag_matches=False))
+    assert stubs_of(west_off) == [(100, 0), (10, 1), (3, 0xA)]
+    assert west_off.count == 3
+    assert matched.count == 5
+    both_off = crossing_frame(0, seed, corr, 4, 0, west_edge(corr=(-3,), tag_matches=False, tag_check=False),
+                              east_edge(corr=(258,), tag_matches=False, tag_check=False))
+    assert both_off.words == matched.words
+
+
+def test_link_bit_changes_nothing_on_a_disabled_edge():
+    seed, corr = strips(3, 10), strips(11)
+    plain = crossing_frame(0, seed, corr, 4, 0)
+    switched = crossing_frame(0, seed, corr, 4, 0, EdgeInput(False, 0xFF, 0xFF, False, False))
+    assert switched.words == plain.words
+    assert stubs_of(switched) == [(10, 1)]
+    assert switched.sources[0].count == 1
+
+
+@pytest.mark.parametrize("align", [0, 15])
+def test_link_write_reaches_crossings_from_e_minus_4_minus_d(align):
+    writes = ((200, 0, 1), (300, 1, 3), (400, 3, 2))
+    symbols = {}
+    place(symbols, 6, packet_symbols(0x03, delays_value(0, 0, align)))
+    for last_symbol, _, value in writes:
+        place(symbols, last_symbol - 3, packet_symbols(LINK, value))
+    timeline = Timeline(*stream(500, symbols=symbols))
+    values = {capture.edge: capture.link for capture in timeline.epochs[0].captures}
+
+    # S3 at each phase of the captures
+    for last_symbol, old, new in writes:
+        boundary = last_symbol - 4 - align
+        for edge in range(boundary - 6, boundary + 6):
+            if edge in values:
+                assert values[edge] == (new if edge >= boundary else old), edge
+
+
+def test_link_survives_resync_and_clears_on_reset():
+    symbols = {}
+    place(symbols, 6, packet_symbols(LINK, 0x0002))
+    symbols[60] = RESYNC
+    reset_n, control = stream(200, low=(0, 1, 120, 121), symbols=symbols)
+    timeline = Timeline(reset_n, control)
+    assert [epoch.captures[1].link for epoch in timeline.epochs] == [2, 2, 0]
+
+
+def test_mismatch_counted_with_the_check_off():
+    symbols = {}
+    place(symbols, 6, packet_symbols(CONTROL, 0x0001))
+    place(symbols, 10, packet_symbols(LINK, 0x0001))
+    symbols[100] = TRIGGER
+    reset_n, control = stream(300, symbols=symbols)
+    timeline = Timeline(reset_n, control)
+    hits = {capture.edge: (strips(10), strips(11)) for epoch in timeline.epochs for capture in epoch.captures}
+    links = [0xFF] * 300
+    model = ChipModel(reset_n, control, links, [0] * 300, hits)
+    checked = [capture for capture in model.captures()
+               if capture.enables.west_enable and capture.link == 1 and capture.edge < 250]
+    assert checked and all(not model.edge_input(capture, "west").tag_matches for capture in checked)
+    assert model.events[0].data[3] & 0x0F == 15
+    assert all(stubs_of(model.frame_results[capture.edge]) == [(10, 1)] for capture in checked)
+
+
 def test_mask_drops_hits():
     settings = Settings().written(0x10 + 8 + 1, 0x0001)
     assert settings.seed_mask == 1 << 80
@@ -665,6 +741,152 @@
     assert {("every stub cut", 0), ("every stub cut", 3)} <= reached
 
 
+def flipped_frame(chip, capture, link):
+    """The frame words of a crossing had it used another LINK value."""
+    swapped = dataclasses.replace(capture, link=link)
+    sides = [chip.edge_input(swapped, side) for side in ("west", "east")]
+    seed, corr = chip.masked_hits(capture)
+    function = capture.function
+    return crossing_frame(capture.tag, seed, corr, function.cut, function.offset, *sides, capture.bend_cut).words
+
+
+def visible_bits(chip, capture):
+    """The LINK bits that this crossing's checked frame shows."""
+    words = chip.frame_results[capture.edge].words
+    return {bit for bit in (1, 2) if flipped_frame(chip, capture, capture.link ^ bit) != words}
+
+
+def test_link_writes_check_both_sides_of_every_boundary():
+    chip = generated("link_writes")
+    captures = sorted(chip.captures(), key=lambda capture: capture.edge)
+    checked = {frame.capture_edge for frame in chip.frames}
+    phases = set()
+    changes = set()
+    for write in chip.timeline.writes:
+        if write.before.link == write.after.link:
+            continue
+        align = write.after.align_delay
+        boundary = write.edge - 4 - align
+        last_old = [capture for capture in captures if capture.edge < boundary][-1]
+        first_new = [capture for capture in captures if capture.edge >= boundary][0]
+        assert (last_old.link, first_new.link) == (write.before.link, write.after.link)
+
+        # both frames are listed and show the bits that the write changed
+        changed = write.before.link ^ write.after.link
+        for capture in (last_old, first_new):
+            assert capture.edge in checked
+            assert {bit for bit in (1, 2) if changed & bit} <= visible_bits(chip, capture)
+        phases.add((align, (boundary - first_new.edge) % 3))
+        changes |= {(bit, bool(write.after.link & bit)) for bit in (1, 2) if changed & bit}
+    assert phases == {(align, phase) for align in (0, 15) for phase in range(3)}
+    assert changes == {(bit, value) for bit in (1, 2) for value in (False, True)}
+
+
+def test_link_sides_show_each_bit_with_the_other_either_way():
+    chip = generated("link_sides")
+    captures = {capture.edge: capture for capture in chip.captures()}
+    shown = set()
+    disabled = set()
+    for frame in chip.frames:
+        capture = captures[frame.capture_edge]
+        for side, bit in (("west", 1), ("east", 2)):
+            if bit in visible_bits(chip, capture):
+                shown.add((side, bool(capture.link & bit), bool(capture.link & 3 - bit)))
+            if not chip.edge_input(capture, side).enabled and capture.link & bit:
+                disabled.add(side)
+    states = (False, True)
+    assert shown == {(side, own, other) for side in ("west", "east") for own in states for other in states}
+    assert disabled == {"west", "east"}
+
+    # the counters are read unsaturated with either bit set
+    counts = [(event.data[3] & 0xF, event.data[3] >> 4) for event in chip.events if event.care[3] == 0xFF]
+    assert sum(1 for west, east in counts if 0 < west < 15 and 0 < east < 15) >= 8
+
+
+def test_link_resets_show_kept_and_cleared_values():
+    chip = generated("link_resets")
+    checked = {frame.capture_edge for frame in chip.frames}
+    shown = []
+    for epoch in chip.timeline.epochs:
+        values = []
+        for capture in epoch.captures:
+            if capture.edge in checked and visible_bits(chip, capture) == {1, 2} and capture.link not in values:
+                values.append(capture.link)
+        shown.append((epoch.kind, values))
+
+    # kept by each resync, the packets cut by a resync write nothing, and rst_ni clears it
+    assert shown == [("reset", [0, 3]), ("resync", [3]), ("resync", [1]), ("resync", [1]), ("resync", [1, 3]),
+                     ("reset", [0, 2]), ("reset", [0, 2])]
+
+
+def test_link_legacy_keeps_both_checks_on():
+    chip = generated("link_legacy")
+    captures = {capture.edge: capture for capture in chip.captures()}
+    assert {capture.link for capture in captures.values()} == {0}
+    assert {write.after.control for write in chip.timeline.writes} == {1, 2, 3}
+    shown = set()
+    for frame in chip.frames:
+        shown |= visible_bits(chip, captures[frame.capture_edge])
+    assert shown == {1, 2}
+
+
+def straddling_centre(seed, edge):
+    if edge - 1 not in seed or edge not in seed:
+        return None
+    first, last = edge - 1, edge
+    while first - 1 in seed:
+        first -= 1
+    while last + 1 in seed:
+        last += 1
+    return first + (last - first) // 2
+
+
+def test_pair_reports_every_cluster_over_the_shared_edge_once():
+    import generate_cases
+
+    edge = generate_cases.PAIR_EDGE
+    chips = {"west": generated("link_pair_west"), "east": generated("link_pair_east")}
+    row = generate_cases.link_pair()[2]
+    captures = {side: {capture.edge: capture for capture in chip.captures()} for side, chip in chips.items()}
+    checked = {side: {frame.capture_edge for frame in chip.frames} for side, chip in chips.items()}
+    reported = {False: 0, True: 0}
+    for t0, (seed, corr) in sorted(row.items()):
+        if t0 not in checked["west"] or t0 not in checked["east"]:
+            continue
+        west, east = captures["west"][t0], captures["east"][t0]
+        assert west.tag != east.tag
+        assert not chips["west"].edge_input(west, "east").tag_matches
+        assert not chips["east"].edge_input(east, "west").tag_matches
+
+        # every stub of both frames, in the west chip's strip numbers
+        stubs = []
+        for side, shift in (("west", 0), ("east", edge)):
+            slots = chips[side].frame_results[t0].slots
+            stubs += [((slot >> 4) + shift, signed(slot & 0xF)) for slot in slots if slot != EMPTY_SLOT]
+
+        # the stub as its owner sees the row
+        centre = straddling_centre(seed, edge)
+        owner, shift = ("east", edge) if centre >= edge else ("west", 0)
+        low, high = generate_cases.owner_view(centre)
+        visible = [{strip - shift for strip in hits if low <= strip <= high} for hits in (seed, corr)]
+        bend = find_stubs(*visible, 4, 0)[centre - shift]
+        assert [stub for stub in stubs if stub[0] == centre] == [(centre, bend)], t0
+
+        # the owner loses it with its LINK bit clear
+        cleared = flipped_frame(chips[owner], captures[owner][t0], 0)
+        assert cleared != chips[owner].frame_results[t0].words
+        reported[centre >= edge] += 1
+    assert min(reported.values()) >= 100
+
+    # the outer sides keep their checks
+    for side, outer, bit in (("west", "west", 1), ("east", "east", 2)):
+        chip = chips[side]
+        wrong = [capture for capture in captures[side].values() if capture.edge in checked[side]
+                 and not chip.edge_input(capture, outer).tag_matches]
+        assert all(not capture.link & bit for capture in wrong)
+        assert sum(1 for capture in wrong if bit in visible_bits(chip, capture)) >= 3, side
+
+
 def test_committed_vectors_match_the_generator(tmp_path):
     import generate_cases
 
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -696,6 +696,168 @@
 each cut bit stuck, the reset value, the write edge and the address decode)
 was tried in a scratch copy in run ``eco-1`` and failed the runs above.
 
+Tag check switch runs
+---------------------
+
+The tag check switch (``LINK`` at address ``0x05``, ECO 2, release 2.1) has
+six vector sets. They are played after base runs, as the bend cut sets are,
+because the sign-off allows twelve bench runs. ``+then=`` takes a list of
+sets separated by commas and plays them in turn, each from the reset that
+ends the one before. With ``+face=NAME`` the set ``NAME`` plays the east
+neighbour of the set before it (see Two facing chips below).
+
+Every crossing of ``link_sides``, ``link_writes``, ``link_resets`` and
+``link_legacy`` holds seeds 3 and 251, which pair only with the neighbours'
+strips -3 and 258, and seeds 10 and 243, which pair only with the chip's own
+strips 11 and 242. An edge window that reports nothing drops two stubs, so every checked frame with a
+wrong tag on a side shows whether that side's check was on. ``link_sides``,
+``link_resets`` and ``link_legacy`` give every fourth crossing a wrong tag on
+the west, on both sides or on the east in turn, so that triggers read both
+mismatch counters before they saturate.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 10 68
+
+   * - run
+     - cycles
+     - stimulus and checks
+   * - ``link`` then ``link_sides`` and ``link_writes``
+     - 2,480 and 1,500
+     - ``link_sides`` runs ten blocks of 240 cycles: both checks at the
+       reset value, the west bit, the east bit and both bits, each after a
+       resync that clears the counters and keeps ``LINK`` and ``CTRL``, then
+       both bits with the west and then the east edge disabled, ``LINK``
+       written as ``0xFFFC`` and ``0xFFFD``, ``0x0003`` (``0x0007`` for
+       ``BEND``) written to the eight addresses one bit away from ``0x05``,
+       and the east neighbour one cycle late with D = 2 and link delays 2 and
+       1. ``link_writes`` gives every crossing a wrong tag on both sides and
+       writes ``LINK`` in traffic at D = 0 and D = 15, with S3 at each phase of
+       the captures, two writes four edges apart, ``0xFFFF``, and two
+       ``LINK`` packets abandoned at S3. At every write, the last crossing
+       that must use the old bits and the first that must use the new ones
+       are both checked, and each shows the bits that the write changed.
+   * - ``chip_edges`` then ``link_pair_west`` and ``link_pair_east``, with
+       ``+face=link_pair_east``
+     - 1,400 each
+     - Two facing chips whose captures line up and whose tags differ by
+       one. Every crossing holds a seed cluster of width 2 to 4 over the
+       shared edge. The west chip sets its east bit and the east chip its
+       west bit. The outer sides keep their checks and see a few wrong tags,
+       with seeds 3 and 251 at the outer ends.
+   * - ``resets`` then ``bend_resets`` and ``link_resets``, and the same
+       with ``+reset=mixed``
+     - 1,500
+     - ``LINK`` at its reset value, kept through four resyncs (one of them
+       right after a write with S3 at S-1), packets cut by a resync with S3
+       after it and inside its ignored edges, a packet cut by ``rst_ni``, a
+       write just before ``rst_ni`` falls, and 0 after every reset.
+   * - ``bc0`` then ``link_legacy``
+     - 1,500
+     - A release 2.0 configuration. ``CTRL`` is written as ``0x000F``,
+       ``0xFFFF``, ``0x000D``, ``0x000E`` and ``0x000F`` and nothing is
+       written at ``0x05``, so both checks stay on throughout.
+
+Five model tests check that the sets still reach what they were written for:
+
+- at every ``LINK`` write of ``link_writes``, both boundary crossings are
+  checked and would give other frames with the other bits,
+- ``link_sides`` shows each bit set and clear with the other either way and
+  both bits with each edge disabled, and its triggers read both counters
+  below saturation,
+- ``link_resets`` shows the value that each resync keeps and each reset
+  clears,
+- ``link_legacy`` never turns a check off, and its frames show both checks,
+- the two facing chips report every cluster over the shared edge once, and
+  their outer sides keep their checks.
+
+With these sets the twelve runs take about 5.5 s of simulation, and they
+reach 100% of the lines and branches of the patched sources (``signoff run
+--only design,bench,coverage`` on the ECO level).
+
+Two facing chips
+~~~~~~~~~~~~~~~~
+
+The sign-off's bench may hold ``gourami_sbr`` only once, so the pair is
+played by the one design in turn, first as the west chip and then as the
+east chip. Both are released at the same edge. The west chip's BC0 at edge 8
+moves its phase to edge 16 and the east chip's BC0 at edge 11 moves its phase
+to edge 19, so the captures fall on the same edges and the east chip's bunch
+numbers are one lower. The generator draws one row of strips over both chips
+and gives each seed cluster over the shared edge a correlation cluster that
+the chip owning its centre can see.
+
+A chip's link outputs depend only on its own strips, control stream and
+resets. The generator therefore plays each chip through the model to write
+the other chip's link inputs, as they arrive over the planned 2-cycle link.
+In ``link_pair_east`` the bench drives ``link_west_i`` at edge n with the
+word that the design sent on ``link_east_o`` after edge n-2 in
+``link_pair_west``, and misses if the vectors hold another word. It also
+checks ``link_west_o`` after every edge n against the word that
+``link_pair_west`` gave ``link_east_i`` at edge n+2. A pass therefore means
+that each chip met exactly the words that the other sent, as two chips wired
+link to link would. The frames of both chips are checked against the model,
+and a model test checks that every cluster over the shared edge is reported
+in exactly one of the two frames of its crossing, with the bend that its
+owner sees, and that its owner would lose it with the bit clear. Each chip
+reports such a cluster in more than 100 crossings.
+
+Release 2.0 RTL
+~~~~~~~~~~~~~~~
+
+The new sets were played on the patched sources and on the unpatched RTL of
+release 2.0, with the patched testbench and vectors. Release 2.0 has no
+``LINK`` register, so a wrong tag always empties the edge window.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 14 56
+
+   * - set
+     - release 2.0
+     - first miss and cause
+   * - ``link_sides``
+     - FAIL
+     - 73 of 754 frames, first at T0 301, the first crossing after the west
+       bit is set whose west tag is wrong
+   * - ``link_writes``
+     - FAIL
+     - 300 of 463 frames, first at T0 198, the first crossing that must use
+       the first write
+   * - ``link_pair_west``, ``link_pair_east``
+     - FAIL
+     - 365 of 455 and 192 of 454 frames, first at T0 19, the first crossing
+       with the edges enabled
+   * - ``link_resets``, also with ``+reset=mixed``
+     - FAIL
+     - 57 of 442 frames, first at T0 108, after ``LINK`` is set to ``0x0003``
+   * - ``link_legacy``
+     - PASS
+     - 490 of 490 frames and 13 of 13 events correct on both
+
+Mutants of the switch
+~~~~~~~~~~~~~~~~~~~~~
+
+``scripts/link_mutants.py`` writes 23 mutants of the lines that the change
+adds to ``config_registers``, ``link_rx`` and ``gourami_sbr``, and of the
+counter's flag beside them, each in a copy under ``build/link_mutants/``. They cover the address and its decode, the
+write edge, each data bit, the reset value, the gate of the window's flag
+(inverted, dropped, applied one edge late, or the counter's flag used
+instead), the counter gated as well, and the bits taken by the wrong side.
+The script builds each copy with Verilator (4 jobs at most, one compiler
+each) and plays the ``LINK`` sets on it, and it fails unless every mutant
+fails a set and the unchanged copy passes them all. Run
+``make gourami_sbr_link-src`` first, since it reads the patched copy.
+``--run PLUSARGS`` plays other runs instead, and ``--only NAME`` tries one
+mutant. All 23 are killed, in about 5 minutes. Played with the ``link`` run
+alone (``--run +test=link``), 19 survive and the script fails.
+
+Three changes were left out because no input can show them. Dropping
+``write_q`` from the ``LINK`` write changes nothing, because ``addr_q`` and
+``data_q`` load only with a write. The reset value of the window's flag and
+the ``check_i`` term in it are both masked by the window, which drops
+every stub of a crossing that is not valid or not enabled.
+
 Known limits
 ------------
 
