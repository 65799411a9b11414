diff --git a/rtl/mhe_ingest.sv b/rtl/mhe_ingest.sv
index b90fd7f..e475345 100644
--- a/rtl/mhe_ingest.sv
+++ b/rtl/mhe_ingest.sv
@@ -233,7 +233,17 @@ module mhe_ingest (
     end
   end
 
+  // A pt_sof on a count beat also raises COUNT, because the beat may hold
+  // another frame's counts, which move the cell ends even when the sum
+  // stays within 1,024
+  logic ev_count_sof_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) ev_count_sof_q <= 1'b0;
+    else     ev_count_sof_q <= ev_sof_q & count_valid_q;
+  end
+
   assign ev_sof   = ev_sof_q;
-  assign ev_count = ev_count_q;
+  assign ev_count = ev_count_q | ev_count_sof_q;
 
 endmodule
