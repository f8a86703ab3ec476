  // REGISTER MAP
  // Included in each bench module rather than put in the bench package, because PAGES and DESCS are also
  // sizes in the design package that the reference model uses.
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] QUOTA = 12'h008;
  localparam logic [11:0] TIMEOUT = 12'h00C;
  localparam logic [11:0] PREFETCH = 12'h010;
  localparam logic [11:0] SPILL_BASE_LO = 12'h014;
  localparam logic [11:0] SPILL_BASE_HI = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] PAGES = 12'h020;
  localparam logic [11:0] DESCS = 12'h024;
  localparam logic [11:0] IN_SEGMENTS = 12'h040;
  localparam logic [11:0] OUT_SEGMENTS = 12'h044;
  localparam logic [11:0] DROP_LATE = 12'h048;
  localparam logic [11:0] DROP_QUOTA = 12'h04C;
  localparam logic [11:0] DROP_WINDOW = 12'h050;
  localparam logic [11:0] TIMEOUTS = 12'h054;
  localparam logic [11:0] LOST = 12'h058;
  localparam logic [11:0] EVICTS = 12'h05C;
  localparam logic [11:0] EVICT_FAILS = 12'h060;
  localparam logic [11:0] PREFETCHES = 12'h064;
  localparam logic [11:0] PREFETCH_FAILS = 12'h068;
  localparam logic [11:0] CANCELS = 12'h06C;

  // COUNTERS
  // Indexed in address order from IN_SEGMENTS.
  localparam int COUNTERS = 12;
  localparam string COUNTER_NAMES [COUNTERS] = '{"IN_SEGMENTS", "OUT_SEGMENTS", "DROP_LATE", "DROP_QUOTA", "DROP_WINDOW", "TIMEOUTS",
                                                 "LOST", "EVICTS", "EVICT_FAILS", "PREFETCHES", "PREFETCH_FAILS", "CANCELS"};

  // Segments that have left or were dropped or lost, which at idle equals IN_SEGMENTS.
  function automatic logic [31:0] accounted(logic [31:0] counts [COUNTERS]);
    return counts[1] + counts[2] + counts[3] + counts[4] + counts[6];
  endfunction
