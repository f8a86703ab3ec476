diff --git a/rtl/reorder_engine.sv b/rtl/reorder_engine.sv
index 83068c3..38c8267 100644
--- a/rtl/reorder_engine.sv
+++ b/rtl/reorder_engine.sv
@@ -243,10 +243,13 @@ module reorder_engine
 
   flow_flags_t flags [FLOWS];
   logic [FLOWS-1:0] evictable;       // held tail beyond the prefetch distance
-  logic [FLOWS-1:0] returned;        // a prefetched segment was held after the last held arrival
+  logic [FLOWS-1:0] evicted_near;    // a segment was evicted within the distance since the evicted list was empty
+  logic             join_near;       // the segment joining the evicted list in write-back is within the distance
+  logic [2:0]       w_distance;      // prefetch distance of the flow in write-back
   logic             tail_far;        // the tail of the word in write-back lies beyond the distance
   logic [2:0]  distance_q;
-  logic        distance_changed;     // the prefetch distance was written
+  logic        spill_enable_q;
+  logic        distance_changed;     // the prefetch distance or the spill enable was written
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -304,6 +307,7 @@ module reorder_engine
   logic [DESC_W-1:0] x_ev_head;
   logic              x_discard;
   logic              x_join;
+  logic [6:0]        x_join_res;
   logic [1:0]        x_join_mode;
   logic              x_spill;
   logic              x_accept;
@@ -324,10 +328,10 @@ module reorder_engine
   // register until the pipeline takes it; the decide stage checks again.
   // The scan also keeps the flow with the oldest gap that has held segments,
   // and at the end of each pass asks for its eviction when the quota is full.
-  // A tail within the prefetch distance is prefetched back once evicted, so a
-  // flow whose tail lies beyond it goes first, and a flow that has held a
-  // prefetched segment since its last held arrival is not taken for a tail
-  // within it. A segment is thus never evicted again as soon as it returns.
+  // A tail within the prefetch distance may be prefetched back once evicted,
+  // so a flow whose tail lies beyond it goes first. Any flow with held
+  // segments may be chosen, since a segment evicted within the distance is
+  // not read back ahead of its turn while spilling is on.
   logic                   scan_req;
   logic [FLOW_W-1:0]      scan_req_flow;
   logic                   scan_req_expired;   // the gap was expired and has not moved since
@@ -345,6 +349,7 @@ module reorder_engine
   logic                   evict_req;
   logic [FLOW_W-1:0]      evict_req_flow;
   logic                   refused_valid;      // last victim flow, passed over once
+  logic                   refused_fresh;      // its refusal came in the current pass
   logic [FLOW_W-1:0]      refused_flow;
   logic                   evict_take;
   logic                   quota_full;     // a new held segment could pass the quota
@@ -355,7 +360,6 @@ module reorder_engine
   logic              s_stale;          // the flow was written back while its flags were read
   logic [FLOW_W-1:0] s_flow;
   logic              s_evictable;
-  logic              s_returned;
   /* verilator lint_off UNUSEDSIGNAL */
   flow_flags_t       s_flags;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -416,7 +420,6 @@ module reorder_engine
       s_stale <= 1'b0;
       s_flow <= '0;
       s_evictable <= 1'b0;
-      s_returned <= 1'b0;
       scan_req_expired <= 1'b0;
       s_flags <= '0;
       scan_req <= 1'b0;
@@ -430,11 +433,15 @@ module reorder_engine
       evict_req <= 1'b0;
       evict_req_flow <= '0;
       refused_valid <= 1'b0;
+      refused_fresh <= 1'b0;
       refused_flow <= '0;
     end else begin
-      // an eviction that did not happen leaves its flow out of the next pass
+      // An eviction that did not happen leaves its flow out of the next whole
+      // pass. The report may come after the scan has passed the flow, so the
+      // exclusion is kept over the end of the pass in which it came.
       if (x_accept && x_accept_kind == REQ_EVICT_DONE && x_evict_skipped) begin
         refused_valid <= 1'b1;
+        refused_fresh <= 1'b1;
         refused_flow <= w_flow;
       end
       s_valid <= init_done && !scan_hold;
@@ -444,7 +451,6 @@ module reorder_engine
         scan_req_expired <= 1'b0;
       s_flags <= flags[scan_flow];
       s_evictable <= evictable[scan_flow];
-      s_returned <= returned[scan_flow];
       if (scan_hold)
         scan_flow <= s_flow;
       else if (init_done)
@@ -464,7 +470,7 @@ module reorder_engine
           scan_req_flow <= s_flow;
           scan_req_expired <= scan_expired;
         end
-        if (s_flags.held_any && (s_evictable || !s_returned) && !(refused_valid && refused_flow == s_flow)
+        if (s_flags.held_any && !(refused_valid && refused_flow == s_flow)
             && (!best_valid || (s_evictable && !best_far) || (s_evictable == best_far && scan_age >= best_age))) begin
           best_valid <= 1'b1;
           best_far <= s_evictable;
@@ -473,7 +479,9 @@ module reorder_engine
         end
         if (s_flow == 7'd127) begin
           best_valid <= 1'b0;
-          refused_valid <= 1'b0;
+          refused_fresh <= 1'b0;
+          if (!refused_fresh)
+            refused_valid <= 1'b0;
           if (best_valid && quota_near && evict_possible && evict_idle && !evict_req) begin
             evict_req <= 1'b1;
             evict_req_flow <= best_flow;
@@ -1533,9 +1541,10 @@ module reorder_engine
         flags[i].want <= 1'b0;
       end
       evictable <= '0;
-      returned <= '0;
+      evicted_near <= '0;
     end else begin
-      // A new prefetch distance is judged again for every flow with a gap.
+      // A new prefetch distance or spill enable is judged again for every flow
+      // with a gap, since either moves the distance of a flow.
       // The scan updates that follow also judge the tails again.
       if (distance_changed)
         for (int i = 0; i < FLOWS; i++)
@@ -1544,35 +1553,41 @@ module reorder_engine
         flags[w_flow] <= w_flags_now;
         flags[w_flow].want <= prefetch_wait;
         evictable[w_flow] <= tail_far;
+        evicted_near[w_flow] <= w_word.e_head != '0 && (evicted_near[w_flow] || join_near);
       end
-      if (x_mark)
-        returned[w_flow] <= x_spill;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       distance_q <= '0;
+      spill_enable_q <= 1'b0;
       distance_changed <= 1'b0;
     end else begin
       distance_q <= cfg.prefetch_distance;
-      distance_changed <= distance_q != cfg.prefetch_distance;
+      spill_enable_q <= cfg.spill_enable;
+      distance_changed <= distance_q != cfg.prefetch_distance || spill_enable_q != cfg.spill_enable;
     end
   end
 
   // EVICTION CANDIDATE
   assign tail_far = w_word.count != '0 && ahead(w_word.t_res, w_word.expected[6:0]) > {4'd0, cfg.prefetch_distance};
+  assign join_near = x_join && ahead(x_join_res, w_word.expected[6:0]) <= {4'd0, cfg.prefetch_distance};
 
   // PREFETCH START
   // The evicted head is next to release or within the prefetch distance. An
   // update that joins a segment to the evicted list, or meets a change of that
   // list, leaves the prefetch to the scan, because the descriptors may still
-  // be linked.
+  // be linked. While spilling is on, a flow that had a segment evicted within
+  // the distance is read back only when its head is next, so that a segment
+  // never goes out and back over and over with no traffic.
+  assign w_distance = (cfg.spill_enable && evicted_near[w_flow]) ? 3'd0 : cfg.prefetch_distance;
+
   always_comb begin
     new_ev_off = ahead(w_word.e_res, w_word.expected[6:0]);
     prefetch_go = 1'b0;
     prefetch_wait = 1'b0;
-    if (w_valid && w_word.e_head != '0 && new_ev_off <= {4'd0, cfg.prefetch_distance}) begin
+    if (w_valid && w_word.e_head != '0 && new_ev_off <= {4'd0, w_distance}) begin
       if (w_pf_check && prefetch_idle && !prefetch_active)
         prefetch_go = 1'b1;
       else if (w_pf_check || w_pf_after_done || w_pf_hold)
@@ -1645,6 +1660,7 @@ module reorder_engine
     x_victim_seq <= full_seq(word.t_res, word.expected);
     x_ev_head <= word.e_head;
     x_join_mode <= join_mode;
+    x_join_res <= d_res;
     x_accept_kind <= d_kind;
     x_evict_skipped <= d_status == ST_SKIP;
   end
diff --git a/rtl/spill_core.sv b/rtl/spill_core.sv
index 9222160..0babbb2 100644
--- a/rtl/spill_core.sv
+++ b/rtl/spill_core.sv
@@ -1065,7 +1065,9 @@ module spill_core
   assign busy_valid[1] = ev_state inside {EV_JOIN_READ, EV_JOIN_WAIT, EV_SELF_WRITE, EV_TAIL_READ,
                                           EV_TAIL_WAIT, EV_TAIL_WRITE, EV_HEAD_WRITE};
   assign busy_flow[1] = ev_flow;
-  assign prefetch_active = pf_state != PF_IDLE;
+  // A prefetch no longer holds its flow once its report is taken, so an update
+  // deciding in that cycle judges the next evicted head itself.
+  assign prefetch_active = pf_state != PF_IDLE && pf_state != PF_FREE && !(pf_state == PF_REPORT && pf_accept);
   assign prefetch_active_flow = pf_flow;
 
   // Every evicted segment still listed at a mem reset is counted lost, one a
