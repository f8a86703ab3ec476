--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -263,7 +263,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       refused_run <= '0;
-    else if ((rd_req[3:1] & ~rd_gnt[3:1]) != '0 || (unhold_want && !unhold_gnt))
+    else if ((rd_req[3:1] & ~rd_gnt[3:1]) != '0 || (unhold_want && !unhold_gnt)
+             || (refill_want && !refill_gnt))
       refused_run <= refused_run == 2'd3 ? 2'd3 : refused_run + 2'd1;
     else
       refused_run <= '0;
@@ -293,6 +294,10 @@
       end else if (rd_req[3] && word_free(rd_page[3][7:1], write_any_first, write_page_first[7:1])) begin
         rd_gnt[3] = 1'b1;
         read_page = rd_page[3];
+      end else if (refill_want && cache_count == '0
+                   && word_free(free_head[7:1], write_any_first, write_page_first[7:1])) begin
+        refill_gnt = 1'b1;
+        read_page = free_head;
       end else if (unhold_want && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
         unhold_gnt = 1'b1;
         read_page = unhold_cur;
