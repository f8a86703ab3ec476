// Sizes, message formats and register fields shared by the RBM units.
package rbm_pkg;

  // FLOWS AND SEGMENTS
  localparam int FLOWS = 128;
  localparam int FLOW_W = 7;
  localparam int SEQ_W = 13;
  localparam int LINE_W = 128;
  localparam int LINE_BYTES = 16;
  localparam int BYTES_W = 5;             // in_bytes, out_bytes: 1 to 16
  localparam int SEG_LINES_MAX = 128;     // 2 KB
  localparam int SEG_BYTES_W = 11;        // byte count minus one
  localparam int SEG_PAGES_MAX = 32;

  // PAGES AND BANKS
  localparam int PAGES = 256;
  localparam int PAGE_W = 8;
  localparam int BANKS = 4;
  localparam int BANK_W = 2;
  localparam int LINES_PER_PAGE = 4;
  localparam int PREFETCH_RESERVE = 32;   // pages that only the next-to-release prefetch may take
  localparam int QUOTA_MAX = PAGES - PREFETCH_RESERVE - SEG_PAGES_MAX;

  // SPILL
  localparam int DESCS = 256;
  localparam int DESC_W = 8;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_STRB_W = 16;
  localparam int SLOT_BYTES = 2048;       // external space of one descriptor
  localparam int SPILL_TAG_W = 16;
  localparam int FIFO_DEPTH = 8;

  // Core to mem: one command per 64-byte burst. A write command is followed by
  // exactly four beats in the write data FIFO.
  typedef struct packed {
    logic                   is_read;
    logic [SPILL_TAG_W-1:0] tag;
    logic [AXI_ADDR_W-1:0]  addr;
  } spill_cmd_t;

  typedef struct packed {
    logic [AXI_DATA_W-1:0] data;
    logic [AXI_STRB_W-1:0] strb;
    logic                  last;
  } spill_wdata_t;

  // Mem to core: read beats in command order, four per read command.
  typedef struct packed {
    logic [AXI_DATA_W-1:0]  data;
    logic [SPILL_TAG_W-1:0] tag;
    logic                   last;
    logic                   err;
  } spill_rdata_t;

  // Mem to core: one completion per write command, in command order.
  typedef struct packed {
    logic [SPILL_TAG_W-1:0] tag;
    logic                   err;
  } spill_done_t;

  localparam int SPILL_CMD_W = $bits(spill_cmd_t);
  localparam int SPILL_WDATA_W = $bits(spill_wdata_t);
  localparam int SPILL_RDATA_W = $bits(spill_rdata_t);
  localparam int SPILL_DONE_W = $bits(spill_done_t);

  // REGISTERS
  localparam int TIMESTAMP_W = 12;
  localparam int TICK_CYCLES = 256;       // core cycles per gap timer tick

  typedef struct packed {
    logic                   spill_enable;
    logic [PAGE_W-1:0]      quota;          // held page quota, at most QUOTA_MAX
    logic [TIMESTAMP_W-1:0] timeout;        // gap timeout in ticks, 0 disables
    logic [2:0]             prefetch_distance;
    logic [AXI_ADDR_W-1:0]  spill_base;     // 512 KB aligned
  } cfg_t;

  typedef struct packed {
    logic in_segment;        // segment accepted at ingress
    logic out_segment;       // segment sent at egress
    logic drop_late;         // behind the expected sequence, or a duplicate
    logic drop_quota;        // out of order, no room and no eviction possible
    logic drop_window;       // held list of the flow at its cap
    logic timeout;           // gap expired
    logic lost;              // skipped at egress after a failed or cancelled prefetch
    logic evict;             // eviction write done
    logic evict_fail;        // eviction write error, segment kept on chip
    logic prefetch;          // prefetch done
    logic prefetch_fail;     // prefetch read error
    logic cancel;            // spill operation cancelled by a mem reset
  } events_t;

  typedef struct packed {
    logic                init_done;
    logic                mem_in_reset;
    logic [PAGE_W:0]     free_pages;
    logic [PAGE_W:0]     held_pages;
    logic [DESC_W:0]     descs_used;
  } status_t;

endpackage
