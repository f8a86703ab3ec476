// Shifts a pattern and its complement through every scan chain of the layout's netlist at once.
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;          // bits of pattern, then as many of complement, through the longest chain
  localparam realtime PERIOD = 10.0;   // scan_clk, 100 MHz

  `include "rbm_netlist_ports.svh"

  // SHIFT MODE
  // Functional clocks stay low, so the clock muxes pass scan_clk, and scan_en holds every clock gate open.
  initial begin
    {core_clk, mem_clk, apb_clk, scan_clk} = '0;
    {core_rst_n, mem_rst_n, apb_rst_n} = '1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    {in_valid, in_data, in_flow, in_seq, in_start, in_end, in_bytes, out_ready} = '0;
    {axi_awready, axi_wready, axi_bid, axi_bresp, axi_bvalid, axi_arready} = '0;
    {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_rvalid} = '0;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_pstrb, apb_pprot} = '0;
  end

  // EXPECTED CHAINS
  int length [CHAINS];
  int inverting [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int stages;
    int inversions;

    foreach (length[index]) begin
      length[index] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the chain file %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, stages, inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || stages < 1) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = stages;
      inverting[chain] = inversions % 2;
    end
    $fclose(file);
    foreach (length[index]) begin
      if (length[index] < 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", index, path);
      end
    end
  endtask

  // PATTERN
  // Chain c gets alternate runs of ones and zeros of lengths c + 1, c + 2 and so on for MARGIN bits, then
  // those bits complemented, then zeros. No run length repeats within a chain, so an output matches its
  // input at one delay only, and no two chains start alike. All 2 * MARGIN bits reach the end of the
  // longest chain, so every flop passes both values and both edges. The input then stays low, because full
  // chains of random bits toggle most of the logic at every edge and make the run many times slower.
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  task automatic make_pattern(input int cycles);
    sent = new[cycles + 1];
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   run;
      int   left;
      logic value;

      run = chain + 1;
      left = run;
      value = 1'b1;
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        if (cycle < MARGIN) begin
          sent[cycle][chain] = value;
          left--;
          if (left == 0) begin
            value = ~value;
            run++;
            left = run;
          end
        end else if (cycle < 2 * MARGIN) begin
          sent[cycle][chain] = ~sent[cycle - MARGIN][chain];
        end else begin
          sent[cycle][chain] = 1'b0;
        end
      end
    end
  endtask

  // CHECK
  // seen[k] is sampled after k + 1 rising edges, so a chain of n stages gives seen[k] = sent[k + 1 - n].
  function automatic int mismatches(input int chain, input int delay, input int invert, input int limit);
    int count;

    count = 0;
    for (int cycle = delay - 1; cycle < seen.size() && count < limit; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle + 1 - delay][chain] ^ invert[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(input int chain, input int from);
    int count;

    count = 0;
    for (int cycle = from; cycle < seen.size(); cycle++) begin
      if ($isunknown(seen[cycle][chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // The delay and polarity at which the output follows the input exactly, or -1.
  task automatic measure(input int chain, input int longest, output int delay, output int invert);
    delay = -1;
    invert = 0;
    for (int candidate = 1; candidate <= longest && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        if (mismatches(chain, candidate, polarity, 1) == 0) begin
          delay = candidate;
          invert = polarity;
        end
      end
    end
  endtask

  // SHIFT
  string chain_file;
  int longest;
  int cycles;
  int failed;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    read_chains(chain_file);
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + 2 * MARGIN;
    make_pattern(cycles);
    seen = new[cycles];
    $display("scan shift: %0d chains, longest %0d, %0d cycles", CHAINS, longest, cycles);

    scan_in = sent[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle + 1];
    end

    failed = 0;
    foreach (length[chain]) begin
      int wrong;
      int unknown;
      int delay;
      int invert;
      string verdict;

      wrong = mismatches(chain, length[chain], inverting[chain], cycles);
      unknown = unknowns(chain, length[chain] - 1);
      if (wrong == 0 && unknown == 0) begin
        delay = length[chain];
        invert = inverting[chain];
      end else begin
        measure(chain, cycles - MARGIN, delay, invert);
      end
      verdict = (wrong == 0 && unknown == 0 && delay == length[chain] && invert == inverting[chain])
                ? "PASS" : "FAIL";
      $display("scan chain %0d: stages %0d of %0d, inverting %0d of %0d, mismatches %0d, unknown %0d: %s",
               chain, delay, length[chain], invert, inverting[chain], wrong, unknown, verdict);
      if (verdict != "PASS") begin
        failed++;
      end
    end

    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains FAIL", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains PASS", CHAINS);
    end
    $finish;
  end

endmodule
