// Runs the slice's netlist from all X through its resets and checks that no control output stays unknown.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;     // the shortest reset of the specification, in its own clock's cycles
  localparam int INIT_LIMIT = 2048;    // core cycles after release within which in_ready must rise
  localparam int AFTER_INIT = 256;     // core cycles checked after initialization

  `include "rbm_netlist_ports.svh"

  // CLOCKS
  // Periods of the specification: core 943 ps, mem 1250 ps, apb 10 ns. scan_clk is stopped.
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.471 core_clk = 1'b1;
      #0.472 core_clk = 1'b0;
    end
  end

  initial begin
    mem_clk = 1'b0;
    forever #0.625 mem_clk = ~mem_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // IDLE INPUTS
  // Every input is known from the start and no transfer is offered. Registers start at X.
  initial begin
    {core_rst_n, mem_rst_n, apb_rst_n} = '0;
    {scan_clk, scan_mode, scan_en, scan_in} = '0;
    {in_valid, in_data, in_flow, in_seq, in_start, in_end, in_bytes} = '0;
    out_ready = 1'b1;
    {axi_awready, axi_wready, axi_arready} = '1;
    {axi_bid, axi_bresp, axi_bvalid, axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_rvalid} = '0;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_pstrb, apb_pprot} = '0;
  end

  // RESETS
  // Each reset is held for RESET_CYCLES rising edges of its own clock and released at a falling edge.
  realtime released;
  bit      checking;

  initial begin
    checking = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
        $display("reset x: core_rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge mem_clk);
        @(negedge mem_clk) mem_rst_n = 1'b1;
        $display("reset x: mem_rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk) apb_rst_n = 1'b1;
        $display("reset x: apb_rst_n released at %0.3f ns", $realtime);
      end
    join
    released = $realtime;
    checking = 1'b1;
    $display("reset x: checks start at %0.3f ns", released);
  end

  // CHECKS
  // Each output is sampled at every falling edge of its own domain's clock once the resets have ended.
  localparam int OUTPUTS = 13;
  localparam string NAMES [OUTPUTS] = '{"in_ready", "out_valid", "out_start", "out_end", "out_gap",
                                        "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
                                        "axi_arvalid", "axi_rready", "apb_pready", "apb_pslverr"};

  wire [4:0] core_outputs = {in_ready, out_valid, out_start, out_end, out_gap};
  wire [5:0] mem_outputs = {axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready};
  wire [1:0] apb_outputs = {apb_pready, apb_pslverr};

  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic sample(input int first, input logic [5:0] values, input int count);
    for (int offset = 0; offset < count; offset++) begin
      int index;

      index = first + offset;
      samples[index]++;
      if ($isunknown(values[count - 1 - offset])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample(0, 6'(core_outputs), 5);
    end
  end

  always @(negedge mem_clk) begin
    if (checking) begin
      sample(5, mem_outputs, 6);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample(11, 6'(apb_outputs), 2);
    end
  end

  // RUN
  int      init_cycles;
  realtime init_done;
  int      failed;

  // Initialization is counted from the core reset's release and ends when in_ready rises.
  initial begin
    wait (core_rst_n === 1'b1);
    init_cycles = 0;
    while (in_ready !== 1'b1 && init_cycles < INIT_LIMIT) begin
      @(posedge core_clk);
      init_cycles++;
    end
    init_done = $realtime;
    wait (checking);
    repeat (AFTER_INIT) @(posedge core_clk);
    #0.1;

    failed = 0;
    if (in_ready !== 1'b1 && init_cycles >= INIT_LIMIT) begin
      $display("reset x: initialization did not end within %0d core cycles: FAIL", INIT_LIMIT);
      failed++;
    end else begin
      $display("reset x: initialization ended %0d core cycles after release, at %0.3f ns", init_cycles,
               init_done);
      $display("reset x: checked until %0.3f ns", $realtime);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      string verdict;

      verdict = (unknown[index] == 0 && samples[index] > 0) ? "PASS" : "FAIL";
      if (unknown[index] > 0) begin
        $display("reset x: %s samples %0d, unknown %0d, first at %0.3f ns: %s", NAMES[index], samples[index],
                 unknown[index], first_unknown[index], verdict);
      end else begin
        $display("reset x: %s samples %0d, unknown 0: %s", NAMES[index], samples[index], verdict);
      end
      if (verdict != "PASS") begin
        failed++;
      end
    end

    if (failed > 0) begin
      $error("reset x: %0d checks FAIL", failed);
    end else begin
      $display("reset x: all %0d control outputs known after reset: PASS", OUTPUTS);
    end
    $finish;
  end

endmodule
