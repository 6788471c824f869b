--- a/tests/units/phase_tb.sv
+++ b/tests/units/phase_tb.sv
@@ -1,13 +1,15 @@
-// Phase unit test: CORDIC results, fade flag and reference store over four sweeps
+// Phase unit test at revision 1: faded bins keep their reference phase
 
 `timescale 1ns / 1ps
 
 module phase_tb;
 
-  localparam int SWEEPS = 4;
+  localparam int SWEEPS = 8;
   localparam int SUBSWEEP_COUNT = 3;
   localparam int SUBSWEEPS [SUBSWEEP_COUNT] = '{0, 7, 14};
-  localparam logic [15:0] FADE_FLOOR = 16'd3000;
+  // The floors fade between a quarter and nine tenths of the random bins, and
+  // the last one lets every bin recover.
+  localparam logic [15:0] FADE_FLOORS [SWEEPS] = '{16'd3000, 16'd1300, 16'd700, 16'd12000, 16'd300, 16'd2400, 16'd1300, 16'd0};
   localparam int ANGLES [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
 
   logic        clk = 1'b0;
@@ -18,6 +20,7 @@
   logic [15:0] in_real = '0;
   logic [15:0] in_imag = '0;
   logic        clear_references = 1'b0;
+  logic [15:0] fade_floor = '0;
   logic        out_valid;
   logic [7:0]  out_index;
   logic [3:0]  out_subsweep;
@@ -38,7 +41,7 @@
     .in_subsweep,
     .in_real,
     .in_imag,
-    .fade_floor (FADE_FLOOR),
+    .fade_floor,
     .clear_references,
     .out_valid,
     .out_index,
@@ -89,6 +92,7 @@
     int phase;
     int magnitude;
     bit reference_valid;
+    bit faded;
     int difference;
   } bin_t;
 
@@ -101,6 +105,75 @@
   int   vector_file = 0;
   int   store_reads = 0;
   int   store_writes = 0;
+  bit   phase_kept [16][256];
+  int   kept_lanes = 0;
+  int   kept_checks = 0;
+  bit   group_lane_writes [4];
+  bit   waiting_lane_writes [4];
+  int   writeback_waits = 0;
+  int   waits_with_other_bit = 0;
+  int   sweep_number = 0;
+
+  // Reference store model
+  // Every group's write-back is queued with the word that the store must hold
+  // after it, and the lanes that keep their phase through the bit mask.
+  typedef struct {
+    int          sweep;
+    int          subsweep;
+    logic [8:0]  address;
+    logic [63:0] word;
+    logic [3:0]  kept;
+  } writeback_t;
+
+  writeback_t expected_writebacks [$];
+  writeback_t writeback_to_compare;
+  bit   compare_pending = 1'b0;
+  int   writebacks_compared = 0;
+  int   kept_lanes_compared = 0;
+  int   words_read_back = 0;
+  int   store_mismatches = 0;
+
+  function automatic logic [63:0] stored_word(input logic [8:0] address);
+    return u_dut.u_reference.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
+  endfunction
+
+  function automatic writeback_t model_word(input int subsweep, input int group);
+    writeback_t expected;
+    expected.sweep = sweep_number;
+    expected.subsweep = subsweep;
+    expected.address = 9'((subsweep / 2) * 64 + group);
+    for (int lane = 0; lane < 4; lane++) begin
+      expected.word[16*lane +: 16] = 16'(previous_phase[subsweep][4*group + lane]);
+      expected.kept[lane] = phase_kept[subsweep][4*group + lane];
+    end
+    return expected;
+  endfunction
+
+  // The first mismatches are shown lane by lane, and the rest only counted.
+  task automatic compare_store(input writeback_t expected, input string when);
+    logic [63:0] word;
+    string       lane_state;
+    word = stored_word(expected.address);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (word[16*lane +: 16] != expected.word[16*lane +: 16]) begin
+        store_mismatches++;
+        errors++;
+        if (expected.kept[lane]) begin
+          lane_state = "kept";
+        end else begin
+          lane_state = "written";
+        end
+        if (store_mismatches <= 10) begin
+          $display("store %s, sweep %0d sub-sweep %0d word %0d lane %0d (bin %0d, %s): %0d, expected %0d",
+                   when, expected.sweep, expected.subsweep, expected.address, lane, 4*expected.address[5:0] + lane,
+                   lane_state, word[16*lane +: 16], expected.word[16*lane +: 16]);
+        end
+      end
+      if (expected.kept[lane]) begin
+        kept_lanes_compared++;
+      end
+    end
+  endtask
 
   // Bin source
 
@@ -142,8 +215,23 @@
         errors++;
       end
       bin.reference_valid = reference_valid;
+      bin.faded = bin.magnitude < fade_floor;
       bin.difference = (bin.phase - previous_phase[subsweep][index]) & 16'hFFFF;
-      previous_phase[subsweep][index] = bin.phase;
+      if (reference_valid && phase_kept[subsweep][index]) begin
+        kept_checks++;
+      end
+
+      // A faded bin with a reference keeps its old phase in the store
+      if (bin.faded && reference_valid) begin
+        phase_kept[subsweep][index] = 1'b1;
+        kept_lanes++;
+      end else begin
+        previous_phase[subsweep][index] = bin.phase;
+        phase_kept[subsweep][index] = 1'b0;
+      end
+      if (index % 4 == 3) begin
+        expected_writebacks.push_back(model_word(subsweep, index / 4));
+      end
       expected_cordic.push_back(bin);
       expected_output.push_back(bin);
       in_valid <= 1'b1;
@@ -160,7 +248,10 @@
       clear_references <= 1'b0;
       in_real <= 16'($urandom);
       in_imag <= 16'($urandom);
-      gap = ($urandom % 6 == 0) ? 1 + $urandom % 40 : 1;
+
+      // Half the bins follow at the full rate, because only then can the
+      // next bin pass while a read holds the write-back off.
+      gap = ($urandom % 2 == 0) ? 1 : 2 + $urandom % 6;
       repeat (gap) @(posedge clk);
     end
   endtask
@@ -169,17 +260,33 @@
 
   always @(posedge clk) begin
     bin_t bin;
+    bit   lane_write;
     if (u_dut.result_valid) begin
       bin = expected_cordic.pop_front();
       if (u_dut.result_phase != 16'(bin.phase) || u_dut.result_magnitude != 16'(bin.magnitude)) begin
         $display("cordic bin %0d: phase %0d magnitude %0d, expected %0d %0d", bin.index, u_dut.result_phase, u_dut.result_magnitude, bin.phase, bin.magnitude);
         errors++;
       end
+
+      // Write-back held off while a later group passes
+      // A waiting word's lane-write bits must not follow the bins that pass
+      // meanwhile, so we count the waits in which a passing bin's bit differs.
+      lane_write = !(bin.faded && bin.reference_valid);
+      if (u_dut.write_pending && !u_dut.issue_write) begin
+        writeback_waits++;
+        if (lane_write != waiting_lane_writes[bin.index % 4]) begin
+          waits_with_other_bit++;
+        end
+      end
+      group_lane_writes[bin.index % 4] = lane_write;
+      if (bin.index % 4 == 3) begin
+        waiting_lane_writes = group_lane_writes;
+      end
     end
     if (out_valid) begin
       bin = expected_output.pop_front();
       checked++;
-      if (out_index != 8'(bin.index) || out_subsweep != 4'(bin.subsweep) || out_reference_valid != bin.reference_valid || out_faded != (bin.magnitude < FADE_FLOOR)) begin
+      if (out_index != 8'(bin.index) || out_subsweep != 4'(bin.subsweep) || out_reference_valid != bin.reference_valid || out_faded != bin.faded) begin
         $display("bin %0d of sub-sweep %0d: index %0d sub-sweep %0d reference %0d faded %0d", bin.index, bin.subsweep, out_index, out_subsweep, out_reference_valid, out_faded);
         errors++;
       end
@@ -195,6 +302,32 @@
         store_reads++;
       end
     end
+
+    // Write-back address
+    if (u_dut.store_enable && u_dut.store_write) begin
+      if (expected_writebacks.size() == 0) begin
+        $display("store write to word %0d with no write-back expected", u_dut.store_address);
+        errors++;
+      end else begin
+        writeback_to_compare = expected_writebacks.pop_front();
+        compare_pending = 1'b1;
+        if (u_dut.store_address != writeback_to_compare.address) begin
+          $display("store write to word %0d, expected word %0d", u_dut.store_address, writeback_to_compare.address);
+          errors++;
+        end
+      end
+    end
+  end
+
+  // Written word
+  // The macro takes the write on the rising edge, so we read its array on the
+  // falling edge after, which also sees the lanes that the mask kept.
+  always @(negedge clk) begin
+    if (compare_pending) begin
+      compare_store(writeback_to_compare, "write-back");
+      writebacks_compared++;
+      compare_pending = 1'b0;
+    end
   end
 
   // Sequence
@@ -213,6 +346,10 @@
     rst_n <= 1'b1;
     repeat (3) @(posedge clk);
     for (int sweep = 0; sweep < SWEEPS; sweep++) begin
+      sweep_number = sweep;
+      fade_floor <= FADE_FLOORS[sweep];
+      @(posedge clk);
+
       // The third sweep clears the references halfway through its first
       // sub-sweep, which keeps the bit it had at bin 0.
       for (int s = 0; s < SUBSWEEP_COUNT; s++) begin
@@ -234,14 +371,38 @@
       $display("store: %0d reads and %0d writes", store_reads, store_writes);
       errors++;
     end
+
+    // Store read-back
+    // Nothing reads the last sweep's write-back, so every word of the three
+    // slots is compared once more with the model.
+    for (int s = 0; s < SUBSWEEP_COUNT; s++) begin
+      for (int group = 0; group < 64; group++) begin
+        compare_store(model_word(SUBSWEEPS[s], group), "read-back");
+        words_read_back++;
+      end
+    end
+    if (writebacks_compared != store_writes || expected_writebacks.size() != 0) begin
+      $display("%0d write-backs compared, %0d still expected", writebacks_compared, expected_writebacks.size());
+      errors++;
+    end
     if (checked != SWEEPS * SUBSWEEP_COUNT * 256 || expected_output.size() != 0) begin
       $display("%0d bins out, %0d still expected", checked, expected_output.size());
       errors++;
     end
+    $display("phase_tb: %0d lanes kept, %0d differences taken against a kept phase", kept_lanes, kept_checks);
+    $display("phase_tb: write-back waited in %0d cycles while later bins passed, %0d of them with another lane-write bit",
+             writeback_waits, waits_with_other_bit);
+    $display("phase_tb: %0d write-backs and %0d words read back compared with the store model, %0d kept lanes among them, %0d lanes differ",
+             writebacks_compared, words_read_back, kept_lanes_compared, store_mismatches);
+    if (kept_checks == 0 || waits_with_other_bit == 0 || kept_lanes_compared == 0) begin
+      $display("no difference against a kept phase, no wait with another lane-write bit, or no kept lane in the store");
+      errors++;
+    end
     if (errors != 0) begin
-      $fatal(1, "phase_tb: %0d errors", errors);
+      $display("phase_tb: FAIL, %0d errors", errors);
+      $fatal(1);
     end
-    $display("phase_tb: %0d bins checked, no errors", checked);
+    $display("phase_tb: %0d bins checked, PASS", checked);
     $finish;
   end
 
