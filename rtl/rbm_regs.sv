// Configuration, status and event counter registers behind the APB crossing.
module rbm_regs
  import rbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB CROSSING
  input  logic        request,
  input  logic [11:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready,

  // CORE
  output cfg_t        cfg,
  input  events_t     events,
  input  status_t     status
);

  localparam int COUNTERS = $bits(events_t);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_QUOTA = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_PREFETCH = 12'h010;
  localparam logic [11:0] ADDR_SPILL_BASE_LO = 12'h014;
  localparam logic [11:0] ADDR_SPILL_BASE_HI = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_PAGES = 12'h020;
  localparam logic [11:0] ADDR_DESCS = 12'h024;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5242_4D01;

  // RESET VALUES
  localparam logic [PAGE_W-1:0] QUOTA_RESET = 8'd128;
  localparam logic [TIMESTAMP_W-1:0] TIMEOUT_RESET = 12'd64;
  localparam logic [2:0] PREFETCH_RESET = 3'd2;

  logic                   access;
  logic [31:0]            access_rdata;
  logic                   access_error;
  logic [31:0]            read_data;
  logic                   mapped;
  logic                   writable;
  logic                   config_select;
  logic                   write_enable;
  logic                   config_clk;
  logic [COUNTERS-1:0]    counter_select;
  logic [COUNTERS-1:0]    counter_event;
  logic [31:0]            counter [COUNTERS];
  logic [3:0]             counter_index;

  logic                   spill_enable;
  logic [PAGE_W-1:0]      quota;
  logic [TIMESTAMP_W-1:0] timeout;
  logic [2:0]             prefetch_distance;
  logic [12:0]            spill_base_low;   // base address bits 31:19
  logic [7:0]             spill_base_high;  // base address bits 39:32
  logic [PAGE_W-1:0]      quota_written;

  // HANDSHAKE
  apb_core_end u_core_end (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready),
    .init_done      (status.init_done),
    .access         (access),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // DECODE
  assign counter_index = request_addr[5:2];

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b1;
    config_select = 1'b0;
    counter_select = '0;
    unique case (request_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
        writable = 1'b0;
      end
      ADDR_CTRL: begin
        read_data[0] = spill_enable;
        config_select = 1'b1;
      end
      ADDR_QUOTA: begin
        read_data[PAGE_W-1:0] = quota;
        config_select = 1'b1;
      end
      ADDR_TIMEOUT: begin
        read_data[TIMESTAMP_W-1:0] = timeout;
        config_select = 1'b1;
      end
      ADDR_PREFETCH: begin
        read_data[2:0] = prefetch_distance;
        config_select = 1'b1;
      end
      ADDR_SPILL_BASE_LO: begin
        read_data[31:19] = spill_base_low;
        config_select = 1'b1;
      end
      ADDR_SPILL_BASE_HI: begin
        read_data[7:0] = spill_base_high;
        config_select = 1'b1;
      end
      ADDR_STATUS: begin
        read_data[0] = status.init_done;
        read_data[1] = status.mem_in_reset;
        writable = 1'b0;
      end
      ADDR_PAGES: begin
        read_data[PAGE_W:0] = status.free_pages;
        read_data[16+PAGE_W:16] = status.held_pages;
        writable = 1'b0;
      end
      ADDR_DESCS: begin
        read_data[DESC_W:0] = status.descs_used;
        writable = 1'b0;
      end
      default: begin
        if (request_addr[11:6] == ADDR_COUNTERS[11:6] && request_addr[1:0] == 2'b00 && int'(counter_index) < COUNTERS) begin
          read_data = counter[counter_index];
          counter_select[counter_index] = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign access_error = !mapped || (request_write && !writable);
  assign access_rdata = (request_write || access_error) ? '0 : read_data;
  assign write_enable = access && request_write && !access_error;

  // CONFIGURATION
  // The clock runs through reset too, so that the synchronous reset loads.
  clock_gate u_config_gate (
    .clk     (clk),
    .en      (write_enable && config_select || !rst_n),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  assign quota_written = (request_wdata[PAGE_W-1:0] > QUOTA_MAX[PAGE_W-1:0]) ? QUOTA_MAX[PAGE_W-1:0] : request_wdata[PAGE_W-1:0];

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      spill_enable <= 1'b1;
      quota <= QUOTA_RESET;
      timeout <= TIMEOUT_RESET;
      prefetch_distance <= PREFETCH_RESET;
      spill_base_low <= '0;
      spill_base_high <= '0;
    end else if (write_enable) begin
      case (request_addr)
        ADDR_CTRL: begin
          if (request_strb[0]) spill_enable <= request_wdata[0];
        end
        ADDR_QUOTA: begin
          if (request_strb[0]) quota <= quota_written;
        end
        ADDR_TIMEOUT: begin
          if (request_strb[0]) timeout[7:0] <= request_wdata[7:0];
          if (request_strb[1]) timeout[11:8] <= request_wdata[11:8];
        end
        ADDR_PREFETCH: begin
          if (request_strb[0]) prefetch_distance <= request_wdata[2:0];
        end
        ADDR_SPILL_BASE_LO: begin
          if (request_strb[2]) spill_base_low[4:0] <= request_wdata[23:19];
          if (request_strb[3]) spill_base_low[12:5] <= request_wdata[31:24];
        end
        ADDR_SPILL_BASE_HI: begin
          if (request_strb[0]) spill_base_high <= request_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg.spill_enable = spill_enable;
  assign cfg.quota = quota;
  assign cfg.timeout = timeout;
  assign cfg.prefetch_distance = prefetch_distance;
  assign cfg.spill_base = {spill_base_high, spill_base_low, 19'b0};

  // EVENT COUNTERS
  // Bit i is the counter at ADDR_COUNTERS + 4 i, in the order of events_t.
  assign counter_event = {
    events.cancel,
    events.prefetch_fail,
    events.prefetch,
    events.evict_fail,
    events.evict,
    events.lost,
    events.timeout,
    events.drop_window,
    events.drop_quota,
    events.drop_late,
    events.out_segment,
    events.in_segment
  };

  // A clear and an event in one cycle leave a count of one, so no event is lost.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (write_enable && counter_select[i]) begin
        counter[i] <= {31'b0, counter_event[i]};
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
