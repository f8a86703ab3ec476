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
diff --git a/rtl/ingress.sv b/rtl/ingress.sv
index 5c9a65b..ba8960d 100644
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -40,6 +40,7 @@ module ingress
   // CHAIN FREE OF A DROPPED SEGMENT
   output logic                   drop_free_valid,
   output logic [PAGE_W-1:0]      drop_free_page,
+  output logic                   drop_free_one,   // the chain is one page
   input  logic                   drop_free_ready,
 
   // FIRST-LINE REQUESTS TO THE REORDER ENGINE
@@ -201,10 +202,17 @@ module ingress
   logic              dec_here;
   logic              dec_drop_free;
   logic [PAGE_W-1:0] dec_drop_page;
+  logic              dec_drop_one;
   logic              dec_drop_free_q;   // pushed a cycle after the decision, off its path
   logic [PAGE_W-1:0] dec_drop_page_q;
+  logic              dec_drop_one_q;
   logic              note_drop_free;
   logic [PAGE_W-1:0] fq [8];
+  logic [7:0]        fq_one;            // the queued chain is one page
+  logic              load_free;
+  logic              offer_valid;       // head of the queue, offered to the allocator
+  logic              offer_one;
+  logic [PAGE_W-1:0] offer_page;
   logic [2:0]        fq_rd;
   logic [2:0]        fq_wr;
   logic [3:0]        fq_count;
@@ -515,6 +523,7 @@ module ingress
     else
       dec_drop_free_q <= dec_drop_free;
     dec_drop_page_q <= dec_drop_page;
+    dec_drop_one_q <= dec_drop_one;
   end
 
   // Freeing waits for the segment's last link write to land.
@@ -527,17 +536,20 @@ module ingress
       logic pop_free;
       logic [2:0] wr;
       wr = fq_wr;
-      pop_free = drop_free_valid && drop_free_ready;
+      pop_free = load_free;
       if (drop_live) begin
         fq[wr] <= cur_first;
+        fq_one[wr] <= cur_index == '0;
         wr = wr + 3'd1;
       end
       if (dec_drop_free_q) begin
         fq[wr] <= dec_drop_page_q;
+        fq_one[wr] <= dec_drop_one_q;
         wr = wr + 3'd1;
       end
       if (note_drop_free) begin
         fq[wr] <= drop_q_page;
+        fq_one[wr] <= 1'b0;
         wr = wr + 3'd1;
       end
       fq_wr <= wr;
@@ -547,10 +559,13 @@ module ingress
     end
   end
 
-  // A dropped segment that has already ended is freed at once.
+  // A dropped segment that has already ended is freed at once. One that ended
+  // with its size in the slot and four lines or fewer is one page, which the
+  // allocator frees without a walk of its chain.
   always_comb begin
     dec_drop_free = 1'b0;
     dec_drop_page = slot_page[dec_slot];
+    dec_drop_one = slot_ended[dec_slot] && slot_lines[dec_slot][6:2] == '0;
     if (dec_valid && !dec_retry && dec_kind == NOTE_DROPPED) begin
       if (!dec_here)
         dec_drop_free = 1'b1;
@@ -561,8 +576,28 @@ module ingress
                                       || (!cur_drop && go && is_cont && seg_end));
   end
 
-  assign drop_free_valid = fq_count != '0 && wq_count == '0;
-  assign drop_free_page = fq[fq_rd];
+  // The queue's head is offered from registers. A one-page chain needs no
+  // link read, so it does not wait for the writes: its page can only be taken
+  // again behind them.
+  assign load_free = fq_count != '0 && (wq_count == '0 || fq_one[fq_rd]) && (!offer_valid || drop_free_ready);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      offer_valid <= 1'b0;
+      offer_one <= 1'b0;
+    end else if (load_free) begin
+      offer_valid <= 1'b1;
+      offer_one <= fq_one[fq_rd];
+    end else if (drop_free_ready) begin
+      offer_valid <= 1'b0;
+    end
+    if (load_free)
+      offer_page <= fq[fq_rd];
+  end
+
+  assign drop_free_valid = offer_valid;
+  assign drop_free_one = offer_one;
+  assign drop_free_page = offer_page;
 
   // LIVE STATUS
   // A segment end is published from the edge that takes its last line, ahead
diff --git a/rtl/page_allocator.sv b/rtl/page_allocator.sv
index 0e87a05..8ea735b 100644
--- a/rtl/page_allocator.sv
+++ b/rtl/page_allocator.sv
@@ -18,6 +18,7 @@ module page_allocator
   // PREFETCH PAGES
   output logic                       prefetch_valid,
   input  logic                       prefetch_take,
+  input  logic                       prefetch_want,
   input  logic [PAGE_W:0]            reserved_pages,
 
   // HELD MARKING
@@ -42,6 +43,7 @@ module page_allocator
   input  logic [2:0]                 chain_valid,
   input  logic [2:0][PAGE_W-1:0]     chain_page,
   output logic [2:0]                 chain_ready,
+  input  logic                       chain_one,      // ingress's chain is one page
 
   // LINK READS: 0 engine decide stage, 1 egress, 2 engine walker, 3 spill core
   input  logic [3:0]                 rd_req,
@@ -130,19 +132,27 @@ module page_allocator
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
+  logic                  drop_direct;      // ingress's one-page chain goes straight into the cache
+  logic                  drop_a;           // on the egress port, which has no page to return
+  logic                  drop_b;           // on the walker's port, in a cycle that it leaves free
 
   always_comb begin
     chain_ready = '0;
     chainq_push = 1'b0;
     chainq_push_page = chain_page[0];
+    if (drop_direct)
+      chain_ready[0] = 1'b1;
     if (chainq_count != 3'(CHAINQ) && linked) begin
-      if (chain_valid[0]) begin
+      if (chain_valid[0] && !chain_one) begin
         chain_ready[0] = 1'b1;
         chainq_push = 1'b1;
         chainq_push_page = chain_page[0];
@@ -160,6 +170,7 @@ module page_allocator
 
   logic [1:0] refused_run;       // cycles in a row with a unit's reader refused
   logic       yield_decide;      // the decide read steps back this cycle
+  logic       fill_first;        // the walker or refill reads ahead of the release walk
 
   // WRITE ARBITRATION
   // Ingress writes are never refused. The spill of a cache page to the free
@@ -244,8 +255,10 @@ module page_allocator
   logic [PAGE_W-1:0] read_page;
   logic read_any;
 
+  // The refill also takes the walker's wait cycles, because one-page chains
+  // of dropped segments can keep the walker busy for as long as drops arrive.
   assign walk_want = walk_busy && !walk_wait && cache_count <= 4'd5;
-  assign refill_want = linked && !walk_busy && !refill_wait && list_count != '0
+  assign refill_want = linked && !(walk_busy && !walk_wait) && !refill_wait && list_count != '0
                        && cache_count <= 4'd3 && !spill_first;
 
   function automatic logic word_free(input logic [6:0] word, input logic any, input logic [6:0] wword);
@@ -255,14 +268,27 @@ module page_allocator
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
@@ -271,6 +297,21 @@ module page_allocator
 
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
@@ -287,13 +328,22 @@ module page_allocator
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
@@ -354,6 +404,15 @@ module page_allocator
 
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
@@ -362,12 +421,12 @@ module page_allocator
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
@@ -377,21 +436,28 @@ module page_allocator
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
 
@@ -408,10 +474,18 @@ module page_allocator
   logic unhold_busy;
 
   assign free_ready = linked && cache_count <= 4'd6 && !unhold_busy;
-  assign push_a = free_valid && free_ready;
-  assign push_a_page = free_page;
-  assign push_b = walk_wait || refill_wait;
-  assign push_b_page = walk_wait ? walk_page : refill_page;
+  assign push_a = (free_valid && free_ready) || drop_a;
+  assign push_a_page = drop_a ? chain_page[0] : free_page;
+  // A one-page chain of a dropped segment needs no link read: its page goes
+  // into the cache on the egress port when egress has no page to return, or
+  // else on the walker's port in a cycle that the walker and the refill leave
+  // free, so that such drops never wait for the turns of long chains.
+  assign drop_a = linked && chain_valid[0] && chain_one && !free_valid && cache_count <= 4'd6;
+  assign drop_b = linked && chain_valid[0] && chain_one && free_valid && !walk_wait && !refill_wait
+                  && cache_count <= 4'd5;
+  assign drop_direct = drop_a || drop_b;
+  assign push_b = walk_wait || refill_wait || drop_b;
+  assign push_b_page = walk_wait ? walk_page : refill_wait ? refill_page : chain_page[0];
   assign pop = alloc_take || prefetch_take;
 
   assign alloc_page = cache[cache_rd];
@@ -427,15 +501,19 @@ module page_allocator
   // count and its compare stay off the take and the link arbitration. Both
   // outcomes of this cycle's take are formed, and the take picks one. The
   // reserve is read one cycle late, and the spill core raises it ahead of a
-  // prefetch's first take to cover that cycle.
+  // prefetch's first take to cover that cycle. Ingress gives every other
+  // cycle to a prefetch that waits for a page, since a take in every cycle
+  // would otherwise hold the prefetch for as long as lines arrive.
   always_comb begin
-    spare_next = {1'b0, free_total} + 10'(push_a) + 10'(walk_wait) - {1'b0, reserved_pages};
+    spare_next = {1'b0, free_total} + 10'(push_a) + 10'(walk_wait) + 10'(drop_b) - {1'b0, reserved_pages};
     cache_next = cache_count + 4'(push_a) + 4'(push_b) - 4'(spill_gnt);
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       alloc_ok <= 1'b0;
+    else if (prefetch_want && alloc_ok)
+      alloc_ok <= 1'b0;
     else if (pop)
       alloc_ok <= cache_next > 4'd1 && !spare_next[PAGE_W+1] && spare_next > 10'(PREFETCH_RESERVE + 1);
     else
@@ -572,11 +650,11 @@ module page_allocator
       clear_valid <= '0;
       set_valid <= '0;
     end else begin
-      clear_valid <= {unhold_next, unhold_valid, walk_wait, push_a};
+      clear_valid <= {unhold_next, unhold_valid, walk_wait || drop_b, push_a};
       set_valid <= {mark_valid, alloc_take && alloc_held};
     end
     clear_page[0] <= push_a_page;
-    clear_page[1] <= walk_page;
+    clear_page[1] <= walk_wait ? walk_page : chain_page[0];
     clear_page[2] <= unhold_page;
     clear_page[3] <= unhold_next_page;
     set_page[0] <= alloc_page;
diff --git a/rtl/rbm.sv b/rtl/rbm.sv
index 2907b25..ff2ea6a 100644
--- a/rtl/rbm.sv
+++ b/rtl/rbm.sv
@@ -212,6 +212,7 @@ module rbm #(
   logic                  drop_free_valid;
   logic [PAGE_W-1:0]     drop_free_page;
   logic                  drop_free_ready;
+  logic                  drop_free_one;
   logic                  fl_valid;
   logic                  fl_slot;
   logic [FLOW_W-1:0]     fl_flow;
@@ -276,6 +277,7 @@ module rbm #(
     .lw_next_word       (ingress_write_word),
     .drop_free_valid    (drop_free_valid),
     .drop_free_page     (drop_free_page),
+    .drop_free_one      (drop_free_one),
     .drop_free_ready    (drop_free_ready),
     .fl_valid           (fl_valid),
     .fl_slot            (fl_slot),
@@ -514,6 +516,7 @@ module rbm #(
   logic              spill_free_ready;
   logic              prefetch_page_valid;
   logic              prefetch_page_take;
+  logic              prefetch_page_want;
   logic [PAGE_W:0]   reserved_pages;
 
   page_allocator u_allocator (
@@ -527,6 +530,7 @@ module rbm #(
     .alloc_held     (alloc_held),
     .prefetch_valid (prefetch_page_valid),
     .prefetch_take  (prefetch_page_take),
+    .prefetch_want  (prefetch_page_want),
     .reserved_pages (reserved_pages),
     .mark_valid     (mark_valid),
     .mark_page      (mark_page),
@@ -545,6 +549,7 @@ module rbm #(
     .chain_valid    ({spill_free_valid, engine_free_valid, drop_free_valid}),
     .chain_page     ({spill_free_page, engine_free_page, drop_free_page}),
     .chain_ready    ({spill_free_ready, engine_free_ready, drop_free_ready}),
+    .chain_one      (drop_free_one),
     .rd_req         ({spill_lr_req, walk_rd_req, egress_lr_req, decide_rd_req}),
     .rd_page        ({spill_lr_page, walk_rd_page, egress_lr_page, decide_rd_page}),
     .rd_gnt         (link_rd_gnt),
@@ -618,6 +623,9 @@ module rbm #(
   logic                  sv_run_start;
   logic                  sv_run_end;
   logic                  sv_gap;
+  logic                  out_taken;
+
+  assign out_taken = out_valid && out_ready;
 
   egress u_egress (
     .clk             (core_clock),
@@ -675,6 +683,7 @@ module rbm #(
     .sv_run_start    (sv_run_start),
     .sv_run_end      (sv_run_end),
     .sv_gap          (sv_gap),
+    .out_taken       (out_taken),
     .ev_out_segment  (events.out_segment)
   );
 
@@ -761,6 +770,7 @@ module rbm #(
     .page_valid           (prefetch_page_valid),
     .page_next            (alloc_page),
     .page_take            (prefetch_page_take),
+    .page_want            (prefetch_page_want),
     .free_pages           (free_pages),
     .reserved_pages       (reserved_pages),
     .chain_free_valid     (spill_free_valid),
diff --git a/rtl/spill_core.sv b/rtl/spill_core.sv
index 5bfd531..8b7a108 100644
--- a/rtl/spill_core.sv
+++ b/rtl/spill_core.sv
@@ -55,6 +55,7 @@ module spill_core
   input  logic                   page_valid,
   input  logic [PAGE_W-1:0]      page_next,
   output logic                   page_take,
+  output logic                   page_want,       // a read beat waits for its page
   input  logic [PAGE_W:0]        free_pages,
   output logic [PAGE_W:0]        reserved_pages,
   output logic                   chain_free_valid,
@@ -718,6 +719,7 @@ module spill_core
   end
 
   assign page_take = pf_take_now;
+  assign page_want = pf_state == PF_RUN && rdata_valid && !pf_cancelled && beat_keep && pf_beat == 2'd0 && !pf_have;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
