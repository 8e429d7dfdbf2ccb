diff -ru a/rtl/ism_consolidate.sv b/rtl/ism_consolidate.sv
--- a/rtl/ism_consolidate.sv
+++ b/rtl/ism_consolidate.sv
@@ -142,6 +142,9 @@
   logic [6:0] left_col;
   logic [12:0] pair_count;
   logic [12:0] field_count;
+  logic pair_cost_valid;
+  logic [18:0] pair_cost;
+  logic [30:0] cost_sum;
   logic pic_pending;
   logic [1:0] pic_wait;
   logic [2:0] pic_end_status;
@@ -385,6 +388,39 @@
     end
   end
 
+  // Take the cost of each scored pair's chosen coding
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pair_cost_valid <= 1'b0;
+    end else if (score_en) begin
+      pair_cost_valid <= decide_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (score_en && decide_valid) begin
+      if (decide_field) begin
+        pair_cost <= 19'(best_cost[1]) + 19'(best_cost[2]);
+      end else begin
+        pair_cost <= {best_cost[0], 1'b0};
+      end
+    end
+  end
+
+  // Sum the picture's pair costs one cycle behind the decisions
+  // The picture record comes at least two unstalled cycles after the last decision, so the sum is complete by then.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cost_sum <= '0;
+    end else if (score_en) begin
+      if (pic_record) begin
+        cost_sum <= '0;
+      end else if (pair_cost_valid) begin
+        cost_sum <= cost_sum + 31'(pair_cost);
+      end
+    end
+  end
+
   // Hold the picture end until its last pair is decided
   assign pic_end_ready = !pic_pending;
 
@@ -470,6 +506,7 @@
       rec_data[255:252] <= REC_PICTURE;
       rec_data[222:217] <= pic_end_channel;
       rec_data[216:201] <= pic_end_number;
+      rec_data[62:32] <= cost_sum;
       rec_data[30:18] <= field_count;
       rec_data[17:5] <= pair_count;
       rec_data[4] <= (pic_end_status == ST_COMPLETE);
@@ -623,6 +660,11 @@
   assign loop_open = cost_final && (round_delay[LANE_DEPTH-1] == 4'(ROUNDS - 1)) && (pairs_in_flight == 2'd2)
                    && above_ready;
 
+  cost_in_time: assert property (
+    @(posedge clk iff score_en) disable iff (rst !== 1'b0)
+    !(pic_record && pair_cost_valid)
+  ) else $error("pair cost added in the cycle of the picture record");
+
   decision_loop: assert property (
     @(posedge clk iff score_en) disable iff (rst !== 1'b0)
     $past(loop_open, 5) |-> pred_valid
