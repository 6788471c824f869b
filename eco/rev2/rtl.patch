diff --git a/rtl/cordic.sv b/rtl/cordic.sv
index 71b5ba0..5b352df 100644
--- a/rtl/cordic.sv
+++ b/rtl/cordic.sv
@@ -14,6 +14,8 @@ module cordic #(
   output logic [TAG_WIDTH-1:0] out_tag,
   output logic signed [19:0]   out_x,
   output logic [15:0]          out_z,
+  output logic                 last_valid,
+  output logic [TAG_WIDTH-1:0] last_tag,
   output logic                 busy
 );
 
@@ -65,6 +67,8 @@ module cordic #(
   assign out_tag = tag[ITERATIONS];
   assign out_x = x[ITERATIONS];
   assign out_z = z[ITERATIONS];
+  assign last_valid = valid[ITERATIONS-1];
+  assign last_tag = tag[ITERATIONS-1];
   assign busy = |stage_valid;
 
 endmodule
diff --git a/rtl/meander.sv b/rtl/meander.sv
index 8e36e74..4145b7e 100644
--- a/rtl/meander.sv
+++ b/rtl/meander.sv
@@ -329,7 +329,7 @@ module meander #(
   // Host interface
   registers #(
     .NUM_ENGINES (NUM_ENGINES),
-    .REVISION    (8'd1)
+    .REVISION    (8'd2)
   ) u_registers (
     .clk                (core_clk),
     .rst_n              (core_reset_n),
diff --git a/rtl/phase_unit.sv b/rtl/phase_unit.sv
index 47bbcee..e445cdc 100644
--- a/rtl/phase_unit.sv
+++ b/rtl/phase_unit.sv
@@ -78,6 +78,9 @@ module phase_unit (
   logic [3:0]         result_subsweep;
   logic signed [19:0] result_x;
   logic [15:0]        result_phase;
+  logic               last_valid;
+  logic [7:0]         last_index;
+  logic [3:0]         last_subsweep;
   logic               cordic_busy;
 
   cordic #(
@@ -94,12 +97,16 @@ module phase_unit (
     .out_tag   ({result_subsweep, result_index}),
     .out_x     (result_x),
     .out_z     (result_phase),
+    .last_valid,
+    .last_tag  ({last_subsweep, last_index}),
     .busy      (cordic_busy)
   );
 
   // Fade, reference lane and difference
 
   logic [15:0] result_magnitude;
+  logic [15:0] subsweep_floor;
+  logic        floor_load;
   logic        result_faded;
   logic [2:0]  result_slot;
   logic [1:0]  result_entry;
@@ -111,7 +118,7 @@ module phase_unit (
   logic [63:0] result_word;
 
   assign result_magnitude = result_x[18:3];
-  assign result_faded = result_magnitude < fade_floor;
+  assign result_faded = result_magnitude < subsweep_floor;
   assign result_slot = result_subsweep[3:1];
   assign result_entry = result_index[3:2];
   assign result_lane = result_index[1:0];
@@ -131,6 +138,18 @@ module phase_unit (
     end
   end
 
+  // Fade floor of the sub-sweep
+  // FADE_FLOOR is copied on the edge that brings bin 0 into the result
+  // register, and the whole sub-sweep is compared with the copy. The copy has
+  // no reset, because the first valid bin after a reset is always a bin 0.
+  assign floor_load = last_valid && last_index == 8'd0;
+
+  always_ff @(posedge datapath_clk) begin
+    if (floor_load) begin
+      subsweep_floor <= fade_floor;
+    end
+  end
+
   // Output register
 
   always_ff @(posedge datapath_clk or negedge rst_n) begin
