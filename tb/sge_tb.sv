// Salzwedel-SGE testbench

`timescale 1ns / 100fs

module sge_tb;

  // Case commands
  localparam logic [7:0] COMMAND_END = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_REQUEST = 8'h03;
  localparam logic [7:0] COMMAND_EXPECT = 8'h04;
  localparam logic [7:0] COMMAND_DRAIN = 8'h05;
  localparam logic [7:0] COMMAND_WAIT = 8'h06;
  localparam logic [7:0] COMMAND_MARK = 8'h07;
  localparam int CASE_DEPTH = 32768;

  // Register map
  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] SET_ENABLE = 16'h0004;
  localparam logic [15:0] SET_BUSY = 16'h0008;
  localparam logic [15:0] TABLE_BASE = 16'h0100;
  localparam logic [15:0] COUNTER_BASE = 16'h6800;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // Interface limits
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int LATENCY_BASE = 14;
  localparam int TRANSFER_LIMIT = 100;
  localparam int READY_AFTER_RESET = 4;
  localparam int BUS_AFTER_CORE_RESET = 4;
  localparam int STALL_WAIT = 16;
  localparam int MATCH_SATURATION = 31;

  // Bench limits
  localparam int DRAIN_LIMIT = 20000;
  localparam int POLL_LIMIT = 2000;
  localparam int WARMUP_LOOKUPS = 32;
  localparam int WINDOW_MINIMUM = 32;
  localparam real WATCHDOG_NS = 200000.0;
  localparam real RATIO_WATCHDOG_NS = 400000.0;
  localparam real PROGRESS_NS = 5000.0;

  // Clock timing in ns
  localparam real HCLK_NOMINAL = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real HALF_PICOSECOND = 0.0005;

  // Offset hclk by half a picosecond, so that its edges never meet those of clk.
  localparam real HCLK_OFFSET = 0.3175;

  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_LOST
  } response_t;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  typedef struct packed {
    logic [63:0] second;
    logic [63:0] first;
  } expected_t;

  typedef struct {
    longint accepted;
    bit     alone;
  } flight_t;

  typedef struct {
    longint      accepted;
    int          latency;
    int          match_count;
    bit          alone;
    int          phase;
    logic [63:0] verdict;
  } lookup_t;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        request_valid;
  logic        request_ready;
  logic [79:0] request_data;
  logic        verdict_valid;
  logic        verdict_ready;
  logic [63:0] verdict_data;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  sge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_data  (request_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string       test_name = "";
  real         clk_period = 0.941;
  int          engines = 0;
  bit          failed = 1'b0;
  realtime     last_progress = 0.0;

  // Clock state
  event        clk_sample;
  event        hclk_sample;
  longint      cycle = 0;
  realtime     last_clk_edge = 0.0;
  longint      hcycle = 0;
  realtime     next_hclk_edge = 0.0;
  realtime     last_hclk_edge = 0.0;
  real         hclk_period = HCLK_NOMINAL;
  bit          hclk_retime = 1'b0;
  bit          core_reset_at_edge = 1'b1;
  bit          bus_reset_at_edge = 1'b1;
  bit          core_live = 1'b0;
  bit          bus_live = 1'b0;

  // Request and verdict state
  logic [79:0] request_queue[$];
  expected_t   expected_queue[$];
  logic [63:0] received_queue[$];
  flight_t     flight_queue[$];
  lookup_t     lookups[$];
  longint      accept_edges[$];
  bit          request_gaps = 1'b0;
  int          gap_left = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int          outstanding = 0;
  bit          verdict_held = 1'b0;
  logic [63:0] verdict_held_data = '0;
  int          phase = 0;
  int          most_outstanding = 0;

  // Bus agent commands
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] write_data;
    logic [2:0]  size;
    int          reset_after;
    int          reset_cycles;
    bit          start_now;
  } bus_command_t;

  typedef struct {
    logic [31:0] read_data;
    response_t   response;
    longint      start_edge;
    realtime     start_time;
    longint      end_edge;
    realtime     end_time;
  } bus_answer_t;

  // Bus state
  semaphore    bus_lock = new(1);
  bit          bus_data_phase = 1'b0;
  bit          bus_read_phase = 1'b0;
  bit          bus_waiting = 1'b0;
  int          bus_waits = 0;
  realtime     bus_free_time = -1.0;
  int          bus_starts = 0;
  longint      bus_start_edge = 0;
  realtime     bus_start_edge_time = 0.0;
  longint      bus_end_edge = 0;
  realtime     bus_end_edge_time = 0.0;
  int          transfer_limit = TRANSFER_LIMIT;
  longint      bus_reset_edges[$];

  // Transfer bit of the next request. It is known from an AHB-Lite reset,
  // after which the flush takes bit 1, for as long as every transfer gets
  // OKAY and no core reset can end the flush.
  bit          transfer_bit_known = 1'b0;
  bit          transfer_bit = 1'b0;

  // Scoreboard
  int          requests_accepted = 0;
  int          verdicts_checked = 0;
  int          writes_done = 0;
  int          reads_checked = 0;
  int          errors_seen = 0;
  int          resets_applied = 0;

  // Case contents
  logic [159:0] case_lines [CASE_DEPTH];
  int          case_length = 0;
  string       case_name = "";
  logic [79:0] case_requests[$];
  expected_t   case_expects[$];
  logic [31:0] set_enable_value = '0;
  bit          counter_written [256];
  int          marks_seen [256];

  // Resets driven from the marks of the reset case
  localparam int CUT_NONE = 0;
  localparam int CUT_CORE = 1;
  localparam int CUT_BUS = 2;
  int          cut_pending = CUT_NONE;
  int          cut_offset = 0;
  bit          first_after_core_reset = 1'b0;
  longint      core_reset_start = 0;
  longint      core_release_edge = 0;
  realtime     core_release_time = -1000.0;
  longint      bus_reset_start = 0;
  logic [15:0] bus_reset_address = '0;
  realtime     bus_start_time = 0.0;
  logic [79:0] last_request = '0;
  int          pair_starts[$];

  // Background processes
  int          window_first = -1;
  int          window_last = -1;
  bit          polling = 1'b0;
  bit          poller_done = 1'b0;
  int          polls = 0;
  bit          traffic_running = 1'b0;
  int          full_stalls = 0;

  // Counter reads timed against the engine stall
  bit          stall_timing = 1'b0;
  int          idle_counter_waits = 0;
  int          stall_allowance = 0;
  int          timed_reads = 0;
  int          slowest_timed_read = 0;

  // Report helpers
  function automatic void note(input string text);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
    last_progress = $realtime;
  endfunction

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void check(input string finding, input string what);
    $display("CHECK %s %s ok", finding, what);
  endfunction

  function automatic string response_text(input response_t response);
    case (response)
      RESPONSE_OKAY: return "OKAY";
      RESPONSE_ERROR: return "ERROR";
      default: return "lost";
    endcase
  endfunction

  // Verdict fields
  function automatic int verdict_matches(input logic [63:0] verdict);
    return int'(verdict[63:59]);
  endfunction

  function automatic logic [63:0] disabled_verdict(input logic [79:0] request);
    return {40'd0, 2'd3, request[79:58]};
  endfunction

  function automatic logic [79:0] retag(input logic [79:0] request, input logic [21:0] tag);
    return {tag, request[57:0]};
  endfunction

  // Core clock
  initial begin : core_clock
    real high_time;
    real low_time;

    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.941;
    end
    high_time = $floor(clk_period * 500.0) / 1000.0;
    low_time = clk_period - high_time;
    forever begin
      #(low_time - SAMPLE_LEAD);
      ->clk_sample;
      #(SAMPLE_LEAD);
      core_reset_at_edge = !rst_n;
      clk = 1'b1;
      cycle++;
      last_clk_edge = $realtime;
      #(high_time);
      clk = 1'b0;
    end
  end

  // Bus clock
  initial begin : bus_clock
    real period;
    real low_time;
    real phase;

    hclk = 1'b0;
    #(HCLK_OFFSET);
    low_time = hclk_period / 2.0;
    next_hclk_edge = $realtime + low_time;
    forever begin
      #(low_time - SAMPLE_LEAD);
      ->hclk_sample;
      #(SAMPLE_LEAD);
      bus_reset_at_edge = !hresetn;
      hclk = 1'b1;
      hcycle++;
      last_hclk_edge = $realtime;
      period = hclk_period;
      low_time = period / 2.0;

      // Start a new period HCLK_OFFSET after an edge of clk, so that the edges still never meet
      if (hclk_retime) begin
        phase = $realtime + period - last_clk_edge;
        phase = phase - clk_period * $floor(phase / clk_period);
        low_time = low_time + HCLK_OFFSET - phase;
        if (HCLK_OFFSET < phase) begin
          low_time = low_time + clk_period;
        end
        hclk_retime = 1'b0;
      end
      next_hclk_edge = $realtime + period / 2.0 + low_time;
      #(period / 2.0);
      hclk = 1'b0;
    end
  end

  // Watchdog
  // Give the clock ratio run a longer limit, because it spends most of its
  // time at a slow hclk.
  initial begin : watchdog
    realtime limit;

    #(WATCHDOG_NS);
    limit = (test_name == "clock_ratio") ? RATIO_WATCHDOG_NS : WATCHDOG_NS;
    #(limit - WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", limit));
  end

  // Compare verdicts in order
  function automatic void compare_verdicts();
    while (received_queue.size() > 0 && expected_queue.size() > 0) begin
      logic [63:0] seen;
      expected_t   wanted;

      seen = received_queue.pop_front();
      wanted = expected_queue.pop_front();
      if (seen !== wanted.first && seen !== wanted.second) begin
        if (wanted.first == wanted.second) begin
          fail($sformatf("verdict %0d is %h, expected %h", verdicts_checked, seen, wanted.first));
        end else begin
          fail($sformatf("verdict %0d is %h, expected %h or %h", verdicts_checked, seen, wanted.first, wanted.second));
        end
      end
      verdicts_checked++;
    end
  endfunction

  // Core-side sampling
  function automatic void sample_core();
    longint edge_number;
    bit     accepted;
    bit     delivered;

    edge_number = cycle + 1;
    if (core_reset_at_edge && (request_ready !== 1'b0 || verdict_valid !== 1'b0)) begin
      fail($sformatf("request_ready %b and verdict_valid %b during the core reset", request_ready, verdict_valid));
    end

    // Count no transfer on an edge that the core spends in reset
    if (core_reset_at_edge || !rst_n) begin
      verdict_held = 1'b0;
      return;
    end

    // Check the held verdict
    if (verdict_held && (verdict_valid !== 1'b1 || verdict_data !== verdict_held_data)) begin
      fail($sformatf("verdict %h withdrawn or changed before its transfer", verdict_held_data));
    end

    // Check the occupancy limit
    if (outstanding >= OUTSTANDING_LIMIT && request_ready !== 1'b0) begin
      fail($sformatf("request_ready is 1 with %0d lookups outstanding", outstanding));
    end

    accepted = request_valid && request_ready === 1'b1;
    delivered = verdict_valid === 1'b1 && verdict_ready;

    // Record an accepted request
    if (accepted) begin
      flight_t flight;

      flight.accepted = edge_number;
      flight.alone = outstanding == 0;
      flight_queue.push_back(flight);
      accept_edges.push_back(edge_number);
      void'(request_queue.pop_front());
      requests_accepted++;
      if (request_gaps) begin
        gap_left = ($urandom_range(3) == 0) ? int'($urandom_range(4)) : 0;
      end
    end

    // Record a delivered verdict
    if (delivered) begin
      flight_t flight;
      lookup_t lookup;

      if (flight_queue.size() == 0) begin
        fail($sformatf("verdict %h with no lookup in flight", verdict_data));
        return;
      end
      flight = flight_queue.pop_front();
      lookup.accepted = flight.accepted;
      lookup.latency = int'(edge_number - flight.accepted);
      lookup.match_count = verdict_matches(verdict_data);
      lookup.alone = flight.alone;
      lookup.phase = phase;
      lookup.verdict = verdict_data;
      lookups.push_back(lookup);
      received_queue.push_back(verdict_data);
      compare_verdicts();
    end

    outstanding = outstanding + int'(accepted) - int'(delivered);
    if (outstanding > most_outstanding) begin
      most_outstanding = outstanding;
    end
    if (outstanding > OUTSTANDING_LIMIT) begin
      fail($sformatf("%0d lookups outstanding", outstanding));
    end
    verdict_held = verdict_valid === 1'b1 && !verdict_ready;
    verdict_held_data = verdict_data;
  endfunction

  initial begin : core_monitor
    forever begin
      @(clk_sample);
      if (core_live) begin
        sample_core();
      end
    end
  end

  // Core-side driving
  function automatic void drive_core();
    if (request_queue.size() > 0 && gap_left == 0) begin
      request_valid = 1'b1;
      request_data = request_queue[0];
    end else begin
      request_valid = 1'b0;
      request_data = '0;
      if (gap_left > 0) begin
        gap_left--;
      end
    end
    case (ready_mode)
      READY_HIGH: verdict_ready = 1'b1;
      READY_RANDOM: verdict_ready = 1'($urandom_range(1));
      default: verdict_ready = 1'b0;
    endcase
  endfunction

  initial begin : core_driver
    request_valid = 1'b0;
    request_data = '0;
    verdict_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (core_live) begin
        drive_core();
      end
    end
  end

  // Bus-side sampling
  initial begin : bus_monitor
    forever begin
      @(hclk_sample);
      if (!bus_live) begin
        continue;
      end

      // Check the outputs in reset
      if (bus_reset_at_edge) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0) begin
          fail($sformatf("hreadyout %b, hresp %b, hrdata %h during the AHB-Lite reset", hreadyout, hresp, hrdata));
        end
        continue;
      end

      // Check the idle bus
      if (!bus_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b, hresp %b without a transfer", hreadyout, hresp));
      end

      // Check that read data shows only when valid
      if (hrdata !== '0 && !(bus_read_phase && hreadyout === 1'b1 && hresp === 1'b0)) begin
        fail($sformatf("hrdata %h outside the last cycle of an OKAY read", hrdata));
      end
    end
  end

  // Queue after this cycle's drive point, so that a request enters at a fixed phase
  // Compare with half a picosecond to spare, because the difference of two
  // real times can fall just short of the drive point and a delay below the
  // 1 ps precision rounds to #0. A long run of requests would then resume in
  // one time step until the simulator stops.
  task automatic after_drive_point();
    if ($realtime - last_clk_edge < 2 * DRIVE_DELAY - HALF_PICOSECOND) begin
      #(2 * DRIVE_DELAY - ($realtime - last_clk_edge));
    end
  endtask

  // Step to the next bus drive point
  task automatic bus_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Step to the next core drive point
  task automatic core_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // One AHB-Lite transfer, run by the bus agent
  task automatic agent_transfer(
    input  bit          write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    input  logic [2:0]  size,
    output logic [31:0] read_data,
    output response_t   response,
    input  int          reset_after = -1,
    input  int          reset_cycles = 0,
    input  bit          start_now = 1'b0
  );
    bit error_started;

    bus_lock.get(1);
    error_started = 1'b0;
    read_data = '0;
    response = RESPONSE_LOST;

    // Align to a drive point
    if (start_now) begin
      if (next_hclk_edge - $realtime < SAMPLE_LEAD + DRIVE_DELAY) begin
        bus_step();
      end else if ($realtime - last_hclk_edge < DRIVE_DELAY) begin
        #(DRIVE_DELAY - ($realtime - last_hclk_edge));
      end
    end else if ($realtime != bus_free_time) begin
      bus_step();
    end

    // Drive the address phase
    bus_start_time = $realtime;
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    bus_starts++;
    @(hclk_sample);
    while (hready !== 1'b1) begin
      @(hclk_sample);
    end
    bus_start_edge = hcycle + 1;
    bus_start_edge_time = next_hclk_edge;
    bus_step();

    // Wait in the data phase
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = write ? write_data : '0;
    bus_data_phase = 1'b1;
    bus_read_phase = !write;
    bus_waiting = 1'b1;
    bus_waits = 0;
    forever begin
      bus_end_edge = hcycle + 1;
      bus_end_edge_time = next_hclk_edge;
      if (bus_waits == reset_after) begin
        break;
      end
      @(hclk_sample);
      bus_end_edge = hcycle + 1;
      bus_end_edge_time = next_hclk_edge;
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_started) begin
          fail($sformatf("ERROR response of one cycle at %h", address));
        end
        response = (hresp === 1'b1) ? RESPONSE_ERROR : RESPONSE_OKAY;
        read_data = hrdata;
        break;
      end
      if (error_started) begin
        fail($sformatf("ERROR response at %h without hreadyout in its second cycle", address));
      end
      error_started = hresp === 1'b1;
      bus_waits++;
      if (bus_waits > transfer_limit) begin
        fail($sformatf("transfer at %h not completed after %0d cycles of hclk", address, transfer_limit));
      end
      bus_step();
    end
    bus_waiting = 1'b0;

    // Finish on the completing edge
    if (response != RESPONSE_LOST) begin
      bus_step();
      bus_data_phase = 1'b0;
      bus_read_phase = 1'b0;
      hwdata = '0;
      if (response == RESPONSE_ERROR) begin
        errors_seen++;
      end
    end

    // Apply an AHB-Lite reset, held when no length is given
    if (reset_after >= 0) begin
      hresetn = 1'b0;
      bus_reset_start = hcycle;
      bus_reset_address = address;
      resets_applied++;
      bus_step();
      bus_data_phase = 1'b0;
      bus_read_phase = 1'b0;
      hwdata = '0;
      if (reset_cycles > 0) begin
        bus_reset_release(reset_cycles);
      end
    end

    bus_free_time = $realtime;
    bus_lock.put(1);
  endtask

  // Run every transfer in one process. The simulator inlines a task at each
  // call, and the transfer is long, so it is compiled once here.
  bus_command_t bus_commands[$];
  bus_answer_t  bus_answers[int];
  int           bus_tickets_issued = 0;
  int           bus_tickets_served = 0;
  event         bus_command_queued;
  event         bus_command_served;

  initial begin : bus_agent
    forever begin
      bus_command_t command;
      bus_answer_t  answer;

      while (bus_commands.size() == 0) begin
        @(bus_command_queued);
      end
      command = bus_commands.pop_front();
      agent_transfer(command.write, command.address, command.write_data, command.size, answer.read_data, answer.response,
                     command.reset_after, command.reset_cycles, command.start_now);
      answer.start_edge = bus_start_edge;
      answer.start_time = bus_start_edge_time;
      answer.end_edge = bus_end_edge;
      answer.end_time = bus_end_edge_time;
      bus_answers[bus_tickets_served] = answer;
      bus_tickets_served++;
      ->bus_command_served;
    end
  end

  // Hand a transfer to the agent
  task automatic issue_transfer(input bus_command_t command, output int ticket);
    ticket = bus_tickets_issued;
    bus_tickets_issued++;
    bus_commands.push_back(command);
    ->bus_command_queued;
  endtask

  // Wait for the answer to a ticket
  task automatic collect_transfer(input int ticket, output bus_answer_t answer);
    while (bus_tickets_served <= ticket) begin
      @(bus_command_served);
    end
    answer = bus_answers[ticket];
    bus_answers.delete(ticket);
  endtask

  // Hand a transfer to the agent and wait for its answer
  task automatic bus_transfer(
    input  bit          write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    input  logic [2:0]  size,
    output logic [31:0] read_data,
    output response_t   response,
    input  int          reset_after = -1,
    input  int          reset_cycles = 0,
    input  bit          start_now = 1'b0
  );
    int          ticket;
    bus_answer_t answer;

    issue_transfer('{write, address, write_data, size, reset_after, reset_cycles, start_now}, ticket);
    collect_transfer(ticket, answer);
    read_data = answer.read_data;
    response = answer.response;
  endtask

  // Release an AHB-Lite reset
  task automatic bus_reset_release(input int length);
    // Offer a write during the reset, which the slave must not accept. A
    // one-cycle reset is released at once, because its one edge has passed.
    if (length > 1 || hcycle > bus_reset_start + 1) begin
      do begin
        hsel = 1'b1;
        haddr = bus_reset_address;
        htrans = HTRANS_NONSEQ;
        hwrite = 1'b1;
        hsize = HSIZE_WORD;
        hwdata = 32'hBAD0_0000 | 32'(hcycle[7:0]);
        bus_step();
      end while (hcycle < bus_reset_start + length);
    end
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = '0;
    hresetn = 1'b1;
    transfer_bit_known = 1'b1;
    transfer_bit = 1'b0;
    bus_reset_edges.push_back(bus_reset_start + 1);
    bus_reset_edges.push_back(hcycle + 1);
    bus_free_time = $realtime;
  endtask

  // Transfer that must complete with OKAY
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    response_t   response;

    bus_transfer(1'b1, address, data, HSIZE_WORD, unused, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("write of %h to %h answered ERROR", data, address));
    end
    writes_done++;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    response_t response;

    bus_transfer(1'b0, address, '0, HSIZE_WORD, data, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  // Transfer that must answer ERROR
  task automatic bus_refused(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] data;
    response_t   response;

    bus_transfer(write, address, 32'hFFFF_FFFF, size, data, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("transfer (hwrite %b) of %h with hsize %0d answered OKAY", write, address, size));
    end
  endtask

  // IDLE or BUSY with hsel high
  task automatic bus_idle(input logic [1:0] trans, input logic [15:0] address);
    bus_lock.get(1);
    if ($realtime != bus_free_time) begin
      bus_step();
    end
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = 1'b1;
    hsize = HSIZE_WORD;
    bus_step();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = 32'h0000_000F;
    @(hclk_sample);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("htrans %b answered with hreadyout %b, hresp %b", trans, hreadyout, hresp));
    end
    bus_step();
    hwdata = '0;
    bus_free_time = $realtime;
    bus_lock.put(1);
  endtask

  // NONSEQ for another slave
  task automatic bus_unselected(input logic [15:0] address);
    bus_lock.get(1);
    if ($realtime != bus_free_time) begin
      bus_step();
    end
    hsel = 1'b0;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = HSIZE_WORD;
    bus_step();
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = 32'h0000_000F;
    bus_step();
    hwdata = '0;
    bus_free_time = $realtime;
    bus_lock.put(1);
  endtask

  // Queue traffic
  task automatic queue_lookup(input logic [79:0] request, input expected_t expected);
    request_queue.push_back(request);
    expected_queue.push_back(expected);
    compare_verdicts();
  endtask

  task automatic queue_case_lookups();
    foreach (case_requests[index]) begin
      queue_lookup(case_requests[index], case_expects[index]);
    end
  endtask

  // Wait for queued requests
  task automatic wait_accepted();
    int     last_count;
    longint last_change;

    last_count = requests_accepted;
    last_change = cycle;
    while (request_queue.size() > 0) begin
      @(posedge clk);
      if (requests_accepted != last_count) begin
        last_count = requests_accepted;
        last_change = cycle;
      end else if (cycle - last_change > DRAIN_LIMIT) begin
        fail($sformatf("%0d requests not accepted after %0d cycles", request_queue.size(), DRAIN_LIMIT));
      end
    end
  endtask

  // Drain requests and verdicts
  task automatic drain();
    int     last_count;
    longint last_change;

    // Close the measured window once the stream has entered
    if (polling) begin
      wait_accepted();
      window_last = accept_edges.size();
      polling = 1'b0;
    end

    last_count = requests_accepted + verdicts_checked;
    last_change = cycle;
    while (request_queue.size() > 0 || expected_queue.size() > 0 || received_queue.size() > 0 || outstanding > 0) begin
      @(posedge clk);
      if (requests_accepted + verdicts_checked != last_count) begin
        last_count = requests_accepted + verdicts_checked;
        last_change = cycle;
      end else if (cycle - last_change > DRAIN_LIMIT) begin
        fail($sformatf("no progress for %0d cycles with %0d requests queued, %0d verdicts expected, %0d unexpected, %0d lookups outstanding",
                       DRAIN_LIMIT, request_queue.size(), expected_queue.size(), received_queue.size(), outstanding));
      end
    end
    if ($realtime - last_progress >= PROGRESS_NS) begin
      note($sformatf("%0d requests accepted, %0d verdicts checked, %0d reads checked", requests_accepted, verdicts_checked, reads_checked));
    end
  endtask

  // Read a case file
  task automatic load_case(input string name);
    string path;
    int    file;

    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(file);

    // Mark unread lines so that a missing END is caught
    foreach (case_lines[index]) begin
      case_lines[index] = {8'hFF, 152'd0};
    end
    $readmemh(path, case_lines);

    case_name = name;
    case_length = -1;
    case_requests.delete();
    case_expects.delete();
    foreach (counter_written[index]) begin
      counter_written[index] = 1'b0;
    end
    for (int line = 0; line < CASE_DEPTH && case_length < 0; line++) begin
      logic [7:0]   opcode;
      logic [15:0]  address;
      logic [127:0] payload;

      opcode = case_lines[line][159:152];
      address = case_lines[line][143:128];
      payload = case_lines[line][127:0];
      case (opcode)
        COMMAND_END: case_length = line;
        COMMAND_REQUEST: case_requests.push_back(payload[79:0]);
        COMMAND_EXPECT: case_expects.push_back(payload);
        COMMAND_WRITE: begin
          if (address >= COUNTER_BASE && address < COUNTER_BASE + 16'h0400) begin
            counter_written[8'((address - COUNTER_BASE) >> 2)] = 1'b1;
          end
        end
        COMMAND_READ, COMMAND_DRAIN, COMMAND_WAIT, COMMAND_MARK: ;
        default: fail($sformatf("%s line %0d: opcode %h", path, line + 1, opcode));
      endcase
    end
    if (case_length < 0) begin
      fail($sformatf("%s has no END", path));
    end
    if (case_requests.size() != case_expects.size()) begin
      fail($sformatf("%s has %0d requests and %0d expected verdicts", path, case_requests.size(), case_expects.size()));
    end
    note($sformatf("read %s: %0d commands, %0d lookups", path, case_length, case_requests.size()));
  endtask

  function automatic bit is_table(input logic [15:0] address);
    return address >= TABLE_BASE && address < COUNTER_BASE;
  endfunction

  function automatic bit is_counter(input logic [15:0] address);
    return address >= COUNTER_BASE && address < COUNTER_BASE + 16'h0400;
  endfunction

  // Spare counter
  function automatic logic [15:0] spare_counter(input int rank);
    int found;

    found = 0;
    for (int index = 255; index >= 0; index--) begin
      if (!counter_written[index]) begin
        if (found == rank) begin
          return COUNTER_BASE + 16'(4 * index);
        end
        found++;
      end
    end
    fail("no spare counter");
    return '0;
  endfunction

  // Case transfer
  task automatic case_transfer(input int line, input bit poll);
    bit           write;
    logic [15:0]  address;
    logic [127:0] payload;
    logic [31:0]  data;
    response_t    response;
    int           tries;

    write = case_lines[line][159:152] == COMMAND_WRITE;
    address = case_lines[line][143:128];
    payload = case_lines[line][127:0];

    // Let a reset cut the transfer, whose answer and effect are free
    if (cut_pending != CUT_NONE) begin
      cut_transfer(write, address, payload[31:0]);
      return;
    end

    tries = 0;
    forever begin
      bus_transfer(write, address, payload[31:0], HSIZE_WORD, data, response, -1, 0, first_after_core_reset);
      first_after_core_reset = 1'b0;

      // Repeat a transfer refused in the first cycles after a core reset
      if (response == RESPONSE_ERROR && bus_start_time - core_release_time < BUS_AFTER_CORE_RESET * hclk_period) begin
        note($sformatf("transfer at %h in the first cycles after the core reset answered ERROR, repeated", address));
        continue;
      end
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("%s line %0d: transfer at %h answered ERROR", case_name, line + 1, address));
      end
      if (write) begin
        writes_done++;
        if (address == SET_ENABLE) begin
          set_enable_value = payload[31:0];
        end
        break;
      end
      if ((data & payload[63:32]) == payload[31:0]) begin
        reads_checked++;
        if (stall_timing && is_counter(address)) begin
          check_stall_bound(address);
        end
        break;
      end
      tries++;
      if (!poll || tries >= POLL_LIMIT) begin
        fail($sformatf("%s line %0d: read of %h gave %h, expected %h under mask %h",
                       case_name, line + 1, address, data, payload[31:0], payload[63:32]));
      end
    end
  endtask

  // Transfer cut by a reset
  task automatic cut_transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    response_t   response;
    bit          injected;

    if (cut_pending == CUT_BUS) begin
      bus_transfer(write, address, data, HSIZE_WORD, unused, response, cut_offset, 0);
      note($sformatf("AHB-Lite reset after %0d wait states of a transfer at %h, response %s", cut_offset, address, response_text(response)));
    end else begin
      injected = 1'b0;
      fork
        begin
          wait (bus_waiting);
          repeat (cut_offset) @(posedge clk);
          note($sformatf("core reset %0d cycles into a transfer at %h, %0d lookups outstanding", cut_offset, address, outstanding));
          core_reset_assert();
          injected = 1'b1;
        end
      join_none
      bus_transfer(write, address, data, HSIZE_WORD, unused, response);
      wait (injected);
      note($sformatf("cut transfer answered %s", response_text(response)));
    end
    cut_pending = CUT_NONE;
  endtask

  // Run a case, or replay it without table writes and marks
  task automatic run_case(input bit replay);
    bit poll_next_read;

    poll_next_read = 1'b0;
    for (int line = 0; line < case_length; line++) begin
      logic [7:0]   opcode;
      logic [15:0]  address;
      logic [127:0] payload;

      opcode = case_lines[line][159:152];
      address = case_lines[line][143:128];
      payload = case_lines[line][127:0];
      case (opcode)
        COMMAND_WRITE: begin
          if (!(replay && is_table(address))) begin
            case_transfer(line, 1'b0);
          end
        end
        COMMAND_READ: begin
          case_transfer(line, poll_next_read);
          poll_next_read = 1'b0;
        end
        COMMAND_REQUEST: begin
          after_drive_point();
          request_queue.push_back(payload[79:0]);
          last_request = payload[79:0];
        end
        COMMAND_EXPECT: begin
          expected_queue.push_back(payload);
          compare_verdicts();
        end
        COMMAND_DRAIN: begin
          drain();
          stall_timing = 1'b0;
        end
        COMMAND_WAIT: begin
          // Count from the cycle in which a request queued before the wait is first offered
          repeat (payload[31:0] + 1) @(posedge clk);
          #(2 * DRIVE_DELAY);
        end
        COMMAND_MARK: begin
          if (!replay) begin
            act_on_mark(int'(payload[7:0]));
          end
          poll_next_read = payload[7:0] == 8'd3;
        end
        default: ;
      endcase
    end
  endtask

  // Mark actions
  task automatic act_on_mark(input int number);
    marks_seen[number]++;
    if (test_name == "core_reset" || test_name == "ahb_reset") begin
      act_on_reset_mark(number);
      return;
    end

    // Let the requests queued so far enter first, because REQUEST only queues
    wait_accepted();
    note($sformatf("mark %0d", number));
    if (case_name == "throughput" && number == 1) begin
      window_first = accept_edges.size();
      polling = 1'b1;
      fork
        poll_counters();
      join_none
    end
    if (case_name == "write_throughput" && number == 1) begin
      window_first = accept_edges.size();
      polling = 1'b1;
      fork
        write_during_stream();
      join_none
    end
    if (test_name == "virus" && number == 1) begin
      $display("FIGURE virus_start_ns %0.3f", $realtime);
    end
    if (test_name == "virus" && number == 2) begin
      $display("FIGURE virus_end_ns %0.3f", $realtime);
    end
    if (test_name == "directed" && number == 1) begin
      phase = 1;
    end
    if (test_name == "latency" && number == 1) begin
      logic [79:0] first;

      // Reset the core while the long lookups enumerate
      repeat (12) @(posedge clk);
      note($sformatf("core reset with %0d lookups outstanding", outstanding));
      phase = 1;
      first = retag(last_request, 22'h3E0001);
      core_reset(3, 1'b1, first, {disabled_verdict(first), disabled_verdict(first)});
      check_first_request(core_release_edge);
    end
    if (test_name == "backpressure" && number == 1) begin
      ready_mode = READY_RANDOM;
    end
    if (test_name == "backpressure" && number == 2) begin
      ready_mode = READY_LOW;
      fork
        hold_until_full();
      join_none
    end
    if (test_name == "dispatch" && number == 1) begin
      pair_starts.push_back(requests_accepted);
    end
    if (test_name == "ahb" && number == 1) begin
      refuse_transfers();
    end
    if (test_name == "collision" && number == 4) begin
      measure_idle_counter_read();
    end
  endtask

  // Idle counter read
  task automatic measure_idle_counter_read();
    logic [31:0] unused;

    // Take the slower of two reads with every engine idle
    idle_counter_waits = 0;
    repeat (2) begin
      bus_read(spare_counter(0), unused);
      if (bus_waits > idle_counter_waits) begin
        idle_counter_waits = bus_waits;
      end
    end

    // Allow the wait for a free slot, the stall cycle, and a cycle of each synchroniser
    stall_allowance = int'($ceil(real'(STALL_WAIT + 3) * clk_period / hclk_period)) + 1;
    note($sformatf("a counter read with the engines idle takes %0d wait states, %0d more allowed while they walk",
                   idle_counter_waits, stall_allowance));
    stall_timing = 1'b1;
  endtask

  // Timed counter read
  function automatic void check_stall_bound(input logic [15:0] address);
    timed_reads++;
    if (bus_waits > slowest_timed_read) begin
      slowest_timed_read = bus_waits;
    end
    if (bus_waits > idle_counter_waits + stall_allowance) begin
      fail($sformatf("counter read at %h took %0d wait states while the engines walked, at most %0d allowed",
                     address, bus_waits, idle_counter_waits + stall_allowance));
    end
  endfunction

  // Core reset offsets and lengths
  function automatic int core_cut_offset(input int round);
    int offsets[12] = '{0, 2, 4, 6, 9, 12, 16, 20, 25, 30, 36, 44};
    return offsets[round % 12];
  endfunction

  function automatic int core_cut_length(input int round);
    int lengths[12] = '{1, 2, 3, 5, 8, 13, 1, 2, 30, 4, 2, 20};
    return lengths[round % 12];
  endfunction

  // Reset case marks
  task automatic act_on_reset_mark(input int number);
    int round;

    round = marks_seen[1] - 1;
    if (number == 1) begin
      wait_accepted();
      if (test_name == "core_reset") begin
        cut_pending = CUT_CORE;
        cut_offset = core_cut_offset(round);
      end else begin
        cut_pending = CUT_BUS;
        cut_offset = round;
      end
    end
    if (number == 2 && test_name == "core_reset") begin
      core_reset_release(core_cut_length(round));
      first_after_core_reset = 1'b1;
      phase = 10;
      fork
        check_first_request(core_release_edge);
      join_none
    end
    if (number == 2 && test_name == "ahb_reset") begin
      bus_reset_release(1 + round % 3);
    end
  endtask

  // Counter poller
  task automatic poll_counters();
    logic [31:0] last_value [256];
    bit          seen [256];
    int          index;

    foreach (seen[counter]) begin
      seen[counter] = 1'b0;
      last_value[counter] = '0;
    end
    index = 0;
    note("polling the counters during the measured stream");
    while (polling) begin
      logic [31:0] value;

      // Step to the next counter the case uses
      for (int step = 0; step < 256; step++) begin
        index = (index + 1) % 256;
        if (counter_written[index]) begin
          break;
        end
      end
      bus_read(COUNTER_BASE + 16'(4 * index), value);
      polls++;

      // Check that a counter only grows while it is incremented
      if (seen[index] && value - last_value[index] >= 32'h8000_0000) begin
        fail($sformatf("counter %0d fell from %h to %h", index, last_value[index], value));
      end
      seen[index] = 1'b1;
      last_value[index] = value;
    end
    poller_done = 1'b1;
  endtask

  // Final drain
  task automatic settle();
    drain();
    if (flight_queue.size() != 0) begin
      fail($sformatf("%0d lookups without a verdict", flight_queue.size()));
    end
  endtask

  // Core reset assertion
  task automatic core_reset_assert();
    core_step();
    rst_n = 1'b0;
    transfer_bit_known = 1'b0;
    core_reset_start = cycle;
    resets_applied++;
    request_queue.delete();
    expected_queue.delete();
    received_queue.delete();
    flight_queue.delete();
    outstanding = 0;
    verdict_held = 1'b0;
    gap_left = 0;
    ready_mode = READY_LOW;
    request_valid = 1'b0;
    verdict_ready = 1'b0;
  endtask

  // Core reset release
  task automatic core_reset_release(input int length);
    do begin
      @(posedge clk);
    end while (cycle < core_reset_start + length);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ready_mode = READY_HIGH;
    verdict_ready = 1'b1;
    core_release_edge = cycle;
    core_release_time = $realtime;
  endtask

  // Core reset with a first request
  task automatic core_reset(input int length, input bit with_request, input logic [79:0] request, input expected_t expected);
    core_reset_assert();
    if (with_request) begin
      request_queue.push_back(request);
      expected_queue.push_back(expected);
    end
    core_reset_release(length);
  endtask

  // First request after a core reset
  task automatic check_first_request(input longint release_edge);
    int accepted_before;

    accepted_before = requests_accepted;
    while (cycle < release_edge + READY_AFTER_RESET + 1) begin
      @(posedge clk);
    end
    if (requests_accepted == accepted_before && request_queue.size() > 0) begin
      fail($sformatf("request_ready not 1 within %0d cycles after the core reset", READY_AFTER_RESET));
    end
  endtask

  // Lone lookup latency
  task automatic check_latency(input int phase_number, input string finding);
    int checked;

    checked = 0;
    foreach (lookups[index]) begin
      if (lookups[index].phase == phase_number && lookups[index].alone && lookups[index].match_count < MATCH_SATURATION) begin
        if (lookups[index].latency > LATENCY_BASE + lookups[index].match_count) begin
          fail($sformatf("%s: lone lookup with %0d matches took %0d cycles", finding, lookups[index].match_count, lookups[index].latency));
        end
        checked++;
      end
    end
    if (checked == 0) begin
      fail($sformatf("%s: no lone lookup to time", finding));
    end
  endtask

  // Bring-up
  task automatic bring_up();
    logic [31:0] info;

    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = '0;
    scan_enable = 1'b0;
    scan_in = '0;
    foreach (marks_seen[index]) begin
      marks_seen[index] = 0;
    end

    // Hold both resets for eight cycles of their own clock
    fork
      begin
        repeat (8) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        core_live = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
        bus_live = 1'b1;
      end
    join
    repeat (BUS_AFTER_CORE_RESET + 2) bus_step();
    bus_free_time = $realtime;

    // Read the engine count
    bus_read(INFO, info);
    engines = int'(info[3:0]);
    if (info[15:8] != 8'd1 || info[31:16] != '0 || info[7:4] != '0 || engines < 1 || engines > 3) begin
      fail($sformatf("INFO reads %h", info));
    end
    note($sformatf("out of reset, INFO %h, %0d engines", info, engines));
  endtask

  // Run end
  task automatic finish_run();
    settle();
    note($sformatf("%0d requests, %0d verdicts checked, %0d writes, %0d reads checked, %0d ERROR responses, %0d resets, at most %0d outstanding",
                   requests_accepted, verdicts_checked, writes_done, reads_checked, errors_seen, resets_applied, most_outstanding));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Directed run
  task automatic run_directed();
    load_case("directed");
    run_case(1'b0);
    settle();
    check("R1", "keys 0, all ones and each boundary in every set against the model");
    if (marks_seen[1] == 0) begin
      fail("the case has no mark 1");
    end
    check_latency(1, "R5");
    check("R5", "lone lookups of a disabled set with random tables take one engine cycle and change no counter");
  endtask

  // Random run
  task automatic run_random();
    load_case("random");
    request_gaps = 1'b1;
    ready_mode = READY_RANDOM;
    run_case(1'b0);
    settle();
    request_gaps = 1'b0;
    ready_mode = READY_HIGH;
  endtask

  // Throughput run
  task automatic run_throughput();
    real interval;
    int  count;

    load_case("throughput");
    run_case(1'b0);
    settle();
    if (window_first < 0) begin
      fail("the case has no mark 1");
    end
    wait (poller_done);
    count = window_last - window_first - WARMUP_LOOKUPS;
    if (count < WINDOW_MINIMUM) begin
      fail($sformatf("only %0d lookups in the measured window", count));
    end
    interval = real'(accept_edges[window_last - 1] - accept_edges[window_first + WARMUP_LOOKUPS]) / real'(count - 1);
    note($sformatf("%0d lookups measured, %0d counter reads meanwhile", count, polls));
    if (polls == 0) begin
      fail("no counter was polled during the stream");
    end
    $display("FIGURE lookup_interval_cycles %0.2f", interval);
    $display("FIGURE engines %0d", engines);
    if (interval * real'(engines) > 8.0) begin
      fail($sformatf("R3: %0.2f cycles a lookup with %0d engines while the counters are polled", interval, engines));
    end
    check("R3", $sformatf("%0.2f cycles a lookup with %0d engines while the counters are polled", interval, engines));

    // Run a second stream while the bus writes
    note("stream with counter and action writes");
    run_write_stream();
  endtask

  // Latency run
  task automatic run_latency();
    int worst;
    int saturated;

    load_case("latency");
    run_case(1'b0);
    settle();
    if (marks_seen[1] == 0) begin
      fail("the case has no mark 1");
    end

    // Take the figure over unsaturated lone lookups
    worst = -1000;
    saturated = 0;
    foreach (lookups[index]) begin
      if (lookups[index].alone && lookups[index].match_count >= MATCH_SATURATION) begin
        saturated++;
      end else if (lookups[index].alone) begin
        if (lookups[index].latency - lookups[index].match_count > worst) begin
          worst = lookups[index].latency - lookups[index].match_count;
        end
      end
    end
    if (worst == -1000) begin
      fail("no lone lookup below the saturated match count");
    end
    note($sformatf("%0d lone lookups with a saturated match count left out of the figure", saturated));
    $display("FIGURE latency_base_cycles %0d", worst);
    check_latency(1, "R4");
    check("R4", "lookups after a core reset during long lookups meet the latency limit");
  endtask

  // Virus run
  task automatic run_virus();
    load_case("virus");
    run_case(1'b0);
    settle();
    if (marks_seen[1] == 0 || marks_seen[2] == 0) begin
      fail("the case lacks mark 1 or mark 2");
    end
  endtask

  // Stall until full
  task automatic hold_until_full();
    longint started;

    started = cycle;
    while (outstanding < OUTSTANDING_LIMIT) begin
      @(posedge clk);
      if (cycle - started > DRAIN_LIMIT) begin
        fail($sformatf("verdict_ready low for %0d cycles and only %0d lookups outstanding", DRAIN_LIMIT, outstanding));
      end
    end

    // Keep the block full while the monitor checks request_ready
    note($sformatf("%0d lookups outstanding after %0d cycles with verdict_ready low", outstanding, cycle - started));
    repeat (32) @(posedge clk);
    full_stalls++;
    ready_mode = READY_RANDOM;
  endtask

  // Backpressure run
  task automatic run_backpressure();
    load_case("backpressure");
    run_case(1'b0);
    settle();
    ready_mode = READY_HIGH;
    if (full_stalls == 0) begin
      fail("the case has no mark 2, so verdict_ready was never held low");
    end
  endtask

  // Refused and empty transfers
  task automatic refuse_transfers();
    logic [15:0] unmapped[$];
    logic [15:0] neighbours[$];
    logic [31:0] values[$];
    logic [31:0] value;

    // Record the locations that refused writes must not touch
    neighbours = '{SET_ENABLE, 16'h0118, 16'h0208, 16'h0338, 16'h0804, 16'h1008, 16'h180C,
                   16'h2010, 16'h2018, 16'h4014, 16'h6000, 16'h6804, 16'h6BFC};
    foreach (neighbours[index]) begin
      bus_read(neighbours[index], value);
      values.push_back(value);
    end

    // Refuse sizes other than 32 bits
    note("sizes other than 32 bits");
    foreach (neighbours[index]) begin
      for (int size = 0; size < 4; size++) begin
        if (size != 2) begin
          bus_refused(1'b1, neighbours[index], 3'(size));
          bus_refused(1'b0, neighbours[index], 3'(size));
        end
      end
    end
    bus_refused(1'b1, SET_ENABLE, 3'd4);

    // Refuse unaligned addresses
    note("unaligned addresses");
    foreach (neighbours[index]) begin
      for (int offset = 1; offset < 4; offset++) begin
        bus_refused(1'b1, neighbours[index] + 16'(offset), HSIZE_WORD);
        bus_refused(1'b0, neighbours[index] + 16'(offset), HSIZE_WORD);
      end
    end

    // Refuse unmapped addresses
    note("unmapped addresses");
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h011C, 16'h013C, 16'h0180, 16'h020C, 16'h021C, 16'h0240,
                 16'h033C, 16'h0400, 16'h07FC, 16'h6C00, 16'h7FFC, 16'h8004, 16'hA118, 16'hE804, 16'hFFFC};
    foreach (unmapped[index]) begin
      bus_refused(1'b1, unmapped[index], HSIZE_WORD);
      bus_refused(1'b0, unmapped[index], HSIZE_WORD);
    end

    // Offer IDLE, BUSY and an unselected NONSEQ
    note("IDLE, BUSY and hsel low");
    bus_idle(HTRANS_IDLE, SET_ENABLE);
    bus_idle(HTRANS_BUSY, SET_ENABLE);
    bus_idle(HTRANS_IDLE, 16'h2008);
    bus_idle(HTRANS_BUSY, 16'h2008);
    bus_unselected(SET_ENABLE);
    bus_unselected(16'h2008);

    // Check that nothing changed
    foreach (neighbours[index]) begin
      bus_read(neighbours[index], value);
      if (value !== values[index]) begin
        fail($sformatf("%h changed from %h to %h by a refused transfer", neighbours[index], values[index], value));
      end
    end
  endtask

  // AHB-Lite run
  task automatic run_ahb();
    logic [31:0] enable;
    logic [31:0] value;
    logic [31:0] again;

    load_case("ahb");
    run_case(1'b0);
    settle();
    if (marks_seen[1] == 0) begin
      fail("the case has no mark 1");
    end

    // Check that writes to read-only registers and bits are ignored
    note("read-only registers and bits");
    bus_read(INFO, value);
    bus_write(INFO, ~value);
    bus_read(INFO, again);
    if (again !== value) begin
      fail($sformatf("INFO changed from %h to %h by a write", value, again));
    end
    bus_write(SET_BUSY, 32'hFFFF_FFFF);
    bus_read(SET_BUSY, value);
    if (value !== '0) begin
      fail($sformatf("SET_BUSY reads %h with no lookup in flight after a write", value));
    end
    bus_read(SET_ENABLE, enable);
    bus_write(SET_ENABLE, 32'hFFFF_FFF0 | enable);
    bus_read(SET_ENABLE, value);
    if (value !== {28'd0, enable[3:0]}) begin
      fail($sformatf("SET_ENABLE reads %h after a write of %h", value, 32'hFFFF_FFF0 | enable));
    end
    bus_write(SET_ENABLE, enable);
  endtask

  // Collision run
  task automatic run_collision();
    load_case("collision");
    run_case(1'b0);
    settle();
    if (marks_seen[3] == 0) begin
      fail("the case has no SET_BUSY poll (mark 3)");
    end
    if (timed_reads == 0) begin
      fail("the case has no counter read after mark 4");
    end
    note($sformatf("%0d counter reads while every engine walked, the slowest with %0d wait states", timed_reads, slowest_timed_read));
    check("R2", "counters 2k and 2k+1 counted back to back and written during increments against the model");
    check("R12", "set disabled, SET_BUSY polled to 0, tables rewritten and enabled against the model");
  endtask

  // Core reset run
  task automatic run_core_reset();
    int          offsets[$];
    int          lengths[$];
    logic [15:0] spare;
    logic [31:0] value;
    logic [31:0] spare_value;
    response_t   response;
    realtime     release_time;
    int          refused;

    load_case("reset");
    run_case(1'b0);
    settle();
    if (marks_seen[1] == 0 || marks_seen[2] == 0) begin
      fail("the case has no marks 1 and 2");
    end
    check_latency(10, "first request after a core reset");
    note($sformatf("%0d core resets cut transfers with lookups in flight", marks_seen[1]));
    spare = spare_counter(0);

    // Reset the idle core
    phase = 1;
    spare_value = 32'h5EED_0001;
    bus_write(spare, spare_value);
    note("core reset while idle");
    core_reset(6, 1'b0, '0, '0);
    repeat (BUS_AFTER_CORE_RESET + 1) bus_step();
    bus_read(SET_ENABLE, value);
    if (value[3:0] !== 4'h0) begin
      fail($sformatf("SET_ENABLE reads %h after a core reset", value));
    end
    bus_read(SET_BUSY, value);
    if (value[3:0] !== 4'h0) begin
      fail($sformatf("SET_BUSY reads %h after a core reset", value));
    end
    bus_read(spare, value);
    if (value !== spare_value) begin
      fail($sformatf("counter at %h reads %h after a core reset, written %h", spare, value, spare_value));
    end

    // Start transfers inside long resets in mid-traffic
    offsets = '{3, 19, 40, 77};
    lengths = '{12, 24, 40, 30};
    foreach (offsets[round]) begin
      bit          bus_checked;
      logic [79:0] first;
      int          pick;
      int          accepted_before;
      longint      started;

      phase = 2;
      bus_write(SET_ENABLE, set_enable_value);
      queue_case_lookups();
      accepted_before = requests_accepted;
      started = cycle;
      while (requests_accepted == accepted_before) begin
        @(posedge clk);
        if (cycle - started > DRAIN_LIMIT) begin
          fail("no request accepted before the core reset");
        end
      end
      repeat (offsets[round]) @(posedge clk);
      note($sformatf("core reset of %0d cycles, %0d cycles into the traffic, %0d lookups outstanding",
                     lengths[round], offsets[round], outstanding));
      core_reset_assert();

      // Offer a request for the first cycle, which sees its set disabled unless the first-cycle write lands first
      pick = (7 * round) % case_requests.size();
      first = retag(case_requests[pick], 22'h3D0000 | 22'(round));
      queue_lookup(first, {{case_expects[pick].first[63:22], first[79:58]}, disabled_verdict(first)});

      // Expect ERROR for a transfer that starts inside the reset
      bus_checked = 1'b0;
      fork
        begin
          logic [31:0] unused;
          response_t   answer;

          repeat (2) @(posedge clk);
          bus_transfer(1'b0, INFO, '0, HSIZE_WORD, unused, answer);
          if (answer != RESPONSE_ERROR) begin
            fail("transfer started during a core reset answered OKAY");
          end
          bus_checked = 1'b1;
        end
      join_none
      core_reset_release(lengths[round]);
      release_time = $realtime;

      // Access the bus in the first cycle of hclk after the reset
      if (bus_checked) begin
        logic [31:0] written;
        string       kind;

        written = {28'd0, set_enable_value[3:0]};
        kind = "write";
        if (round % 2 == 0) begin
          kind = "read";
          bus_transfer(1'b0, SET_ENABLE, '0, HSIZE_WORD, value, response, -1, 0, 1'b1);
          if (response == RESPONSE_OKAY && value[3:0] !== 4'h0) begin
            fail($sformatf("SET_ENABLE reads %h in the first cycle after a core reset", value));
          end
        end else begin
          bus_transfer(1'b1, SET_ENABLE, written, HSIZE_WORD, value, response, -1, 0, 1'b1);
        end
        note($sformatf("first-cycle %s answered %s", kind, response_text(response)));
        check_first_request(core_release_edge);
        settle();
        while ($realtime - release_time < BUS_AFTER_CORE_RESET * hclk_period) begin
          bus_step();
        end
        bus_read(SET_ENABLE, value);
        if (round % 2 == 1 && response == RESPONSE_OKAY) begin
          if (value !== written) begin
            fail($sformatf("first-cycle write of %h to SET_ENABLE gave %h", written, value));
          end
        end else if (value[3:0] !== 4'h0) begin
          fail($sformatf("SET_ENABLE reads %h after a core reset", value));
        end
      end else begin
        check_first_request(core_release_edge);
        settle();
        wait (bus_checked);
        note("first-cycle transfer left out, the bus was still busy with the transfer from inside the reset");
      end
      bus_read(SET_BUSY, value);
      if (value[3:0] !== 4'h0) begin
        fail($sformatf("SET_BUSY reads %h after a core reset", value));
      end
      check_latency(phase, "first request after a core reset");
    end
    note("lookups dropped, ERROR inside the reset, first-cycle request and transfer handled");

    // Two-cycle core resets during a waiting write. The slave sees the core's
    // not-ready flag even when the reset is too short for its copy of the core
    // reset, so a raised request gets ERROR. A write caught before its request
    // rose waits for the restart exchange and is performed.
    refused = 0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] next_value;
      bit          done;
      response_t   answer;

      next_value = spare_value + 32'h0001_0000;
      done = 1'b0;
      fork
        begin
          logic [31:0] unused;

          bus_transfer(1'b1, spare, next_value, HSIZE_WORD, unused, answer);
          done = 1'b1;
        end
      join_none
      wait (bus_waiting);
      repeat (offset) @(posedge clk);
      if (!bus_waiting) begin
        note($sformatf("write finished within %0d cycles, no reset", offset));
        wait (done);
        spare_value = next_value;
        continue;
      end
      core_reset(2, 1'b0, '0, '0);
      release_time = $realtime;
      wait (done);
      if (answer == RESPONSE_ERROR) begin
        refused++;
      end
      note($sformatf("two-cycle core reset %0d cycles into the wait of a write, answered %s", offset, response_text(answer)));

      // Expect a normal answer to the next transfer
      bus_transfer(1'b0, spare, '0, HSIZE_WORD, value, response);
      if (response == RESPONSE_ERROR) begin
        if (bus_start_time - release_time >= BUS_AFTER_CORE_RESET * hclk_period) begin
          fail("R7: transfer after the ERROR answered ERROR");
        end
        bus_read(spare, value);
      end
      if (answer == RESPONSE_OKAY && value !== next_value) begin
        fail($sformatf("R7: write of %h answered OKAY through a two-cycle core reset, counter reads %h", next_value, value));
      end
      if (value !== spare_value && value !== next_value) begin
        fail($sformatf("R7: counter reads %h, written %h then %h", value, spare_value, next_value));
      end
      spare_value = value;
    end
    if (refused == 0) begin
      fail("R7: no two-cycle core reset met a raised request, so no ERROR was tested");
    end
    check("R7", $sformatf("two-cycle core resets during a waiting write, %0d answered ERROR, the rest performed, then a normal transfer", refused));

    // Replay the case on the kept tables
    note("replay without table writes");
    run_case(1'b1);
    settle();

    cut_engine_writes();
  endtask

  // Engine write cut settings
  localparam int CUT_SET = 3;
  localparam int CUT_PROTOCOL = 6;
  localparam int BUSY_RULES = 240;
  localparam int LONE_RULE = 247;
  localparam int SHARE_FIRST = 248;
  localparam int SHARE_RULES = 8;
  localparam int HOLD_RULES = 32;
  localparam int INTERVAL_SHARE = 3;
  localparam int INTERVAL_LONE = 4;
  localparam int INTERVAL_HOLD = 5;
  localparam int PLACE_GAP = 5;
  localparam int CUT_LEAD = 3;
  localparam logic [15:0] ACTION_BASE = 16'h6000;
  localparam logic [21:0] CUT_TAG = 22'h3A0000;

  int          busy_sizes[3] = '{20, 120, 240};
  int          cut_serial = 0;
  logic [15:0] share_counter = '0;
  logic [15:0] busy_counter = '0;
  logic [63:0] lone_word = '0;

  // Lookup of set 3 whose address key is the interval
  function automatic logic [79:0] cut_request(input int interval, input logic [21:0] tag);
    return {tag, 8'(CUT_PROTOCOL), 16'd0, 32'(interval), 2'(CUT_SET)};
  endfunction

  function automatic logic [63:0] cut_verdict(input int match_count, input bit deny, input logic [21:0] tag);
    return {5'((match_count > MATCH_SATURATION) ? MATCH_SATURATION : match_count), 35'd0, deny ? 2'd2 : 2'd1, tag};
  endfunction

  function automatic string code_text(input logic [1:0] code);
    case (code)
      2'd0: return "no match";
      2'd1: return "allow";
      2'd2: return "deny";
      default: return "set disabled";
    endcase
  endfunction

  function automatic logic [15:0] action_address(input int rule, input int slice);
    return ACTION_BASE + 16'(8 * rule + 4 * slice);
  endfunction

  // Write one 256-bit table word slice by slice
  task automatic write_table_word(input logic [15:0] address, input logic [255:0] word);
    for (int slice = 0; slice < 8; slice++) begin
      bus_write(address + 16'(4 * slice), word[32 * slice +: 32]);
    end
  endtask

  // Set the action of set 3 for one rule, keeping the other sets
  task automatic write_cut_action(input int rule, input logic [15:0] action);
    logic [63:0] word;

    bus_read(action_address(rule, 0), word[31:0]);
    bus_read(action_address(rule, 1), word[63:32]);
    word[16 * CUT_SET +: 16] = action;
    bus_write(action_address(rule, 0), word[31:0]);
    bus_write(action_address(rule, 1), word[63:32]);
    if (rule == LONE_RULE) begin
      lone_word = word;
    end
  endtask

  // Tables of set 3 for the engine write cuts
  task automatic load_cut_set();
    logic [255:0] vector;

    note($sformatf("loading set %0d: lookups of 20, 120, 240, %0d, 1 and %0d rules", CUT_SET, SHARE_RULES, HOLD_RULES));

    // Upper boundaries above every key, protocol entry 0
    for (int index = 0; index < 7; index++) begin
      bus_write(16'h0100 + 16'(32 * CUT_SET + 4 * index), 32'hFFFF_FFFF);
    end
    for (int index = 0; index < 3; index++) begin
      bus_write(16'h0200 + 16'(16 * CUT_SET + 4 * index), 32'h0000_FFFF);
    end
    bus_write(16'h0300 + 16'(64 * CUT_SET), 32'h0000_0100 | CUT_PROTOCOL);

    // Address key k falls in interval k, every port key in interval 0
    for (int slot = 0; slot < 8; slot++) begin
      vector[32 * slot +: 32] = (slot < 7) ? 32'(slot + 1) : 32'hFFFF_FFFF;
    end
    write_table_word(16'h0800 + 16'(32 * 8 * CUT_SET), vector);
    write_table_word(16'h1000 + 16'(32 * 4 * CUT_SET), '1);

    // Port and protocol vectors pass every rule
    write_table_word(16'h1800 + 16'(32 * 16 * CUT_SET), '1);
    write_table_word(16'h4000 + 16'(32 * 64 * CUT_SET), '1);

    // Address vectors by interval
    for (int interval = 0; interval < 6; interval++) begin
      vector = '0;
      case (interval)
        INTERVAL_SHARE: vector[SHARE_FIRST +: SHARE_RULES] = '1;
        INTERVAL_LONE: vector[LONE_RULE] = 1'b1;
        INTERVAL_HOLD: vector[HOLD_RULES - 1:0] = '1;
        default: begin
          for (int rule = 0; rule < busy_sizes[interval]; rule++) begin
            vector[rule] = 1'b1;
          end
        end
      endcase
      write_table_word(16'h2000 + 16'(32 * (64 * CUT_SET + interval)), vector);
    end

    // Busy and holding rules allow and count apart from the shares
    for (int rule = 0; rule < BUSY_RULES; rule++) begin
      write_cut_action(rule, {5'd0, 8'(busy_counter[9:2]), 3'b100});
    end
    for (int rule = SHARE_FIRST; rule < SHARE_FIRST + SHARE_RULES; rule++) begin
      write_cut_action(rule, {5'd0, 8'(share_counter[9:2]), 3'b100});
    end
    write_cut_action(LONE_RULE, 16'h0000);
    bus_write(SET_ENABLE, set_enable_value | (32'd1 << CUT_SET));
  endtask

  // Queue one lookup of set 3 and wait a few cycles after it enters
  task automatic send_cut_lookup(input int interval, input int match_count, input bit either, output logic [21:0] tag);
    cut_serial++;
    tag = CUT_TAG | 22'(cut_serial);
    after_drive_point();
    queue_lookup(cut_request(interval, tag), {cut_verdict(match_count, either, tag), cut_verdict(match_count, 1'b0, tag)});
    wait_accepted();
    repeat (PLACE_GAP) @(posedge clk);
  endtask

  // Put one lookup on each engine. The dispatcher prefers the lowest idle
  // engine, so each copy goes out with every engine idle, behind one long
  // lookup for each engine below its own.
  task automatic place_on_engines(input int interval, input int match_count, input bit either, output logic [21:0] tags[3]);
    logic [21:0] unused;

    for (int engine = 0; engine < engines; engine++) begin
      drain();
      repeat (engine) send_cut_lookup(INTERVAL_HOLD, HOLD_RULES, 1'b0, unused);
      send_cut_lookup(interval, match_count, either, tags[engine]);
    end
    drain();
  endtask

  // Verdict of a lookup by its tag
  function automatic logic [63:0] verdict_of(input logic [21:0] tag);
    for (int index = lookups.size() - 1; index >= 0; index--) begin
      if (lookups[index].verdict[21:0] == tag) begin
        return lookups[index].verdict;
      end
    end
    fail($sformatf("no verdict with tag %h", tag));
    return '0;
  endfunction

  // Hold the idle engines with lookups of 20, 120 and 240 rules, issue the
  // write CUT_LEAD cycles after they enter, and reset the core for one cycle
  // at the offset from their entry. A negative offset leaves the write uncut.
  // Reports count the cycles from the write's issue.
  task automatic cut_engine_write(input logic [15:0] address, input logic [31:0] data, input int offset,
                                  output bus_answer_t answer);
    int          ticket;
    realtime     issued;
    logic [21:0] tag;

    foreach (busy_sizes[interval]) begin
      cut_serial++;
      tag = CUT_TAG | 22'(cut_serial);
      after_drive_point();
      queue_lookup(cut_request(interval, tag), {cut_verdict(busy_sizes[interval], 1'b0, tag), cut_verdict(busy_sizes[interval], 1'b0, tag)});
    end
    wait_accepted();
    fork
      begin
        repeat (CUT_LEAD) @(posedge clk);
        issued = $realtime;
        issue_transfer('{1'b1, address, data, HSIZE_WORD, -1, 0, 1'b0}, ticket);
      end
      begin
        if (offset >= 0) begin
          repeat (offset) @(posedge clk);
          core_reset(1, 1'b0, '0, '0);
        end
      end
    join
    collect_transfer(ticket, answer);
    answer.start_time = issued;
    if (offset < 0 && answer.response != RESPONSE_OKAY) begin
      fail($sformatf("write of %h to %h answered ERROR with the engines busy and no reset", data, address));
    end

    // Let the recovery end before the next transfer
    if (offset >= 0) begin
      while ($realtime - core_release_time < BUS_AFTER_CORE_RESET * hclk_period) begin
        bus_step();
      end
    end else begin
      drain();
    end
  endtask

  // Offsets that reach past the last engine, from an uncut write
  function automatic int cut_span(input bus_answer_t answer);
    return CUT_LEAD + int'($ceil((answer.end_time - answer.start_time) / clk_period)) + 2;
  endfunction

  // Counter write cut by a one-cycle core reset
  task automatic cut_counter_writes();
    logic [31:0] value;
    logic [31:0] written;
    logic [21:0] tags[3];
    bus_answer_t answer;
    int          span;
    int          outcomes[2];
    string       outcome;

    bus_write(share_counter, 32'hFEA4_3700);
    value = 32'hFEA4_3700;
    span = 0;
    outcomes = '{0, 0};
    for (int offset = -1; offset <= span; offset++) begin
      logic [31:0] expected;

      // Give every bank a share of the counter
      bus_write(SET_ENABLE, set_enable_value | (32'd1 << CUT_SET));
      expected = value + 32'(SHARE_RULES * engines);
      place_on_engines(INTERVAL_SHARE, SHARE_RULES, 1'b0, tags);
      bus_read(share_counter, value);
      if (value !== expected) begin
        fail($sformatf("counter %0d reads %h after a lookup of %0d counted rules on each engine, expected %h",
                       share_counter[9:2], value, SHARE_RULES, expected));
      end

      // Write while the engines walk
      written = {8'h14, 8'(offset), 16'h19D6};
      cut_engine_write(share_counter, written, offset, answer);
      if (offset < 0) begin
        span = cut_span(answer);
        note($sformatf("counter write with every engine busy took %0.1f ns, resets swept over %0d cycles",
                       answer.end_time - answer.start_time, span + 1));
        value = written;
        continue;
      end

      // Expect the old value or the written one in the sum of the banks
      bus_read(share_counter, value);
      outcome = "split";
      if (value === written) begin
        outcome = "written";
      end else if (value === expected) begin
        outcome = "old";
      end
      note($sformatf("one-cycle core reset at cycle %0d of a counter write, answered %s, counter %s",
                     offset - CUT_LEAD, response_text(answer.response), outcome));
      if (value !== expected && value !== written) begin
        fail($sformatf("R32: counter %0d reads %h after a one-cycle core reset at cycle %0d of its write (%s), neither the old value %h nor the written %h",
                       share_counter[9:2], value, offset - CUT_LEAD, response_text(answer.response), expected, written));
      end
      if (answer.response == RESPONSE_OKAY && value !== written) begin
        fail($sformatf("R32: counter write of %h answered OKAY through a core reset, reads %h", written, value));
      end
      outcomes[value === written]++;
    end
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail($sformatf("R32: the sweep left the counter %0d times old and %0d times written, so it missed the write", outcomes[0], outcomes[1]));
    end
  endtask

  // Action commit cut by a one-cycle core reset
  task automatic cut_action_commits();
    logic [63:0] committed;
    logic [63:0] word;
    logic [21:0] tags[3];
    bus_answer_t answer;
    int          span;
    int          outcomes[2];

    span = 0;
    outcomes = '{0, 0};
    for (int offset = -1; offset <= span; offset++) begin
      bit    deny;
      string cut;
      string rule_text;
      string word_text;

      // Flip the deny bit of the lone rule, slice 0 first
      committed = lone_word;
      committed[16 * CUT_SET] = !lone_word[16 * CUT_SET];
      bus_write(SET_ENABLE, set_enable_value | (32'd1 << CUT_SET));
      bus_write(action_address(LONE_RULE, 0), committed[31:0]);
      cut_engine_write(action_address(LONE_RULE, 1), committed[63:32], offset, answer);
      cut = $sformatf("a one-cycle core reset at cycle %0d of its commit (%s)", offset - CUT_LEAD, response_text(answer.response));
      if (offset < 0) begin
        span = cut_span(answer);
        cut = "an uncut commit";
        note($sformatf("action commit with every engine busy took %0.1f ns, resets swept over %0d cycles",
                       answer.end_time - answer.start_time, span + 1));
      end

      // Expect the old word or the committed one
      bus_read(action_address(LONE_RULE, 0), word[31:0]);
      bus_read(action_address(LONE_RULE, 1), word[63:32]);
      if (word !== lone_word && word !== committed) begin
        fail($sformatf("R32: ACTION[%0d] reads %h after %s, neither the old word %h nor the committed %h",
                       LONE_RULE, word, cut, lone_word, committed));
      end
      if (answer.response == RESPONSE_OKAY && word !== committed) begin
        fail($sformatf("R32: ACTION[%0d] reads %h after %s, committed %h", LONE_RULE, word, cut, committed));
      end
      lone_word = word;
      deny = word[16 * CUT_SET];
      rule_text = code_text(deny ? 2'd2 : 2'd1);
      word_text = "old";
      if (word === committed) begin
        word_text = "committed";
      end

      // Look the rule up on every engine and hold each verdict to the word read
      bus_write(SET_ENABLE, set_enable_value | (32'd1 << CUT_SET));
      place_on_engines(INTERVAL_LONE, 1, 1'b1, tags);
      for (int engine = 0; engine < engines; engine++) begin
        logic [63:0] verdict;

        verdict = verdict_of(tags[engine]);
        if (verdict[23:22] != (deny ? 2'd2 : 2'd1)) begin
          fail($sformatf("R32: ACTION[%0d] reads %s for set %0d after %s, but the lookup placed on engine %0d returned code %0d (%s)",
                         LONE_RULE, rule_text, CUT_SET, cut, engine, verdict[23:22], code_text(verdict[23:22])));
        end
      end
      if (offset >= 0) begin
        note($sformatf("one-cycle core reset at cycle %0d of an action commit, answered %s, word %s, lookups on all %0d engines %s",
                       offset - CUT_LEAD, response_text(answer.response), word_text, engines, rule_text));
        outcomes[word === committed]++;
      end
    end
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail($sformatf("R32: the sweep left the action word %0d times old and %0d times committed, so it missed the commit", outcomes[0], outcomes[1]));
    end
  endtask

  // Writes to every engine cut by a core reset
  task automatic cut_engine_writes();
    share_counter = spare_counter(2);
    busy_counter = spare_counter(4);
    load_cut_set();
    note($sformatf("counter %0d written while lookups of 20, 120 and 240 rules hold the engines", share_counter[9:2]));
    cut_counter_writes();
    note($sformatf("ACTION[%0d] committed while lookups of 20, 120 and 240 rules hold the engines", LONE_RULE));
    cut_action_commits();
    settle();
    check("R32", "one-cycle core resets swept across a counter write and an action commit with the engines freeing at different times, every engine old or every engine new");
  endtask

  // Write stream settings
  localparam int STREAM_LOOKUPS = 1200;
  localparam int STREAM_MARGIN = 120;
  localparam int STREAM_COUNTER_FIRST = 200;

  logic [63:0] stream_action [256];
  int          stream_rules[$];
  logic [31:0] stream_counter_value [256];
  bit          stream_counter_written [256];
  int          stream_counter_writes = 0;
  int          stream_action_writes = 0;
  bit          writer_done = 1'b0;

  // Action words that the case writes slice 0 then slice 1
  function automatic void find_case_actions();
    stream_rules.delete();
    for (int line = 1; line < case_length; line++) begin
      logic [15:0] address;
      logic [15:0] slice_address;
      int          rule;

      address = case_lines[line][143:128];
      slice_address = case_lines[line - 1][143:128];
      if (case_lines[line][159:152] == COMMAND_WRITE && case_lines[line - 1][159:152] == COMMAND_WRITE
          && address >= ACTION_BASE && address < COUNTER_BASE && address[2] && slice_address == address - 16'd4) begin
        rule = int'((address - ACTION_BASE) >> 3);
        stream_action[rule] = {case_lines[line][31:0], case_lines[line - 1][31:0]};
        if (!(rule inside {stream_rules})) begin
          stream_rules.push_back(rule);
        end
      end
    end
  endfunction

  // Bus writer
  // Each pick is a write of a counter that no lookup counts, or a rewrite of
  // a matching rule's action word with the value it holds, so that the
  // verdicts and counted values stay those of the model.
  task automatic write_during_stream();
    note($sformatf("writing counters %0d to 255 and %0d action words during the measured stream",
                   STREAM_COUNTER_FIRST, stream_rules.size()));
    while (polling) begin
      if ($urandom_range(1) == 0) begin
        int          index;
        logic [31:0] value;

        index = int'($urandom_range(255, STREAM_COUNTER_FIRST));
        value = $urandom();
        bus_write(COUNTER_BASE + 16'(4 * index), value);
        stream_counter_value[index] = value;
        stream_counter_written[index] = 1'b1;
        stream_counter_writes++;
      end else begin
        int rule;

        rule = stream_rules[$urandom_range(stream_rules.size() - 1)];
        bus_write(action_address(rule, 0), stream_action[rule][31:0]);
        bus_write(action_address(rule, 1), stream_action[rule][63:32]);
        stream_action_writes++;
      end
    end
    writer_done = 1'b1;
  endtask

  // Seven-rule lookups back to back while the bus writes
  task automatic run_write_stream();
    real    interval;
    longint span;
    int     first;
    int     last;
    int     checked;

    window_first = -1;
    window_last = -1;
    writer_done = 1'b0;
    foreach (stream_counter_written[index]) begin
      stream_counter_written[index] = 1'b0;
    end
    load_case("write_throughput");
    find_case_actions();
    if (stream_rules.size() == 0) begin
      fail("the case writes no action word slice 0 then slice 1");
    end
    run_case(1'b0);
    settle();
    if (window_first < 0) begin
      fail("the case has no mark 1");
    end
    wait (writer_done);

    // Time the middle of the stream
    // Each measured lookup counts its gap from the one before. The count is a
    // multiple of every engine count, so the acceptance pattern of E lookups
    // in 8 cycles fits the window whole and no edge adds a cycle.
    if (window_last - window_first != STREAM_LOOKUPS) begin
      fail($sformatf("%0d lookups in the stream, expected %0d", window_last - window_first, STREAM_LOOKUPS));
    end
    first = window_first + STREAM_MARGIN;
    last = window_last - STREAM_MARGIN - 1;
    span = accept_edges[last] - accept_edges[first - 1];
    interval = real'(span) / real'(last - first + 1);
    note($sformatf("%0d lookups measured, %0d counter writes and %0d action rewrites meanwhile",
                   last - first + 1, stream_counter_writes, stream_action_writes));
    if (stream_counter_writes == 0 || stream_action_writes == 0) begin
      fail("the stream ran without both kinds of write");
    end
    note($sformatf("lookup interval %0.3f cycles with %0d engines while the bus writes, at most %0.3f allowed",
                   interval, engines, 8.0 / real'(engines)));
    if (span * engines > 8 * (last - first + 1)) begin
      fail($sformatf("%0.3f cycles a lookup with %0d engines while counters and actions are written", interval, engines));
    end

    // Check the counters that the bus wrote
    checked = 0;
    foreach (stream_counter_written[index]) begin
      logic [31:0] value;

      if (stream_counter_written[index]) begin
        bus_read(COUNTER_BASE + 16'(4 * index), value);
        if (value !== stream_counter_value[index]) begin
          fail($sformatf("counter %0d reads %h, last written %h", index, value, stream_counter_value[index]));
        end
        checked++;
      end
    end
    note($sformatf("%0d written counters read back", checked));
    check("R3", $sformatf("%0.3f cycles a lookup with %0d engines while counters and actions are written", interval, engines));
  endtask

  // Background traffic
  task automatic keep_traffic();
    while (traffic_running) begin
      if (request_queue.size() < 8) begin
        queue_case_lookups();
      end
      @(posedge clk);
    end
  endtask

  // AHB-Lite reset run
  task automatic run_ahb_reset();
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] target_value;
    logic [31:0] other_value;
    logic [31:0] value;
    response_t   response;
    int          waits;
    int          lost;

    load_case("reset");
    run_case(1'b0);
    settle();
    if (marks_seen[1] == 0 || marks_seen[2] == 0) begin
      fail("the case has no marks 1 and 2");
    end
    note($sformatf("%0d AHB-Lite resets cut transfers of the case", marks_seen[1]));
    target = spare_counter(0);
    other = spare_counter(1);
    other_value = 32'hC0DE_0002;
    bus_write(other, other_value);

    // Count the wait states of a normal write
    target_value = 32'h0000_0001;
    bus_transfer(1'b1, target, target_value, HSIZE_WORD, value, response);
    if (response != RESPONSE_OKAY) begin
      fail("counter write answered ERROR");
    end
    waits = bus_waits;
    note($sformatf("a counter write takes %0d wait states", waits));

    traffic_running = 1'b1;
    fork
      keep_traffic();
    join_none
    lost = 0;
    for (int wait_state = 0; wait_state <= waits + 1; wait_state++) begin
      for (int variant = 0; variant < 3; variant++) begin
        logic [31:0] first_value;
        logic [31:0] second_value;
        int          length;

        first_value = {8'hA0 + 8'(variant), 8'(wait_state), 16'h5A5A};
        second_value = ~first_value;
        length = 1 + (wait_state + variant) % 3;

        // Cut a write or read by the reset
        bus_transfer(variant != 2, target, first_value, HSIZE_WORD, value, response, wait_state, length);
        if (response == RESPONSE_ERROR) begin
          fail("transfer before an AHB-Lite reset answered ERROR");
        end
        if (response == RESPONSE_LOST) begin
          lost++;
        end else if (variant != 2) begin
          target_value = first_value;
        end

        // Start the next transfer in the first cycle after the reset
        if (variant == 0) begin
          bus_transfer(1'b1, target, second_value, HSIZE_WORD, value, response, -1, 0, 1'b1);
          if (response != RESPONSE_OKAY) begin
            fail("R6: write in the first cycle after an AHB-Lite reset answered ERROR");
          end
          bus_read(target, value);
          if (value !== second_value) begin
            fail($sformatf("R6: reset after %0d wait states, first-cycle write of %h lost or overwritten, reads %h",
                           wait_state, second_value, value));
          end
          target_value = value;
        end else begin
          bus_transfer(1'b0, other, '0, HSIZE_WORD, value, response, -1, 0, 1'b1);
          if (response != RESPONSE_OKAY) begin
            fail("R6: read in the first cycle after an AHB-Lite reset answered ERROR");
          end
          if (value !== other_value) begin
            fail($sformatf("R6: reset after %0d wait states, first-cycle read gave %h, expected %h", wait_state, value, other_value));
          end
          bus_read(target, value);
          if (value !== target_value && !(variant == 1 && value === first_value)) begin
            fail($sformatf("R6: reset after %0d wait states, counter reads %h, expected %h", wait_state, value, target_value));
          end
          target_value = value;
        end
      end
      if ($realtime - last_progress >= PROGRESS_NS) begin
        note($sformatf("AHB-Lite resets up to %0d wait states, %0d verdicts checked", wait_state, verdicts_checked));
      end
    end
    traffic_running = 1'b0;
    @(posedge clk);
    settle();
    note($sformatf("%0d transfers cut by an AHB-Lite reset", lost));
    if (lost == 0) begin
      fail("no transfer was cut by an AHB-Lite reset");
    end

    // Replay the case after the resets
    note("replay without table writes");
    run_case(1'b1);
    settle();
    check("R6", "AHB-Lite reset at every wait state, no write lost or repeated, no stale read data");
  endtask

  // Clock ratio settings
  localparam real HCLK_SLOW = 9.7;
  localparam int SEEN_LAST_EDGE = 3;
  localparam int COPY_RISE_FIRST_EDGE = 2;
  localparam int COPY_RISE_LAST_EDGE = 3;
  localparam int RECOVERY_HCLK = 40;
  localparam int RECOVERY_CLK = 80;
  localparam int EXCHANGE_HCLK = 7;
  localparam int EXCHANGE_CLK = 4;
  localparam int ISOLATION_HCLK = 2 * EXCHANGE_HCLK;
  localparam int ISOLATION_CLK = 2 * EXCHANGE_CLK;
  localparam int LONG_CORE_RESET = 20;
  localparam int FIRST_PHASE = 30;
  localparam logic [15:0] SCRATCH_REGISTER = 16'h0160;
  localparam logic [15:0] KNOWN_REGISTER = 16'h0164;
  localparam int TARGET_REGISTER = 0;
  localparam int TARGET_COUNTER = 1;

  typedef enum int {
    EFFECT_NONE,
    EFFECT_MADE,
    EFFECT_FREE
  } effect_t;

  typedef struct {
    realtime assert_time;
    longint  assert_edge;
    realtime release_time;
    longint  release_edge;
    int      length;
    bit      released;
    bit      first_request;
  } core_episode_t;

  core_episode_t core_episodes[$];
  realtime       normal_time [2][2];
  logic [31:0]   allowed_values [2][$];
  bit            unread [2];
  logic [15:0]   write_targets [2];
  logic [15:0]   read_targets [2];
  logic [31:0]   known_values [2];
  logic [79:0]   first_requests[$];
  int            first_pick = 0;
  int            serial = 0;
  bit            lookups_running = 1'b0;
  int            ratio_trials = 0;
  int            ratio_errors = 0;
  int            ratio_free = 0;
  int            ratio_held = 0;
  int            ratio_required = 0;
  int            ratio_lost = 0;
  int            ratio_first_cycle = 0;

  // Cut transfers by write flag and transfer bit
  int            cut_counts [2][2];

  // Edges of hclk up to a moment ahead at the present period
  function automatic longint hclk_edges_until(input realtime moment);
    if (moment < next_hclk_edge) begin
      return hcycle;
    end
    return hcycle + 1 + longint'($floor((moment - next_hclk_edge) / hclk_period));
  endfunction

  // Transfer in words
  function automatic string transfer_text(input bus_command_t command);
    if (command.write) begin
      return $sformatf("write of %h to %h", command.write_data, command.address);
    end
    return $sformatf("read of %h", command.address);
  endfunction

  // Command for the agent
  function automatic bus_command_t ratio_command(input bit write, input logic [15:0] address, input logic [31:0] data,
                                                 input bit start_now, input int reset_after = -1, input int reset_cycles = 0);
    return '{write, address, data, HSIZE_WORD, reset_after, reset_cycles, start_now};
  endfunction

  // Fresh value for a write
  function automatic logic [31:0] next_value();
    serial++;
    return {8'hA5, 8'(int'(hclk_period * 10.0)), 16'(serial)};
  endfunction

  // Lookups kept queued while lookups_running is set
  task automatic keep_lookups();
    int index;

    index = 0;
    forever begin
      @(posedge clk);
      if (lookups_running && request_queue.size() < 2) begin
        queue_lookup(case_requests[index], case_expects[index]);
        index = (index + 1) % case_requests.size();
      end
    end
  endtask

  // First request after a core reset
  task automatic watch_first_request(input int episode_count, input longint release_edge);
    int accepted_before;

    accepted_before = requests_accepted;
    while (cycle < release_edge + READY_AFTER_RESET + 1) begin
      @(posedge clk);
    end

    // A later reset dropped the request, so its own watch takes over
    if (core_episodes.size() != episode_count) begin
      return;
    end
    if (requests_accepted == accepted_before && request_queue.size() > 0) begin
      fail($sformatf("request_ready not 1 within %0d cycles after the core reset", READY_AFTER_RESET));
    end
  endtask

  // Recorded core reset
  task automatic ratio_reset_assert(input bit with_request);
    core_episode_t episode;

    lookups_running = 1'b0;
    core_reset_assert();
    episode.assert_time = last_clk_edge + clk_period;
    episode.assert_edge = hclk_edges_until(episode.assert_time);
    episode.release_time = 0.0;
    episode.release_edge = 0;
    episode.length = 0;
    episode.released = 1'b0;
    episode.first_request = with_request;
    core_episodes.push_back(episode);

    // Queue the first request, which finds its set disabled
    if (with_request) begin
      logic [79:0] first;

      first = retag(first_requests[first_pick % first_requests.size()], 22'h3C0000 | 22'(core_episodes.size()));
      first_pick++;
      queue_lookup(first, {disabled_verdict(first), disabled_verdict(first)});
    end
  endtask

  // Recorded release and its first-request watch
  task automatic ratio_reset_release(input int length);
    core_reset_release(length);
    core_episodes[$].release_time = last_clk_edge + clk_period;
    core_episodes[$].release_edge = hclk_edges_until(core_episodes[$].release_time);
    core_episodes[$].length = length;
    core_episodes[$].released = 1'b1;
    phase = FIRST_PHASE;
    if (core_episodes[$].first_request) begin
      fork
        watch_first_request(core_episodes.size(), core_release_edge);
      join_none
    end
  endtask

  // AHB-Lite reset on an idle bus
  task automatic ratio_bus_reset(input int length);
    bus_lock.get(1);
    if ($realtime != bus_free_time) begin
      bus_step();
    end
    hresetn = 1'b0;
    bus_reset_start = hcycle;
    bus_reset_address = write_targets[TARGET_REGISTER];
    resets_applied++;
    bus_step();
    bus_reset_release(length);
    bus_lock.put(1);
  endtask

  // Whether a core reset comes well after every earlier reset of either side,
  // up to the end of a transfer
  function automatic bit episode_isolated(input int index, input longint last_edge);
    longint span;

    span = ISOLATION_HCLK + longint'($ceil(real'(ISOLATION_CLK) * clk_period / hclk_period));
    if (index > 0 && core_episodes[index - 1].release_edge + span >= core_episodes[index].assert_edge) begin
      return 1'b0;
    end
    for (int entry = 0; entry + 1 < bus_reset_edges.size(); entry += 2) begin
      if (bus_reset_edges[entry + 1] + span >= core_episodes[index].assert_edge && bus_reset_edges[entry] <= last_edge) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Judge a response against the rows of the interface for each core reset
  function automatic effect_t judge(input bus_command_t command, input bus_answer_t answer);
    bit      error_allowed;
    bit      error_required;
    bit      effect_free;
    bit      effect_held;
    realtime bound;

    if (answer.response == RESPONSE_LOST) begin
      ratio_lost++;
      return EFFECT_FREE;
    end

    error_allowed = 1'b0;
    error_required = 1'b0;
    effect_free = 1'b0;
    effect_held = 1'b0;
    bound = answer.start_time + RECOVERY_HCLK * hclk_period + RECOVERY_CLK * clk_period;
    foreach (core_episodes[index]) begin
      core_episode_t episode;
      longint        last_refused;

      episode = core_episodes[index];
      last_refused = episode.released ? episode.release_edge + COPY_RISE_LAST_EDGE : answer.end_edge;

      // Pending at C0 or started in the first edges after it
      // Hold a transfer whose data phase ends after C0 to no effect when it
      // gets ERROR, because its request rises after C0 and the core side looks
      // at no request until the slave has acknowledged the not-ready flag with
      // its request low. A reset shortly after another reset of either side is
      // left out, since an older acknowledge can still be high then.
      if ((answer.start_edge <= episode.assert_edge && answer.end_edge > episode.assert_edge)
          || (answer.start_edge > episode.assert_edge && answer.start_edge <= episode.assert_edge + SEEN_LAST_EDGE)) begin
        error_allowed = 1'b1;
        if (answer.start_edge < episode.assert_edge || !episode_isolated(index, answer.end_edge)) begin
          effect_free = 1'b1;
        end else begin
          effect_held = 1'b1;
        end
      end

      // Started later, up to the third edge after C1
      if (answer.start_edge > episode.assert_edge + SEEN_LAST_EDGE && answer.start_edge <= last_refused) begin
        error_allowed = 1'b1;
      end

      // Started while the slave's copy of the core reset is low at either
      // synchroniser delay, unless an AHB-Lite reset set the copy again
      if (answer.start_edge > episode.assert_edge + SEEN_LAST_EDGE && episode.released
          && answer.start_edge <= episode.release_edge + COPY_RISE_FIRST_EDGE) begin
        error_required = 1'b1;
        for (int entry = 0; entry + 1 < bus_reset_edges.size(); entry += 2) begin
          if (bus_reset_edges[entry] <= answer.start_edge && bus_reset_edges[entry + 1] > episode.assert_edge) begin
            error_required = 1'b0;
          end
        end
      end

      // Count the completion bound from C1 of a reset before the response
      if (episode.assert_time < answer.end_time) begin
        if (!episode.released) begin
          bound = answer.end_time;
        end else if (episode.release_time + RECOVERY_HCLK * hclk_period + RECOVERY_CLK * clk_period > bound) begin
          bound = episode.release_time + RECOVERY_HCLK * hclk_period + RECOVERY_CLK * clk_period;
        end
      end
    end

    // Check the response
    if (answer.response == RESPONSE_ERROR && !error_allowed) begin
      if (core_episodes.size() == 0) begin
        fail($sformatf("%s answered ERROR with no core reset before it", transfer_text(command)));
      end
      fail($sformatf("%s answered ERROR, started at hclk edge %0d, %0d edges after C0 and %0d after C1 of the last core reset (%0d clk cycles)",
                     transfer_text(command), answer.start_edge, answer.start_edge - core_episodes[$].assert_edge,
                     answer.start_edge - core_episodes[$].release_edge, core_episodes[$].length));
    end
    if (answer.response == RESPONSE_OKAY && error_required) begin
      fail($sformatf("%s answered OKAY, started at hclk edge %0d, %0d edges after C0 and %0d after C1 of a core reset of %0d clk cycles, where the slave's copy of the reset is low",
                     transfer_text(command), answer.start_edge, answer.start_edge - core_episodes[$].assert_edge,
                     answer.start_edge - core_episodes[$].release_edge, core_episodes[$].length));
    end
    if (answer.end_time > bound + SAMPLE_LEAD) begin
      fail($sformatf("%s took %0.3f ns, %0.3f ns after its start or C1, more than %0d cycles of hclk and %0d of clk",
                     transfer_text(command), answer.end_time - answer.start_time,
                     bound - RECOVERY_HCLK * hclk_period - RECOVERY_CLK * clk_period, RECOVERY_HCLK, RECOVERY_CLK));
    end

    if (answer.response == RESPONSE_ERROR) begin
      ratio_errors++;
      if (error_required) begin
        ratio_required++;
      end
      if (effect_free) begin
        ratio_free++;
        return EFFECT_FREE;
      end
      if (effect_held && command.write) begin
        ratio_held++;
      end
      return EFFECT_NONE;
    end
    return EFFECT_MADE;
  endfunction

  // Check what a transfer returned and record what a write may have done
  task automatic settle_transfer(input bus_command_t command, input bus_answer_t answer);
    effect_t effect;

    effect = judge(command, answer);
    if (answer.response == RESPONSE_ERROR) begin
      transfer_bit_known = 1'b0;
    end else if (answer.response == RESPONSE_OKAY && command.reset_after < 0) begin
      transfer_bit = !transfer_bit;
    end
    foreach (write_targets[target]) begin
      if (command.address == write_targets[target] && command.write) begin
        unread[target] = 1'b1;
        if (effect == EFFECT_MADE) begin
          allowed_values[target] = '{command.write_data};
        end else if (effect == EFFECT_FREE) begin
          allowed_values[target].push_back(command.write_data);
        end
      end
      if (command.address == write_targets[target] && !command.write && answer.response == RESPONSE_OKAY) begin
        if (!(answer.read_data inside {allowed_values[target]})) begin
          fail($sformatf("%h reads %h, which its writes and their responses do not allow (last allowed %h)",
                         command.address, answer.read_data, allowed_values[target][$]));
        end
        allowed_values[target] = '{answer.read_data};
        unread[target] = 1'b0;
      end
      if (command.address == read_targets[target] && answer.response == RESPONSE_OKAY && answer.read_data !== known_values[target]) begin
        fail($sformatf("read of %h returned %h, holding %h", command.address, answer.read_data, known_values[target]));
      end
    end
  endtask

  // One transfer, judged
  task automatic ratio_transfer(input bus_command_t command, output bus_answer_t answer);
    int ticket;

    issue_transfer(command, ticket);
    collect_transfer(ticket, answer);
    settle_transfer(command, answer);
  endtask

  // Wait until the slave's copy of the last core reset has risen
  task automatic ratio_quiet();
    realtime quiet;

    quiet = core_episodes[$].release_time + (COPY_RISE_LAST_EDGE + 1) * hclk_period;
    while ($realtime < quiet) begin
      @(posedge clk);
    end
  endtask

  // Read back the targets written since their last read
  task automatic ratio_read_back();
    bus_answer_t answer;

    foreach (write_targets[target]) begin
      if (!unread[target]) begin
        continue;
      end
      ratio_transfer(ratio_command(1'b0, write_targets[target], '0, 1'b0), answer);
      if (answer.response != RESPONSE_OKAY) begin
        fail($sformatf("read-back of %h answered ERROR", write_targets[target]));
      end
    end
  endtask

  // Enable the case's sets and restart the lookups
  task automatic ratio_enable();
    bus_answer_t answer;

    ratio_transfer(ratio_command(1'b1, SET_ENABLE, set_enable_value, 1'b0), answer);
    if (answer.response != RESPONSE_OKAY) begin
      fail("SET_ENABLE write after the exchange answered ERROR");
    end
    phase = 0;
    lookups_running = 1'b1;
  endtask

  // Switch the hclk period, or restart hclk at its phase against clk, with the bus idle
  task automatic set_hclk_period(input real period);
    bus_lock.get(1);
    hclk_period = period;
    hclk_retime = 1'b1;

    // Let the agent wait as long as the recovery bound allows after the longest reset
    transfer_limit = RECOVERY_HCLK + int'($ceil(real'(RECOVERY_CLK + LONG_CORE_RESET + 1) * clk_period / period));
    if (transfer_limit < TRANSFER_LIMIT) begin
      transfer_limit = TRANSFER_LIMIT;
    end
    repeat (2) @(posedge hclk);
    #(DRIVE_DELAY);
    bus_free_time = $realtime;
    bus_lock.put(1);
  endtask

  // Normal transfer times with the core idle
  task automatic measure_normal_times();
    bus_answer_t answer;
    realtime     longest;

    foreach (normal_time[target, write]) begin
      longest = 0.0;
      repeat (2) begin
        logic [31:0] value;

        value = write ? next_value() : '0;
        ratio_transfer(ratio_command(1'(write), write ? write_targets[target] : read_targets[target], value, 1'b0), answer);
        if (answer.response != RESPONSE_OKAY) begin
          fail($sformatf("transfer at %h answered ERROR with the core idle", write ? write_targets[target] : read_targets[target]));
        end
        if (answer.end_time - answer.start_time > longest) begin
          longest = answer.end_time - answer.start_time;
        end
      end
      normal_time[target][write] = longest;
    end
    note($sformatf("normal transfer times: register write %0.1f ns, read %0.1f ns, counter write %0.1f ns, read %0.1f ns",
                   normal_time[0][1], normal_time[0][0], normal_time[1][1], normal_time[1][0]));
  endtask

  // First-cycle read after an AHB-Lite reset on the idle bus, which waits
  // for the flush and so takes longer than a normal read
  task automatic ratio_flush_wait();
    bus_answer_t answer;

    foreach (read_targets[target]) begin
      ratio_bus_reset(1);
      ratio_transfer(ratio_command(1'b0, read_targets[target], '0, 1'b1), answer);
      if (answer.response != RESPONSE_OKAY) begin
        fail($sformatf("first-cycle read of %h after an AHB-Lite reset answered ERROR", read_targets[target]));
      end
      if (answer.end_time - answer.start_time <= normal_time[target][0]) begin
        fail($sformatf("first-cycle read of %h after an AHB-Lite reset took %0.1f ns, no longer than a normal read, so no flush came first",
                       read_targets[target], answer.end_time - answer.start_time));
      end
    end
    note($sformatf("first-cycle read after an AHB-Lite reset took %0.1f ns, a normal read %0.1f ns",
                   answer.end_time - answer.start_time, normal_time[TARGET_COUNTER][0]));
  endtask

  // Core resets across a transfer, with lookups running
  task automatic ratio_cut_transfers(input int length, input int coarse);
    int span;
    int step;

    span = int'($ceil((normal_time[TARGET_COUNTER][1] + 2.0 * hclk_period) / clk_period));
    step = coarse * ((hclk_period > 3.0 * clk_period) ? int'($floor(hclk_period / (3.0 * clk_period))) : 1);
    note($sformatf("core resets of %0d cycles of clk 0 to %0d cycles into a transfer, in steps of %0d", length, span, step));
    ratio_enable();
    for (int offset = 0; offset <= span; offset += step) begin
      bus_command_t commands[3];
      bus_answer_t  answers[3];
      int           tickets[3];
      int           kind;
      int           target;
      int           starts_before;

      // Start the transfer to cut while lookups run
      kind = ratio_trials % 4;
      target = kind / 2;
      ratio_trials++;
      commands[0] = ratio_command(kind % 2 == 0, kind % 2 == 0 ? write_targets[target] : read_targets[target], next_value(), 1'b0);
      commands[1] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
      commands[2] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
      starts_before = bus_starts;
      issue_transfer(commands[0], tickets[0]);
      wait (bus_starts != starts_before);
      repeat (offset) @(posedge clk);

      // Reset the core
      ratio_reset_assert(1'b1);
      ratio_reset_release(length);
      @(posedge clk);

      // Write in the first hclk cycle after the reset, then read the other target
      if (bus_tickets_served == tickets[0] + 1) begin
        ratio_first_cycle++;
      end
      issue_transfer(commands[1], tickets[1]);
      issue_transfer(commands[2], tickets[2]);
      foreach (tickets[index]) begin
        collect_transfer(tickets[index], answers[index]);
        settle_transfer(commands[index], answers[index]);
      end

      // Check the effects once the exchange is over
      ratio_quiet();
      ratio_read_back();
      ratio_enable();
      if ($realtime - last_progress >= PROGRESS_NS) begin
        note($sformatf("core reset %0d cycles into a transfer, %0d verdicts checked", offset, verdicts_checked));
      end
    end
    lookups_running = 1'b0;
    drain();
  endtask

  // Bring the transfer bit of the next request to a value, by an AHB-Lite
  // reset where it is not known and by a read where it differs
  task automatic ratio_transfer_bit(input bit wanted);
    bus_answer_t answer;

    for (int attempt = 0; attempt < 4 && !(transfer_bit_known && transfer_bit == wanted); attempt++) begin
      if (!transfer_bit_known) begin
        ratio_bus_reset(1);
      end else begin
        ratio_transfer(ratio_command(1'b0, read_targets[TARGET_REGISTER], '0, 1'b0), answer);
      end
    end
    if (!(transfer_bit_known && transfer_bit == wanted)) begin
      fail($sformatf("transfer bit not brought to %0d", wanted));
    end
  endtask

  // Wait until the last reset of either side is well over
  task automatic ratio_isolate();
    longint span;
    longint last;

    span = ISOLATION_HCLK + longint'($ceil(real'(ISOLATION_CLK) * clk_period / hclk_period));
    last = core_episodes.size() > 0 ? core_episodes[$].release_edge : 0;
    if (bus_reset_edges.size() > 0 && bus_reset_edges[$] > last) begin
      last = bus_reset_edges[$];
    end
    while (hcycle <= last + span + 1) begin
      @(posedge hclk);
    end
  endtask

  // One-cycle core resets around the data phase of a lone write, each long
  // after the last reset. The read-back is the next access to the target,
  // so it shows whether a write that got ERROR took effect.
  task automatic ratio_lone_writes();
    int span;

    span = int'($ceil(2.0 * hclk_period / clk_period)) + 2;
    note($sformatf("one-cycle core resets 0 to %0d cycles of clk into a lone write", span));
    for (int offset = 0; offset <= span; offset++) begin
      bus_command_t command;
      bus_answer_t  answer;
      int           ticket;
      int           starts_before;

      ratio_isolate();
      ratio_trials++;
      command = ratio_command(1'b1, write_targets[offset % 2], next_value(), 1'b0);
      starts_before = bus_starts;
      issue_transfer(command, ticket);
      wait (bus_starts != starts_before);
      repeat (offset) @(posedge clk);
      ratio_reset_assert(1'b0);
      ratio_reset_release(1);
      collect_transfer(ticket, answer);
      settle_transfer(command, answer);
      ratio_quiet();
      ratio_read_back();
    end
  endtask

  // AHB-Lite reset at each wait state of a counter transfer while lookups
  // keep the engines busy, so that the core side can still be waiting for an
  // engine slot when the next request rises. A read is followed by a write
  // and a write by a read, each in the first cycle after the reset.
  task automatic ratio_cut_counters();
    int span;

    span = int'($ceil((normal_time[TARGET_COUNTER][0] + real'(STALL_WAIT + 8) * clk_period) / hclk_period)) + 2;
    note($sformatf("AHB-Lite resets 0 to %0d wait states into a counter transfer with lookups running", span));
    ratio_enable();
    for (int wait_state = 0; wait_state <= span; wait_state++) begin
      for (int write = 0; write < 2; write++) begin
        bus_command_t commands[3];
        bus_answer_t  answers[3];
        int           length;

        length = 1 + wait_state % 2;
        ratio_trials++;
        if (write == 1) begin
          commands[0] = ratio_command(1'b1, write_targets[TARGET_COUNTER], next_value(), 1'b0, wait_state, length);
          commands[1] = ratio_command(1'b0, read_targets[TARGET_COUNTER], '0, 1'b1);
        end else begin
          commands[0] = ratio_command(1'b0, read_targets[TARGET_COUNTER], '0, 1'b0, wait_state, length);
          commands[1] = ratio_command(1'b1, write_targets[TARGET_COUNTER], next_value(), 1'b1);
        end
        commands[2] = ratio_command(1'b0, read_targets[TARGET_COUNTER], '0, 1'b0);
        foreach (commands[index]) begin
          ratio_transfer(commands[index], answers[index]);
        end
        ratio_read_back();
      end
      if ($realtime - last_progress >= PROGRESS_NS) begin
        note($sformatf("AHB-Lite resets up to %0d wait states into a counter transfer, %0d verdicts checked", wait_state, verdicts_checked));
      end
    end
    lookups_running = 1'b0;
    drain();
  endtask

  // Long core reset after a write of SET_ENABLE, with no traffic (design review R18)
  task automatic ratio_enable_written(input int length, input bit first_cycle_read);
    bus_command_t command;
    bus_answer_t  answer;
    logic [79:0]  probe;

    ratio_transfer(ratio_command(1'b1, SET_ENABLE, 32'h0000_000F, 1'b0), answer);
    if (answer.response != RESPONSE_OKAY) begin
      fail("SET_ENABLE write answered ERROR");
    end
    ratio_reset_assert(1'b0);
    ratio_reset_release(length);
    @(posedge clk);

    // Read SET_ENABLE in the first hclk cycle after the reset, or once the exchange is over
    if (!first_cycle_read) begin
      ratio_quiet();
    end
    command = ratio_command(1'b0, SET_ENABLE, '0, first_cycle_read);
    ratio_transfer(command, answer);
    if (answer.response == RESPONSE_OKAY && answer.read_data !== '0) begin
      fail($sformatf("R18: SET_ENABLE reads %h after a core reset of %0d cycles of clk with no transfer", answer.read_data, length));
    end

    // Expect code 3 from a lookup of set 0
    probe = retag(first_requests[0], 22'h3B0000 | 22'(length));
    queue_lookup(probe, {disabled_verdict(probe), disabled_verdict(probe)});
    drain();
    ratio_quiet();
    ratio_transfer(ratio_command(1'b0, SET_ENABLE, '0, 1'b0), answer);
    if (answer.response != RESPONSE_OKAY || answer.read_data !== '0) begin
      fail($sformatf("R18: SET_ENABLE reads %h after a core reset of %0d cycles of clk with no transfer", answer.read_data, length));
    end
  endtask

  // Second resets across the restart exchange
  task automatic ratio_second_resets();
    realtime exchange;
    int      span;
    int      step;
    int      bus_steps;
    int      flush_span;

    // Bound the exchange by its synchroniser steps and one flush
    exchange = EXCHANGE_HCLK * hclk_period + EXCHANGE_CLK * clk_period + normal_time[TARGET_REGISTER][0];
    span = int'($ceil(exchange / clk_period));
    step = (hclk_period > 2.5 * clk_period) ? int'($floor(hclk_period / (2.5 * clk_period))) : 1;
    bus_steps = int'($ceil((exchange + normal_time[TARGET_COUNTER][1]) / hclk_period));
    note($sformatf("second core resets 0 to %0d cycles of clk after the first, in steps of %0d", span, step));

    // Second core reset while a first-cycle write or read waits, for each
    // target. The read in the first cycle after the second reset shows an
    // answer meant for another request, which a write would hide. Each trial
    // starts hclk at the same phase against clk, so that the delay alone
    // picks the step of the exchange that the second reset meets.
    for (int delay = 0; delay <= span; delay += step) begin
      for (int target = 0; target < 2; target++) begin
        bus_command_t commands[3];
        bus_answer_t  answers[3];
        int           tickets[3];

        set_hclk_period(hclk_period);
        ratio_trials++;
        ratio_reset_assert(1'b1);
        ratio_reset_release(1 + 2 * (delay % 2));
        @(posedge clk);
        if ((delay / step + target) % 2 == 0) begin
          commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
        end else begin
          commands[0] = ratio_command(1'b0, read_targets[target], '0, 1'b1);
        end
        commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b1);
        commands[2] = ratio_command(1'b1, write_targets[target], next_value(), 1'b0);
        issue_transfer(commands[0], tickets[0]);
        repeat (delay) @(posedge clk);
        ratio_reset_assert(1'b1);
        ratio_reset_release(1 + (delay / step) % 2);
        @(posedge clk);
        issue_transfer(commands[1], tickets[1]);
        issue_transfer(commands[2], tickets[2]);
        foreach (tickets[index]) begin
          collect_transfer(tickets[index], answers[index]);
          settle_transfer(commands[index], answers[index]);
        end
        ratio_quiet();
        ratio_read_back();
      end
    end

    // AHB-Lite reset at each wait state of a write after a core reset, and
    // of lone transfers with each transfer bit: a read followed by a read, a
    // write whose successor starts a cycle later, a read of each target
    // followed by a write, and a write followed by a write. Every cut read
    // gets a one-cycle reset, after which the slave can raise its next
    // request while a late acknowledge of that read is still on its way.
    note($sformatf("AHB-Lite resets 0 to %0d wait states into a transfer, each followed by a first-cycle transfer", bus_steps));
    cut_counts = '{'{0, 0}, '{0, 0}};
    for (int wait_state = 0; wait_state <= bus_steps; wait_state++) begin
      for (int variant = 0; variant < 6; variant++) begin
        bus_command_t commands[3];
        bus_answer_t  answers[3];
        int           target;
        int           length;

        target = (wait_state + variant) % 2;
        length = 1 + wait_state % 2;
        ratio_trials++;
        if (variant > 0) begin
          ratio_transfer_bit(variant > 2);
        end
        commands[2] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
        case (variant)
          0: begin
            ratio_reset_assert(1'b1);
            ratio_reset_release(1);
            @(posedge clk);
            commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1, wait_state, length);
            commands[1] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
          end
          1: begin
            commands[0] = ratio_command(1'b0, read_targets[target], '0, 1'b0, wait_state, 1);
            commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b1);
          end
          2: begin
            commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b0, wait_state, length);
            commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b1);
          end
          3, 4: begin
            target = variant - 3;
            commands[0] = ratio_command(1'b0, read_targets[target], '0, 1'b0, wait_state, 1);
            commands[1] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
            commands[2] = ratio_command(1'b0, read_targets[target], '0, 1'b0);
          end
          default: begin
            commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b0, wait_state, length);
            commands[1] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
          end
        endcase
        if (variant > 0) begin
          cut_counts[commands[0].write][variant > 2]++;
        end
        foreach (commands[index]) begin
          ratio_transfer(commands[index], answers[index]);

          // Leave the first cycle after the reset idle
          if (variant == 2 && index == 0) begin
            bus_step();
          end
        end
        ratio_quiet();
        ratio_read_back();
      end
    end
    note($sformatf("%0d and %0d reads cut with transfer bit 0 and 1, %0d and %0d writes",
                   cut_counts[0][0], cut_counts[0][1], cut_counts[1][0], cut_counts[1][1]));

    // AHB-Lite reset on the idle bus during the exchange
    note($sformatf("AHB-Lite resets on the idle bus 0 to %0d cycles of clk after a core reset", span));
    for (int delay = 0; delay <= span; delay += int'($ceil(hclk_period / clk_period))) begin
      bus_command_t commands[2];
      bus_answer_t  answers[2];
      int           target;

      target = ratio_trials % 2;
      ratio_trials++;
      ratio_reset_assert(1'b1);
      ratio_reset_release(1);
      repeat (delay) @(posedge clk);
      ratio_bus_reset(1 + delay % 2);
      commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
      commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
      foreach (commands[index]) begin
        ratio_transfer(commands[index], answers[index]);
      end
      ratio_quiet();
      ratio_read_back();
    end

    // One-cycle core reset while the flush after an AHB-Lite reset is in flight
    flush_span = int'($ceil((6.0 * hclk_period + 12.0 * clk_period) / clk_period));
    note($sformatf("one-cycle core resets 0 to %0d cycles of clk after an AHB-Lite reset on the idle bus, in steps of %0d", flush_span, step));
    for (int delay = 0; delay <= flush_span; delay += step) begin
      bus_command_t commands[2];
      bus_answer_t  answers[2];
      int           target;

      target = ratio_trials % 2;
      ratio_trials++;
      ratio_bus_reset(1 + delay % 2);
      repeat (delay) @(posedge clk);
      ratio_reset_assert(1'b1);
      ratio_reset_release(1);
      @(posedge clk);
      commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
      commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
      foreach (commands[index]) begin
        ratio_transfer(commands[index], answers[index]);
      end
      ratio_quiet();
      ratio_read_back();
    end
    drain();
  endtask

  // Clock ratio run
  task automatic run_clock_ratio();
    real periods[3];
    int  full_length;

    // Run the case up to its first mark, where its own resets begin
    load_case("reset");
    full_length = case_length;
    for (int line = 0; line < full_length; line++) begin
      if (case_lines[line][159:152] == COMMAND_MARK) begin
        case_length = line;
        break;
      end
    end
    run_case(1'b0);
    settle();
    case_length = full_length;
    foreach (case_requests[index]) begin
      if (case_requests[index][1:0] == 2'd0) begin
        first_requests.push_back(case_requests[index]);
      end
    end
    note($sformatf("case set up, %0d verdicts checked before any reset", verdicts_checked));

    // Choose the targets, a register of the unused set 3 and two spare counters
    write_targets[TARGET_REGISTER] = SCRATCH_REGISTER;
    write_targets[TARGET_COUNTER] = spare_counter(0);
    read_targets[TARGET_REGISTER] = KNOWN_REGISTER;
    read_targets[TARGET_COUNTER] = spare_counter(1);
    known_values[TARGET_REGISTER] = 32'h1234_5678;
    known_values[TARGET_COUNTER] = 32'h9ABC_DEF0;
    foreach (read_targets[target]) begin
      bus_write(read_targets[target], known_values[target]);
      bus_write(write_targets[target], 32'h0000_0000);
      allowed_values[target] = '{32'h0000_0000};
    end
    fork
      keep_lookups();
    join_none

    periods = '{HCLK_SLOW, clk_period, HCLK_NOMINAL};
    foreach (periods[index]) begin
      set_hclk_period(periods[index]);
      note($sformatf("hclk period %0.3f ns, %0.2f times that of clk", hclk_period, hclk_period / clk_period));
      measure_normal_times();
      ratio_cut_transfers(1, 1);
      ratio_cut_transfers(int'($ceil(2.0 * hclk_period / clk_period)), 2);
      ratio_lone_writes();
      ratio_enable_written(LONG_CORE_RESET, 1'b0);
      ratio_enable_written(LONG_CORE_RESET, 1'b1);
      ratio_enable_written(1, 1'b0);
      ratio_second_resets();
      ratio_cut_counters();
      ratio_enable();
      lookups_running = 1'b0;
      drain();
      note($sformatf("%0d trials so far, %0d ERROR responses (%0d required, %0d with a free effect, %0d writes raised after C0 and held to no effect), %0d transfers cut by AHB-Lite resets, %0d cut transfers over by the first cycle after their reset",
                     ratio_trials, ratio_errors, ratio_required, ratio_free, ratio_held, ratio_lost, ratio_first_cycle));
    end
    ratio_flush_wait();
    check_latency(FIRST_PHASE, "first request after a core reset");
    check("R18", "SET_ENABLE reads 0 after long core resets that follow its write, at every clock ratio");
    check("R19", "AHB-Lite resets at each wait state with hclk as fast as clk, each followed by a transfer that got its own answer");
    check("R20", "one-cycle core resets at each phase of a transfer with hclk over ten times slower than clk");
    check("R21", "every read against the data of its own transfer, around core resets at each phase");
    check("R22", "every transfer within 40 cycles of hclk and 80 of clk after its start or the end of the core reset");
    if (ratio_held == 0) begin
      fail("R16: no write whose data phase ended after C0 got ERROR, so no write was held to no effect");
    end
    check("R16", $sformatf("%0d writes whose request rose after C0 got ERROR and took no effect", ratio_held));
    check("R24", "second core resets at each step of the restart exchange, at every clock ratio");
    check("R25", "AHB-Lite resets at each wait state of a read followed by a first-cycle write, the read's target intact");
    check("R26", "AHB-Lite resets at each wait state of counter transfers with lookups running, each followed by a first-cycle transfer");
    check("R27", "AHB-Lite resets cutting reads and writes of each transfer bit, at every clock ratio");
    check("R30", "one-cycle core resets while the flush after an AHB-Lite reset is in flight, at every clock ratio");
  endtask

  // Dispatch run
  task automatic run_dispatch();
    load_case("dispatch");
    run_case(1'b0);
    settle();
    if (pair_starts.size() == 0) begin
      fail("the case has no mark 1");
    end

    // Check lookup B of every pair
    foreach (pair_starts[pair]) begin
      lookup_t first;
      lookup_t second;

      if (pair_starts[pair] + 1 >= lookups.size()) begin
        fail("a pair after mark 1 has fewer than two lookups");
      end
      first = lookups[pair_starts[pair]];
      second = lookups[pair_starts[pair] + 1];
      note($sformatf("lookup A: %0d matches, %0d cycles; lookup B %0d cycles later: %0d matches, %0d cycles",
                     first.match_count, first.latency, int'(second.accepted - first.accepted), second.match_count, second.latency));
      if (engines >= 2 && second.latency > LATENCY_BASE + second.match_count) begin
        fail($sformatf("R13: lookup B took %0d cycles with %0d matches and an idle engine", second.latency, second.match_count));
      end
    end
    if (engines < 2) begin
      note("one engine, so lookup B waits for lookup A and R13 does not apply");
      return;
    end
    check("R13", $sformatf("%0d lookups B went to an idle engine and met the latency limit", pair_starts.size()));
  endtask

  // Main sequence
  bit bench_up = 1'b0;
  bit run_done = 1'b0;

  initial begin : main
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!(test_name inside {"directed", "random", "throughput", "latency", "virus", "backpressure",
                            "ahb", "collision", "core_reset", "ahb_reset", "dispatch", "clock_ratio",
                            "write_throughput"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    bring_up();
    bench_up = 1'b1;
    wait (run_done);
    finish_run();
  end

  // Start each run from an initial block of its own. The simulator builds one
  // function for each block with every task inlined, and a single block for
  // all runs took ten minutes to compile.
  initial begin : directed_run
    wait (bench_up);
    if (test_name == "directed") begin
      run_directed();
      run_done = 1'b1;
    end
  end

  initial begin : random_run
    wait (bench_up);
    if (test_name == "random") begin
      run_random();
      run_done = 1'b1;
    end
  end

  initial begin : throughput_run
    wait (bench_up);
    if (test_name == "throughput") begin
      run_throughput();
      run_done = 1'b1;
    end
  end

  initial begin : write_throughput_run
    wait (bench_up);
    if (test_name == "write_throughput") begin
      run_write_stream();
      run_done = 1'b1;
    end
  end

  initial begin : latency_run
    wait (bench_up);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1'b1;
    end
  end

  initial begin : virus_run
    wait (bench_up);
    if (test_name == "virus") begin
      run_virus();
      run_done = 1'b1;
    end
  end

  initial begin : backpressure_run
    wait (bench_up);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin : ahb_run
    wait (bench_up);
    if (test_name == "ahb") begin
      run_ahb();
      run_done = 1'b1;
    end
  end

  initial begin : collision_run
    wait (bench_up);
    if (test_name == "collision") begin
      run_collision();
      run_done = 1'b1;
    end
  end

  initial begin : core_reset_run
    wait (bench_up);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin : ahb_reset_run
    wait (bench_up);
    if (test_name == "ahb_reset") begin
      run_ahb_reset();
      run_done = 1'b1;
    end
  end

  initial begin : dispatch_run
    wait (bench_up);
    if (test_name == "dispatch") begin
      run_dispatch();
      run_done = 1'b1;
    end
  end

  initial begin : clock_ratio_run
    wait (bench_up);
    if (test_name == "clock_ratio") begin
      run_clock_ratio();
      run_done = 1'b1;
    end
  end

endmodule
