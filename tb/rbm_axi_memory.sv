`timescale 1ns/1ps
module rbm_axi_memory
  import rbm_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [7:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  typedef struct {
    longint address;
    int     epoch;              // core epoch at the address transfer, -1 if core was in reset
    realtime issued;
  } request_t;

  typedef struct {
    longint  address;
    bit      error;
    int      epoch;
    realtime due;
  } response_t;

  typedef struct {
    int      id;
    longint  address;
    int      epoch;
    realtime due;
    int      beat;
    int      error_beat;        // -1 for none
  } read_t;

  // KNOBS
  realtime latency_ns;
  realtime jitter_ns;
  int ready_percent;
  bit interleave;
  int read_error_percent;
  int write_error_percent;
  int fail_reads;               // the next N read bursts get SLVERR
  int fail_writes;              // the next N write bursts get SLVERR
  bit hold_w;                   // wready low
  bit hold_b;                   // no write response offered
  bit hold_ar;                  // arready low
  bit hold_r;                   // no read beat offered

  // STATE
  logic [127:0] memory[longint];
  request_t write_addresses[$];
  logic [127:0] beat_data[$];
  logic [15:0]  beat_strobe[$];
  int beats_in_burst;
  response_t responses[$];
  read_t reads[$];
  int current_read;             // index into reads of the burst being returned, -1 for none
  int writes_per_slot[int];     // writes without a response yet
  int reads_per_slot[int];      // reads not yet returned
  bit id_busy[256];

  // STATISTICS
  int unsigned write_bursts;
  int unsigned read_bursts;
  int unsigned write_errors;
  int unsigned read_errors;
  int unsigned max_reads_outstanding;
  int unsigned discarded;
  realtime last_address_time;
  rbm_random draws;

  initial begin
    latency_ns = 500.0;
    jitter_ns = 60.0;
    ready_percent = 100;
    interleave = 1;
    read_error_percent = 0;
    write_error_percent = 0;
    fail_reads = 0;
    fail_writes = 0;
    hold_w = 0;
    hold_b = 0;
    hold_ar = 0;
    hold_r = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    beats_in_burst = 0;
    current_read = -1;
    draws = new(STREAM_AXI);
  end

  function automatic int outstanding();
    return write_addresses.size() + beat_data.size() + responses.size() + reads.size();
  endfunction

  function automatic int slot_of(longint address);
    return int'(address >> 11);
  endfunction

  function automatic int epoch_now();
    return core_rst_n ? reference.core_epoch : -1;
  endfunction

  // The memory controller drops everything of this slice while mem_rst_n is low, and the
  // contents of the region count as lost.
  function automatic void discard_all();
    discarded += outstanding();
    memory.delete();
    write_addresses.delete();
    beat_data.delete();
    beat_strobe.delete();
    beats_in_burst = 0;
    responses.delete();
    reads.delete();
    current_read = -1;
    writes_per_slot.delete();
    reads_per_slot.delete();
    foreach (id_busy[i])
      id_busy[i] = 0;
  endfunction

  // Port rule: mem_rst_n is released only after the controller has dropped this slice's transactions.
  always @(posedge rst_n)
    if (outstanding() != 0)
      bench_fail($sformatf("axi: mem_rst_n released with %0d transactions of the slice still held", outstanding()));

  function automatic bit draw_error(ref int forced, input int percent);
    if (forced > 0) begin
      forced--;
      return 1;
    end
    return draws.range(99) < percent;
  endfunction

  function automatic void complete_write();
    request_t request = write_addresses.pop_front();
    logic [127:0] beats[4];
    logic [15:0] strobes[4];
    response_t response;
    for (int i = 0; i < 4; i++) begin
      beats[i] = beat_data.pop_front();
      strobes[i] = beat_strobe.pop_front();
      for (int b = 0; b < 16; b++)
        if (strobes[i][b]) begin
          logic [127:0] word = memory.exists((request.address >> 4) + i) ? memory[(request.address >> 4) + i] : '0;
          word[8 * b +: 8] = beats[i][8 * b +: 8];
          memory[(request.address >> 4) + i] = word;
        end
    end
    write_bursts++;
    response.address = request.address;
    response.error = draw_error(fail_writes, write_error_percent);
    response.epoch = request.epoch;
    response.due = request.issued + latency_ns;
    if (response.due < $realtime)
      response.due = $realtime;
    if (response.error)
      write_errors++;
    responses.push_back(response);
    if (request.epoch == reference.core_epoch)
      reference.axi_write(request.address, beats, strobes);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      discard_all();
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
    end else begin

      // WRITE ADDRESS
      if (axi_awvalid && axi_awready) begin
        request_t request;
        if (axi_awlen !== 8'd3 || axi_awsize !== 3'd4 || axi_awburst !== 2'd1 || axi_awaddr[5:0] !== 6'd0 || axi_awid !== '0)
          bench_fail($sformatf("axi: write burst at %010h with id %0d len %0d size %0d burst %0d", axi_awaddr, axi_awid,
                               axi_awlen, axi_awsize, axi_awburst));
        if (reads_per_slot.exists(slot_of(axi_awaddr)) && reads_per_slot[slot_of(axi_awaddr)] > 0)
          bench_fail($sformatf("axi: write at %010h while a read of its descriptor space is outstanding", axi_awaddr));
        request.address = axi_awaddr;
        request.epoch = epoch_now();
        request.issued = $realtime;
        write_addresses.push_back(request);
        writes_per_slot[slot_of(axi_awaddr)] = writes_per_slot.exists(slot_of(axi_awaddr)) ?
                                               writes_per_slot[slot_of(axi_awaddr)] + 1 : 1;
        last_address_time = $realtime;
      end

      // WRITE DATA
      if (axi_wvalid && axi_wready) begin
        beats_in_burst++;
        if (axi_wlast !== (beats_in_burst == 4))
          bench_fail($sformatf("axi: wlast %0d on beat %0d of a burst", axi_wlast, beats_in_burst));
        if (axi_wstrb !== 16'hffff && axi_wstrb !== 16'h0000)
          bench_fail($sformatf("axi: wstrb %04h", axi_wstrb));
        beat_data.push_back(axi_wdata);
        beat_strobe.push_back(axi_wstrb);
        if (beats_in_burst == 4)
          beats_in_burst = 0;
      end
      while (write_addresses.size() > 0 && beat_data.size() - beats_in_burst >= 4)
        complete_write();

      // WRITE RESPONSE
      if (axi_bvalid && axi_bready) begin
        automatic response_t response = responses.pop_front();
        automatic int slot = slot_of(response.address);
        writes_per_slot[slot]--;
        if (response.epoch == reference.core_epoch)
          reference.axi_write_response(response.address, response.error);
      end
      if (!axi_bvalid || axi_bready) begin
        if (responses.size() > 0 && responses[0].due <= $realtime && !hold_b) begin
          axi_bvalid <= 1;
          axi_bid <= '0;
          axi_bresp <= responses[0].error ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 0;
        end
      end

      // READ ADDRESS
      if (axi_arvalid && axi_arready) begin
        read_t read;
        if (axi_arlen !== 8'd3 || axi_arsize !== 3'd4 || axi_arburst !== 2'd1 || axi_araddr[5:0] !== 6'd0)
          bench_fail($sformatf("axi: read burst at %010h with len %0d size %0d burst %0d", axi_araddr, axi_arlen,
                               axi_arsize, axi_arburst));
        if (id_busy[axi_arid])
          bench_fail($sformatf("axi: read id %0d reused while outstanding", axi_arid));
        if (writes_per_slot.exists(slot_of(axi_araddr)) && writes_per_slot[slot_of(axi_araddr)] > 0)
          bench_fail($sformatf("axi: read at %010h before every write to its descriptor space has its response", axi_araddr));
        id_busy[axi_arid] = 1;
        if (epoch_now() == reference.core_epoch)
          reference.axi_read_issue(axi_araddr);
        read.id = int'(axi_arid);
        read.address = axi_araddr;
        read.epoch = epoch_now();
        read.due = $realtime + latency_ns + jitter_ns * draws.range(1000) / 1000.0;
        read.beat = 0;
        read.error_beat = draw_error(fail_reads, read_error_percent) ? int'(draws.range(3)) : -1;
        if (read.error_beat >= 0)
          read_errors++;
        reads.push_back(read);
        reads_per_slot[slot_of(axi_araddr)] = reads_per_slot.exists(slot_of(axi_araddr)) ?
                                              reads_per_slot[slot_of(axi_araddr)] + 1 : 1;
        read_bursts++;
        if (reads.size() > max_reads_outstanding)
          max_reads_outstanding = reads.size();
        last_address_time = $realtime;
      end

      // READ DATA
      if (axi_rvalid && axi_rready) begin
        automatic read_t read = reads[current_read];
        read.beat++;
        if (read.beat == 4) begin
          id_busy[read.id] = 0;
          reads_per_slot[slot_of(read.address)]--;
          if (read.epoch == reference.core_epoch)
            reference.axi_read(read.address, read.error_beat >= 0);
          reads.delete(current_read);
          current_read = -1;
        end else begin
          reads[current_read] = read;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (current_read < 0 || interleave) begin
          automatic int ready_reads[$];
          foreach (reads[i])
            if (reads[i].due <= $realtime && !hold_r)
              ready_reads.push_back(i);
          current_read = (ready_reads.size() > 0) ? ready_reads[draws.range(ready_reads.size() - 1)] : -1;
        end
        if (current_read >= 0) begin
          automatic read_t read = reads[current_read];
          automatic longint word = (read.address >> 4) + read.beat;
          axi_rvalid <= 1;
          axi_rid <= 8'(read.id);
          // An if and not ?:, because Verilator reads a wide element ahead of the test and so creates it.
          if (memory.exists(word))
            axi_rdata <= memory[word];
          else
            axi_rdata <= {4{32'hdead_beef}};
          axi_rresp <= (read.error_beat == read.beat) ? 2'b10 : 2'b00;
          axi_rlast <= (read.beat == 3);
        end else begin
          axi_rvalid <= 0;
        end
      end

      // READIES
      axi_awready <= (draws.range(99) < ready_percent);
      axi_wready <= (draws.range(99) < ready_percent) && !hold_w;
      axi_arready <= (draws.range(99) < ready_percent) && !hold_ar;
    end
  end

endmodule
