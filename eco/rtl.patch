--- a/rtl/attn_gather.sv
+++ b/rtl/attn_gather.sv
@@ -83,10 +83,16 @@
   assign sel_ready = !busy_q;
   assign accept = !busy_q && sel_valid;
 
+  // Reserve slot 6 for block 0 and slot 7 for the newest block, the block of the snapshot's last token
+  logic        newest_used;
+  logic [5:0]  newest_block;
+  assign newest_used = sel_count > 11'd16;
+  assign newest_block = newest_used ? sel_count[9:4] - {5'd0, sel_count[3:0] == 4'd0} : 6'd0;
+
   always_ff @(posedge clk) begin
     if (accept) begin
-      block_q <= sel_block;
-      slot_valid_q <= sel_slot_valid;
+      block_q <= {newest_block, 6'd0, sel_block[35:0]};
+      slot_valid_q <= {newest_used, sel_count != 11'd0, sel_slot_valid[5:0]};
       tag_q <= sel_tag;
       count_q <= sel_count;
       scale_q <= sel_scale;
--- a/rtl/attn_topk.sv
+++ b/rtl/attn_topk.sv
@@ -38,6 +38,11 @@
   assign take_new = beats & ~{beats[SLOTS-2:0], 1'b0};
   assign take_above = beats & {beats[SLOTS-2:0], 1'b0};
 
+  // Rank neither block 0 nor the newest block. Blocks arrive in ascending
+  // order, so the newest block is the group's last score.
+  logic rank;
+  assign rank = insert_valid && (insert_block != 6'd0) && !insert_last;
+
   // Insert in one cycle. Blocks arrive in ascending order, so a tie keeps
   // the older entry first.
   always_ff @(posedge clk) begin
@@ -47,7 +52,7 @@
         block_q[i] <= '0;
       end
     end
-    else if (insert_valid) begin
+    else if (rank) begin
       if (take_new[0]) begin
         valid_q[0] <= 1'b1;
         block_q[0] <= insert_block;
@@ -67,7 +72,7 @@
 
   // Keep scores without reset, because a slot is compared only while valid
   always_ff @(posedge clk) begin
-    if (insert_valid) begin
+    if (rank) begin
       if (take_new[0]) begin
         score_q[0] <= insert_score;
       end
