diff --git a/tb/rbm_directed.sv b/tb/rbm_directed.sv
index f678739..2995687 100644
--- a/tb/rbm_directed.sv
+++ b/tb/rbm_directed.sv
@@ -92,6 +92,9 @@ module rbm_directed (
   `include "rbm_directed_head_reads.svh"
   `include "rbm_directed_bank_slots.svh"
   `include "rbm_directed_prefetch_duplicate.svh"
+  `include "rbm_directed_refill.svh"
+  `include "rbm_directed_chain_turns.svh"
+  `include "rbm_directed_evict_drops.svh"
 
   // SECTIONS
   // Each section starts from a power-up of all three domains.
@@ -127,6 +130,17 @@ module rbm_directed (
         "failed_duplicate": test_failed_duplicate(0);
         "cancelled_duplicate": test_failed_duplicate(1);
         "unhold_load": test_unhold_load();
+        "chain_refill": test_chain_refill();
+        "stream_refill": test_stream_refill();
+        "late_refill": test_late_refill();
+        "expiry_refill": test_expiry_refill();
+        "timeout_refill": test_timeout_refill();
+        "copy_refill": test_copy_refill();
+        "evict_refill": test_evict_refill();
+        "prefetch_refill": test_prefetch_refill();
+        "walk_fills": test_walk_fills();
+        "chain_turns": test_chain_turns();
+        "evict_drops": test_evict_drops();
         default: fail("unknown section");
       endcase
     end
diff --git a/tb/rbm_directed_chain_turns.svh b/tb/rbm_directed_chain_turns.svh
new file mode 100644
index 0000000..c6334e3
--- /dev/null
+++ b/tb/rbm_directed_chain_turns.svh
@@ -0,0 +1,83 @@
+  // EVICTED CHAINS TAKING TURNS
+  // Four flows each hold a 32-page segment at 502 behind a gap at 501, and
+  // QUOTA 64 then evicts the four one after another while one-line segments
+  // arrive at line rate on other flows. While that stream runs, the chain
+  // walker gets few turns on the link read port, so the freed chains of the
+  // evictions gather in the chain queue and are then walked in turns, a page
+  // of each, with every rest going back to the queue under its own page
+  // bound. A bound stored for the wrong entry ends a walk early and leaves
+  // its last pages out of the free list. Two more flows are then evicted
+  // with the walker idle, so that each new chain takes a queue entry whose
+  // last bound was stored by the turns and is small. The gap fills prefetch
+  // the six segments back, and every page must come back free.
+  //
+  // The stream is in order and egress runs. Late segments would not do,
+  // because the one-page chains of their drops are queued in between and
+  // each writes a full bound into the entries that a misplaced bound reaches.
+  localparam int TURN_FIRST_FLOW = 60;
+  localparam int TURN_FLOWS = 4;
+  localparam int TURN_LATER = 2;
+
+  task automatic test_chain_turns();
+    logic [31:0] counts [COUNTERS];
+    logic [31:0] pages;
+    bit stream_stop;
+    int segments;
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    reg_write(PREFETCH, 0);
+    reg_write(QUOTA, 192);
+    for (int f = 0; f < TURN_FLOWS + TURN_LATER; f++) begin
+      expect_release(TURN_FIRST_FLOW + f, 500, 16);
+      send_segment(TURN_FIRST_FLOW + f, 500, 16);
+    end
+    drain();
+    check_idle();
+
+    // long segments held
+    for (int f = 0; f < TURN_FLOWS; f++)
+      send_segment(TURN_FIRST_FLOW + f, 502, 2048);
+    repeat (20) @(posedge core_clk);
+    reg_read(PAGES, pages);
+    expect_equal("waiting pages with the long segments held", pages[24:16], 32 * TURN_FLOWS);
+
+    // evictions amid one-line segments
+    reg_write(QUOTA, 64);
+    stream_start();
+    stream_stop = 0;
+    fork
+      while (!stream_stop)
+        stream_segments(1);
+      begin
+        wait_counter(EVICTS, TURN_FLOWS, "EVICTS of the long segments", 1000);
+        repeat (200) @(posedge core_clk);
+        stream_stop = 1;
+      end
+    join
+    reg_write(QUOTA, 128);
+    drain();
+
+    // later evictions, each walked alone
+    for (int f = TURN_FLOWS; f < TURN_FLOWS + TURN_LATER; f++)
+      send_segment(TURN_FIRST_FLOW + f, 502, 2048);
+    reg_write(QUOTA, 64);
+    wait_counter(EVICTS, TURN_FLOWS + TURN_LATER, "EVICTS of the later long segments", 1000);
+    reg_write(QUOTA, 128);
+    repeat (200) @(posedge core_clk);
+
+    // gap fills
+    for (int f = 0; f < TURN_FLOWS + TURN_LATER; f++) begin
+      expect_release(TURN_FIRST_FLOW + f, 501, 16);
+      expect_release(TURN_FIRST_FLOW + f, 502, 2048);
+      send_segment(TURN_FIRST_FLOW + f, 501, 16);
+    end
+    drain();
+
+    segments = 3 * (TURN_FLOWS + TURN_LATER) + stream_sent;
+    counts = '{segments, segments, 0, 0, 0, 0, 0, TURN_FLOWS + TURN_LATER, 0, TURN_FLOWS + TURN_LATER, 0, 0};
+    check_counters(counts);
+    check_idle();
+    check_balance();
+  endtask
diff --git a/tb/rbm_directed_evict_drops.svh b/tb/rbm_directed_evict_drops.svh
new file mode 100644
index 0000000..dee1e1d
--- /dev/null
+++ b/tb/rbm_directed_evict_drops.svh
@@ -0,0 +1,67 @@
+  // EVICTIONS AMID DROPS
+  // Four flows each hold a 32-page segment at 502 behind a gap at 501. With
+  // late one-line segments dropped throughout and egress stopped, QUOTA 64
+  // evicts the four one after another, so the walker returns each freed
+  // 32-page chain in turns with the pages of the drops. The ingress bound is
+  // judged meanwhile. The gap fills then prefetch the four segments back with
+  // egress running, and every page must come back free.
+  localparam int DROP_FIRST_FLOW = 60;
+  localparam int DROP_FLOWS = 4;
+
+  task automatic test_evict_drops();
+    logic [31:0] counts [COUNTERS];
+    logic [31:0] pages;
+    int segments;
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    reg_write(PREFETCH, 0);
+    reg_write(QUOTA, 192);
+    late_stream_sync();
+    for (int f = 0; f < DROP_FLOWS; f++) begin
+      expect_release(DROP_FIRST_FLOW + f, 500, 16);
+      send_segment(DROP_FIRST_FLOW + f, 500, 16);
+    end
+    drain();
+    check_idle();
+
+    // four long segments held
+    arm_bound();
+    for (int f = 0; f < DROP_FLOWS; f++)
+      send_segment(DROP_FIRST_FLOW + f, 502, 2048);
+    repeat (20) @(posedge core_clk);
+    reg_read(PAGES, pages);
+    expect_equal("waiting pages with the long segments held", pages[24:16], 32 * DROP_FLOWS);
+
+    // evictions amid drops, egress stopped
+    stop_egress();
+    reg_write(QUOTA, 64);
+    late_stop = 0;
+    fork
+      late_stream();
+      begin
+        wait_counter(EVICTS, DROP_FLOWS, "EVICTS of the long segments", 1000);
+        repeat (200) @(posedge core_clk);
+        late_stop = 1;
+      end
+    join
+    reg_write(QUOTA, 128);
+    repeat (40) @(posedge core_clk);
+    disarm_bound();
+    start_egress();
+
+    // gap fills
+    for (int f = 0; f < DROP_FLOWS; f++) begin
+      expect_release(DROP_FIRST_FLOW + f, 501, 16);
+      expect_release(DROP_FIRST_FLOW + f, 502, 2048);
+      send_segment(DROP_FIRST_FLOW + f, 501, 16);
+    end
+    drain();
+
+    segments = 1 + 3 * DROP_FLOWS;
+    counts = '{segments + late_sent, segments, late_sent, 0, 0, 0, 0, DROP_FLOWS, 0, DROP_FLOWS, 0, 0};
+    check_counters(counts);
+    check_idle();
+    check_balance();
+  endtask
diff --git a/tb/rbm_directed_refill.svh b/tb/rbm_directed_refill.svh
new file mode 100644
index 0000000..bd668e7
--- /dev/null
+++ b/tb/rbm_directed_refill.svh
@@ -0,0 +1,557 @@
+  // INGRESS BOUND WITH EGRESS STOPPED
+  // While out_ready is low, in_ready must not stay low for 8 cycles or more
+  // before the free pages reach the reserve (RBM slice interface, sections
+  // Ingress and Quota and reserve). A section arms the monitor below at idle,
+  // with every page free. From then on, pages_taken counts every page that an
+  // accepted line opened, and nothing is subtracted for pages freed since, so
+  // 256 less that count is a floor of the free pages. The monitor judges a
+  // cycle only when that floor, less the pages that a prefetch may have
+  // reserved (reserve_extra), is above the reserve of 32. A segment of a flow
+  // marked in dropped_flow is dropped on arrival, and its page counts as taken
+  // for RETURN_CYCLES cycles after its line, the time allowed for the slice to
+  // hand it back.
+  localparam int BOUND_CYCLES = 8;
+  localparam int BUFFER_PAGES = 256;
+  localparam int RESERVE_PAGES = 32;
+  localparam int RETURN_CYCLES = 128;
+
+  bit          bound_armed;
+  int          pages_taken;
+  int          reserve_extra;      // 32 while a prefetch can be in flight
+  int          bound_line;         // line of the arriving segment
+  longint      section_cycle;
+  bit          dropped_flow [128];
+  longint      returning [$];      // line cycles of pages of dropped one-line segments
+  longint      low_first;          // first cycle of the current low run
+  int          low_run;
+  int          low_floor;          // smallest free-page floor in the run
+  int          bound_runs;         // runs of 8 cycles or more in the section
+  int          longest_run;
+
+  always @(posedge core_clk) begin
+    if (!active || !core_rst_n) begin
+      section_cycle = 0;
+      bound_line = 0;
+    end else begin
+      int floor_pages;
+      section_cycle++;
+
+      // pages opened by ingress
+      if (in_valid && in_ready) begin
+        if (in_start)
+          bound_line = 0;
+        if (in_start && in_end && dropped_flow[in_flow])
+          returning.push_back(section_cycle);
+        else if (bound_line % 4 == 0)
+          pages_taken++;
+        bound_line++;
+      end
+      while (returning.size() > 0 && section_cycle - returning[0] > RETURN_CYCLES)
+        void'(returning.pop_front());
+
+      // judged cycles
+      floor_pages = BUFFER_PAGES - pages_taken - returning.size();
+      if (bound_armed && !out_ready && !in_ready && floor_pages - reserve_extra > RESERVE_PAGES) begin
+        if (low_run == 0) begin
+          low_first = section_cycle;
+          low_floor = floor_pages;
+        end
+        low_run++;
+        if (floor_pages < low_floor)
+          low_floor = floor_pages;
+      end else begin
+        end_low_run();
+      end
+    end
+  end
+
+  function automatic void end_low_run();
+    if (low_run >= BOUND_CYCLES) begin
+      bound_runs++;
+      fail($sformatf("in_ready low for %0d cycles in a row, cycles %0d to %0d, with out_ready low and at least %0d pages free",
+                     low_run, low_first, low_first + low_run - 1, low_floor));
+    end
+    if (low_run > longest_run)
+      longest_run = low_run;
+    low_run = 0;
+  endfunction
+
+  // Arm only at idle, after check_idle has read every page free.
+  task automatic arm_bound(input int extra = 0);
+    @(posedge core_clk);
+    pages_taken = 0;
+    returning.delete();
+    reserve_extra = extra;
+    low_run = 0;
+    bound_runs = 0;
+    longest_run = 0;
+    bound_armed = 1;
+  endtask
+
+  task automatic disarm_bound();
+    @(posedge core_clk);
+    end_low_run();
+    bound_armed = 0;
+    foreach (dropped_flow[f])
+      dropped_flow[f] = 0;
+    $display("rbm_directed: %s: longest judged in_ready low run %0d cycles, %0d runs of %0d or more",
+             section, longest_run, bound_runs, BOUND_CYCLES);
+  endtask
+
+  // out_ready moves just after an edge, as every other slice input does.
+  task automatic stop_egress();
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    out_ready <= 0;
+  endtask
+
+  task automatic start_egress();
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    out_ready <= 1;
+  endtask
+
+  // One-line in-order segments on four flows, offered back to back or with
+  // idle cycles before each.
+  localparam int STREAM_FIRST_FLOW = 40;
+  localparam int STREAM_FLOWS = 4;
+  int stream_seq [STREAM_FLOWS];
+  int stream_sent;
+
+  task automatic stream_segments(input int count, input int idle = 0);
+    for (int i = 0; i < count; i++) begin
+      int f = stream_sent % STREAM_FLOWS;
+      repeat (idle) @(posedge core_clk);
+      expect_release(STREAM_FIRST_FLOW + f, stream_seq[f], 16);
+      send_segment(STREAM_FIRST_FLOW + f, stream_seq[f], 16);
+      stream_seq[f]++;
+      stream_sent++;
+    end
+  endtask
+
+  task automatic stream_start();
+    foreach (stream_seq[f])
+      stream_seq[f] = 700 + 50 * f;
+    stream_sent = 0;
+  endtask
+
+  // Late one-line segments on a flow already past them. Each is dropped on
+  // arrival and its page handed back, so the stream can run for as long as a
+  // section waits on the slice without using up the page buffer.
+  localparam int LATE_STREAM_FLOW = 46;
+  int late_sent;
+  bit late_stop;
+  int insert_flow = -1;          // a segment to send between two late ones
+  int insert_seq;
+
+  task automatic late_stream_sync();
+    expect_release(LATE_STREAM_FLOW, 100, 16);
+    send_segment(LATE_STREAM_FLOW, 100, 16);
+    drain();
+  endtask
+
+  task automatic late_stream();
+    dropped_flow[LATE_STREAM_FLOW] = 1;
+    late_sent = 0;
+    while (!late_stop) begin
+      if (insert_flow >= 0) begin
+        send_segment(insert_flow, insert_seq, 16);
+        insert_flow = -1;
+      end
+      send_segment(LATE_STREAM_FLOW, 50, 16);
+      late_sent++;
+    end
+  endtask
+
+  // A 32-page segment at 502 and one-line segments behind it wait for 501.
+  localparam int CHAIN_BEHIND = 15;
+
+  task automatic hold_chain(input int flow, input int behind = CHAIN_BEHIND, input bit copy = 0);
+    logic [31:0] pages;
+    expect_release(flow, 500, 16);
+    send_segment(flow, 500, 16);
+    drain();
+    check_idle();
+    arm_bound();
+    send_segment(flow, 502, 2048);
+    if (copy)
+      send_segment(flow, 502, 2048);
+    for (int s = 0; s < behind; s++)
+      send_segment(flow, 503 + s, 16);
+  endtask
+
+  task automatic expect_chain(input int flow, input int behind = CHAIN_BEHIND, input bit skipped = 0);
+    expect_release(flow, 502, 2048, skipped);
+    for (int s = 0; s < behind; s++)
+      expect_release(flow, 503 + s, 16);
+  endtask
+
+  task automatic finish_section(input logic [31:0] counts [COUNTERS]);
+    repeat (40) @(posedge core_clk);
+    disarm_bound();
+    start_egress();
+    drain();
+    check_counters(counts);
+    check_idle();
+    check_balance();
+  endtask
+
+  // GAP FILL RELEASING A LONG CHAIN
+  // Flow 30 waits with a 32-page segment (128 lines) and 15 one-line
+  // segments behind it. With out_ready low and one-line segments arriving on
+  // other flows, the gap fill releases all 16 in one chain. Release 1.0 held
+  // in_ready low here for 21 cycles with 197 pages free.
+  // The first segments after egress stops come STREAM_IDLE cycles apart, so
+  // that releases have moved to the release list before the line-rate part.
+  // The step from the egress queue to the list is checked at line rate in
+  // stream_refill.
+  localparam int STREAM_BEFORE = 8;
+  localparam int STREAM_IDLE = 12;
+  localparam int STREAM_AFTER = 48;
+
+  task automatic test_chain_refill();
+    logic [31:0] counts [COUNTERS];
+    logic [31:0] pages;
+    int segments;
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    hold_chain(30);
+    repeat (20) @(posedge core_clk);
+    reg_read(PAGES, pages);
+    expect_equal("waiting pages with the chain held", pages[24:16], 32 + CHAIN_BEHIND);
+
+    // gap fill amid one-line segments, egress stopped
+    stop_egress();
+    stream_start();
+    stream_segments(STREAM_BEFORE, STREAM_IDLE);
+    expect_release(30, 501, 16);
+    expect_chain(30);
+    send_segment(30, 501, 16);
+    stream_segments(STREAM_AFTER);
+
+    segments = 1 + 1 + CHAIN_BEHIND + 1 + stream_sent;
+    counts = '{segments, segments, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // ONE-LINE SEGMENTS ALONE
+  // The same stream with egress stopped and no chain to release, as the
+  // baseline of the sections around it.
+  task automatic test_stream_refill();
+    logic [31:0] counts [COUNTERS];
+
+    set_base();
+    stall_percent = 0;
+    check_idle();
+    arm_bound();
+    stop_egress();
+    stream_start();
+    stream_segments(STREAM_BEFORE + STREAM_AFTER + 64);
+    counts = '{stream_sent, stream_sent, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // LATE SEGMENTS ALONE
+  // The late stream with egress stopped for 600 cycles, as the baseline of
+  // the sections that run it.
+  task automatic test_late_refill();
+    logic [31:0] counts [COUNTERS];
+
+    set_base();
+    stall_percent = 0;
+    late_stream_sync();
+    check_idle();
+    arm_bound();
+    stop_egress();
+    late_stop = 0;
+    fork
+      late_stream();
+      begin
+        repeat (600) @(posedge core_clk);
+        late_stop = 1;
+      end
+    join
+    counts = '{1 + late_sent, 1, late_sent, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // CHAIN RELEASED BY A FAR-AHEAD ARRIVAL
+  // As chain_refill on flow 31, but the gap expires at once, as for a
+  // timeout, when a far-ahead segment arrives. 501 is skipped and the frame
+  // from 502 has out_gap set.
+  task automatic test_expiry_refill();
+    logic [31:0] counts [COUNTERS];
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    hold_chain(31);
+    stop_egress();
+    stream_start();
+    stream_segments(STREAM_BEFORE, STREAM_IDLE);
+    expect_chain(31, CHAIN_BEHIND, 1);
+    send_segment(31, 702, 16);
+    stream_segments(STREAM_AFTER);
+
+    counts = '{1 + 1 + CHAIN_BEHIND + 1 + stream_sent, 1 + CHAIN_BEHIND + 1 + stream_sent, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // CHAIN RELEASED BY THE GAP TIMEOUT
+  // Flow 32 holds the chain with TIMEOUT 3, so the gap expires 512 to 1280
+  // cycles after 502 arrived. Late segments keep ingress busy meanwhile, with
+  // egress stopped, until the waiting pages read 0.
+  task automatic test_timeout_refill();
+    logic [31:0] counts [COUNTERS];
+    logic [31:0] pages;
+    int tries = 0;
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    late_stream_sync();
+    reg_write(TIMEOUT, 3);
+    hold_chain(32);
+    expect_chain(32, CHAIN_BEHIND, 1);
+    stop_egress();
+    late_stop = 0;
+    fork
+      late_stream();
+      begin
+        do begin
+          reg_read(PAGES, pages);
+          tries++;
+        end while (pages[24:16] != 0 && tries < 200);
+        if (pages[24:16] != 0)
+          fail($sformatf("PAGES reads %0d waiting pages %0d reads after the chain arrived", pages[24:16], tries));
+        repeat (100) @(posedge core_clk);
+        late_stop = 1;
+      end
+    join
+    reg_write(TIMEOUT, 0);
+
+    counts = '{1 + 1 + CHAIN_BEHIND + 1 + late_sent, 1 + 1 + CHAIN_BEHIND + 1, late_sent, 0, 0, 1, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // DROPPED COPY BEHIND A LONG RELEASE
+  // Flow 33 holds two copies of the 32-page segment and 14 one-line segments.
+  // The gap fill releases one copy and the chain behind it, and the other
+  // copy is dropped, so its pages are freed while the release is walked.
+  // QUOTA 192 keeps both copies on chip.
+  localparam int COPY_BEHIND = 14;
+
+  task automatic test_copy_refill();
+    logic [31:0] counts [COUNTERS];
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    reg_write(QUOTA, 192);
+    hold_chain(33, COPY_BEHIND, 1);
+    stop_egress();
+    stream_start();
+    stream_segments(STREAM_BEFORE, STREAM_IDLE);
+    expect_release(33, 501, 16);
+    expect_chain(33, COPY_BEHIND);
+    send_segment(33, 501, 16);
+    stream_segments(STREAM_AFTER);
+
+    counts = '{1 + 2 + COPY_BEHIND + 1 + stream_sent, 1 + 1 + COPY_BEHIND + 1 + stream_sent, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+    reg_write(QUOTA, 128);
+  endtask
+
+  // EVICTION WITH EGRESS STOPPED
+  // With QUOTA 64 the waiting 32-page segment of flow 34 is evicted while
+  // late segments keep ingress busy and egress is stopped. The eviction
+  // reads the chain and then frees it.
+  task automatic test_evict_refill();
+    logic [31:0] counts [COUNTERS];
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    reg_write(PREFETCH, 0);
+    late_stream_sync();
+    hold_chain(34, 0);
+    stop_egress();
+    reg_write(QUOTA, 64);
+    late_stop = 0;
+    fork
+      late_stream();
+      begin
+        wait_counter(EVICTS, 1, "EVICTS of 502 with egress stopped");
+        repeat (200) @(posedge core_clk);
+        late_stop = 1;
+      end
+    join
+    reg_write(QUOTA, 128);
+    expect_release(34, 501, 16);
+    expect_chain(34, 0);
+    send_segment(34, 501, 16);
+
+    counts = '{1 + 1 + 1 + 1 + late_sent, 1 + 1 + 1 + 1, late_sent, 0, 0, 0, 0, 1, 0, 1, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // PREFETCH RETURN INTO A CHAIN
+  // Flow 35 has 502 in external memory and 15 one-line segments on chip
+  // behind it. With egress stopped and late segments arriving, the gap fill
+  // starts the prefetch of 502, whose return releases it and the chain. The
+  // prefetch may reserve 32 pages throughout.
+  task automatic test_prefetch_refill();
+    logic [31:0] counts [COUNTERS];
+    int evicts = 0;
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    reg_write(PREFETCH, 0);
+    late_stream_sync();
+    expect_release(35, 500, 16);
+    send_segment(35, 500, 16);
+    drain();
+    check_idle();
+    arm_bound(RESERVE_PAGES);
+    reg_write(QUOTA, 64);
+    evict_one(35, 502, 2048, evicts);
+    reg_write(QUOTA, 128);
+    for (int s = 0; s < CHAIN_BEHIND; s++)
+      send_segment(35, 503 + s, 16);
+
+    stop_egress();
+    expect_release(35, 501, 16);
+    expect_chain(35);
+    late_stop = 0;
+    fork
+      late_stream();
+      begin
+        repeat (20) @(posedge core_clk);
+        insert_seq = 501;
+        insert_flow = 35;
+        wait_counter(PREFETCHES, 1, "PREFETCHES of 502 with egress stopped");
+        repeat (300) @(posedge core_clk);
+        late_stop = 1;
+      end
+    join
+
+    counts = '{1 + 1 + 1 + CHAIN_BEHIND + 1 + late_sent, 1 + 1 + 1 + CHAIN_BEHIND + 1, late_sent, 0, 0, 0, 0, 1, 0, 1, 0, 0};
+    finish_section(counts);
+  endtask
+
+  // RELEASE WALK UNDER GAP FILLS
+  // Flow 36 waits with a 32-page segment and flows 60 to 123 with a one-line
+  // segment each. With egress stopped, the gap fill of flow 36 starts the
+  // walk of the released 32 pages, and one-line gap fills on the other flows
+  // follow at line rate, so that a first line with a head release reaches
+  // the engine every two cycles for as long as the walk may take. PAGES is
+  // read throughout. The released segment may still count the pages that
+  // four cycles a page allow after its gap fill, and a one-line segment
+  // counts until FILL_SETTLE cycles after its own gap fill was taken.
+  //
+  // Ingress takes a gap fill only every third cycle or so, because it pauses
+  // after each head read that the engine asks again, so the walk is slowed
+  // here but not stopped.
+  localparam int FILL_FLOW = 36;
+  localparam int FILL_FIRST_FLOW = 60;
+  localparam int FILL_FLOWS = 64;
+  localparam int FILL_SETTLE = 16;
+
+  longint fill_start;
+  longint fill_taken [$];
+
+  function automatic int fill_allowed(longint asked);
+    int allowed;
+    longint walked;
+    walked = (asked - fill_start - FILL_SETTLE) / UNHOLD_CYCLES;
+    allowed = walked < 0 ? 32 : walked >= 32 ? 0 : 32 - int'(walked);
+    allowed += FILL_FLOWS;
+    foreach (fill_taken[i])
+      if (asked - fill_taken[i] >= FILL_SETTLE)
+        allowed--;
+    return allowed;
+  endfunction
+
+  task automatic check_fill_pages(inout int reads);
+    logic [31:0] pages;
+    longint asked;
+    int allowed;
+    asked = section_cycle;
+    allowed = fill_allowed(asked);
+    reg_read(PAGES, pages);
+    reads++;
+    if (pages[24:16] > allowed)
+      fail($sformatf("PAGES reads %0d waiting pages in a read from cycle %0d, %0d cycles after the gap fill of 32 pages, at most %0d allowed",
+                     pages[24:16], asked, asked - fill_start, allowed));
+  endtask
+
+  task automatic test_walk_fills();
+    logic [31:0] counts [COUNTERS];
+    logic [31:0] pages;
+    bit filling;
+    int reads = 0;
+
+    set_base();
+    stall_percent = 0;
+    reg_write(TIMEOUT, 0);
+    reg_write(QUOTA, 192);
+    expect_release(FILL_FLOW, 500, 16);
+    send_segment(FILL_FLOW, 500, 16);
+    for (int f = 0; f < FILL_FLOWS; f++) begin
+      expect_release(FILL_FIRST_FLOW + f, 100, 16);
+      send_segment(FILL_FIRST_FLOW + f, 100, 16);
+    end
+    drain();
+    check_idle();
+    arm_bound();
+    send_segment(FILL_FLOW, 502, 2048);
+    for (int f = 0; f < FILL_FLOWS; f++)
+      send_segment(FILL_FIRST_FLOW + f, 102, 16);
+    repeat (20) @(posedge core_clk);
+    reg_read(PAGES, pages);
+    expect_equal("waiting pages before the gap fills", pages[24:16], 32 + FILL_FLOWS);
+
+    // gap fills, egress stopped
+    stop_egress();
+    expect_release(FILL_FLOW, 501, 16);
+    expect_release(FILL_FLOW, 502, 2048);
+    for (int f = 0; f < FILL_FLOWS; f++) begin
+      expect_release(FILL_FIRST_FLOW + f, 101, 16);
+      expect_release(FILL_FIRST_FLOW + f, 102, 16);
+    end
+    fill_taken.delete();
+    filling = 1;
+    fork
+      begin
+        send_segment(FILL_FLOW, 501, 16);
+        fill_start = section_cycle;
+        for (int f = 0; f < FILL_FLOWS; f++) begin
+          send_segment(FILL_FIRST_FLOW + f, 101, 16);
+          fill_taken.push_back(section_cycle);
+        end
+        filling = 0;
+      end
+      begin
+        wait (fill_taken.size() > 0);
+        while (filling)
+          check_fill_pages(reads);
+      end
+    join
+
+    // PAGES is sampled well after the cycle that a read is judged from, so
+    // the reads above let a slow walk pass. The fills last longer than four
+    // cycles for each of the 32 pages, so a read at their end catches it.
+    check_fill_pages(reads);
+    repeat (UNHOLD_CYCLES * 32 + FILL_SETTLE) @(posedge core_clk);
+    reg_read(PAGES, pages);
+    expect_equal("waiting pages after the gap fills", pages[24:16], 0);
+    $display("rbm_directed: %s: %0d reads of PAGES during the fills, the last gap fill %0d cycles after the first",
+             section, reads, fill_taken[$] - fill_start);
+
+    counts = '{3 + 3 * FILL_FLOWS, 3 + 3 * FILL_FLOWS, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+    finish_section(counts);
+    reg_write(QUOTA, 128);
+  endtask
diff --git a/tb/rbm_ref_model.svh b/tb/rbm_ref_model.svh
index 11ea21d..5674163 100644
--- a/tb/rbm_ref_model.svh
+++ b/tb/rbm_ref_model.svh
@@ -125,6 +125,7 @@ class rbm_ref_model;
     slot_read_error.delete();
     recent.delete();
     leaving.delete();
+    giving_back.delete();
     unhold_cycle = 0;
     clear_counts();
     core_epoch++;
@@ -306,10 +307,60 @@ class rbm_ref_model;
     end
   endfunction
 
+  // FREE PAGES
+  // The model keeps no free-page count of its own, only a ceiling of the pages in use: every page that an
+  // unsent segment on chip may hold, every copy that may still wait, and the pages of a segment that was sent,
+  // dropped or skipped until FREE_SETTLE cycles after that or after its last line, whichever is later.
+  // A prefetch may also have reserved the pages of the segment that it brings back.
+  localparam int FREE_SETTLE = 128;
+  rbm_segment giving_back[$];     // sent, dropped or skipped, whose pages may not be free yet
+  longint last_ahead;             // cycle of the last first line ahead of its flow's expected sequence
+
+  function void give_back(rbm_segment seg);
+    seg.done_cycle = now;
+    giving_back.push_back(seg);
+  endfunction
+
+  function void drop_copies(rbm_flow_state f);
+    foreach (f.copies[i])
+      give_back(f.copies[i]);
+    f.copies.delete();
+  endfunction
+
+  function int pages_in_use_high(output int reserved_high);
+    int total = 0;
+    rbm_segment still[$];
+    reserved_high = 0;
+    foreach (giving_back[i]) begin
+      rbm_segment seg = giving_back[i];
+      longint last = seg.done_cycle > seg.end_cycle ? seg.done_cycle : seg.end_cycle;
+      if (seg.epoch == core_epoch && (!seg.complete || now - last <= FREE_SETTLE)) begin
+        total += seg.pages();
+        still.push_back(seg);
+      end
+    end
+    giving_back = still;
+    foreach (flows[f]) begin
+      foreach (flows[f].pending[s]) begin
+        rbm_segment seg = flows[f].pending[s];
+        bit prefetch = seg.spill_state == SPILL_OUT || seg.spill_state == SPILL_READING
+                       || (seg.spill_state == SPILL_BACK && now - seg.spill_cycle <= SPILL_SETTLE);
+        if (chip_status(seg) != 0)
+          total += seg.pages();
+        if (prefetch && seg.pages() > reserved_high)
+          reserved_high = seg.pages();
+      end
+      foreach (flows[f].copies[i])
+        total += flows[f].copies[i].pages();
+    end
+    return total;
+  endfunction
+
   // INGRESS
   function rbm_segment first_line(int flow, int seq, longint cycle);
     rbm_segment seg = new(next_id++, flow, seq, 0);
     seg.first_cycle = cycle;
+    seg.epoch = core_epoch;
     arrive(seg);
     return seg;
   endfunction
@@ -336,6 +387,8 @@ class rbm_ref_model;
     if (seg.flow == trace_flow)
       $display("trace %0d: ingress %s, expected %0d, distance %0d, %0d waiting", now, seg.name(), f.expected, d,
                f.waiting.num());
+    if (d != 0 && d < SEQ_MOD / 2)
+      last_ahead = now;
     if (d == 0) begin
       f.pending[seg.seq] = seg;
       f.expected = next_seq(seg.seq);
@@ -353,6 +406,7 @@ class rbm_ref_model;
 
   function void note_drop(rbm_segment seg, string reason);
     seg.dropped = reason;
+    give_back(seg);
     recent.push_back(seg);
     if (recent.size() > RECENT_KEEP)
       void'(recent.pop_front());
@@ -483,7 +537,7 @@ class rbm_ref_model;
     end else begin
       far_nogap++;
       f.duplicates = 0;
-      f.copies.delete();
+      drop_copies(f);
       f.gap_open = 0;
       f.expected = next_seq(seg.seq);
       f.pending[seg.seq] = seg;
@@ -500,10 +554,12 @@ class rbm_ref_model;
     foreach (f.copies[i])
       if (f.waiting.exists(f.copies[i].seq))
         kept.push_back(f.copies[i]);
+      else
+        give_back(f.copies[i]);
     f.copies = kept;
     if (f.waiting.num() == 0) begin
       f.duplicates = 0;
-      f.copies.delete();
+      drop_copies(f);
     end
   endfunction
 
@@ -594,6 +650,7 @@ class rbm_ref_model;
     if (last) begin
       seg.complete = 1;
       seg.length = seg.data.size();
+      seg.end_cycle = now;
     end
   endfunction
 
@@ -894,6 +951,7 @@ class rbm_ref_model;
                seg.maybe_dropped);
     if (f.pending.exists(seg.seq) && f.pending[seg.seq] == seg)
       f.pending.delete(seg.seq);
+    give_back(seg);
     recent.push_back(seg);
     if (recent.size() > RECENT_KEEP)
       void'(recent.pop_front());
@@ -1179,7 +1237,7 @@ class rbm_ref_model;
       f.expected = f.next_out;
       while (f.skip_free.exists(f.expected) && f.expected != seg.seq)
         f.expected = next_seq(f.expected);
-      f.copies.delete();
+      drop_copies(f);
       f.duplicates = 0;
       f.far_seq.delete();
       restart_timer(f, now, now);
diff --git a/tb/rbm_scoreboard.sv b/tb/rbm_scoreboard.sv
index aa15a0f..18ef042 100644
--- a/tb/rbm_scoreboard.sv
+++ b/tb/rbm_scoreboard.sv
@@ -94,6 +94,66 @@ module rbm_scoreboard
 
     if (cycle % 8 == 0 && rst_n)
       model.tick();
+
+    judge_bound();
   end
 
+  // INGRESS BOUND
+  // While out_ready is low, in_ready must not stay low for 8 cycles in a row before the free pages reach the
+  // reserve of 32 (RBM slice interface, Ingress). A cycle is judged only when all of these hold:
+  //   out_ready and in_ready are both low;
+  //   the core has been out of reset for BOUND_AFTER_RESET cycles;
+  //   egress has taken no line for 8 cycles, so releases go to the release list and no longer wait for egress;
+  //   no first line ahead of its flow's expected sequence came in the last HELD_WALK_CYCLES cycles, the time a
+  //   walk of a full held list may keep the reorder engine busy (RBM slice interface, Throughput and latency);
+  //   256 less the model's ceiling of the pages in use, less the pages that a prefetch may have reserved, is
+  //   above 32.
+  // Around a reset, and while pages may still be on their way back, the ceiling is high, so the check then
+  // stays quiet rather than guess.
+  localparam int BOUND_CYCLES = 8;
+  localparam int BOUND_AFTER_RESET = 256;
+  localparam int EGRESS_QUIET = 8;
+  localparam int HELD_WALK_CYCLES = 48;
+  localparam int BUFFER_PAGES = 256;
+  localparam int RESERVE_PAGES = 32;
+
+  longint up_since;
+  longint low_first;
+  int low_run;
+  int low_floor;
+
+  function automatic void judge_bound();
+    bit judged = 0;
+    int floor_pages;
+    if (!rst_n)
+      up_since = cycle;
+    if (rst_n && !out_ready && !in_ready && cycle - up_since > BOUND_AFTER_RESET && cycle - last_out_cycle > EGRESS_QUIET
+        && cycle - model.last_ahead > HELD_WALK_CYCLES) begin
+      int reserved;
+      floor_pages = BUFFER_PAGES - model.pages_in_use_high(reserved);
+      judged = floor_pages - reserved > RESERVE_PAGES;
+    end
+    if (judged) begin
+      if (low_run == 0) begin
+        low_first = cycle;
+        low_floor = floor_pages;
+      end
+      low_run++;
+      if (floor_pages < low_floor)
+        low_floor = floor_pages;
+    end else begin
+      end_low_run();
+    end
+  endfunction
+
+  function automatic void end_low_run();
+    if (low_run >= BOUND_CYCLES)
+      $error("ingress: in_ready low for %0d cycles in a row, cycles %0d to %0d, with out_ready low and at least %0d pages free",
+             low_run, low_first, low_first + low_run - 1, low_floor);
+    low_run = 0;
+  endfunction
+
+  final
+    end_low_run();
+
 endmodule
diff --git a/tb/rbm_segment.svh b/tb/rbm_segment.svh
index 30d8252..71a6817 100644
--- a/tb/rbm_segment.svh
+++ b/tb/rbm_segment.svh
@@ -6,6 +6,9 @@ class rbm_segment;
   byte unsigned data[$];      // bytes accepted so far at ingress
   bit complete;               // last line accepted
   longint first_cycle;        // core cycle of the first line's transfer
+  longint end_cycle;          // core cycle of the last line's transfer
+  longint done_cycle;         // core cycle at which it was sent, dropped or skipped
+  int epoch;                  // core resets before it arrived
 
   // Outcomes that the model cannot pin to a cycle
   bit maybe_dropped;
diff --git a/tb/rbm_tb.sv b/tb/rbm_tb.sv
index b4f281c..e925d2c 100644
--- a/tb/rbm_tb.sv
+++ b/tb/rbm_tb.sv
@@ -214,7 +214,7 @@ module rbm_tb;
   task automatic run_directed();
     string sections;
     if (!$value$plusargs("sections=%s", sections))
-      sections = "registers,spill,resets,corners,duplicates,starts,releases,mix,discard_reset,prefetch_reset,page_chains,head_reads,bank_slots,prefetch_duplicate,lost_duplicate,chain_duplicates,failed_duplicate,cancelled_duplicate,unhold_load";
+      sections = "registers,spill,resets,corners,duplicates,starts,releases,mix,discard_reset,prefetch_reset,page_chains,head_reads,bank_slots,prefetch_duplicate,lost_duplicate,chain_duplicates,failed_duplicate,cancelled_duplicate,unhold_load,chain_refill,stream_refill,late_refill,expiry_refill,timeout_refill,copy_refill,evict_refill,prefetch_refill,walk_fills,chain_turns,evict_drops";
     core_rst_n = 0;
     mem_rst_n = 0;
     apb_rst_n = 0;
