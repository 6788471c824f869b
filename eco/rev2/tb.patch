diff --git a/model/meander_model.py b/model/meander_model.py
index 5f70537..85f551c 100644
--- a/model/meander_model.py
+++ b/model/meander_model.py
@@ -176,17 +176,30 @@ def output_word(u: int, faded: bool, no_reference: bool, subsweep: int, bin: int
     return (phase_field << 14) | (int(bool(faded)) << 13) | (int(bool(no_reference)) << 12) | (subsweep << 8) | bin
 
 
+def subsweep_floor(floor: int, writes: list[tuple[int, int]], edge: int) -> int:
+    """Floor that a revision 2 phase unit copies on a sub-sweep's bin-0 edge.
+
+    `writes` holds (response edge, value) of writes to FADE_FLOOR, in core cycles like `edge`. A write counts
+    when its response edge comes before the bin-0 edge; one on the same edge is taken by the next sub-sweep.
+    """
+    for response_edge, value in sorted(writes):
+        if response_edge < edge:
+            floor = value
+    return floor
+
+
 # Block
 
 class Meander:
     """Sweep-level model of the block, from the state after a core reset with CTRL.ENABLE set.
 
     Revision 0 is the base revision and revision 1 the one after the late change of the fade rule.
+    Revision 2 judges each sub-sweep against the floor that its phase unit copied at bin 0.
     """
 
     def __init__(self, num_engines: int = 2, revision: int = 0):
         _check_range("num_engines", num_engines, 1, 2)
-        _check_range("revision", revision, 0, 1)
+        _check_range("revision", revision, 0, 2)
         self.num_engines = num_engines
         self.revision = revision
         self.windows = [None] * num_engines
@@ -218,7 +231,11 @@ class Meander:
         return [j for j in range(SUBSWEEPS)
                 if 256 * j + FRAME - 1 < length and j % 2 < self.num_engines]
 
-    def sweep(self, samples: list[int]) -> list[dict]:
+    def sweep(self, samples: list[int], floors: dict | None = None) -> list[dict]:
+        """Run one sweep. From revision 2, `floors` maps a sub-sweep number to the floor copied at its bin 0."""
+        floors = floors or {}
+        if floors and self.revision < 2:
+            raise ValueError("a floor per sub-sweep needs revision 2")
         samples = [int(sample) for sample in samples[:SWEEP_LENGTH]]
         kept = self.kept_subsweeps(len(samples))
         if not kept:
@@ -238,10 +255,11 @@ class Meander:
 
         results = []
         for row, j in enumerate(kept):
-            results.append(self._subsweep(j, phases[row].tolist(), magnitudes[row].tolist()))
+            floor = floors.get(j, self.fade_floor)
+            results.append(self._subsweep(j, phases[row].tolist(), magnitudes[row].tolist(), floor))
         return results
 
-    def _subsweep(self, subsweep, phases, magnitudes):
+    def _subsweep(self, subsweep, phases, magnitudes, floor):
         engine = subsweep % 2
         reference = self.references[engine, subsweep // 2]
         reference_valid = bool(self.valid >> subsweep & 1)
@@ -252,7 +270,7 @@ class Meander:
         for a in range(BINS):
             k = bitrev8(a)
             phase = phases[a]
-            faded = magnitudes[a] < self.fade_floor
+            faded = magnitudes[a] < floor
 
             if not reference_valid:
                 difference = None
@@ -262,7 +280,7 @@ class Meander:
                 difference = signed16(phase - int(reference[a]))
 
                 # After the late change a faded bin keeps its old reference and its unwrapped phase
-                hold = self.revision == 1 and faded
+                hold = self.revision >= 1 and faded
                 if not hold:
                     reference[a] = phase
                     self.unwrapped[k] = unwrap_step(self.unwrapped[k], difference)
@@ -280,5 +298,6 @@ class Meander:
             "reference_valid": reference_valid,
             "phases": phases,
             "magnitudes": magnitudes,
+            "floor": floor,
             "differences": differences,
         }
diff --git a/tb/meander_tb.sv b/tb/meander_tb.sv
index d0d016e..5b036cb 100644
--- a/tb/meander_tb.sv
+++ b/tb/meander_tb.sv
@@ -11,7 +11,7 @@ module meander_tb;
 
   // CONFIG contents of this revision
   localparam int ENGINES = 2;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // Timing of the bench
   localparam real ADC_PERIOD_NS = 8.0;
@@ -24,13 +24,13 @@ module meander_tb;
   localparam int DRAIN_TIMEOUT = 30000;
   localparam int MAX_ERRORS = 8;
 
-  // The late change's bench runs from the project root on the patched copy
-  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
+  // Revision 2's bench runs from the project root on its patched copy
+  localparam string CASE_FOLDER = "build/rev2/src/tests/cases/";
 
   // Case file sizes and codes
-  localparam int STIMULUS_DEPTH = 32768;
+  localparam int STIMULUS_DEPTH = 49152;
   localparam int BLOCK_LENGTH = 257;
-  localparam int MAX_BLOCKS = 112;
+  localparam int MAX_BLOCKS = 160;
   localparam int MAX_SWEEPS = 16;
   localparam int PARAMETER_DEPTH = 64;
 
@@ -38,6 +38,7 @@ module meander_tb;
   localparam logic [3:0] OP_GAP = 4'h1;
   localparam logic [3:0] OP_MARK = 4'h2;
   localparam logic [3:0] OP_WAIT = 4'h3;
+  localparam logic [3:0] OP_TIMED = 4'h4;
   localparam logic [3:0] OP_END = 4'hF;
 
   localparam int P_BLOCKS = 0;
@@ -47,6 +48,9 @@ module meander_tb;
   localparam int P_END_LONG = 5;
   localparam int P_END_DROPPED = 6;
   localparam int P_END_REFERENCE = 7;
+  localparam int P_TIMED_LOW = 8;
+  localparam int P_TIMED_HIGH = 9;
+  localparam int P_REENABLE = 10;
   localparam int P_WAIT_REFERENCE = 16;
   localparam int P_WAIT_FLOOR = 32;
   localparam int P_WAIT_SHORT = 48;
@@ -230,6 +234,7 @@ module meander_tb;
   logic [31:0] parameters [0:PARAMETER_DEPTH-1];
   logic [15:0] window0 [0:255];
   logic [15:0] window1 [0:255];
+  logic [15:0] magnitudes [0:MAX_BLOCKS*256-1];
 
   function automatic bit file_exists(input string path);
     int descriptor;
@@ -251,6 +256,8 @@ module meander_tb;
   int block_subsweep [MAX_BLOCKS];
   int block_mode [MAX_BLOCKS];
   int block_received [MAX_BLOCKS];
+  bit block_timed [MAX_BLOCKS];
+  bit timed_blocks_loaded = 1'b0;
   int block_count = 0;
   int whole_blocks = 0;
   logic [14:0] whole_mask [MAX_SWEEPS];
@@ -319,6 +326,8 @@ module meander_tb;
       block_sweep[block] = sweep;
       block_subsweep[block] = int'(header[3:0]);
       block_mode[block] = int'(header[27:24]);
+      block_timed[block] = header[4];
+      timed_blocks_loaded |= header[4];
       block_received[block] = 0;
       block_order[block_subsweep[block]][block_tail[block_subsweep[block]]] = block;
       block_tail[block_subsweep[block]]++;
@@ -327,6 +336,14 @@ module meander_tb;
         whole_blocks++;
       end
     end
+    if (timed_blocks_loaded) begin
+      path = {folder, "/magnitudes.hex"};
+      if (!file_exists(path)) begin
+        fail({"missing case file ", path});
+        return;
+      end
+      $readmemh(path, magnitudes);
+    end
     cases_loaded = 1'b1;
   endtask
 
@@ -548,6 +565,177 @@ module meander_tb;
     end
   endtask
 
+  // Fade floor written at bin-0 edges
+  // In a timed sweep the host writes FADE_FLOOR once for each sub-sweep from
+  // the second on, aimed at an offset from that sub-sweep's bin-0 edge, the
+  // edge that takes bin 0 into its phase unit's result register. The edge of
+  // a sub-sweep is found from its bin-0 word, which leaves a fixed number of
+  // cycles later, and the next one is expected 266 cycles after it. Each
+  // sub-sweep's faded flags are then checked against the floor of the last
+  // write whose response edge came before its own bin-0 edge.
+  localparam int BIN0_WORD_DELAY [2] = '{12, 13};
+  localparam int EDGE_SPACING = 266;
+  localparam int FLOOR_WRITE_DELAY = 8;
+  localparam int MID_OFFSET = 128;
+  localparam int OFFSETS [4] = '{-1, 0, 1, MID_OFFSET};
+  localparam int AIMS [5] = '{-1, 0, 1, 2, MID_OFFSET};
+  localparam int MAX_TIMED_WRITES = 64;
+  bit timed_next = 1'b0;
+  int timed_sweep = -1;
+  int timed_sweeps = 0;
+  logic [15:0] timed_floor = '0;
+  int timed_count = 0;
+  longint timed_target [MAX_TIMED_WRITES];
+  int timed_subsweep [MAX_TIMED_WRITES];
+  logic [15:0] timed_value [MAX_TIMED_WRITES];
+  longint timed_response [MAX_TIMED_WRITES];
+  longint timed_edge [MAX_TIMED_WRITES];
+  int timed_issued = 0;
+  int timed_answered = 0;
+  int engine_writes [2] = '{0, 0};
+  int offset_hits [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
+  longint block_edge [MAX_BLOCKS];
+  logic [15:0] block_floor [MAX_BLOCKS];
+  longint bvalid_rise_cycle = -1;
+  logic bvalid_seen = 1'b0;
+  int faded_checked = 0;
+
+  // The response edge is the first host edge that finds s_axil_bvalid
+  // high, one host edge after the edge that raised it.
+  always @(negedge core_clk) begin
+    if (s_axil_bvalid === 1'b1 && !bvalid_seen) begin
+      bvalid_rise_cycle = core_cycle;
+    end
+    bvalid_seen = (s_axil_bvalid === 1'b1);
+  end
+
+  // The timed sweep starts with the first sample after its mark
+  task automatic start_timed_sweep();
+    timed_sweep = adc_sweep;
+    timed_next = 1'b0;
+    timed_floor = parameters[P_TIMED_LOW][15:0];
+    timed_count = 0;
+    timed_issued = 0;
+    timed_answered = 0;
+    timed_sweeps++;
+  endtask
+
+  // A write's place against the bin-0 edge it was aimed at, once both are known
+  task automatic count_offset(input int write);
+    int offset;
+    int engine;
+    engine = timed_subsweep[write] % 2;
+    offset = int'(timed_response[write] - timed_edge[write]);
+    for (int i = 0; i < 4; i++) begin
+      if (offset == OFFSETS[i] || (OFFSETS[i] == MID_OFFSET && offset > 32 && offset < 224)) begin
+        offset_hits[engine][i]++;
+      end
+    end
+    $display("%s: floor write for sub-sweep %0d: response edge %0d cycles from its bin-0 edge", test_name,
+             timed_subsweep[write], offset);
+  endtask
+
+  // Bin 0 of a timed sweep's sub-sweep: its edge, its floor, the offsets of
+  // the writes aimed at it, and the write for the next sub-sweep
+  task automatic note_bin0(input int block, input int sweep, input int subsweep);
+    int engine;
+    logic [15:0] floor;
+    engine = subsweep % 2;
+    block_edge[block] = core_cycle - BIN0_WORD_DELAY[engine];
+    floor = parameters[P_TIMED_LOW][15:0];
+    for (int write = 0; write < timed_answered; write++) begin
+      if (timed_response[write] < block_edge[block]) begin
+        floor = timed_value[write];
+      end
+    end
+    block_floor[block] = floor;
+    for (int write = 0; write < timed_count; write++) begin
+      if (timed_subsweep[write] == subsweep) begin
+        timed_edge[write] = block_edge[block];
+        if (write < timed_answered) begin
+          count_offset(write);
+        end
+      end
+    end
+    $display("%s: sweep %0d sub-sweep %0d: bin-0 edge at cycle %0d, floor %0d", test_name, sweep, subsweep,
+             block_edge[block], floor);
+    if (subsweep < 14 && timed_count < MAX_TIMED_WRITES) begin
+      engine = (subsweep + 1) % 2;
+      timed_target[timed_count] = block_edge[block] + EDGE_SPACING
+                                  + AIMS[(engine_writes[engine] + timed_sweeps) % 5];
+      timed_subsweep[timed_count] = subsweep + 1;
+      timed_edge[timed_count] = -1;
+      timed_floor = (timed_floor == parameters[P_TIMED_LOW][15:0]) ? parameters[P_TIMED_HIGH][15:0]
+                                                                    : parameters[P_TIMED_LOW][15:0];
+      timed_value[timed_count] = timed_floor;
+      engine_writes[engine]++;
+      timed_count++;
+    end
+  endtask
+
+  // Timed writes, each driven on the last host edge that lets its response
+  // edge fall on or one cycle before its target. On an idle interface the
+  // response edge comes eight cycles after the host edge that drives the
+  // write.
+  initial begin
+    logic [1:0] response;
+    longint drive_edge;
+    int waited;
+    int takes;
+    forever begin
+      while (timed_issued >= timed_count) begin
+        @(posedge core_clk);
+      end
+      drive_edge = timed_target[timed_issued] - FLOOR_WRITE_DELAY;
+      if (core_cycle > drive_edge - 1) begin
+        fail($sformatf("floor write for sub-sweep %0d is due at cycle %0d, past already",
+                       timed_subsweep[timed_issued], drive_edge));
+      end
+      while (core_cycle < drive_edge - 1) begin
+        host_edge();
+      end
+      takes = write_takes;
+      s_axil_awaddr = ADDRESS_FADE_FLOOR;
+      s_axil_wdata = {16'h0000, timed_value[timed_issued]};
+      s_axil_wstrb = 4'b0011;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid = 1'b1;
+      waited = 0;
+      do begin
+        host_edge();
+        waited++;
+      end while (write_takes == takes && waited < HOST_TIMEOUT);
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid = 1'b0;
+      timed_issued++;
+      write_finish(ADDRESS_FADE_FLOOR, response);
+      if (response !== OKAY) begin
+        fail($sformatf("floor write answered %b", response));
+      end
+      timed_response[timed_answered] = bvalid_rise_cycle + 2;
+      if (timed_edge[timed_answered] >= 0) begin
+        count_offset(timed_answered);
+      end
+      timed_answered++;
+    end
+  end
+
+  task automatic report_floor_edges();
+    string name [4] = '{"one cycle before", "on", "one cycle after", "in mid-sub-sweep after"};
+    if (timed_sweeps == 0) begin
+      return;
+    end
+    $display("%s: %0d faded flags checked against the floor of their sub-sweep", test_name, faded_checked);
+    for (int engine = 0; engine < 2; engine++) begin
+      for (int i = 0; i < 4; i++) begin
+        $display("%s: engine %0d: %0d floor writes %s the bin-0 edge", test_name, engine, offset_hits[engine][i], name[i]);
+        if (offset_hits[engine][i] == 0) begin
+          fail($sformatf("engine %0d: no floor write landed %s its bin-0 edge", engine, name[i]));
+        end
+      end
+    end
+  endtask
+
   task automatic take_word(input logic [31:0] word, input logic last);
     int subsweep;
     int block;
@@ -570,6 +758,19 @@ module meander_tb;
     if (fade_cases) begin
       case_words[word_case[block][position]]++;
     end
+    if (block_timed[block]) begin
+      if (position == 0) begin
+        note_bin0(block, sweep, subsweep);
+      end
+      want[13] = (magnitudes[block * 256 + position] < block_floor[block]);
+      faded_checked++;
+      if ((word ^ want) == 32'h0000_2000) begin
+        fail($sformatf("sweep %0d sub-sweep %0d bin %0d (arrival %0d): faded %b, but magnitude %0d against the floor %0d copied at its bin-0 edge gives %b",
+                       sweep, subsweep, want[7:0], position, word[13], magnitudes[block * 256 + position],
+                       block_floor[block], want[13]));
+        want = word;
+      end
+    end
     if (word !== want) begin
       word_mismatch(block, position, $sformatf("sweep %0d sub-sweep %0d bin %0d (arrival %0d): expected %08h, got %08h",
                                                sweep, subsweep, want[7:0], position, want, word));
@@ -695,6 +896,9 @@ module meander_tb;
     if (first) begin
       adc_sweep++;
       adc_position = 0;
+      if (timed_next) begin
+        start_timed_sweep();
+      end
     end
     else begin
       adc_position++;
@@ -746,6 +950,10 @@ module meander_tb;
             adc_fetching = 1'b0;
           end
         end
+        OP_TIMED: begin
+          timed_next = 1'b1;
+          stimulus_index++;
+        end
         OP_END: begin
           stimulus_done = 1'b1;
           adc_fetching = 1'b0;
@@ -1142,6 +1350,9 @@ module meander_tb;
     if (do_drain && id > 1) begin
       drain();
     end
+    while (timed_answered < timed_count) begin
+      host_edge();
+    end
     entry = parameters[P_WAIT_REFERENCE + id];
     if (entry[31]) begin
       expect_register(ADDRESS_REFERENCE_VALID, {17'h0, entry[14:0]}, 32'h0000_7FFF);
@@ -1155,6 +1366,12 @@ module meander_tb;
       write_register(ADDRESS_FADE_FLOOR, {16'h0000, entry[15:0]});
       expect_register(ADDRESS_FADE_FLOOR, {16'h0000, entry[15:0]});
     end
+    entry = parameters[P_REENABLE];
+    if (entry[id]) begin
+      write_register(ADDRESS_CTRL, 32'h0);
+      write_register(ADDRESS_CTRL, 32'h1);
+      expect_register(ADDRESS_REFERENCE_VALID, 32'h0, 32'h0000_7FFF);
+    end
   endtask
 
   task automatic release_pause(input int id);
@@ -1842,6 +2059,7 @@ module meander_tb;
     sort_fade_cases();
     run_plain();
     report_fade_cases();
+    report_floor_edges();
   endtask
 
   // Throughput over every cycle in which a sample was offered
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index d930d8d..2361137 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -14,20 +14,25 @@ sys.path.insert(0, str(ROOT / "model"))
 import meander_model as model  # noqa: E402
 
 SWEEP_LENGTH = 4096
-REVISION = 1
+REVISION = 2
 RETRACE = 700
 HELD_START_GAP = 100
+TIMED_SWEEPS = 3
 NOTE = "// Generated by tests/cases/gen_cases.py from the reference model, do not edit"
 
 OP_SAMPLE = 0x0
 OP_GAP = 0x1
 OP_MARK = 0x2
 OP_WAIT = 0x3
+OP_TIMED = 0x4
 OP_END = 0xF
 
 P_BLOCKS = 0
 P_STIMULUS = 1
 P_END_COUNTERS = 3
+P_TIMED_LOW = 8
+P_TIMED_HIGH = 9
+P_REENABLE = 10
 P_WAIT_REFERENCE = 16
 P_WAIT_FLOOR = 32
 P_WAIT_SHORT = 48
@@ -35,6 +40,7 @@ CHECK = 1 << 31
 
 WHOLE = 0
 MAY_BE_CUT = 1
+FADED_BY_BENCH = 1 << 4
 
 
 def hann():
@@ -114,7 +120,7 @@ class Case:
         values = sorted(self.magnitudes(samples))
         return values[int(fraction * (len(values) - 1))]
 
-    def pause(self, floor=None, check_reference=True, short=None):
+    def pause(self, floor=None, check_reference=True, short=None, reenable=False):
         self.pause_count += 1
         index = self.pause_count
         self.stimulus.append((OP_WAIT << 28) | index)
@@ -125,6 +131,28 @@ class Case:
         if floor is not None:
             self.parameters[P_WAIT_FLOOR + index] = CHECK | floor
             self.model.set_fade_floor(floor)
+        if reenable:
+            # CTRL.ENABLE falls and rises again after the floor is written
+            self.parameters[P_REENABLE] |= 1 << index
+            self.enable(fresh=False)
+        return index
+
+    def timed_sweep(self, samples, low, high):
+        """A sweep during which the bench writes FADE_FLOOR at each sub-sweep's bin-0 edge.
+
+        The writes alternate between `high` and `low`, starting from a floor of `low`, and the bench works out
+        each sub-sweep's floor from the edges it measures, so the expected faded flags are its own. The sweep
+        must follow an enable, so that no bin has a reference and its other fields do not hang on the floor.
+        """
+        if self.model.reference_valid_bits() != 0 or self.model.fade_floor != low:
+            raise ValueError("a timed sweep starts after an enable, at its low floor")
+        self.parameters[P_TIMED_LOW] = low
+        self.parameters[P_TIMED_HIGH] = high
+        self.stimulus.append(OP_TIMED << 28)
+        first = len(self.blocks)
+        index = self.sweep(samples)
+        self.blocks[first:] = [(sweep, subsweep, mode | FADED_BY_BENCH, words, magnitudes)
+                               for sweep, subsweep, mode, words, magnitudes in self.blocks[first:]]
         return index
 
     def stray(self, count):
@@ -164,7 +192,7 @@ class Case:
                     mode = MAY_BE_CUT
                 else:
                     continue
-            self.blocks.append((index, result["subsweep"], mode, result["words"]))
+            self.blocks.append((index, result["subsweep"], mode, result["words"], result["magnitudes"]))
         return index
 
     def write(self, folder):
@@ -178,13 +206,17 @@ class Case:
             self.counters["dropped"], self.model.reference_valid_bits()]
 
         expected = []
-        for sweep, subsweep, mode, words in self.blocks:
-            expected.append((0xB << 28) | (mode << 24) | (sweep << 8) | subsweep)
+        magnitudes = []
+        for sweep, subsweep, mode, words, block_magnitudes in self.blocks:
+            expected.append((0xB << 28) | ((mode & 0xF) << 24) | (sweep << 8) | (mode & FADED_BY_BENCH) | subsweep)
             expected.extend(words)
+            magnitudes.extend(block_magnitudes)
 
         write_words(folder / "stimulus.hex", self.stimulus, 8)
         write_words(folder / "expected.hex", expected, 8)
         write_words(folder / "parameters.hex", self.parameters, 8)
+        if any(mode & FADED_BY_BENCH for _, _, mode, _, _ in self.blocks):
+            write_words(folder / "magnitudes.hex", magnitudes, 4)
         write_words(folder / "window0.hex", self.window0, 4)
         write_words(folder / "window1.hex", self.window1, 4)
         samples = sum(1 for word in self.stimulus if word >> 28 == OP_SAMPLE)
@@ -397,6 +429,18 @@ def late_change():
         case.gap(50)
     case.pause(floor=0)
     case.sweep(case.beat(SWEEP_LENGTH))
+
+    # Revision 2: floors written at every sub-sweep's bin-0 edge, one cycle
+    # before, on and after it and in mid-sub-sweep, each in a sweep after an
+    # enable. The floors lie a fifth of the magnitudes apart, so that a
+    # sub-sweep judged against two floors shows it in many bins.
+    for _ in range(TIMED_SWEEPS):
+        case.gap(RETRACE)
+        samples = case.beat(SWEEP_LENGTH)
+        low = case.floor_at_fraction(samples, 0.4)
+        high = case.floor_at_fraction(samples, 0.6)
+        case.pause(floor=low, reenable=True)
+        case.timed_sweep(samples, low, high)
     return case
 
 
