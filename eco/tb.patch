--- a/tb/meander_tb.sv
+++ b/tb/meander_tb.sv
@@ -11,7 +11,7 @@
 
   // CONFIG contents of this revision
   localparam int ENGINES = 2;
-  localparam int REVISION = 0;
+  localparam int REVISION = 1;
 
   // Timing of the bench
   localparam real ADC_PERIOD_NS = 8.0;
@@ -24,10 +24,13 @@
   localparam int DRAIN_TIMEOUT = 30000;
   localparam int MAX_ERRORS = 8;
 
+  // The late change's bench runs from the project root on the patched copy
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
+
   // Case file sizes and codes
   localparam int STIMULUS_DEPTH = 32768;
   localparam int BLOCK_LENGTH = 257;
-  localparam int MAX_BLOCKS = 96;
+  localparam int MAX_BLOCKS = 112;
   localparam int MAX_SWEEPS = 16;
   localparam int PARAMETER_DEPTH = 64;
 
@@ -257,7 +260,7 @@
     string path;
     logic [31:0] header;
     int sweep;
-    folder = {"tests/cases/", test_name};
+    folder = {CASE_FOLDER, test_name};
     foreach (whole_mask[s]) begin
       whole_mask[s] = '0;
     end
@@ -459,6 +462,92 @@
     end
   endtask
 
+  // Fade cases of the late change
+  // Each expected word is put in a case from the faded and no_reference flags
+  // of its bin in the same sub-sweep of the sweeps so far. A bin faded without
+  // a reference starts a chain that runs through its faded sweeps after it
+  // and ends with the first sweep in which it is not faded. Mismatches are
+  // counted by case, so that a failing run still shows every case.
+  localparam int CASE_OTHER = 0;
+  localparam int CASE_FADED = 1;
+  localparam int CASE_RECOVERED = 2;
+  localparam int CASE_NO_REFERENCE = 3;
+  localparam int CASE_COUNT = 4;
+  localparam int CASE_LINES = 4;
+  localparam string CASE_NAMES [CASE_COUNT] = '{
+    "other words",
+    "case a, faded after good sweeps (old reference kept, U held)",
+    "case b, recovered after fading (difference to the kept reference)",
+    "case c, faded without a reference, and its bin until it recovers (new phase written, U = 0)"};
+  bit fade_cases = 1'b0;
+  logic [1:0] word_case [MAX_BLOCKS][256];
+  int case_words [CASE_COUNT] = '{0, 0, 0, 0};
+  int case_mismatches [CASE_COUNT] = '{0, 0, 0, 0};
+
+  task automatic sort_fade_cases();
+    int block;
+    logic [31:0] word;
+    bit chain;
+    bit held;
+    for (int j = 0; j < 15; j++) begin
+      for (int position = 0; position < 256; position++) begin
+        chain = 1'b0;
+        held = 1'b0;
+        for (int i = 0; i < block_tail[j]; i++) begin
+          block = block_order[j][i];
+          word = expected[block * BLOCK_LENGTH + 1 + position];
+          if (word[12]) begin
+            word_case[block][position] = word[13] ? 2'(CASE_NO_REFERENCE) : 2'(CASE_OTHER);
+            chain = word[13];
+            held = 1'b0;
+          end
+          else if (chain) begin
+            word_case[block][position] = 2'(CASE_NO_REFERENCE);
+            chain = word[13];
+          end
+          else if (word[13]) begin
+            word_case[block][position] = 2'(CASE_FADED);
+            held = 1'b1;
+          end
+          else begin
+            word_case[block][position] = held ? 2'(CASE_RECOVERED) : 2'(CASE_OTHER);
+            held = 1'b0;
+          end
+        end
+      end
+    end
+    fade_cases = 1'b1;
+  endtask
+
+  task automatic word_mismatch(input int block, input int position, input string message);
+    int fade_case;
+    if (!fade_cases) begin
+      fail(message);
+      return;
+    end
+    fade_case = int'(word_case[block][position]);
+    case_mismatches[fade_case]++;
+    if (case_mismatches[fade_case] <= CASE_LINES) begin
+      $display("ERROR [%0.3f ns] %s: %s: %s", $realtime, test_name, CASE_NAMES[fade_case], message);
+    end
+  endtask
+
+  task automatic report_fade_cases();
+    for (int fade_case = 0; fade_case < CASE_COUNT; fade_case++) begin
+      $display("%s: %s: %0d words, %0d differ", test_name, CASE_NAMES[fade_case],
+               case_words[fade_case], case_mismatches[fade_case]);
+    end
+    for (int fade_case = 0; fade_case < CASE_COUNT; fade_case++) begin
+      if (case_mismatches[fade_case] != 0) begin
+        fail($sformatf("%s: %0d of %0d words differ", CASE_NAMES[fade_case],
+                       case_mismatches[fade_case], case_words[fade_case]));
+      end
+      else if (fade_case != CASE_OTHER && case_words[fade_case] == 0) begin
+        fail($sformatf("%s: no word met", CASE_NAMES[fade_case]));
+      end
+    end
+  endtask
+
   task automatic take_word(input logic [31:0] word, input logic last);
     int subsweep;
     int block;
@@ -478,9 +567,12 @@
     position = block_received[block];
     sweep = block_sweep[block];
     want = expected[block * BLOCK_LENGTH + 1 + position];
+    if (fade_cases) begin
+      case_words[word_case[block][position]]++;
+    end
     if (word !== want) begin
-      fail($sformatf("sweep %0d sub-sweep %0d bin %0d (arrival %0d): expected %08h, got %08h",
-                     sweep, subsweep, want[7:0], position, want, word));
+      word_mismatch(block, position, $sformatf("sweep %0d sub-sweep %0d bin %0d (arrival %0d): expected %08h, got %08h",
+                                               sweep, subsweep, want[7:0], position, want, word));
     end
     if (last !== (position == 255)) begin
       fail($sformatf("sweep %0d sub-sweep %0d bin %0d: tlast %b", sweep, subsweep, want[7:0], last));
@@ -1746,6 +1838,12 @@
     expect_counters();
   endtask
 
+  task automatic run_late_change();
+    sort_fade_cases();
+    run_plain();
+    report_fade_cases();
+  endtask
+
   // Throughput over every cycle in which a sample was offered
   task automatic check_throughput(input bit print);
     longint permille;
@@ -1842,6 +1940,10 @@
           run_plain();
           check_throughput(1'b0);
         end
+        "late_change": begin
+          run_late_change();
+          check_throughput(1'b0);
+        end
         default: fail({"unknown run ", test_name});
       endcase
       run_complete = (error_count == 0);
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -14,6 +14,7 @@
 import meander_model as model  # noqa: E402
 
 SWEEP_LENGTH = 4096
+REVISION = 1
 RETRACE = 700
 HELD_START_GAP = 100
 NOTE = "// Generated by tests/cases/gen_cases.py from the reference model, do not edit"
@@ -84,7 +85,7 @@
     # Model state after CTRL.ENABLE rises, or after a core reset and a new enable
     def enable(self, fresh=True):
         if fresh:
-            self.model = model.Meander(num_engines=2)
+            self.model = model.Meander(num_engines=2, revision=REVISION)
             self.model.set_window(0, self.window0)
             self.model.set_window(1, self.window1)
         self.model.enable()
@@ -367,6 +368,38 @@
     return case
 
 
+# The fade floor of each sweep is its median magnitude or 0, so that about half
+# of the bins fade, in every mix of faded and kept lanes in a reference word.
+def late_change():
+    case = Case("late_change", 12)
+
+    # First sweep after the enable, without references, then one more with
+    # fading and two without
+    samples = case.beat(SWEEP_LENGTH)
+    case.pause(floor=case.floor_at_fraction(samples, 0.5))
+    case.sweep(samples)
+    case.gap(50)
+    samples = case.beat(SWEEP_LENGTH)
+    case.pause(floor=case.floor_at_fraction(samples, 0.5))
+    case.sweep(samples)
+    case.gap(50)
+    case.pause(floor=0)
+    case.sweep(case.beat(SWEEP_LENGTH))
+    case.gap(RETRACE)
+    case.sweep(case.beat(SWEEP_LENGTH))
+    case.gap(50)
+
+    # Fading after good sweeps, twice, then recovery
+    for _ in range(2):
+        samples = case.beat(SWEEP_LENGTH)
+        case.pause(floor=case.floor_at_fraction(samples, 0.5))
+        case.sweep(samples)
+        case.gap(50)
+    case.pause(floor=0)
+    case.sweep(case.beat(SWEEP_LENGTH))
+    return case
+
+
 def common_magnitude(case, samples):
     counts = {}
     for value in case.magnitudes(samples):
@@ -376,7 +409,7 @@
 
 
 RUNS = [workload, back_to_back, idle, reset_core, reset_adc, reset_axil, backpressure, tables,
-        first_sweep, short_long, fade]
+        first_sweep, short_long, fade, late_change]
 
 
 def main():
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "tests/cases/tables",
       "tests/cases/first_sweep",
       "tests/cases/short_long",
-      "tests/cases/fade"
+      "tests/cases/fade",
+      "tests/cases/late_change"
     ],
     "seconds": 40,
     "plusargs": [
@@ -86,7 +87,8 @@
       "+test=tables",
       "+test=first_sweep",
       "+test=short_long",
-      "+test=fade"
+      "+test=fade",
+      "+test=late_change"
     ],
     "timescale": "1ns/1ps"
   },
