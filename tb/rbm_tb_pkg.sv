`timescale 1ns/1ps
package rbm_tb_pkg;
  import rbm_pkg::*;

  localparam int SEQ_MOD = 8192;
  localparam int WINDOW = 128;
  localparam int HELD_CAP = 16;
  localparam int EXPIRY_SLACK = 32;       // decision to egress, with out_ready high
  localparam int EXPIRY_MARGIN = 512;     // the scan's allowance beyond TIMEOUT ticks
  localparam int SETTLE_MARGIN = 64;
  localparam int RECENT_KEEP = 2048;
  localparam int LATENCY_LIMIT = 10;

  localparam int MEM_UP = 0;
  localparam int MEM_DOWN = 1;
  localparam int MEM_UNSURE = 2;

  localparam int DROP_BY_WINDOW = 1;
  localparam int DROP_BY_QUOTA = 2;
  localparam int DROP_BY_EITHER = 3;
  localparam int DROP_BY_LATE = 4;

  localparam int SPILL_NONE = 0;
  localparam int SPILL_WRITING = 1;
  localparam int SPILL_OUT = 2;
  localparam int SPILL_FAILED = 3;
  localparam int SPILL_READING = 4;
  localparam int SPILL_BACK = 5;
  localparam int SPILL_GONE = 6;
  localparam int CHIP_SLACK = 2;          // pages the slice may count on chip beyond the model's bound
  localparam int SPILL_SETTLE = 64;       // core cycles for a spill ending at the port to reach the core
  localparam int UNHOLD_CYCLES = 4;       // core cycles for the slice to stop counting one page of a released segment

  // RANDOM STREAMS
  localparam int STREAM_TEST = 1;
  localparam int STREAM_BACKGROUND = 2;
  localparam int STREAM_INGRESS = 3;
  localparam int STREAM_EGRESS = 4;
  localparam int STREAM_AXI = 5;
  localparam int STREAM_APB = 6;
  localparam int STREAM_DIRECTED = 7;
  localparam int STREAM_DIRECTED_AXI = 8;
  localparam int STREAM_DIRECTED_EGRESS = 9;

  int unsigned bench_errors;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned bench_seed();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    return seed;
  endfunction

  `include "rbm_random.svh"
  `include "rbm_segment.svh"
  `include "rbm_flow_state.svh"
  `include "rbm_ref_model.svh"

  rbm_ref_model reference;
endpackage
