diff -ruN a/model/gourami_model.py b/model/gourami_model.py
--- a/model/gourami_model.py
+++ b/model/gourami_model.py
@@ -30,6 +30,7 @@
 CAPTURE_AFTER_RELEASE = 8
 RELEASE_AFTER_RESYNC = 4
 FRAME_AFTER_CAPTURE = 12
+SORT_LOAD_AFTER_CAPTURE = 11
 BC0_TO_CAPTURE = 8
 PHASE_HAZARD_EDGES = 15
 
@@ -173,8 +174,8 @@
     return sources
 
 
-def frame_words(tag, sources):
-    candidates = [stub for source in sources for stub in source.stubs]
+def frame_words(tag, sources, bend_cut=WINDOW_HALF_WIDTH):
+    candidates = [stub for source in sources for stub in source.stubs if abs(stub[1]) <= bend_cut]
     slots = [stub_code(stub) for stub in sorted(candidates, key=stub_key)[:FRAME_STUBS]]
     slots += [EMPTY_SLOT] * (FRAME_STUBS - len(slots))
     count = min(sum(source.count for source in sources), COUNT_LIMIT)
@@ -185,11 +186,11 @@
     return words, count, slots
 
 
-def crossing_frame(tag, seed, corr, cut, offset, west=None, east=None):
+def crossing_frame(tag, seed, corr, cut, offset, west=None, east=None, bend_cut=WINDOW_HALF_WIDTH):
     west = west or EdgeInput()
     east = east or EdgeInput()
     sources = crossing_sources(seed, corr, cut, offset, west, east)
-    words, count, slots = frame_words(tag, sources)
+    words, count, slots = frame_words(tag, sources, bend_cut)
     return FrameResult(words, count, sources, slots)
 
 
@@ -208,9 +209,11 @@
 CLUSTER = 0x01
 LATENCY = 0x02
 DELAYS = 0x03
+BEND = 0x04
 MASK_BASE = 0x10
 MASK_WORDS = 32
-REGISTER_BITS = {CONTROL: 0x0003, CLUSTER: 0x0073, LATENCY: 0x01FF, DELAYS: 0x0FFF}
+REGISTER_BITS = {CONTROL: 0x0003, CLUSTER: 0x0073, LATENCY: 0x01FF, DELAYS: 0x0FFF, BEND: 0x0007}
+REGISTER_NAMES = {CONTROL: "control", CLUSTER: "cluster", LATENCY: "latency", DELAYS: "delays", BEND: "bend"}
 
 
 @dataclass(frozen=True)
@@ -219,13 +222,13 @@
     cluster: int = 0x0003
     latency: int = 0x0040
     delays: int = 0x0000
+    bend: int = 0x0007
     masks: tuple = (0,) * MASK_WORDS
 
     def written(self, address, data):
         if address in REGISTER_BITS:
             value = data & REGISTER_BITS[address]
-            names = {CONTROL: "control", CLUSTER: "cluster", LATENCY: "latency", DELAYS: "delays"}
-            return Settings(**{**self.__dict__, names[address]: value})
+            return Settings(**{**self.__dict__, REGISTER_NAMES[address]: value})
         if MASK_BASE <= address < MASK_BASE + MASK_WORDS:
             masks = list(self.masks)
             masks[address - MASK_BASE] = data & 0xFFFF
@@ -250,6 +253,10 @@
         return field_value - 8 if field_value & 4 else field_value
 
     @property
+    def bend_cut(self):
+        return self.bend
+
+    @property
     def latency_crossings(self):
         return self.latency & 0x1FF
 
@@ -347,6 +354,7 @@
     function: Settings = None
     delays: Settings = None
     delay_choices: tuple = ()
+    bend_cut: int = None
 
     @property
     def row(self):
@@ -539,6 +547,13 @@
             choices = {changes[0].before.align_delay} | {write.after.align_delay for write in changes}
             capture.delay_choices = tuple(sorted(choices))
 
+        # Read the bend cut as the sort loads the crossing. The value is read
+        # in one place, so a write at E reaches exactly the crossings captured
+        # from E-8-D on.
+        if capture.delays is not None:
+            load = edge + SORT_LOAD_AFTER_CAPTURE + capture.delays.align_delay
+            capture.bend_cut = self.settings_at(load, generation).bend_cut
+
 
 # Expected outputs
 
@@ -666,7 +681,7 @@
             seed, corr = self.masked_hits(capture)
             function = capture.function
             result = crossing_frame(capture.tag, seed, corr, function.cut, function.offset,
-                                    sides["west"], sides["east"])
+                                    sides["west"], sides["east"], capture.bend_cut)
             self.frame_results[capture.edge] = result
             first_edge = first_edges[0]
             if first_edge + 2 < limit:
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -8,7 +8,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from gourami_model import (  # noqa: E402
-    BC0, CLUSTER, CONTROL, DELAYS, IDLE, LATENCY, MASK_BASE, RESYNC, TRIGGER,
+    BC0, BEND, CLUSTER, CONTROL, DELAYS, IDLE, LATENCY, MASK_BASE, RESYNC, TRIGGER, WINDOW_HALF_WIDTH,
     ChipModel, StimulusError, Timeline, cluster_value, delays_value, packet_symbols, word_of,
 )
 
@@ -768,7 +768,185 @@
     return run
 
 
-RUNS = [workload, chip_edges, dense, partition_edges, link, resets, config, readout, bc0, random_start]
+# Bend cut
+
+SLOT_STRIPS = 16
+
+
+def bend_of(capture):
+    return capture.bend_cut if capture.bend_cut is not None else WINDOW_HALF_WIDTH
+
+
+def stub_hits(stubs):
+    seed = {position for position, _ in stubs}
+    corr = {position + bend for position, bend in stubs}
+    return seed, corr
+
+
+def signed(rng, magnitudes):
+    return [magnitude * rng.choice((-1, 1)) for magnitude in magnitudes]
+
+
+def slotted_stubs(rng, bends, slots=range(256 // SLOT_STRIPS)):
+    # One stub in each chosen slot, 15 or 16 strips from the next, so that no
+    # window holds another stub's correlation hit.
+    chosen = rng.sample(list(slots), len(bends))
+    return [(SLOT_STRIPS * slot + 6 + rng.randint(0, 1), bend) for slot, bend in zip(chosen, bends)]
+
+
+def ladder_hits(rng):
+    # one stub at each absolute bend, so the filled slots tell the cut
+    return stub_hits(slotted_stubs(rng, signed(rng, range(WINDOW_HALF_WIDTH + 1))))
+
+
+def crowded_partition(rng, cut):
+    partition = rng.randrange(4)
+    magnitudes = [0, cut, min(cut + 1, WINDOW_HALF_WIDTH), rng.randint(0, WINDOW_HALF_WIDTH), WINDOW_HALF_WIDTH]
+    rng.shuffle(magnitudes)
+    stubs = [(64 * partition + 1 + 15 * number, bend) for number, bend in enumerate(signed(rng, magnitudes))]
+    others = [slot for slot in range(16) if slot // 4 != partition]
+    stubs += slotted_stubs(rng, signed(rng, [rng.randint(0, WINDOW_HALF_WIDTH) for _ in range(3)]), others)
+    return stub_hits(stubs)
+
+
+def bend_cut_hits(rng, capture):
+    cut = bend_of(capture)
+    kind = capture.index % 8
+    if kind == 0:
+        # ten stubs of small bend
+        magnitudes = [rng.randint(0, min(cut, 2)) for _ in range(10)]
+        return stub_hits(slotted_stubs(rng, signed(rng, magnitudes)))
+    if kind == 1:
+        # ties at the cut and one over
+        over = min(cut + 1, WINDOW_HALF_WIDTH)
+        magnitudes = [cut, cut, over, over, max(cut - 1, 0)] + [rng.randint(0, WINDOW_HALF_WIDTH) for _ in range(2)]
+        return stub_hits(slotted_stubs(rng, signed(rng, magnitudes)))
+    if kind == 2:
+        # every stub over the cut
+        low = min(cut + 1, WINDOW_HALF_WIDTH)
+        magnitudes = [rng.randint(low, WINDOW_HALF_WIDTH) for _ in range(rng.randint(6, 12))]
+        return stub_hits(slotted_stubs(rng, signed(rng, magnitudes)))
+    if kind == 3:
+        return edge_crossing(rng, 4, 0)
+    if kind == 4:
+        return crowded_partition(rng, cut)
+    if kind == 5:
+        # a stub in every slot, so the count saturates
+        return stub_hits(slotted_stubs(rng, signed(rng, [rng.randint(0, WINDOW_HALF_WIDTH) for _ in range(16)])))
+    if kind == 6:
+        return ladder_hits(rng)
+    return random_crossing(rng, 12)
+
+
+def bend_cuts():
+    cuts = [3, 0, 5, 1, 6, 2, 4, 7]
+    block_cycles = 150
+    length = 40 + block_cycles * (len(cuts) + 1) + 60
+    run = Run("bend_cuts", 1100, length, "bend cut at its reset value 7 and then at 3, 0, 5, 1, 6, 2, 4 "
+              "and 7 again, ten stubs of small bend, ties at the cut, every stub cut, edge windows, "
+              "a crowded partition, saturated counts")
+    run.make_hits = lambda capture: bend_cut_hits(run.random, capture)
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x0003)
+    run.write(decode + 4, LATENCY, 20)
+    edge = decode + 8 + block_cycles
+    for cut in cuts:
+        run.write(edge, BEND, cut)
+        edge += block_cycles
+    run.triggers(*range(decode + 100, edge, 130))
+    return run
+
+
+def bend_writes():
+    length = 1500
+    run = Run("bend_writes", 1200, length, "bend cut written in traffic at D = 0 and D = 15 with S3 at "
+              "each phase of the captures, two writes four edges apart, unnamed bits, an abandoned "
+              "packet, neighbouring and unknown addresses")
+    run.make_hits = lambda capture: ladder_hits(run.random)
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x0003)
+    run.write(decode + 4, LATENCY, 30)
+
+    # Place S3 at edges 2, 0 and 1 modulo 3, then two writes four edges
+    # apart. Captures fall at edges 0 modulo 3, so the first crossing with the
+    # new cut is captured at E-8-D, E-6-D and E-7-D in turn. 0xFFFE writes
+    # cut 6 with every unnamed bit set.
+    for base in (0, 600):
+        for last_symbol, data in ((200, 0x0002), (300, 0xFFFE), (400, 0x0000), (500, 0x0005), (504, 0x0001)):
+            run.write(base + last_symbol - 3, BEND, data)
+    run.write(620, DELAYS, delays_value(15, 15, 15))
+
+    # A BEND packet abandoned at S3 and addresses one bit off BEND, each of
+    # which would show as cut 0 or 3 if it wrote the register. The mapped ones
+    # keep their values.
+    for step, symbol in enumerate(packet_symbols(BEND, 0x0000)[:3]):
+        run.put(540 + step, symbol)
+    run.write(543, CONTROL, 0x0003)
+    for edge, address in ((550, 0x05), (554, 0x06), (558, 0x0C), (562, 0x44), (566, 0x84),
+                          (570, MASK_BASE + 4), (574, MASK_BASE + 20)):
+        run.write(edge, address, 0x0000)
+
+    # abandoned by another BEND packet
+    for step, symbol in enumerate(packet_symbols(BEND, 0x0000)[:3]):
+        run.put(1300 + step, symbol)
+    run.write(1303, BEND, 0x0004)
+
+    run.triggers(*range(150, 1450, 110))
+    return run
+
+
+def bend_resets():
+    length = 1500
+    run = Run("bend_resets", 1300, length, "bend cut kept through resyncs, a write just before a "
+              "resync, packets cut by resync and by rst_ni, a write just before rst_ni falls, the "
+              "reset value after rst_ni")
+    run.make_hits = lambda capture: ladder_hits(run.random)
+
+    decode = run.release + 4
+    run.write(decode, CONTROL, 0x0003)
+    run.write(decode + 4, BEND, 2)
+    run.write(decode + 8, LATENCY, 25)
+
+    # resync keeps the cut, and a write at S-1 still lands
+    run.put(200, RESYNC)
+    run.write(396, BEND, 5)
+    run.put(400, RESYNC)
+
+    # packets open at a resync, with S3 after it and inside its blind edges
+    for first, resync, last in ((496, 500, 508), (596, 600, 603)):
+        symbols = packet_symbols(BEND, 0x0000)
+        for step in range(3):
+            run.put(first + step, symbols[step])
+        run.put(resync, RESYNC)
+        run.put(last, symbols[3])
+    run.write(650, CONTROL, 0x0003)
+
+    # rst_ni with a packet open, then the reset value
+    run.write(700, BEND, 0)
+    symbols = packet_symbols(BEND, 0x0001)
+    for step in range(3):
+        run.put(797 + step, symbols[step])
+    release = run.hold_reset(800, 2)
+    run.put(release + 4, symbols[3])
+    run.write(release + 8, CONTROL, 0x0003)
+    run.write(release + 12, LATENCY, 25)
+
+    # a write whose S3 comes just before rst_ni falls
+    run.write(1000, BEND, 3)
+    run.write(1096, BEND, 1)
+    release = run.hold_reset(1100, 2)
+    run.write(release + 4, CONTROL, 0x0003)
+    run.write(release + 8, LATENCY, 25)
+    run.write(1300, BEND, 4)
+
+    run.triggers(100, 300, 450, 560, 680, 760, 900, 960, 1060, 1200, 1280, 1380)
+    return run
+
+
+RUNS = [workload, chip_edges, dense, partition_edges, link, resets, config, readout, bc0, random_start,
+        bend_cuts, bend_writes, bend_resets]
 
 
 def write_readme(runs, cases=CASES):
diff -ruN a/tb/gourami_sbr_tb.sv b/tb/gourami_sbr_tb.sv
--- a/tb/gourami_sbr_tb.sv
+++ b/tb/gourami_sbr_tb.sv
@@ -6,6 +6,7 @@
 
   localparam int SHOWN_MISSES = 5;
   localparam int WATCHDOG_CYCLES = 2000;
+  localparam int WATCHDOG_POLL_CYCLES = 100;
   localparam int TAIL_CYCLES = 24;
   localparam int PROGRESS_CYCLES = 2000;
   localparam int EVENT_BYTES = 68;
@@ -81,9 +82,14 @@
 
   // run settings
   string test_name = "";
+  string then_name = "";
+  string cases_root = "tests/cases/";
   string case_dir = "";
   string reset_style = "";
   real period_ns = 8.316;
+  real deadline_ns = 0.0;
+  int edges_total = 0;
+  int earlier_errors = 0;
 
   // vectors
   int unsigned counts[$];
@@ -788,7 +794,7 @@
   endfunction
 
   // report checks and figures
-  task automatic report_checks(int edges_run);
+  task automatic report_checks();
     int events_lost;
     real rate;
 
@@ -807,7 +813,6 @@
     $display("summary frames: %0d stub cycles checked, %0d of %0d frames correct, %0d frame words not correct or not checked, %0d errors", stub_cycles_checked, frames_correct, frame_e0.size(), frame_words_unchecked, errors[FRAMES]);
     $display("summary links: %0d words checked, %0d errors", link_words_checked, errors[LINKS]);
     $display("summary events: %0d expected, %0d received, %0d correct, %0d runs cut by reset or resync, %0d resyncs seen, %0d errors", event_trigger.size(), events_received, events_correct, runs_cut, resync_count, errors[EVENTS]);
-    $display("FIGURE cycles %0d", edges_run);
 
     if (test_name == "workload") begin
       $display("FIGURE crossing_cycles %0.3f", frame_gap_count > 0 ? real'(frame_gap_sum) / frame_gap_count : 0.0);
@@ -822,7 +827,7 @@
   endtask
 
   task automatic finish_bench();
-    if (errors.sum() == 0) begin
+    if (earlier_errors + errors.sum() == 0) begin
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
@@ -830,11 +835,120 @@
     $finish;
   endtask
 
-  // main sequence
-  initial begin
+  // Clear every check and the vectors before the next set. The chip keeps
+  // running, held in reset by the last line of the set before.
+  function automatic void clear_set();
+    earlier_errors += errors.sum();
+    errors = '{default: 0};
+    counts.delete();
+    cycles.delete();
+    cycle_count = 0;
+    crossing_count = 0;
+    trigger_symbols = 0;
+    hits_at.delete();
+    link_words_at.delete();
+    link_t0.delete();
+    frame_word_at.delete();
+    frame_start_at.delete();
+    frame_of_edge.delete();
+    frame_e0.delete();
+    frame_t0.delete();
+    frame_words_checked.delete();
+    quiet_first.delete();
+    quiet_last.delete();
+    event_trigger.delete();
+    event_bytes.delete();
+    event_care.delete();
+    reset_fall.delete();
+    reset_release.delete();
+    reset_kind.delete();
+    reset_index = -1;
+
+    reset_cycles_checked = 0;
+    stub_cycles_checked = 0;
+    link_words_checked = 0;
+    frames_correct = 0;
+    frame_words_unchecked = 0;
+    reset_seen = 1'b0;
+    reset_low = 1'b0;
+    release_edge = -1;
+    resync_edge = -1000;
+    resync_count = 0;
+
+    run_length = 0;
+    run_start = 0;
+    run_in_resync = 1'b0;
+    run_bytes = '0;
+    events_received = 0;
+    events_correct = 0;
+    runs_cut = 0;
+    last_byte_edge = -1;
+    last_activity_edge = 0;
+
+    last_frame_edge = -1;
+    frame_gap_sum = 0;
+    frame_gap_count = 0;
+    largest_latency = -1;
+    first_trigger_edge = -1;
+    last_event_edge = -1;
+  endfunction
+
+  // read or build one vector set
+  task automatic load_set(string name);
+    test_name = name;
+    case_dir = {cases_root, name, "/"};
+    if (test_name == "orbit") begin
+      $display("test %s, clock period %0.3f ns, vectors built by the bench", test_name, period_ns);
+      build_orbit();
+    end else begin
+      $display("test %s, clock period %0.3f ns, vectors from %s", test_name, period_ns, case_dir);
+      load_vectors();
+    end
+    if (errors[VECTORS] == 0) begin
+      plan_resets();
+    end
+    if (errors[VECTORS] == 0) begin
+      $display("loaded %0d cycles, %0d crossings, %0d link lines, %0d frames, %0d quiet windows, %0d events", cycle_count, crossing_count, link_t0.size(), frame_e0.size(), quiet_first.size(), event_trigger.size());
+    end
+  endtask
+
+  // run the loaded set edge by edge and report its checks
+  task automatic run_set();
     int edge_number;
     bit watchdog;
 
+    deadline_ns = $realtime + (cycle_count + WATCHDOG_CYCLES + 100) * period_ns;
+    watchdog = 1'b0;
+    edge_number = 0;
+    forever begin
+      @(posedge clk_i);
+      @(negedge clk_i);
+      check_edge(edge_number);
+      if (edge_number > 0 && edge_number % PROGRESS_CYCLES == 0) begin
+        print_progress(edge_number);
+      end
+      if (run_done(edge_number)) begin
+        break;
+      end
+      if (edge_number >= cycle_count + WATCHDOG_CYCLES) begin
+        watchdog = 1'b1;
+        break;
+      end
+      edge_number++;
+      drive(edge_number);
+    end
+
+    print_progress(edge_number);
+    if (watchdog) begin
+      errors[EVENTS]++;
+      $display("WATCHDOG: run went %0d cycles past the vectors", WATCHDOG_CYCLES);
+    end
+    report_checks();
+    edges_total += edge_number + 1;
+  endtask
+
+  // main sequence
+  initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
       miss(VECTORS, "no +test=NAME given");
@@ -845,66 +959,47 @@
     if ($value$plusargs("reset=%s", reset_style) && reset_style != "mixed") begin
       miss(VECTORS, $sformatf("unknown +reset=%s, only mixed is known", reset_style));
     end
-    case_dir = {"tests/cases/", test_name, "/"};
-    if (test_name == "orbit") begin
-      $display("test %s, clock period %0.3f ns, vectors built by the bench", test_name, period_ns);
-    end else begin
-      $display("test %s, clock period %0.3f ns, vectors from %s", test_name, period_ns, case_dir);
+    void'($value$plusargs("cases=%s", cases_root));
+    if (cases_root.len() > 0 && cases_root.getc(cases_root.len() - 1) != "/") begin
+      cases_root = {cases_root, "/"};
     end
+    void'($value$plusargs("then=%s", then_name));
 
-    // read or build the vectors
-    if (errors[VECTORS] == 0 && test_name == "orbit") begin
-      build_orbit();
-    end else if (errors[VECTORS] == 0) begin
-      load_vectors();
-    end
+    // read or build the first set
     if (errors[VECTORS] == 0) begin
-      plan_resets();
+      load_set(test_name);
     end
     if (errors[VECTORS] != 0) begin
       finish_bench();
     end else begin
-      $display("loaded %0d cycles, %0d crossings, %0d link lines, %0d frames, %0d quiet windows, %0d events", cycle_count, crossing_count, link_t0.size(), frame_e0.size(), quiet_first.size(), event_trigger.size());
-
       // start the clock and a time limit
       drive(0);
       fork
         forever #(period_ns / 2.0) clk_i = ~clk_i;
-        begin
-          #((cycle_count + WATCHDOG_CYCLES + 100) * period_ns);
-          $display("WATCHDOG: simulation time limit reached");
-          $display("BENCH FAIL");
-          $finish;
+        forever begin
+          #(WATCHDOG_POLL_CYCLES * period_ns);
+          if ($realtime > deadline_ns) begin
+            $display("WATCHDOG: simulation time limit reached");
+            $display("BENCH FAIL");
+            $finish;
+          end
         end
       join_none
+      run_set();
 
-      // run edge by edge
-      watchdog = 1'b0;
-      edge_number = 0;
-      forever begin
-        @(posedge clk_i);
-        @(negedge clk_i);
-        check_edge(edge_number);
-        if (edge_number > 0 && edge_number % PROGRESS_CYCLES == 0) begin
-          print_progress(edge_number);
+      // Play the second set from the reset that ends the first, so that
+      // both sets' checks stand as they are.
+      if (then_name != "") begin
+        $display("then %s, after %0d edges", then_name, edges_total);
+        clear_set();
+        load_set(then_name);
+        if (errors[VECTORS] == 0) begin
+          drive(0);
+          run_set();
         end
-        if (run_done(edge_number)) begin
-          break;
-        end
-        if (edge_number >= cycle_count + WATCHDOG_CYCLES) begin
-          watchdog = 1'b1;
-          break;
-        end
-        edge_number++;
-        drive(edge_number);
       end
 
-      print_progress(edge_number);
-      if (watchdog) begin
-        errors[EVENTS]++;
-        $display("WATCHDOG: run went %0d cycles past the vectors", WATCHDOG_CYCLES);
-      end
-      report_checks(edge_number + 1);
+      $display("FIGURE cycles %0d", edges_total);
       finish_bench();
     end
   end
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,7 +10,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
 from gourami_model import (  # noqa: E402
-    BC0, EMPTY_SLOT, RESYNC, TRIGGER, ChipModel, EdgeInput, Settings, StimulusError, Timeline,
+    BC0, BEND, EMPTY_SLOT, RESYNC, TRIGGER, ChipModel, EdgeInput, Settings, StimulusError, Timeline,
     cluster_centres, cluster_value, crossing_frame, delays_value, find_stubs, packet_symbols,
     word_of,
 )
@@ -179,6 +179,66 @@
                                 (50, 2), (130, 2)]
 
 
+# Bend cut
+
+def test_bend_register_reset_and_unnamed_bits():
+    assert Settings().bend == 7
+    assert Settings().written(BEND, 0xFFF2).bend == 2
+    assert Settings().written(BEND, 0x0008).bend == 0
+
+
+def test_bend_cut_keeps_ties_and_counts_every_stub():
+    seed = strips(20, 40, 60, 80, 100)
+    corr = strips(20, 43, 57, 84, 95)
+    result = crossing_frame(0, seed, corr, 4, 0, bend_cut=3)
+    assert result.count == 5
+    assert stubs_of(result) == [(20, 0), (40, 3), (60, 0xD)]
+
+
+def test_ten_small_bends_fill_eight_slots_under_a_cut():
+    positions = range(10, 250, 24)
+    seed = strips(*positions)
+    corr = strips(*(position + (1 if number % 2 else 0) for number, position in enumerate(positions)))
+    result = crossing_frame(0, seed, corr, 4, 0, bend_cut=1)
+    assert len(positions) == 10
+    assert result.count == 10
+    assert len(stubs_of(result)) == 8
+
+
+def test_every_stub_cut_leaves_empty_slots_and_the_count():
+    seed = strips(20, 60, 100)
+    corr = strips(22, 57, 107)
+    result = crossing_frame(0x5A, seed, corr, 4, 0, bend_cut=1)
+    assert result.words == (0x5A3008008, 0x008008008, 0x008008008)
+
+
+@pytest.mark.parametrize("align", [0, 15])
+def test_bend_write_reaches_crossings_from_e_minus_8_minus_d(align):
+    writes = ((200, 7, 2), (300, 2, 3), (400, 3, 4))
+    symbols = {}
+    place(symbols, 6, packet_symbols(0x03, delays_value(0, 0, align)))
+    for last_symbol, _, cut in writes:
+        place(symbols, last_symbol - 3, packet_symbols(BEND, cut))
+    timeline = Timeline(*stream(500, symbols=symbols))
+    cuts = {capture.edge: capture.bend_cut for capture in timeline.epochs[0].captures}
+
+    # S3 at each phase of the captures
+    for last_symbol, old, new in writes:
+        boundary = last_symbol - 8 - align
+        for edge in range(boundary - 6, boundary + 6):
+            if edge in cuts:
+                assert cuts[edge] == (new if edge >= boundary else old), edge
+
+
+def test_bend_survives_resync_and_returns_to_7_on_reset():
+    symbols = {}
+    place(symbols, 6, packet_symbols(BEND, 0x0002))
+    symbols[60] = RESYNC
+    reset_n, control = stream(200, low=(0, 1, 120, 121), symbols=symbols)
+    timeline = Timeline(reset_n, control)
+    assert [epoch.captures[1].bend_cut for epoch in timeline.epochs] == [2, 2, 7]
+
+
 def test_mask_drops_hits():
     settings = Settings().written(0x10 + 8 + 1, 0x0001)
     assert settings.seed_mask == 1 << 80
@@ -559,6 +619,52 @@
     assert found == {(partition, offset) for partition in range(4) for offset in range(-4, 4)}
 
 
+def test_bend_writes_check_both_sides_of_every_boundary():
+    chip = generated("bend_writes")
+    captures = sorted(chip.captures(), key=lambda capture: capture.edge)
+    checked = {frame.capture_edge for frame in chip.frames}
+    sides = []
+    for write in chip.timeline.writes:
+        if write.before.bend == write.after.bend:
+            continue
+        align = write.after.align_delay
+        boundary = write.edge - 8 - align
+        last_old = [capture for capture in captures if capture.edge < boundary][-1]
+        first_new = [capture for capture in captures if capture.edge >= boundary][0]
+        assert (last_old.bend_cut, first_new.bend_cut) == (write.before.bend, write.after.bend)
+
+        # both frames are listed and would differ with the other cut
+        for capture, other in ((last_old, write.after.bend), (first_new, write.before.bend)):
+            assert capture.edge in checked
+            result = chip.frame_results[capture.edge]
+            seed, corr = chip.masked_hits(capture)
+            function = capture.function
+            swapped = crossing_frame(capture.tag, seed, corr, function.cut, function.offset,
+                                     *[chip.edge_input(capture, side) for side in ("west", "east")], other)
+            assert swapped.words != result.words
+        sides.append((align, (boundary - first_new.edge) % 3))
+    assert set(sides) == {(align, phase) for align in (0, 15) for phase in range(3)}
+
+
+def test_bend_cuts_reach_the_review_cases():
+    chip = generated("bend_cuts")
+    captures = {capture.edge: capture for capture in chip.captures()}
+    reached = set()
+    for frame in chip.frames:
+        cut = captures[frame.capture_edge].bend_cut
+        result = chip.frame_results[frame.capture_edge]
+        filled = sum(1 for slot in result.slots if slot != EMPTY_SLOT)
+        if 8 < result.count < 15 and filled == 8:
+            reached.add(("more than eight", cut))
+        if result.count and not filled:
+            reached.add(("every stub cut", cut))
+        if any(abs(signed(slot & 0xF)) == cut for slot in result.slots if slot != EMPTY_SLOT):
+            reached.add(("tie kept", cut))
+    for cut in (0, 3, 7):
+        assert {("more than eight", cut), ("tie kept", cut)} <= reached
+    assert {("every stub cut", 0), ("every stub cut", 3)} <= reached
+
+
 def test_committed_vectors_match_the_generator(tmp_path):
     import generate_cases
 
