--- a/rtl/meander.sv
+++ b/rtl/meander.sv
@@ -328,7 +328,8 @@
 
   // Host interface
   registers #(
-    .NUM_ENGINES (NUM_ENGINES)
+    .NUM_ENGINES (NUM_ENGINES),
+    .REVISION    (8'd1)
   ) u_registers (
     .clk                (core_clk),
     .rst_n              (core_reset_n),
--- a/rtl/phase_unit.sv
+++ b/rtl/phase_unit.sv
@@ -233,9 +233,38 @@
     .write      (store_write),
     .address    (store_address),
     .write_data (store_write_data),
+    .write_mask ({{16{store_lanes[3]}}, {16{store_lanes[2]}}, {16{store_lanes[1]}}, {16{store_lanes[0]}}}),
     .read_data  (store_read_data)
   );
 
+  // Lanes written back
+  // A faded bin with a reference keeps its old phase in the store. The held
+  // word still takes the new phase, and the store's bit mask leaves the
+  // kept lane out of the write. The first three lanes' bits wait for the
+  // group's last bin, and the word's bits then follow it like its address
+  // and data.
+  logic       result_lane_write;
+  logic [2:0] lane_writes;
+  logic [3:0] write_lanes;
+  logic [3:0] store_lanes;
+
+  assign result_lane_write = !(result_faded && result_reference_valid);
+
+  always_ff @(posedge datapath_clk) begin
+    if (result_valid && result_lane != 2'd3) begin
+      lane_writes[result_lane] <= result_lane_write;
+    end
+    if (write_request) begin
+      write_lanes <= {result_lane_write, lane_writes};
+    end
+  end
+
+  always_ff @(posedge store_clk) begin
+    if (issue_write) begin
+      store_lanes <= write_lanes;
+    end
+  end
+
   // Held words
 
   logic       read_launched;
--- a/rtl/sram_1p_512x64.sv
+++ b/rtl/sram_1p_512x64.sv
@@ -6,6 +6,7 @@
   input  logic        write,
   input  logic [8:0]  address,
   input  logic [63:0] write_data,
+  input  logic [63:0] write_mask,
   output logic [63:0] read_data
 );
 
@@ -18,7 +19,7 @@
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
-    .A_BM        ({64{1'b1}}),
+    .A_BM        (write_mask),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
     .A_BIST_MEN  (1'b0),
--- a/rtl/unwrap.sv
+++ b/rtl/unwrap.sv
@@ -156,6 +156,9 @@
   logic        current_valid;
   logic        current_faded;
   logic        current_reference_valid;
+  logic        current_hold;
+  logic        stage_hold;
+  logic [15:0] current_difference;
   logic [16:0] low_difference;
   logic        step_negative;
   logic        borrow;
@@ -167,7 +170,18 @@
   assign current_valid = stage_valid[2];
   assign current_faded = stage[2].faded;
   assign current_reference_valid = stage[2].reference_valid;
-  assign low_difference = {1'b0, stage[2].difference} - {1'b0, stored[15:0]};
+
+  // A faded bin with a reference enters with its stored difference, so that
+  // its step is zero and its word is written back unchanged. The hold flag is
+  // taken a stage early to keep the select off the path through the turn
+  // count.
+  always_ff @(posedge unwrap_clk) begin
+    stage_hold <= stage[1].faded && stage[1].reference_valid;
+  end
+
+  assign current_hold = stage_hold;
+  assign current_difference = current_hold ? stored[15:0] : stage[2].difference;
+  assign low_difference = {1'b0, current_difference} - {1'b0, stored[15:0]};
   assign step_negative = low_difference[15];
   assign borrow = low_difference[16];
   assign turns_up = stored[31:16] + 16'd1;
@@ -185,7 +199,7 @@
 
   always_comb begin
     if (current_reference_valid) begin
-      updated = {turns, stage[2].difference};
+      updated = {turns, current_difference};
     end else begin
       updated = 32'd0;
     end
