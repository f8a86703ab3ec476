// Free pages, page links and arbitration of the link register file.
module page_allocator
  import rbm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       init_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // INGRESS PAGES
  output logic                       alloc_valid,
  output logic [PAGE_W-1:0]          alloc_page,
  input  logic                       alloc_take,
  input  logic                       alloc_held,

  // PREFETCH PAGES
  output logic                       prefetch_valid,
  input  logic                       prefetch_take,
  input  logic [PAGE_W:0]            reserved_pages,

  // HELD MARKING
  input  logic                       mark_valid,
  input  logic [PAGE_W-1:0]          mark_page,
  input  logic                       unhold_valid,       // a held segment was released
  input  logic [PAGE_W-1:0]          unhold_page,
  input  logic                       unhold_entry_valid, // its first link entry was read after the segment ended
  input  logic                       unhold_last,        // and names it the last page
  output logic                       unhold_full,
  input  logic                       live_active,
  input  logic [PAGE_W-1:0]          live_page,
  input  logic                       ing_write_valid,    // ingress link write still queued
  input  logic [6:0]                 ing_write_word,

  // PAGES RETURNED BY EGRESS
  input  logic                       free_valid,
  input  logic [PAGE_W-1:0]          free_page,
  output logic                       free_ready,

  // CHAINS TO FREE: 0 ingress, 1 reorder engine, 2 spill core
  input  logic [2:0]                 chain_valid,
  input  logic [2:0][PAGE_W-1:0]     chain_page,
  output logic [2:0]                 chain_ready,

  // LINK READS: 0 engine decide stage, 1 egress, 2 engine walker, 3 spill core
  input  logic [3:0]                 rd_req,
  input  logic [3:0][PAGE_W-1:0]     rd_page,
  output logic [3:0]                 rd_gnt,
  output logic [31:0]                rd_entry,

  // LINK WRITES: 0 ingress (never refused), 1 engine, 2 spill core, 3 egress
  input  logic [3:0]                 wr_req,
  input  logic [3:0][PAGE_W-1:0]     wr_page,
  input  logic [3:0][31:0]           wr_data,
  input  logic [3:0][31:0]           wr_mask,
  output logic [3:0]                 wr_gnt,
  input  logic                       pause_request,
  output logic                       ingress_pause,

  // STATUS
  output logic [PAGE_W:0]            free_pages,
  output logic [PAGE_W:0]            held_pages,
  output logic [2:0]                 quota_over,     // held pages + 32 + i exceed the quota
  output logic                       quota_near      // held pages + 64 exceed the quota
);

  localparam int CACHE = 8;
  localparam int CACHE_W = 3;

  // LINK REGISTER FILE
  logic              link_re;
  logic [6:0]        link_raddr;
  logic [63:0]       link_rdata;
  logic              link_we;
  logic [6:0]        link_waddr;
  logic [63:0]       link_wdata;
  logic [63:0]       link_wmask;

  sram_1r1w_128x64 u_link_ram (
    .clk   (clk),
    .re    (link_re),
    .raddr (link_raddr),
    .rdata (link_rdata),
    .we    (link_we),
    .waddr (link_waddr),
    .wdata (link_wdata),
    .wmask (link_wmask)
  );

  // INITIALIZATION
  // The free list is linked in 128 cycles; ingress opens once the cache also
  // holds a few pages, so that the first segments find them.
  logic [7:0] init_count;
  logic       init_busy;
  logic       linked;
  logic [CACHE_W:0] cache_count;

  assign init_busy = !linked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      linked <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (init_busy) begin
        init_count <= init_count + 8'd1;
        if (init_count == 8'd127)
          linked <= 1'b1;
      end
      if (linked && cache_count >= 4'd4)
        init_done <= 1'b1;
    end
  end

  // FREE LIST AND CACHE STATE
  logic [PAGE_W-1:0]     free_head;
  logic [PAGE_W:0]       list_count;
  logic [PAGE_W-1:0]     cache [CACHE];
  logic [CACHE_W-1:0]    cache_rd;
  logic [CACHE_W-1:0]    cache_wr;
  logic                  refill_wait;      // refill read issued, data this cycle
  logic [PAGE_W-1:0]     refill_page;
  logic                  walk_wait;        // walker read issued, data this cycle
  logic                  walk_busy;
  logic [PAGE_W-1:0]     walk_page;
  logic [5:0]            walk_left;

  // Chain requests wait in a small queue for the walker.
  localparam int CHAINQ = 4;
  logic [PAGE_W-1:0]     chainq [CHAINQ];
  logic [1:0]            chainq_rd;
  logic [1:0]            chainq_wr;
  logic [2:0]            chainq_count;
  logic                  chainq_push;
  logic [PAGE_W-1:0]     chainq_push_page;
  logic                  chainq_pop;

  always_comb begin
    chain_ready = '0;
    chainq_push = 1'b0;
    chainq_push_page = chain_page[0];
    if (chainq_count != 3'(CHAINQ) && linked) begin
      if (chain_valid[0]) begin
        chain_ready[0] = 1'b1;
        chainq_push = 1'b1;
        chainq_push_page = chain_page[0];
      end else if (chain_valid[1]) begin
        chain_ready[1] = 1'b1;
        chainq_push = 1'b1;
        chainq_push_page = chain_page[1];
      end else if (chain_valid[2]) begin
        chain_ready[2] = 1'b1;
        chainq_push = 1'b1;
        chainq_push_page = chain_page[2];
      end
    end
  end

  logic [1:0] refused_run;       // cycles in a row with a unit's reader refused
  logic       yield_decide;      // the decide read steps back this cycle

  // WRITE ARBITRATION
  // Ingress writes are never refused. The spill of a cache page to the free
  // list is the lowest write and never runs while a refill read is open. It
  // takes the newest page of the cache, so that it never meets a page take,
  // and its request depends on registers only. A request that followed the
  // takes would close a loop through the grants and the prefetch's page take.
  logic              spill_want;
  logic              spill_gnt;
  logic [PAGE_W-1:0] spill_page;
  logic              write_any;
  logic [PAGE_W-1:0] write_page;
  logic [3:0]        wr_first;         // grants before the decide read's word check
  logic              spill_first;
  logic              write_any_first;
  logic [PAGE_W-1:0] write_page_first;
  logic              engine_read_word_hit;

  assign spill_page = cache[cache_wr - 3'd1];
  assign spill_want = linked && cache_count >= 4'd6 && !refill_wait && !walk_wait;

  always_comb begin
    wr_first = '0;
    spill_first = 1'b0;
    if (linked) begin
      if (wr_req[0])
        wr_first[0] = 1'b1;
      else if (wr_req[1])
        wr_first[1] = 1'b1;
      else if (wr_req[2])
        wr_first[2] = 1'b1;
      else if (wr_req[3])
        wr_first[3] = 1'b1;
      else if (spill_want)
        spill_first = 1'b1;
    end
    write_any_first = |wr_first || spill_first;
    write_page_first = spill_page;
    if (wr_first[0])
      write_page_first = wr_page[0];
    else if (wr_first[1])
      write_page_first = wr_page[1];
    else if (wr_first[2])
      write_page_first = wr_page[2];
    else if (wr_first[3])
      write_page_first = wr_page[3];

    // A lower write that hits the word of the engine's decide read waits a
    // cycle. The engine's own queued write goes first instead, because the
    // engine drops a read of a word that its queue still holds, and a refused
    // update that keeps asking would otherwise hold its own queue forever.
    engine_read_word_hit = 1'b0;
    if (rd_req[0] && !yield_decide) begin
      if (wr_first[2] && wr_page[2][7:1] == rd_page[0][7:1])
        engine_read_word_hit = 1'b1;
      if (wr_first[3] && wr_page[3][7:1] == rd_page[0][7:1])
        engine_read_word_hit = 1'b1;
      if (spill_first && spill_page[7:1] == rd_page[0][7:1])
        engine_read_word_hit = 1'b1;
    end
    wr_gnt = wr_first;
    spill_gnt = spill_first;
    if (engine_read_word_hit) begin
      wr_gnt[1] = 1'b0;
      wr_gnt[2] = 1'b0;
      wr_gnt[3] = 1'b0;
      spill_gnt = 1'b0;
    end
    write_any = engine_read_word_hit ? wr_first[0] : write_any_first;
    write_page = engine_read_word_hit ? wr_page[0] : write_page_first;
  end

  // READ ARBITRATION
  // A read of the word written in the same cycle is refused and asked again.
  logic walk_want;
  logic refill_want;
  logic walk_gnt;
  logic refill_gnt;
  logic unhold_want;
  logic unhold_gnt;
  logic [PAGE_W-1:0] unhold_cur;
  logic [PAGE_W-1:0] read_page;
  logic read_any;

  assign walk_want = walk_busy && !walk_wait && cache_count <= 4'd5;
  assign refill_want = linked && !walk_busy && !refill_wait && list_count != '0
                       && cache_count <= 4'd3 && !spill_first;

  function automatic logic word_free(input logic [6:0] word, input logic any, input logic [6:0] wword);
    return !(any && word == wword);
  endfunction

  // The engine's decide read is asked ahead of its decision and may go
  // unused, so it yields for a cycle once the other units' readers or the
  // release walk have been refused three cycles in a row. A decide read that
  // finds no grant is asked again by the head stage. The chain walker and the
  // refill wait, as the decide read leaves at least every other cycle free
  // whenever ingress stops. The other readers compare with the writes as
  // granted before the decide read's word check, which acts only while it
  // holds the port.
  always_ff @(posedge clk) begin
    if (!rst_n)
      refused_run <= '0;
    else if ((rd_req[3:1] & ~rd_gnt[3:1]) != '0 || (unhold_want && !unhold_gnt))
      refused_run <= refused_run == 2'd3 ? 2'd3 : refused_run + 2'd1;
    else
      refused_run <= '0;
  end

  assign yield_decide = refused_run == 2'd3;

  always_comb begin
    rd_gnt = '0;
    walk_gnt = 1'b0;
    refill_gnt = 1'b0;
    unhold_gnt = 1'b0;
    read_page = rd_page[0];
    if (linked) begin
      if (rd_req[0] && !yield_decide && word_free(rd_page[0][7:1], write_any, write_page[7:1])) begin
        rd_gnt[0] = 1'b1;
        read_page = rd_page[0];
      end else if (rd_req[0] && !yield_decide) begin
        // the decide read keeps the port even when refused
        read_page = rd_page[0];
      end else if (rd_req[1] && word_free(rd_page[1][7:1], write_any_first, write_page_first[7:1])) begin
        rd_gnt[1] = 1'b1;
        read_page = rd_page[1];
      end else if (rd_req[2] && word_free(rd_page[2][7:1], write_any_first, write_page_first[7:1])) begin
        rd_gnt[2] = 1'b1;
        read_page = rd_page[2];
      end else if (rd_req[3] && word_free(rd_page[3][7:1], write_any_first, write_page_first[7:1])) begin
        rd_gnt[3] = 1'b1;
        read_page = rd_page[3];
      end else if (unhold_want && word_free(unhold_cur[7:1], write_any_first, write_page_first[7:1])) begin
        unhold_gnt = 1'b1;
        read_page = unhold_cur;
      end else if (walk_want && word_free(walk_page[7:1], write_any_first, write_page_first[7:1])) begin
        walk_gnt = 1'b1;
        read_page = walk_page;
      end else if (refill_want && word_free(free_head[7:1], write_any_first, write_page_first[7:1])) begin
        refill_gnt = 1'b1;
        read_page = free_head;
      end
    end
    read_any = |rd_gnt || walk_gnt || refill_gnt || unhold_gnt;
  end

  // LINK PORTS
  logic read_half;
  logic [31:0] write_entry;
  logic [31:0] write_fields;

  always_comb begin
    write_entry = wr_data[0];
    write_fields = wr_mask[0];
    if (wr_gnt[1]) begin
      write_entry = wr_data[1];
      write_fields = wr_mask[1];
    end else if (wr_gnt[2]) begin
      write_entry = wr_data[2];
      write_fields = wr_mask[2];
    end else if (wr_gnt[3]) begin
      write_entry = wr_data[3];
      write_fields = wr_mask[3];
    end else if (spill_gnt) begin
      write_entry = {24'd0, free_head};
      write_fields = 32'h0000_01FF;
    end

    if (init_busy) begin
      link_we = 1'b1;
      link_waddr = init_count[6:0];
      link_wdata = '0;
      link_wdata[7:0] = {init_count[6:0], 1'b1};
      link_wdata[39:32] = {init_count[6:0], 1'b0} + 8'd2;
      link_wmask = '1;
    end else begin
      link_we = write_any;
      link_waddr = write_page[7:1];
      link_wdata = write_page[0] ? {write_entry, 32'd0} : {32'd0, write_entry};
      link_wmask = write_page[0] ? {write_fields, 32'd0} : {32'd0, write_fields};
    end
    link_re = read_any;
    link_raddr = read_page[7:1];
  end

  always_ff @(posedge clk) begin
    read_half <= read_page[0];
  end

  assign rd_entry = read_half ? link_rdata[63:32] : link_rdata[31:0];

  // CHAIN WALKER
  // Pages of a freed chain go into the cache one by one, following the links.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_wait <= 1'b0;
      walk_page <= '0;
      walk_left <= '0;
    end else begin
      walk_wait <= walk_gnt;
      if (!walk_busy && chainq_count != '0) begin
        walk_busy <= 1'b1;
        walk_page <= chainq[chainq_rd];
        walk_left <= 6'(SEG_PAGES_MAX - 1);
      end else if (walk_wait) begin
        if (rd_entry[8] || walk_left == '0) begin
          walk_busy <= 1'b0;
        end else begin
          walk_page <= rd_entry[7:0];
          walk_left <= walk_left - 6'd1;
        end
      end
    end
  end

  assign chainq_pop = !walk_busy && chainq_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chainq_rd <= '0;
      chainq_wr <= '0;
      chainq_count <= '0;
    end else begin
      if (chainq_push) begin
        chainq[chainq_wr] <= chainq_push_page;
        chainq_wr <= chainq_wr + 2'd1;
      end
      if (chainq_pop)
        chainq_rd <= chainq_rd + 2'd1;
      chainq_count <= chainq_count + 3'(chainq_push) - 3'(chainq_pop);
    end
  end

  // FREE-PAGE CACHE
  // Two pushes a cycle (egress, and the refill or the walker) and one pop.
  logic              push_a;
  logic [PAGE_W-1:0] push_a_page;
  logic              push_b;
  logic [PAGE_W-1:0] push_b_page;
  logic              pop;

  // Egress frees wait while a released chain is walked, so that no page of it
  // can be reused under the walk.
  logic unhold_busy;

  assign free_ready = linked && cache_count <= 4'd6 && !unhold_busy;
  assign push_a = free_valid && free_ready;
  assign push_a_page = free_page;
  assign push_b = walk_wait || refill_wait;
  assign push_b_page = walk_wait ? walk_page : refill_page;
  assign pop = alloc_take || prefetch_take;

  assign alloc_page = cache[cache_rd];

  logic [PAGE_W:0]   free_total;
  logic [PAGE_W+1:0] spare_next;       // spare pages next cycle, before this cycle's take
  logic [CACHE_W:0]  cache_next;       // the same for the cache
  logic              alloc_ok;

  assign free_total = list_count + 9'(cache_count);

  // Page availability for ingress comes from a register, so that the free
  // count and its compare stay off the take and the link arbitration. Both
  // outcomes of this cycle's take are formed, and the take picks one. The
  // reserve is read one cycle late, and the spill core raises it ahead of a
  // prefetch's first take to cover that cycle.
  always_comb begin
    spare_next = {1'b0, free_total} + 10'(push_a) + 10'(walk_wait) - {1'b0, reserved_pages};
    cache_next = cache_count + 4'(push_a) + 4'(push_b) - 4'(spill_gnt);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_ok <= 1'b0;
    else if (pop)
      alloc_ok <= cache_next > 4'd1 && !spare_next[PAGE_W+1] && spare_next > 10'(PREFETCH_RESERVE + 1);
    else
      alloc_ok <= cache_next != '0 && !spare_next[PAGE_W+1] && spare_next > 10'(PREFETCH_RESERVE);
  end

  assign alloc_valid = init_done && alloc_ok;
  assign prefetch_valid = init_done && cache_count != '0 && !alloc_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_rd <= '0;
      cache_wr <= '0;
      cache_count <= '0;
    end else begin
      logic [CACHE_W-1:0] wr;
      wr = cache_wr - 3'(spill_gnt);
      if (push_a && push_b) begin
        cache[wr] <= push_a_page;
        cache[wr + 3'd1] <= push_b_page;
      end else if (push_a) begin
        cache[wr] <= push_a_page;
      end else if (push_b) begin
        cache[wr] <= push_b_page;
      end
      cache_wr <= wr + 3'(push_a) + 3'(push_b);
      if (pop)
        cache_rd <= cache_rd + 3'd1;
      cache_count <= cache_count + 4'(push_a) + 4'(push_b) - 4'(pop) - 4'(spill_gnt);
    end
  end

  // FREE LIST IN THE REGISTER FILE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= '0;
      list_count <= 9'(PAGES);
      refill_wait <= 1'b0;
      refill_page <= '0;
    end else begin
      refill_wait <= refill_gnt;
      if (refill_gnt)
        refill_page <= free_head;
      // the page leaves the list when its link arrives
      if (refill_wait) begin
        free_head <= rd_entry[7:0];
        list_count <= list_count - 9'd1;
      end
      if (spill_gnt) begin
        free_head <= spill_page;
        list_count <= list_count + 9'd1;
      end
    end
  end

  // HELD PAGES
  // A held segment's first page is marked at its decision and its later pages
  // as ingress takes them. A page is unmarked when it is freed, or when its
  // segment is released: the first page at once, the others by a walk of the
  // chain that stops at the page ingress is still filling. The bitmap takes its
  // events one cycle late, in order, to keep the 256-way lookups off the
  // allocation and free paths.
  localparam int UQ = 4;

  logic [PAGE_W-1:0] uq [UQ];
  logic [1:0]        uq_rd;
  logic [1:0]        uq_wr;
  logic [2:0]        uq_count;
  logic              uq_push;
  logic              unhold_walk;      // walking a released chain
  logic              unhold_wait;      // its link read returns this cycle
  logic              unhold_next;      // a later page of the chain to unmark
  logic [PAGE_W-1:0] unhold_next_page;
  logic              unhold_stop;

  // A chain with more than one page, or one still arriving, is walked.
  assign uq_push = unhold_valid && (!unhold_entry_valid || !unhold_last);
  assign unhold_busy = unhold_walk || uq_count != '0;
  assign unhold_stop = live_active && live_page == unhold_cur;
  assign unhold_want = unhold_walk && !unhold_wait && !unhold_stop
                       && !(ing_write_valid && ing_write_word == unhold_cur[7:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uq_rd <= '0;
      uq_wr <= '0;
      uq_count <= '0;
      unhold_walk <= 1'b0;
      unhold_wait <= 1'b0;
      unhold_cur <= '0;
      unhold_full <= 1'b0;
    end else begin
      logic take;
      take = !unhold_walk && uq_count != '0;
      if (uq_push) begin
        uq[uq_wr] <= unhold_page;
        uq_wr <= uq_wr + 2'd1;
      end
      if (take) begin
        uq_rd <= uq_rd + 2'd1;
        unhold_walk <= 1'b1;
        unhold_cur <= uq[uq_rd];
      end
      uq_count <= uq_count + 3'(uq_push) - 3'(take);
      unhold_full <= uq_count + 3'(uq_push) - 3'(take) >= 3'd2;
      unhold_wait <= unhold_gnt;
      if (unhold_walk && !unhold_wait && unhold_stop)
        unhold_walk <= 1'b0;
      if (unhold_wait) begin
        if (rd_entry[8])
          unhold_walk <= 1'b0;
        else
          unhold_cur <= rd_entry[7:0];
      end
    end
  end

  assign unhold_next = unhold_wait && !rd_entry[8];
  assign unhold_next_page = rd_entry[7:0];

  localparam int CLEARS = 4;
  localparam int SETS = 2;

  logic [PAGES-1:0]  held_map;
  logic [PAGE_W:0]   held_count;
  logic [CLEARS-1:0] clear_valid;
  logic [PAGE_W-1:0] clear_page [CLEARS];
  logic [SETS-1:0]   set_valid;
  logic [PAGE_W-1:0] set_page [SETS];
  logic [PAGE_W:0]   held_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= '0;
      set_valid <= '0;
    end else begin
      clear_valid <= {unhold_next, unhold_valid, walk_wait, push_a};
      set_valid <= {mark_valid, alloc_take && alloc_held};
    end
    clear_page[0] <= push_a_page;
    clear_page[1] <= walk_page;
    clear_page[2] <= unhold_page;
    clear_page[3] <= unhold_next_page;
    set_page[0] <= alloc_page;
    set_page[1] <= mark_page;
  end

  // A page is never set and cleared in one cycle, and never cleared twice in
  // one cycle, so the lookups read the map as it stands.
  always_comb begin
    logic [CLEARS-1:0] clear_hit;
    logic [SETS-1:0]   set_hit;
    for (int i = 0; i < CLEARS; i++)
      clear_hit[i] = clear_valid[i] && held_map[clear_page[i]];
    for (int i = 0; i < SETS; i++)
      set_hit[i] = set_valid[i] && !held_map[set_page[i]];
    if (set_hit[1] && set_valid[0] && set_page[0] == set_page[1])
      set_hit[1] = 1'b0;
    held_next = held_count;
    for (int i = 0; i < SETS; i++)
      held_next = held_next + 9'(set_hit[i]);
    for (int i = 0; i < CLEARS; i++)
      held_next = held_next - 9'(clear_hit[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_map <= '0;
      held_count <= '0;
    end else begin
      for (int i = 0; i < CLEARS; i++)
        if (clear_valid[i])
          held_map[clear_page[i]] <= 1'b0;
      for (int i = 0; i < SETS; i++)
        if (set_valid[i])
          held_map[set_page[i]] <= 1'b1;
      held_count <= held_next;
    end
  end

  // QUOTA COMPARES
  // Registered from the next count, so that each compare matches the count of
  // its own cycle. The engine adds its own marks still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_over <= '1;
      quota_near <= 1'b1;
    end else begin
      for (int i = 0; i < 3; i++)
        quota_over[i] <= ({1'b0, held_next} + 10'(SEG_PAGES_MAX + i)) > {2'b0, cfg.quota};
      quota_near <= ({1'b0, held_next} + 10'(2 * SEG_PAGES_MAX)) > {2'b0, cfg.quota};
    end
  end

  // PAUSE
  // Ingress stops taking lines for a cycle after another writer was refused.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ingress_pause <= 1'b0;
    else
      ingress_pause <= (wr_req[1] && !wr_gnt[1]) || (wr_req[2] && !wr_gnt[2]) || (wr_req[3] && !wr_gnt[3])
                       || pause_request;
  end

  assign free_pages = free_total;
  assign held_pages = held_count;

endmodule
