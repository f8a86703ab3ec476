diff --git a/rtl/page_allocator.sv b/rtl/page_allocator.sv
index 0e87a05..8b090c5 100644
--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -160,6 +160,7 @@ module page_allocator
 
   logic [1:0] refused_run;       // cycles in a row with a unit's reader refused
   logic       yield_decide;      // the decide read steps back this cycle
+  logic       fill_first;        // the cache is nearly empty and the walker or refill asks
 
   // WRITE ARBITRATION
   // Ingress writes are never refused. The spill of a cache page to the free
@@ -255,14 +256,24 @@ module page_allocator
   // The engine's decide read is asked ahead of its decision and may go
   // unused, so it yields for a cycle once the other units' readers or the
   // release walk have been refused three cycles in a row. A decide read that
-  // finds no grant is asked again by the head stage. The chain walker and the
-  // refill wait, as the decide read leaves at least every other cycle free
-  // whenever ingress stops. The other readers compare with the writes as
-  // granted before the decide read's word check, which acts only while it
-  // holds the port.
+  // finds no grant is asked again by the head stage. The other readers
+  // compare with the writes as granted before the decide read's word check,
+  // which acts only while it holds the port.
+  //
+  // With one page or none left in the cache, the chain walker or the refill
+  // reads ahead of the release walk, or ingress would wait for the whole
+  // walk. Such a refused read counts two cycles, so that the decide read
+  // yields two cycles in four, one for the cache and one for the release
+  // walk, which then still unmarks a page every four cycles. The term is
+  // formed from registers alone to keep it off the address path.
+  assign fill_first = linked && cache_count <= 4'd1 && !walk_wait && !refill_wait
+                      && (walk_busy || list_count != '0);
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       refused_run <= '0;
+    else if (fill_first && !walk_gnt && !refill_gnt)
+      refused_run <= refused_run == 2'd0 ? 2'd2 : 2'd3;
     else if ((rd_req[3:1] & ~rd_gnt[3:1]) != '0 || (unhold_want && !unhold_gnt))
       refused_run <= refused_run == 2'd3 ? 2'd3 : refused_run + 2'd1;
     else
@@ -293,7 +304,7 @@ module page_allocator
       end else if (rd_req[3] && word_free(rd_page[3][7:1], write_any_first, write_page_first[7:1])) begin
         rd_gnt[3] = 1'b1;
         read_page = rd_page[3];
-      end else if (unhold_want && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
+      end else if (unhold_want && !fill_first && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
         unhold_gnt = 1'b1;
         read_page = unhold_cur;
       end else if (walk_want && word_free(walk_page[7:1], write_any_first, write_page_first[7:1])) begin
