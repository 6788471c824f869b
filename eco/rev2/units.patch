diff --git a/tests/units/phase_tb.sv b/tests/units/phase_tb.sv
index 5ebb866..d903d5c 100644
--- a/tests/units/phase_tb.sv
+++ b/tests/units/phase_tb.sv
@@ -1,4 +1,5 @@
-// Phase unit test at revision 1: faded bins keep their reference phase
+// Phase unit test at revision 2: faded bins keep their reference phase, and a
+// sub-sweep is judged against the floor copied on its bin-0 edge
 
 `timescale 1ns / 1ps
 
@@ -10,6 +11,13 @@ module phase_tb;
   // The floors fade between a quarter and nine tenths of the random bins, and
   // the last one lets every bin recover.
   localparam logic [15:0] FADE_FLOORS [SWEEPS] = '{16'd3000, 16'd1300, 16'd700, 16'd12000, 16'd300, 16'd2400, 16'd1300, 16'd0};
+  // In sweeps 1 to 4 the floor changes at an offset from the edge that takes
+  // sub-sweep 7's bin 0 into the result register, 16 edges after the entry
+  // register takes it. Offsets below 0 apply to sub-sweep 7 itself.
+  localparam int FLOOR_EDGE_DELAY = 16;
+  localparam int FLOOR_OFFSETS [SWEEPS] = '{0, -1, 0, 1, 100, 0, 0, 0};
+  localparam bit FLOOR_CHANGES [SWEEPS] = '{0, 1, 1, 1, 1, 0, 0, 0};
+  localparam logic [15:0] FLOOR_STEP = 16'd2500;
   localparam int ANGLES [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
 
   logic        clk = 1'b0;
@@ -196,7 +204,12 @@ module phase_tb;
     end
   endtask
 
-  task automatic send_subsweep(input int subsweep, input int clear_index);
+  int floor_edge_checks = 0;
+
+  task automatic send_subsweep(input int subsweep, input int clear_index, input bit change_floor = 1'b0,
+                               input int floor_offset = 0);
+    logic [15:0] floor;
+    logic [15:0] new_floor;
     int re;
     int im;
     int file_phase;
@@ -205,6 +218,20 @@ module phase_tb;
     bit reference_valid;
     bin_t bin;
     reference_valid = slot_done[subsweep / 2];
+    floor = fade_floor;
+    new_floor = fade_floor + FLOOR_STEP;
+    if (change_floor) begin
+      if (floor_offset < 0) begin
+        floor = new_floor;
+      end
+      floor_edge_checks++;
+      fork
+        begin
+          repeat (FLOOR_EDGE_DELAY + floor_offset + 1) @(posedge clk);
+          fade_floor <= new_floor;
+        end
+      join_none
+    end
     for (int index = 0; index < 256; index++) begin
       next_bin(index, re, im, file_phase, file_magnitude);
       bin.index = index;
@@ -215,7 +242,7 @@ module phase_tb;
         errors++;
       end
       bin.reference_valid = reference_valid;
-      bin.faded = bin.magnitude < fade_floor;
+      bin.faded = bin.magnitude < floor;
       bin.difference = (bin.phase - previous_phase[subsweep][index]) & 16'hFFFF;
       if (reference_valid && phase_kept[subsweep][index]) begin
         kept_checks++;
@@ -353,7 +380,8 @@ module phase_tb;
       // The third sweep clears the references halfway through its first
       // sub-sweep, which keeps the bit it had at bin 0.
       for (int s = 0; s < SUBSWEEP_COUNT; s++) begin
-        send_subsweep(SUBSWEEPS[s], (sweep == 2 && s == 0) ? 128 : -1);
+        send_subsweep(SUBSWEEPS[s], (sweep == 2 && s == 0) ? 128 : -1, FLOOR_CHANGES[sweep] && s == 1,
+                      FLOOR_OFFSETS[sweep]);
       end
       wait (!busy);
       @(posedge clk);
@@ -402,7 +430,7 @@ module phase_tb;
       $display("phase_tb: FAIL, %0d errors", errors);
       $fatal(1);
     end
-    $display("phase_tb: %0d bins checked, PASS", checked);
+    $display("phase_tb: %0d bins checked, %0d floor changes at a bin-0 edge among them, PASS", checked, floor_edge_checks);
     $finish;
   end
 
