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
 
@@ -101,6 +105,13 @@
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
 
   // Bin source
 
@@ -142,8 +153,21 @@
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
+      // A faded bin with a reference keeps its old phase in the store, and
+      // the next sweep's difference shows whether the store did so.
+      if (bin.faded && reference_valid) begin
+        phase_kept[subsweep][index] = 1'b1;
+        kept_lanes++;
+      end else begin
+        previous_phase[subsweep][index] = bin.phase;
+        phase_kept[subsweep][index] = 1'b0;
+      end
       expected_cordic.push_back(bin);
       expected_output.push_back(bin);
       in_valid <= 1'b1;
@@ -160,7 +184,10 @@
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
@@ -169,17 +196,33 @@
 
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
@@ -213,6 +256,9 @@
     rst_n <= 1'b1;
     repeat (3) @(posedge clk);
     for (int sweep = 0; sweep < SWEEPS; sweep++) begin
+      fade_floor <= FADE_FLOORS[sweep];
+      @(posedge clk);
+
       // The third sweep clears the references halfway through its first
       // sub-sweep, which keeps the bit it had at bin 0.
       for (int s = 0; s < SUBSWEEP_COUNT; s++) begin
@@ -238,6 +284,13 @@
       $display("%0d bins out, %0d still expected", checked, expected_output.size());
       errors++;
     end
+    $display("phase_tb: %0d lanes kept, %0d differences taken against a kept phase", kept_lanes, kept_checks);
+    $display("phase_tb: write-back waited in %0d cycles while later bins passed, %0d of them with another lane-write bit",
+             writeback_waits, waits_with_other_bit);
+    if (kept_checks == 0 || waits_with_other_bit == 0) begin
+      $display("no difference against a kept phase, or no wait with another lane-write bit");
+      errors++;
+    end
     if (errors != 0) begin
       $fatal(1, "phase_tb: %0d errors", errors);
     end
