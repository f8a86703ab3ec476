diff --git a/rtl/egress.sv b/rtl/egress.sv
index 391e7c6..66abd56 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -73,6 +73,7 @@ module egress
   output logic                   sv_run_start,
   output logic                   sv_run_end,
   output logic                   sv_gap,
+  input  logic                   out_taken,         // a line left at the egress port
 
   output logic                   ev_out_segment
 );
@@ -175,13 +176,15 @@ module egress
   // The hold must end within the time that ingress's two request slots cover,
   // because in_ready may fall only for lack of pages. A longer hold refused
   // in-order first lines until ingress stopped with the buffer nearly empty.
-  logic [3:0] rq_still;      // cycles without a line read while the queue is busy
+  // The count therefore runs from the last line at the egress port, and not
+  // from the cycle the queue fills, which may come after egress stopped.
+  logic [3:0] rq_still;      // cycles without a line at the egress port
   logic       rq_stuck;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       rq_still <= '0;
-    else if (er_valid && er_ready || rq_count < 4'd4)
+    else if (out_taken)
       rq_still <= '0;
     else if (!rq_stuck)
       rq_still <= rq_still + 4'd1;
diff --git a/rtl/page_allocator.sv b/rtl/page_allocator.sv
index 0e87a05..a3c12b3 100644
--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -130,12 +130,15 @@ module page_allocator
   // Chain requests wait in a small queue for the walker.
   localparam int CHAINQ = 4;
   logic [PAGE_W-1:0]     chainq [CHAINQ];
+  logic [4:0]            chainq_left [CHAINQ];   // pages after the first that may still be walked
   logic [1:0]            chainq_rd;
   logic [1:0]            chainq_wr;
   logic [2:0]            chainq_count;
   logic                  chainq_push;
   logic [PAGE_W-1:0]     chainq_push_page;
   logic                  chainq_pop;
+  logic                  chainq_back;      // the rest of the walked chain queues again
+  logic                  walk_end;
 
   always_comb begin
     chain_ready = '0;
@@ -160,6 +163,7 @@ module page_allocator
 
   logic [1:0] refused_run;       // cycles in a row with a unit's reader refused
   logic       yield_decide;      // the decide read steps back this cycle
+  logic       fill_first;        // the walker or refill reads ahead of the release walk
 
   // WRITE ARBITRATION
   // Ingress writes are never refused. The spill of a cache page to the free
@@ -244,8 +248,10 @@ module page_allocator
   logic [PAGE_W-1:0] read_page;
   logic read_any;
 
+  // The refill also takes the walker's wait cycles, because one-page chains
+  // of dropped segments can keep the walker busy for as long as drops arrive.
   assign walk_want = walk_busy && !walk_wait && cache_count <= 4'd5;
-  assign refill_want = linked && !walk_busy && !refill_wait && list_count != '0
+  assign refill_want = linked && !(walk_busy && !walk_wait) && !refill_wait && list_count != '0
                        && cache_count <= 4'd3 && !spill_first;
 
   function automatic logic word_free(input logic [6:0] word, input logic any, input logic [6:0] wword);
@@ -255,14 +261,27 @@ module page_allocator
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
+  // walk. So does the walker while three or four chains wait, because
+  // ingress then soon cannot hand back the page of a dropped segment. Such a
+  // refused read counts two cycles, so that the decide read yields two cycles
+  // in four, one for the walker or refill and one for the release walk,
+  // which then still unmarks a page every four cycles. The term is formed
+  // from registers alone to keep it off the address path.
+  assign fill_first = linked && !walk_wait && !refill_wait
+                      && ((cache_count <= 4'd1 && (walk_busy || list_count != '0))
+                          || (walk_busy && chainq_count >= 3'(CHAINQ - 1) && cache_count <= 4'd5));
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       refused_run <= '0;
+    else if (fill_first && !walk_gnt && !refill_gnt)
+      refused_run <= refused_run == 2'd0 ? 2'd2 : 2'd3;
     else if ((rd_req[3:1] & ~rd_gnt[3:1]) != '0 || (unhold_want && !unhold_gnt))
       refused_run <= refused_run == 2'd3 ? 2'd3 : refused_run + 2'd1;
     else
@@ -271,6 +290,21 @@ module page_allocator
 
   assign yield_decide = refused_run == 2'd3;
 
+  // A walker read ahead of the release walk also goes ahead of the engine
+  // walker port and the spill core. The head stage asks a yielded decide read
+  // again on the walker port, which would otherwise take back the yielded
+  // cycle in the next one. In the refill's data cycle, while the decide read
+  // yields, the release walk goes ahead of them too, or refills and those
+  // repeated head reads could take every cycle between them. Both terms come
+  // from registers, apart from the release walk's own request, and the lower
+  // readers see only the terms and not the walks' word checks, which keeps
+  // those compares off their grant and address paths.
+  logic walk_ahead;
+  logic unhold_ahead;
+
+  assign walk_ahead = fill_first && walk_want;
+  assign unhold_ahead = yield_decide && refill_wait && unhold_want;
+
   always_comb begin
     rd_gnt = '0;
     walk_gnt = 1'b0;
@@ -287,13 +321,22 @@ module page_allocator
       end else if (rd_req[1] && word_free(rd_page[1][7:1], write_any_first, write_page_first[7:1])) begin
         rd_gnt[1] = 1'b1;
         read_page = rd_page[1];
+      end else if (unhold_ahead || walk_ahead) begin
+        // the cycle stays with the walks even when their word is written
+        if (unhold_ahead && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
+          unhold_gnt = 1'b1;
+          read_page = unhold_cur;
+        end else if (walk_ahead && word_free(walk_page[7:1], write_any_first, write_page_first[7:1])) begin
+          walk_gnt = 1'b1;
+          read_page = walk_page;
+        end
       end else if (rd_req[2] && word_free(rd_page[2][7:1], write_any_first, write_page_first[7:1])) begin
         rd_gnt[2] = 1'b1;
         read_page = rd_page[2];
       end else if (rd_req[3] && word_free(rd_page[3][7:1], write_any_first, write_page_first[7:1])) begin
         rd_gnt[3] = 1'b1;
         read_page = rd_page[3];
-      end else if (unhold_want && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
+      end else if (unhold_want && !fill_first && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
         unhold_gnt = 1'b1;
         read_page = unhold_cur;
       end else if (walk_want && word_free(walk_page[7:1], write_any_first, write_page_first[7:1])) begin
@@ -354,6 +397,15 @@ module page_allocator
 
   // CHAIN WALKER
   // Pages of a freed chain go into the cache one by one, following the links.
+  // Chains take turns a page at a time: while others wait, the rest of the
+  // walked chain goes back to the queue with its own page bound, so that the
+  // pages of dropped one-line segments never wait for a 32-page walk. The
+  // rest goes back in the walker's wait cycle, which always pops the queue,
+  // so a new chain can still be taken in the same cycle behind it.
+  assign walk_end = rd_entry[8] || walk_left == '0;
+  assign chainq_back = walk_wait && chainq_count != '0 && !walk_end;
+  assign chainq_pop = chainq_count != '0 && (!walk_busy || walk_wait);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_busy <= 1'b0;
@@ -362,12 +414,12 @@ module page_allocator
       walk_left <= '0;
     end else begin
       walk_wait <= walk_gnt;
-      if (!walk_busy && chainq_count != '0) begin
+      if (chainq_pop) begin
         walk_busy <= 1'b1;
         walk_page <= chainq[chainq_rd];
-        walk_left <= 6'(SEG_PAGES_MAX - 1);
+        walk_left <= 6'(chainq_left[chainq_rd]);
       end else if (walk_wait) begin
-        if (rd_entry[8] || walk_left == '0) begin
+        if (walk_end) begin
           walk_busy <= 1'b0;
         end else begin
           walk_page <= rd_entry[7:0];
@@ -377,21 +429,28 @@ module page_allocator
     end
   end
 
-  assign chainq_pop = !walk_busy && chainq_count != '0;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       chainq_rd <= '0;
       chainq_wr <= '0;
       chainq_count <= '0;
     end else begin
+      logic [1:0] wr;
+      wr = chainq_wr;
+      if (chainq_back) begin
+        chainq[wr] <= rd_entry[7:0];
+        chainq_left[wr] <= 5'(walk_left - 6'd1);
+        wr = wr + 2'd1;
+      end
       if (chainq_push) begin
-        chainq[chainq_wr] <= chainq_push_page;
-        chainq_wr <= chainq_wr + 2'd1;
+        chainq[wr] <= chainq_push_page;
+        chainq_left[wr] <= 5'(SEG_PAGES_MAX - 1);
+        wr = wr + 2'd1;
       end
+      chainq_wr <= wr;
       if (chainq_pop)
         chainq_rd <= chainq_rd + 2'd1;
-      chainq_count <= chainq_count + 3'(chainq_push) - 3'(chainq_pop);
+      chainq_count <= chainq_count + 3'(chainq_push) + 3'(chainq_back) - 3'(chainq_pop);
     end
   end
 
diff --git a/rtl/rbm.sv b/rtl/rbm.sv
index 2907b25..1839b4f 100644
--- a/rtl/rbm.sv
+++ b/rtl/rbm.sv
@@ -618,6 +618,9 @@ module rbm #(
   logic                  sv_run_start;
   logic                  sv_run_end;
   logic                  sv_gap;
+  logic                  out_taken;
+
+  assign out_taken = out_valid && out_ready;
 
   egress u_egress (
     .clk             (core_clock),
@@ -675,6 +678,7 @@ module rbm #(
     .sv_run_start    (sv_run_start),
     .sv_run_end      (sv_run_end),
     .sv_gap          (sv_gap),
+    .out_taken       (out_taken),
     .ev_out_segment  (events.out_segment)
   );
 
