diff --git a/rtl/egress.sv b/rtl/egress.sv
index 66abd56..79b9afd 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -17,6 +17,7 @@ module egress
   input  logic [1:0][6:0]        rel_lines,
   input  logic [1:0][3:0]        rel_bytes,
   output logic [3:0]             rel_count,
+  output logic                   rel_stopped,       // no line left at the egress port for 8 cycles
 
   // SEGMENT BEING RECEIVED
   input  logic                   live_active,
@@ -192,6 +193,7 @@ module egress
 
   // While the list drains, new releases wait, so that it empties.
   assign rq_stuck = rq_still == 4'd8;
+  assign rel_stopped = rq_stuck;
   assign rel_count = rq_stuck ? ow_count : ov_count != '0 ? 4'd4 + ow_count : rq_count;
   assign rq_head = rq[rq_rd];
   assign bypass = take_new && rq_count == '0 && ov_count == '0 && rel_valid != 2'b00;
diff --git a/rtl/rbm.sv b/rtl/rbm.sv
index ff2ea6a..b01106f 100644
--- a/rtl/rbm.sv
+++ b/rtl/rbm.sv
@@ -348,6 +348,7 @@ module rbm #(
   logic [1:0][6:0]              rel_lines;
   logic [1:0][3:0]              rel_bytes;
   logic [3:0]                   rel_count;
+  logic                         rel_stopped;
   logic                         evict_possible;
   logic                         evict_idle;
   logic                         prefetch_idle;
@@ -451,6 +452,7 @@ module rbm #(
     .rel_lines            (rel_lines),
     .rel_bytes            (rel_bytes),
     .rel_count            (rel_count),
+    .rel_stopped          (rel_stopped),
     .evict_possible       (evict_possible),
     .evict_idle           (evict_idle),
     .prefetch_idle        (prefetch_idle),
@@ -641,6 +643,7 @@ module rbm #(
     .rel_lines       (rel_lines),
     .rel_bytes       (rel_bytes),
     .rel_count       (rel_count),
+    .rel_stopped     (rel_stopped),
     .live_active     (live_active),
     .live_recent     (live_recent),
     .live_first      (live_first),
diff --git a/rtl/reorder_engine.sv b/rtl/reorder_engine.sv
index 2433e46..33aeb9a 100644
--- a/rtl/reorder_engine.sv
+++ b/rtl/reorder_engine.sv
@@ -73,6 +73,7 @@ module reorder_engine
   output logic [1:0][6:0]        rel_lines,
   output logic [1:0][3:0]        rel_bytes,
   input  logic [3:0]             rel_count,
+  input  logic                   rel_stopped,       // egress has taken no line for 8 cycles
 
   // SPILL CORE
   input  logic                   evict_possible,
@@ -490,7 +491,6 @@ module reorder_engine
   logic              h_valid;
   logic [FLOW_W-1:0] h_flow;
   logic [PAGE_W-1:0] h_page;
-  logic              h_release;      // release, or discard of a duplicate
   logic              h_chain;        // more held segments follow
   logic              h_gap;
   logic              h_granted;      // its link read returns this cycle
@@ -557,7 +557,7 @@ module reorder_engine
     return hit;
   endfunction
 
-  // FREE QUEUE FOR DISCARDED AND EVICTED SEGMENTS
+  // FREE QUEUE FOR EVICTED AND DROPPED COPIES
   logic [PAGE_W-1:0] fq [4];
   logic [1:0]        fq_rd;
   logic [1:0]        fq_wr;
@@ -595,6 +595,7 @@ module reorder_engine
   logic              ing_retried;    // the last decide refused a first line
   logic              ing_retried_slot;
   logic              order_retry;    // refused behind an older first line of its flow
+  logic              chain_yield;    // the chain step in decide gives up the head stage
   logic [FLOW_W-1:0] ing_retried_flow;
 
   assign other_req = walk_fix_req || (sp_valid && !spill_held) || evict_req || (scan_req && !scan_inflight)
@@ -1333,7 +1334,7 @@ module reorder_engine
         retry = 1'b0;
 
       // a victim choice changes nothing in the flow
-      write_state = !retry && d_src != SRC_EVICT;
+      write_state = (!retry || chain_yield) && d_src != SRC_EVICT;
       if (retry) begin
         rel_now = 1'b0;
         head_action = HEAD_NONE;
@@ -1378,6 +1379,17 @@ module reorder_engine
     ing_retried_flow <= d_flow;
   end
 
+  // CHAIN STEP GIVEN UP
+  // A chain keeps the head stage for its whole length, so a first line of
+  // another flow that fills a gap would be refused until the chain ends.
+  // Once egress has stopped, the chain step after such a refusal releases
+  // nothing, even when it is refused itself: the flow's word takes the new
+  // head with the count and expected sequence kept, the kick hands the rest
+  // to the scan, and the head stage is left empty for the refused line. The
+  // term comes from registers (h_inflight marks the chain step in decide),
+  // and it acts only on the write-back registers and the head stage.
+  assign chain_yield = h_inflight && rel_stopped && ing_retried && ing_retried_flow != h_flow;
+
   // FLAGS OF THE UPDATE
   always_comb begin
     next_flags = dflags;
@@ -1416,8 +1428,16 @@ module reorder_engine
       w_flow <= d_flow;
       w_word <= next;
       w_flags <= next_flags;
+      if (chain_yield) begin
+        w_word.count <= word.count;
+        w_word.expected <= word.expected;
+        w_flags.gap_open <= 1'b1;
+        w_flags.held_any <= 1'b1;
+        w_flags.skip <= dflags.skip;
+        w_flags.kick <= 1'b1;
+      end
       w2_word <= w_word;
-      w_moved <= gap_changed;
+      w_moved <= gap_changed && !chain_yield;
       w_was_open <= dflags.gap_open;
       w2_gap_changed <= w_gap_changed;
     end
@@ -1511,20 +1531,23 @@ module reorder_engine
       x_drop_window <= 1'b0;
       x_timeout <= 1'b0;
     end else begin
-      x_rel <= rel_now;
+      // A held head at the expected sequence was released by an earlier
+      // decision and only waits for the head stage, so a first line with its
+      // sequence is late. The held copy goes and the line is dropped by a note.
+      x_rel <= rel_now && head_action != HEAD_DISCARD;
       x_mark <= mark_now;
       x_wq_push <= wq_push;
       x_free <= free_now;
       x_walk <= walk_start;
       x_remove <= remove_start;
       x_victim <= victim;
-      x_discard <= discard;
+      x_discard <= discard && !chain_yield;
       x_join <= list_join;
       x_spill <= d_valid && d_src == SRC_SPILL;
       x_accept <= d_valid && d_src == SRC_SPILL && !retry;
       x_walk_done <= d_valid && d_src == SRC_WALK && !retry;
       x_walk_retry <= d_valid && d_src == SRC_WALK && retry;
-      x_drop_note <= drop_note;
+      x_drop_note <= drop_note || head_action == HEAD_DISCARD;
       x_drop_late <= drop_late;
       x_drop_quota <= drop_quota;
       x_drop_window <= drop_window;
@@ -1663,7 +1686,6 @@ module reorder_engine
       h_valid <= 1'b0;
       h_flow <= '0;
       h_page <= '0;
-      h_release <= 1'b0;
       h_chain <= 1'b0;
       h_gap <= 1'b0;
       h_granted <= 1'b0;
@@ -1697,9 +1719,8 @@ module reorder_engine
         h_valid <= 1'b1;
         h_flow <= d_flow;
         h_page <= act_head;
-        h_release <= head_action == HEAD_RELEASE;
         h_chain <= head_more;
-        h_gap <= head_gap && !rel_now;
+        h_gap <= head_gap && (!rel_now || head_action == HEAD_DISCARD);
         h_granted <= decide_rd_req && decide_rd_gnt && !wq_hit_decide;
         h_forward <= decide_rd_req && forward_hit;
         h_forward_entry <= il_data;
@@ -1707,6 +1728,10 @@ module reorder_engine
         h_live <= live_active && live_first == act_head;
         h_bank <= live_bank;
       end
+      if (chain_yield) begin
+        h_valid <= 1'b0;
+        h_have <= 1'b0;
+      end
     end
   end
 
@@ -1721,7 +1746,7 @@ module reorder_engine
                        || (x_wq_push && x_wq_item.page[7:1] == walk_cur[7:1])
                        || (ing_write_valid && ing_write_word == walk_cur[7:1]);
 
-  assign rel_valid[1] = h_valid && h_got && h_release;
+  assign rel_valid[1] = h_valid && h_got;
   assign rel_flow[1] = h_flow;
   assign rel_page[1] = h_page;
   assign rel_bank[1] = h_bank;
@@ -1732,7 +1757,7 @@ module reorder_engine
   assign rel_lines[1] = '0;
   assign rel_bytes[1] = '0;
 
-  assign release_note_valid = h_valid && h_got && h_release;
+  assign release_note_valid = h_valid && h_got;
   assign release_note_page = h_page;
 
   // The spill core learns of every held segment that leaves its list.
@@ -1753,16 +1778,10 @@ module reorder_engine
       fq_wr <= '0;
       fq_count <= '0;
     end else begin
-      logic push_head;
       logic pop;
       logic [1:0] wr;
-      push_head = h_valid && h_got && !h_release;
       pop = chain_free_valid && chain_free_ready;
       wr = fq_wr;
-      if (push_head) begin
-        fq[wr] <= h_page;
-        wr = wr + 2'd1;
-      end
       if (x_free) begin
         fq[wr] <= x_free_page;
         wr = wr + 2'd1;
@@ -1770,7 +1789,7 @@ module reorder_engine
       fq_wr <= wr;
       if (pop)
         fq_rd <= fq_rd + 2'd1;
-      fq_count <= fq_count + 3'(push_head) + 3'(x_free) - 3'(pop);
+      fq_count <= fq_count + 3'(x_free) - 3'(pop);
     end
   end
 
