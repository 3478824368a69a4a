diff -ruN a/rtl/lane/aida_lane.sv b/rtl/lane/aida_lane.sv
--- a/rtl/lane/aida_lane.sv
+++ b/rtl/lane/aida_lane.sv
@@ -116,6 +116,8 @@
   logic [63:0]     operand_b [4];
   logic [3:0]      bank_clk;
 
+  logic [7:0]      rowmask_q;
+  logic [R-1:0]    slot_row_enable;
   logic [R-1:0]    slot_load;
   logic [R-1:0]    slot_clk;
   logic [63:0]     slot_operand_a [R];
@@ -180,14 +182,27 @@
     .result_group(result_group)
   );
 
-  // Capture load and accumulator rows
+  // Capture load and accumulator rows, dropping masked ones
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       ld_valid_q <= 1'b0;
       acc_valid_q <= 1'b0;
     end else begin
-      ld_valid_q <= ld_valid;
-      acc_valid_q <= acc_valid;
+      ld_valid_q <= ld_valid & ld_rowen;
+      acc_valid_q <= acc_valid & acc_rowen;
+    end
+  end
+
+  // Sample the operation's row mask every cycle, as the operation fields are.
+  // The front end's port flops hold it until the next operation, whose mask arrives only after this one's last row group is read.
+  always_ff @(posedge clk_core) begin
+    rowmask_q <= op_rowmask;
+  end
+
+  // Enable of the row that each slot reads in this group
+  always_comb begin
+    for (int slot = 0; slot < R; slot++) begin
+      slot_row_enable[slot] = rowmask_q[{slot_half(read_group, slot), slot_bank(read_group, slot)}];
     end
   end
 
@@ -352,6 +367,7 @@
       .test_mode(test_mode),
       .read_start(read_start),
       .read_group(read_group),
+      .read_row_enable(slot_row_enable[slot]),
       .operand_load(slot_load[slot]),
       .operand_a(slot_operand_a[slot]),
       .operand_b(slot_operand_b[slot]),
diff -ruN a/rtl/lane/aida_lane_slot.sv b/rtl/lane/aida_lane_slot.sv
--- a/rtl/lane/aida_lane_slot.sv
+++ b/rtl/lane/aida_lane_slot.sv
@@ -9,6 +9,7 @@
   input  logic        test_mode,
   input  logic        read_start,
   input  logic [2:0]  read_group,
+  input  logic        read_row_enable,
   input  logic        operand_load,
   input  logic [63:0] operand_a,
   input  logic [63:0] operand_b,
@@ -49,7 +50,8 @@
   // Check that the slot has a row in this group, since R = 3 leaves one slot empty in the last group
   assign row_present = (32'(read_group) * ROWS_PER_CYCLE + SLOT) < aida_pkg::ROWS;
 
-  // Slot valid bits, one per stage; write enable and partial sum depend on these alone
+  // Slot valid bits, one per stage; write enable and partial sum depend on these alone.
+  // A row that the operation's mask leaves out is never valid.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid_read_q <= 1'b0;
@@ -58,7 +60,7 @@
       valid_product_q <= 1'b0;
       write_valid_q <= 1'b0;
     end else begin
-      valid_read_q <= read_start & row_present;
+      valid_read_q <= read_start & row_present & read_row_enable;
       valid_operand_q <= valid_read_q;
       valid_execute_q <= valid_operand_q;
       valid_product_q <= valid_execute_q;
