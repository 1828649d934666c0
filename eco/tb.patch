--- a/tb/sge_tb.sv
+++ b/tb/sge_tb.sv
@@ -35,7 +35,6 @@
   localparam int READY_AFTER_RESET = 4;
   localparam int BUS_AFTER_CORE_RESET = 4;
   localparam int STALL_WAIT = 16;
-  localparam int CORE_SETTLE = 16;
   localparam int MATCH_SATURATION = 31;
 
   // Bench limits
@@ -47,7 +46,7 @@
   localparam real PROGRESS_NS = 5000.0;
 
   // Clock timing in ns
-  localparam real HCLK_PERIOD = 2.5;
+  localparam real HCLK_NOMINAL = 2.5;
   localparam real DRIVE_DELAY = 0.1;
   localparam real SAMPLE_LEAD = 0.05;
 
@@ -152,6 +151,9 @@
   realtime     last_clk_edge = 0.0;
   longint      hcycle = 0;
   realtime     next_hclk_edge = 0.0;
+  realtime     last_hclk_edge = 0.0;
+  real         hclk_period = HCLK_NOMINAL;
+  bit          hclk_retime = 1'b0;
   bit          core_reset_at_edge = 1'b1;
   bit          bus_reset_at_edge = 1'b1;
   bit          core_live = 1'b0;
@@ -187,6 +189,10 @@
   typedef struct {
     logic [31:0] read_data;
     response_t   response;
+    longint      start_edge;
+    realtime     start_time;
+    longint      end_edge;
+    realtime     end_time;
   } bus_answer_t;
 
   // Bus state
@@ -196,6 +202,13 @@
   bit          bus_waiting = 1'b0;
   int          bus_waits = 0;
   realtime     bus_free_time = -1.0;
+  int          bus_starts = 0;
+  longint      bus_start_edge = 0;
+  realtime     bus_start_edge_time = 0.0;
+  longint      bus_end_edge = 0;
+  realtime     bus_end_edge_time = 0.0;
+  int          transfer_limit = TRANSFER_LIMIT;
+  longint      bus_reset_edges[$];
 
   // Scoreboard
   int          requests_accepted = 0;
@@ -312,18 +325,37 @@
 
   // Bus clock
   initial begin : bus_clock
+    real period;
+    real low_time;
+    real phase;
+
     hclk = 1'b0;
     #(HCLK_OFFSET);
-    next_hclk_edge = $realtime + HCLK_PERIOD / 2.0;
+    low_time = hclk_period / 2.0;
+    next_hclk_edge = $realtime + low_time;
     forever begin
-      #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD);
+      #(low_time - SAMPLE_LEAD);
       ->hclk_sample;
       #(SAMPLE_LEAD);
       bus_reset_at_edge = !hresetn;
       hclk = 1'b1;
       hcycle++;
-      next_hclk_edge = $realtime + HCLK_PERIOD;
-      #(HCLK_PERIOD / 2.0);
+      last_hclk_edge = $realtime;
+      period = hclk_period;
+      low_time = period / 2.0;
+
+      // Start a new period HCLK_OFFSET after an edge of clk, so that the edges still never meet
+      if (hclk_retime) begin
+        phase = $realtime + period - last_clk_edge;
+        phase = phase - clk_period * $floor(phase / clk_period);
+        low_time = low_time + HCLK_OFFSET - phase;
+        if (HCLK_OFFSET < phase) begin
+          low_time = low_time + clk_period;
+        end
+        hclk_retime = 1'b0;
+      end
+      next_hclk_edge = $realtime + period / 2.0 + low_time;
+      #(period / 2.0);
       hclk = 1'b0;
     end
   end
@@ -541,8 +573,8 @@
     if (start_now) begin
       if (next_hclk_edge - $realtime < SAMPLE_LEAD + DRIVE_DELAY) begin
         bus_step();
-      end else if ($realtime - (next_hclk_edge - HCLK_PERIOD) < DRIVE_DELAY) begin
-        #(DRIVE_DELAY - ($realtime - (next_hclk_edge - HCLK_PERIOD)));
+      end else if ($realtime - last_hclk_edge < DRIVE_DELAY) begin
+        #(DRIVE_DELAY - ($realtime - last_hclk_edge));
       end
     end else if ($realtime != bus_free_time) begin
       bus_step();
@@ -555,10 +587,13 @@
     htrans = HTRANS_NONSEQ;
     hwrite = write;
     hsize = size;
+    bus_starts++;
     @(hclk_sample);
     while (hready !== 1'b1) begin
       @(hclk_sample);
     end
+    bus_start_edge = hcycle + 1;
+    bus_start_edge_time = next_hclk_edge;
     bus_step();
 
     // Wait in the data phase
@@ -573,10 +608,14 @@
     bus_waiting = 1'b1;
     bus_waits = 0;
     forever begin
+      bus_end_edge = hcycle + 1;
+      bus_end_edge_time = next_hclk_edge;
       if (bus_waits == reset_after) begin
         break;
       end
       @(hclk_sample);
+      bus_end_edge = hcycle + 1;
+      bus_end_edge_time = next_hclk_edge;
       if (hreadyout === 1'b1) begin
         if (hresp === 1'b1 && !error_started) begin
           fail($sformatf("ERROR response of one cycle at %h", address));
@@ -590,8 +629,8 @@
       end
       error_started = hresp === 1'b1;
       bus_waits++;
-      if (bus_waits > TRANSFER_LIMIT) begin
-        fail($sformatf("transfer at %h not completed after %0d cycles of hclk", address, TRANSFER_LIMIT));
+      if (bus_waits > transfer_limit) begin
+        fail($sformatf("transfer at %h not completed after %0d cycles of hclk", address, transfer_limit));
       end
       bus_step();
     end
@@ -647,12 +686,33 @@
       command = bus_commands.pop_front();
       agent_transfer(command.write, command.address, command.write_data, command.size, answer.read_data, answer.response,
                      command.reset_after, command.reset_cycles, command.start_now);
+      answer.start_edge = bus_start_edge;
+      answer.start_time = bus_start_edge_time;
+      answer.end_edge = bus_end_edge;
+      answer.end_time = bus_end_edge_time;
       bus_answers[bus_tickets_served] = answer;
       bus_tickets_served++;
       ->bus_command_served;
     end
   end
 
+  // Hand a transfer to the agent
+  task automatic issue_transfer(input bus_command_t command, output int ticket);
+    ticket = bus_tickets_issued;
+    bus_tickets_issued++;
+    bus_commands.push_back(command);
+    ->bus_command_queued;
+  endtask
+
+  // Wait for the answer to a ticket
+  task automatic collect_transfer(input int ticket, output bus_answer_t answer);
+    while (bus_tickets_served <= ticket) begin
+      @(bus_command_served);
+    end
+    answer = bus_answers[ticket];
+    bus_answers.delete(ticket);
+  endtask
+
   // Hand a transfer to the agent and wait for its answer
   task automatic bus_transfer(
     input  bit          write,
@@ -665,18 +725,13 @@
     input  int          reset_cycles = 0,
     input  bit          start_now = 1'b0
   );
-    int ticket;
+    int          ticket;
+    bus_answer_t answer;
 
-    ticket = bus_tickets_issued;
-    bus_tickets_issued++;
-    bus_commands.push_back('{write, address, write_data, size, reset_after, reset_cycles, start_now});
-    ->bus_command_queued;
-    while (bus_tickets_served <= ticket) begin
-      @(bus_command_served);
-    end
-    read_data = bus_answers[ticket].read_data;
-    response = bus_answers[ticket].response;
-    bus_answers.delete(ticket);
+    issue_transfer('{write, address, write_data, size, reset_after, reset_cycles, start_now}, ticket);
+    collect_transfer(ticket, answer);
+    read_data = answer.read_data;
+    response = answer.response;
   endtask
 
   // Release an AHB-Lite reset
@@ -697,6 +752,8 @@
     hwrite = 1'b0;
     hwdata = '0;
     hresetn = 1'b1;
+    bus_reset_edges.push_back(bus_reset_start + 1);
+    bus_reset_edges.push_back(hcycle + 1);
     bus_free_time = $realtime;
   endtask
 
@@ -945,7 +1002,7 @@
       first_after_core_reset = 1'b0;
 
       // Repeat a transfer refused in the first cycles after a core reset
-      if (response == RESPONSE_ERROR && bus_start_time - core_release_time < BUS_AFTER_CORE_RESET * HCLK_PERIOD) begin
+      if (response == RESPONSE_ERROR && bus_start_time - core_release_time < BUS_AFTER_CORE_RESET * hclk_period) begin
         note($sformatf("transfer at %h in the first cycles after the core reset answered ERROR, repeated", address));
         continue;
       end
@@ -1125,7 +1182,7 @@
     end
 
     // Allow the wait for a free slot, the stall cycle, and a cycle of each synchroniser
-    stall_allowance = int'($ceil(real'(STALL_WAIT + 3) * clk_period / HCLK_PERIOD)) + 1;
+    stall_allowance = int'($ceil(real'(STALL_WAIT + 3) * clk_period / hclk_period)) + 1;
     note($sformatf("a counter read with the engines idle takes %0d wait states, %0d more allowed while they walk",
                    idle_counter_waits, stall_allowance));
     stall_timing = 1'b1;
@@ -1602,7 +1659,7 @@
     logic [31:0] spare_value;
     response_t   response;
     realtime     release_time;
-    int          aborts;
+    int          refused;
 
     load_case("reset");
     run_case(1'b0);
@@ -1702,7 +1759,7 @@
         note($sformatf("first-cycle %s answered %s", kind, response_text(response)));
         check_first_request(core_release_edge);
         settle();
-        while ($realtime - release_time < BUS_AFTER_CORE_RESET * HCLK_PERIOD) begin
+        while ($realtime - release_time < BUS_AFTER_CORE_RESET * hclk_period) begin
           bus_step();
         end
         bus_read(SET_ENABLE, value);
@@ -1727,10 +1784,11 @@
     end
     note("lookups dropped, ERROR inside the reset, first-cycle request and transfer handled");
 
-    // Two-cycle core resets during a waiting write. An ERROR that comes more
-    // than CORE_SETTLE cycles of clk after the reset is the core side's abort,
-    // because the AHB-Lite side missed the reset and answered nothing itself.
-    aborts = 0;
+    // Two-cycle core resets during a waiting write. The slave sees the core's
+    // not-ready flag even when the reset is too short for its copy of the core
+    // reset, so a raised request gets ERROR. A write caught before its request
+    // rose waits for the restart exchange and is performed.
+    refused = 0;
     for (int offset = 0; offset < 8; offset++) begin
       logic [31:0] next_value;
       bit          done;
@@ -1757,33 +1815,31 @@
       core_reset(2, 1'b0, '0, '0);
       release_time = $realtime;
       wait (done);
-      if (answer != RESPONSE_ERROR) begin
-        fail($sformatf("R7: write waiting through a two-cycle core reset %0d cycles into its wait answered OKAY", offset));
-      end
-      if ($realtime - release_time > CORE_SETTLE * clk_period) begin
-        aborts++;
-        note($sformatf("two-cycle core reset %0d cycles into the wait, missed by the AHB-Lite side, answered by the abort", offset));
+      if (answer == RESPONSE_ERROR) begin
+        refused++;
       end
+      note($sformatf("two-cycle core reset %0d cycles into the wait of a write, answered %s", offset, response_text(answer)));
 
       // Expect a normal answer to the next transfer
       bus_transfer(1'b0, spare, '0, HSIZE_WORD, value, response);
       if (response == RESPONSE_ERROR) begin
-        if (bus_start_time - release_time >= BUS_AFTER_CORE_RESET * HCLK_PERIOD) begin
+        if (bus_start_time - release_time >= BUS_AFTER_CORE_RESET * hclk_period) begin
           fail("R7: transfer after the ERROR answered ERROR");
         end
         bus_read(spare, value);
       end
+      if (answer == RESPONSE_OKAY && value !== next_value) begin
+        fail($sformatf("R7: write of %h answered OKAY through a two-cycle core reset, counter reads %h", next_value, value));
+      end
       if (value !== spare_value && value !== next_value) begin
         fail($sformatf("R7: counter reads %h, written %h then %h", value, spare_value, next_value));
       end
       spare_value = value;
     end
-    if (aborts == 0) begin
-      fail("R7: the AHB-Lite side saw every two-cycle core reset, so no abort was tested");
-    end else begin
-      check("R7", $sformatf("two-cycle core resets during a waiting write answered ERROR, %0d of them by the abort, then a normal transfer",
-                            aborts));
+    if (refused == 0) begin
+      fail("R7: no two-cycle core reset met a raised request, so no ERROR was tested");
     end
+    check("R7", $sformatf("two-cycle core resets during a waiting write, %0d answered ERROR, the rest performed, then a normal transfer", refused));
 
     // Replay the case on the kept tables
     note("replay without table writes");
@@ -1904,6 +1960,650 @@
     check("R6", "AHB-Lite reset at every wait state, no write lost or repeated, no stale read data");
   endtask
 
+  // Clock ratio settings
+  localparam real HCLK_SLOW = 9.7;
+  localparam int SEEN_LAST_EDGE = 3;
+  localparam int COPY_RISE_FIRST_EDGE = 2;
+  localparam int COPY_RISE_LAST_EDGE = 3;
+  localparam int RECOVERY_HCLK = 40;
+  localparam int RECOVERY_CLK = 80;
+  localparam int EXCHANGE_HCLK = 7;
+  localparam int EXCHANGE_CLK = 4;
+  localparam int LONG_CORE_RESET = 20;
+  localparam int FIRST_PHASE = 30;
+  localparam logic [15:0] SCRATCH_REGISTER = 16'h0160;
+  localparam logic [15:0] KNOWN_REGISTER = 16'h0164;
+  localparam int TARGET_REGISTER = 0;
+  localparam int TARGET_COUNTER = 1;
+
+  typedef enum int {
+    EFFECT_NONE,
+    EFFECT_MADE,
+    EFFECT_FREE
+  } effect_t;
+
+  typedef struct {
+    realtime assert_time;
+    longint  assert_edge;
+    realtime release_time;
+    longint  release_edge;
+    int      length;
+    bit      released;
+    bit      first_request;
+  } core_episode_t;
+
+  core_episode_t core_episodes[$];
+  realtime       normal_time [2][2];
+  logic [31:0]   allowed_values [2][$];
+  bit            unread [2];
+  logic [15:0]   write_targets [2];
+  logic [15:0]   read_targets [2];
+  logic [31:0]   known_values [2];
+  logic [79:0]   first_requests[$];
+  int            first_pick = 0;
+  int            serial = 0;
+  bit            lookups_running = 1'b0;
+  int            ratio_trials = 0;
+  int            ratio_errors = 0;
+  int            ratio_free = 0;
+  int            ratio_required = 0;
+  int            ratio_lost = 0;
+  int            ratio_first_cycle = 0;
+
+  // Edges of hclk up to a moment ahead at the present period
+  function automatic longint hclk_edges_until(input realtime moment);
+    if (moment < next_hclk_edge) begin
+      return hcycle;
+    end
+    return hcycle + 1 + longint'($floor((moment - next_hclk_edge) / hclk_period));
+  endfunction
+
+  // Transfer in words
+  function automatic string transfer_text(input bus_command_t command);
+    if (command.write) begin
+      return $sformatf("write of %h to %h", command.write_data, command.address);
+    end
+    return $sformatf("read of %h", command.address);
+  endfunction
+
+  // Command for the agent
+  function automatic bus_command_t ratio_command(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                                 input bit start_now, input int reset_after = -1, input int reset_cycles = 0);
+    return '{write, address, data, HSIZE_WORD, reset_after, reset_cycles, start_now};
+  endfunction
+
+  // Fresh value for a write
+  function automatic logic [31:0] next_value();
+    serial++;
+    return {8'hA5, 8'(int'(hclk_period * 10.0)), 16'(serial)};
+  endfunction
+
+  // Lookups kept queued while lookups_running is set
+  task automatic keep_lookups();
+    int index;
+
+    index = 0;
+    forever begin
+      @(posedge clk);
+      if (lookups_running && request_queue.size() < 2) begin
+        queue_lookup(case_requests[index], case_expects[index]);
+        index = (index + 1) % case_requests.size();
+      end
+    end
+  endtask
+
+  // First request after a core reset
+  task automatic watch_first_request(input int episode_count, input longint release_edge);
+    int accepted_before;
+
+    accepted_before = requests_accepted;
+    while (cycle < release_edge + READY_AFTER_RESET + 1) begin
+      @(posedge clk);
+    end
+
+    // A later reset dropped the request, so its own watch takes over
+    if (core_episodes.size() != episode_count) begin
+      return;
+    end
+    if (requests_accepted == accepted_before && request_queue.size() > 0) begin
+      fail($sformatf("request_ready not 1 within %0d cycles after the core reset", READY_AFTER_RESET));
+    end
+  endtask
+
+  // Recorded core reset
+  task automatic ratio_reset_assert(input bit with_request);
+    core_episode_t episode;
+
+    lookups_running = 1'b0;
+    core_reset_assert();
+    episode.assert_time = last_clk_edge + clk_period;
+    episode.assert_edge = hclk_edges_until(episode.assert_time);
+    episode.release_time = 0.0;
+    episode.release_edge = 0;
+    episode.length = 0;
+    episode.released = 1'b0;
+    episode.first_request = with_request;
+    core_episodes.push_back(episode);
+
+    // Queue the first request, which finds its set disabled
+    if (with_request) begin
+      logic [79:0] first;
+
+      first = retag(first_requests[first_pick % first_requests.size()], 22'h3C0000 | 22'(core_episodes.size()));
+      first_pick++;
+      queue_lookup(first, {disabled_verdict(first), disabled_verdict(first)});
+    end
+  endtask
+
+  // Recorded release and its first-request watch
+  task automatic ratio_reset_release(input int length);
+    core_reset_release(length);
+    core_episodes[$].release_time = last_clk_edge + clk_period;
+    core_episodes[$].release_edge = hclk_edges_until(core_episodes[$].release_time);
+    core_episodes[$].length = length;
+    core_episodes[$].released = 1'b1;
+    phase = FIRST_PHASE;
+    if (core_episodes[$].first_request) begin
+      fork
+        watch_first_request(core_episodes.size(), core_release_edge);
+      join_none
+    end
+  endtask
+
+  // AHB-Lite reset on an idle bus
+  task automatic ratio_bus_reset(input int length);
+    bus_lock.get(1);
+    if ($realtime != bus_free_time) begin
+      bus_step();
+    end
+    hresetn = 1'b0;
+    bus_reset_start = hcycle;
+    bus_reset_address = write_targets[TARGET_REGISTER];
+    resets_applied++;
+    bus_step();
+    bus_reset_release(length);
+    bus_lock.put(1);
+  endtask
+
+  // Judge a response against the rows of the interface for each core reset
+  function automatic effect_t judge(input bus_command_t command, input bus_answer_t answer);
+    bit      error_allowed;
+    bit      error_required;
+    bit      effect_free;
+    realtime bound;
+
+    if (answer.response == RESPONSE_LOST) begin
+      ratio_lost++;
+      return EFFECT_FREE;
+    end
+
+    error_allowed = 1'b0;
+    error_required = 1'b0;
+    effect_free = 1'b0;
+    bound = answer.start_time + RECOVERY_HCLK * hclk_period + RECOVERY_CLK * clk_period;
+    foreach (core_episodes[index]) begin
+      core_episode_t episode;
+      longint        last_refused;
+
+      episode = core_episodes[index];
+      last_refused = episode.released ? episode.release_edge + COPY_RISE_LAST_EDGE : answer.end_edge;
+
+      // Pending at C0 or started in the first edges after it
+      if ((answer.start_edge <= episode.assert_edge && answer.end_edge > episode.assert_edge)
+          || (answer.start_edge > episode.assert_edge && answer.start_edge <= episode.assert_edge + SEEN_LAST_EDGE)) begin
+        error_allowed = 1'b1;
+        effect_free = 1'b1;
+      end
+
+      // Started later, up to the third edge after C1
+      if (answer.start_edge > episode.assert_edge + SEEN_LAST_EDGE && answer.start_edge <= last_refused) begin
+        error_allowed = 1'b1;
+      end
+
+      // Started while the slave's copy of the core reset is low at either
+      // synchroniser delay, unless an AHB-Lite reset set the copy again
+      if (answer.start_edge > episode.assert_edge + SEEN_LAST_EDGE && episode.released
+          && answer.start_edge <= episode.release_edge + COPY_RISE_FIRST_EDGE) begin
+        error_required = 1'b1;
+        for (int entry = 0; entry + 1 < bus_reset_edges.size(); entry += 2) begin
+          if (bus_reset_edges[entry] <= answer.start_edge && bus_reset_edges[entry + 1] > episode.assert_edge) begin
+            error_required = 1'b0;
+          end
+        end
+      end
+
+      // Count the completion bound from C1 of a reset before the response
+      if (episode.assert_time < answer.end_time) begin
+        if (!episode.released) begin
+          bound = answer.end_time;
+        end else if (episode.release_time + RECOVERY_HCLK * hclk_period + RECOVERY_CLK * clk_period > bound) begin
+          bound = episode.release_time + RECOVERY_HCLK * hclk_period + RECOVERY_CLK * clk_period;
+        end
+      end
+    end
+
+    // Check the response
+    if (answer.response == RESPONSE_ERROR && !error_allowed) begin
+      if (core_episodes.size() == 0) begin
+        fail($sformatf("%s answered ERROR with no core reset before it", transfer_text(command)));
+      end
+      fail($sformatf("%s answered ERROR, started at hclk edge %0d, %0d edges after C0 and %0d after C1 of the last core reset (%0d clk cycles)",
+                     transfer_text(command), answer.start_edge, answer.start_edge - core_episodes[$].assert_edge,
+                     answer.start_edge - core_episodes[$].release_edge, core_episodes[$].length));
+    end
+    if (answer.response == RESPONSE_OKAY && error_required) begin
+      fail($sformatf("%s answered OKAY, started at hclk edge %0d, %0d edges after C0 and %0d after C1 of a core reset of %0d clk cycles, where the slave's copy of the reset is low",
+                     transfer_text(command), answer.start_edge, answer.start_edge - core_episodes[$].assert_edge,
+                     answer.start_edge - core_episodes[$].release_edge, core_episodes[$].length));
+    end
+    if (answer.end_time > bound + SAMPLE_LEAD) begin
+      fail($sformatf("%s took %0.3f ns, %0.3f ns after its start or C1, more than %0d cycles of hclk and %0d of clk",
+                     transfer_text(command), answer.end_time - answer.start_time,
+                     bound - RECOVERY_HCLK * hclk_period - RECOVERY_CLK * clk_period, RECOVERY_HCLK, RECOVERY_CLK));
+    end
+
+    if (answer.response == RESPONSE_ERROR) begin
+      ratio_errors++;
+      if (error_required) begin
+        ratio_required++;
+      end
+      if (effect_free) begin
+        ratio_free++;
+        return EFFECT_FREE;
+      end
+      return EFFECT_NONE;
+    end
+    return EFFECT_MADE;
+  endfunction
+
+  // Check what a transfer returned and record what a write may have done
+  task automatic settle_transfer(input bus_command_t command, input bus_answer_t answer);
+    effect_t effect;
+
+    effect = judge(command, answer);
+    foreach (write_targets[target]) begin
+      if (command.address == write_targets[target] && command.write) begin
+        unread[target] = 1'b1;
+        if (effect == EFFECT_MADE) begin
+          allowed_values[target] = '{command.write_data};
+        end else if (effect == EFFECT_FREE) begin
+          allowed_values[target].push_back(command.write_data);
+        end
+      end
+      if (command.address == write_targets[target] && !command.write && answer.response == RESPONSE_OKAY) begin
+        if (!(answer.read_data inside {allowed_values[target]})) begin
+          fail($sformatf("%h reads %h, which its writes and their responses do not allow (last allowed %h)",
+                         command.address, answer.read_data, allowed_values[target][$]));
+        end
+        allowed_values[target] = '{answer.read_data};
+        unread[target] = 1'b0;
+      end
+      if (command.address == read_targets[target] && answer.response == RESPONSE_OKAY && answer.read_data !== known_values[target]) begin
+        fail($sformatf("read of %h returned %h, holding %h", command.address, answer.read_data, known_values[target]));
+      end
+    end
+  endtask
+
+  // One transfer, judged
+  task automatic ratio_transfer(input bus_command_t command, output bus_answer_t answer);
+    int ticket;
+
+    issue_transfer(command, ticket);
+    collect_transfer(ticket, answer);
+    settle_transfer(command, answer);
+  endtask
+
+  // Wait until the slave's copy of the last core reset has risen
+  task automatic ratio_quiet();
+    realtime quiet;
+
+    quiet = core_episodes[$].release_time + (COPY_RISE_LAST_EDGE + 1) * hclk_period;
+    while ($realtime < quiet) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Read back the targets written since their last read
+  task automatic ratio_read_back();
+    bus_answer_t answer;
+
+    foreach (write_targets[target]) begin
+      if (!unread[target]) begin
+        continue;
+      end
+      ratio_transfer(ratio_command(1'b0, write_targets[target], '0, 1'b0), answer);
+      if (answer.response != RESPONSE_OKAY) begin
+        fail($sformatf("read-back of %h answered ERROR", write_targets[target]));
+      end
+    end
+  endtask
+
+  // Enable the case's sets and restart the lookups
+  task automatic ratio_enable();
+    bus_answer_t answer;
+
+    ratio_transfer(ratio_command(1'b1, SET_ENABLE, set_enable_value, 1'b0), answer);
+    if (answer.response != RESPONSE_OKAY) begin
+      fail("SET_ENABLE write after the exchange answered ERROR");
+    end
+    phase = 0;
+    lookups_running = 1'b1;
+  endtask
+
+  // Switch the hclk period, or restart hclk at its phase against clk, with the bus idle
+  task automatic set_hclk_period(input real period);
+    bus_lock.get(1);
+    hclk_period = period;
+    hclk_retime = 1'b1;
+
+    // Let the agent wait as long as the recovery bound allows after the longest reset
+    transfer_limit = RECOVERY_HCLK + int'($ceil(real'(RECOVERY_CLK + LONG_CORE_RESET + 1) * clk_period / period));
+    if (transfer_limit < TRANSFER_LIMIT) begin
+      transfer_limit = TRANSFER_LIMIT;
+    end
+    repeat (2) @(posedge hclk);
+    #(DRIVE_DELAY);
+    bus_free_time = $realtime;
+    bus_lock.put(1);
+  endtask
+
+  // Normal transfer times with the core idle
+  task automatic measure_normal_times();
+    bus_answer_t answer;
+    realtime     longest;
+
+    foreach (normal_time[target, write]) begin
+      longest = 0.0;
+      repeat (2) begin
+        logic [31:0] value;
+
+        value = write ? next_value() : '0;
+        ratio_transfer(ratio_command(1'(write), write ? write_targets[target] : read_targets[target], value, 1'b0), answer);
+        if (answer.response != RESPONSE_OKAY) begin
+          fail($sformatf("transfer at %h answered ERROR with the core idle", write ? write_targets[target] : read_targets[target]));
+        end
+        if (answer.end_time - answer.start_time > longest) begin
+          longest = answer.end_time - answer.start_time;
+        end
+      end
+      normal_time[target][write] = longest;
+    end
+    note($sformatf("normal transfer times: register write %0.1f ns, read %0.1f ns, counter write %0.1f ns, read %0.1f ns",
+                   normal_time[0][1], normal_time[0][0], normal_time[1][1], normal_time[1][0]));
+  endtask
+
+  // Core resets across a transfer, with lookups running
+  task automatic ratio_cut_transfers(input int length, input int coarse);
+    int span;
+    int step;
+
+    span = int'($ceil((normal_time[TARGET_COUNTER][1] + 2.0 * hclk_period) / clk_period));
+    step = coarse * ((hclk_period > 3.0 * clk_period) ? int'($floor(hclk_period / (3.0 * clk_period))) : 1);
+    note($sformatf("core resets of %0d cycles of clk 0 to %0d cycles into a transfer, in steps of %0d", length, span, step));
+    ratio_enable();
+    for (int offset = 0; offset <= span; offset += step) begin
+      bus_command_t commands[3];
+      bus_answer_t  answers[3];
+      int           tickets[3];
+      int           kind;
+      int           target;
+      int           starts_before;
+
+      // Start the transfer to cut while lookups run
+      kind = ratio_trials % 4;
+      target = kind / 2;
+      ratio_trials++;
+      commands[0] = ratio_command(kind % 2 == 0, kind % 2 == 0 ? write_targets[target] : read_targets[target], next_value(), 1'b0);
+      commands[1] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
+      commands[2] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
+      starts_before = bus_starts;
+      issue_transfer(commands[0], tickets[0]);
+      wait (bus_starts != starts_before);
+      repeat (offset) @(posedge clk);
+
+      // Reset the core
+      ratio_reset_assert(1'b1);
+      ratio_reset_release(length);
+      @(posedge clk);
+
+      // Write in the first hclk cycle after the reset, then read the other target
+      if (bus_tickets_served == tickets[0] + 1) begin
+        ratio_first_cycle++;
+      end
+      issue_transfer(commands[1], tickets[1]);
+      issue_transfer(commands[2], tickets[2]);
+      foreach (tickets[index]) begin
+        collect_transfer(tickets[index], answers[index]);
+        settle_transfer(commands[index], answers[index]);
+      end
+
+      // Check the effects once the exchange is over
+      ratio_quiet();
+      ratio_read_back();
+      ratio_enable();
+      if ($realtime - last_progress >= PROGRESS_NS) begin
+        note($sformatf("core reset %0d cycles into a transfer, %0d verdicts checked", offset, verdicts_checked));
+      end
+    end
+    lookups_running = 1'b0;
+    drain();
+  endtask
+
+  // Long core reset after a write of SET_ENABLE, with no traffic (design review R18)
+  task automatic ratio_enable_written(input int length, input bit first_cycle_read);
+    bus_command_t command;
+    bus_answer_t  answer;
+    logic [79:0]  probe;
+
+    ratio_transfer(ratio_command(1'b1, SET_ENABLE, 32'h0000_000F, 1'b0), answer);
+    if (answer.response != RESPONSE_OKAY) begin
+      fail("SET_ENABLE write answered ERROR");
+    end
+    ratio_reset_assert(1'b0);
+    ratio_reset_release(length);
+    @(posedge clk);
+
+    // Read SET_ENABLE in the first hclk cycle after the reset, or once the exchange is over
+    if (!first_cycle_read) begin
+      ratio_quiet();
+    end
+    command = ratio_command(1'b0, SET_ENABLE, '0, first_cycle_read);
+    ratio_transfer(command, answer);
+    if (answer.response == RESPONSE_OKAY && answer.read_data !== '0) begin
+      fail($sformatf("R18: SET_ENABLE reads %h after a core reset of %0d cycles of clk with no transfer", answer.read_data, length));
+    end
+
+    // Expect code 3 from a lookup of set 0
+    probe = retag(first_requests[0], 22'h3B0000 | 22'(length));
+    queue_lookup(probe, {disabled_verdict(probe), disabled_verdict(probe)});
+    drain();
+    ratio_quiet();
+    ratio_transfer(ratio_command(1'b0, SET_ENABLE, '0, 1'b0), answer);
+    if (answer.response != RESPONSE_OKAY || answer.read_data !== '0) begin
+      fail($sformatf("R18: SET_ENABLE reads %h after a core reset of %0d cycles of clk with no transfer", answer.read_data, length));
+    end
+  endtask
+
+  // Second resets across the restart exchange
+  task automatic ratio_second_resets();
+    realtime exchange;
+    int      span;
+    int      step;
+    int      bus_steps;
+
+    // Bound the exchange by its synchroniser steps and one flush
+    exchange = EXCHANGE_HCLK * hclk_period + EXCHANGE_CLK * clk_period + normal_time[TARGET_REGISTER][0];
+    span = int'($ceil(exchange / clk_period));
+    step = (hclk_period > 2.5 * clk_period) ? int'($floor(hclk_period / (2.5 * clk_period))) : 1;
+    bus_steps = int'($ceil((exchange + normal_time[TARGET_COUNTER][1]) / hclk_period));
+    note($sformatf("second core resets 0 to %0d cycles of clk after the first, in steps of %0d", span, step));
+
+    // Second core reset while a first-cycle write or read waits, for each
+    // target. The read in the first cycle after the second reset shows an
+    // answer meant for another request, which a write would hide. Each trial
+    // starts hclk at the same phase against clk, so that the delay alone
+    // picks the step of the exchange that the second reset meets.
+    for (int delay = 0; delay <= span; delay += step) begin
+      for (int target = 0; target < 2; target++) begin
+        bus_command_t commands[3];
+        bus_answer_t  answers[3];
+        int           tickets[3];
+
+        set_hclk_period(hclk_period);
+        ratio_trials++;
+        ratio_reset_assert(1'b1);
+        ratio_reset_release(1 + 2 * (delay % 2));
+        @(posedge clk);
+        if ((delay / step + target) % 2 == 0) begin
+          commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
+        end else begin
+          commands[0] = ratio_command(1'b0, read_targets[target], '0, 1'b1);
+        end
+        commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b1);
+        commands[2] = ratio_command(1'b1, write_targets[target], next_value(), 1'b0);
+        issue_transfer(commands[0], tickets[0]);
+        repeat (delay) @(posedge clk);
+        ratio_reset_assert(1'b1);
+        ratio_reset_release(1 + (delay / step) % 2);
+        @(posedge clk);
+        issue_transfer(commands[1], tickets[1]);
+        issue_transfer(commands[2], tickets[2]);
+        foreach (tickets[index]) begin
+          collect_transfer(tickets[index], answers[index]);
+          settle_transfer(commands[index], answers[index]);
+        end
+        ratio_quiet();
+        ratio_read_back();
+      end
+    end
+
+    // AHB-Lite reset at each wait state of a write after a core reset, of a
+    // lone read, and of a lone write whose successor starts a cycle later
+    note($sformatf("AHB-Lite resets 0 to %0d wait states into a transfer, each followed by a first-cycle transfer", bus_steps));
+    for (int wait_state = 0; wait_state <= bus_steps; wait_state++) begin
+      for (int variant = 0; variant < 3; variant++) begin
+        bus_command_t commands[3];
+        bus_answer_t  answers[3];
+        int           target;
+
+        target = ratio_trials % 2;
+        ratio_trials++;
+        if (variant == 0) begin
+          ratio_reset_assert(1'b1);
+          ratio_reset_release(1);
+          @(posedge clk);
+          commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1, wait_state, 1 + wait_state % 2);
+          commands[1] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
+        end else if (variant == 1) begin
+          commands[0] = ratio_command(1'b0, read_targets[target], '0, 1'b0, wait_state, 1 + wait_state % 2);
+          commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b1);
+        end else begin
+          commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b0, wait_state, 1 + wait_state % 2);
+          commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b1);
+        end
+        commands[2] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
+        foreach (commands[index]) begin
+          ratio_transfer(commands[index], answers[index]);
+
+          // Leave the first cycle after the reset idle
+          if (variant == 2 && index == 0) begin
+            bus_step();
+          end
+        end
+        ratio_quiet();
+        ratio_read_back();
+      end
+    end
+
+    // AHB-Lite reset on the idle bus during the exchange
+    note($sformatf("AHB-Lite resets on the idle bus 0 to %0d cycles of clk after a core reset", span));
+    for (int delay = 0; delay <= span; delay += int'($ceil(hclk_period / clk_period))) begin
+      bus_command_t commands[2];
+      bus_answer_t  answers[2];
+      int           target;
+
+      target = ratio_trials % 2;
+      ratio_trials++;
+      ratio_reset_assert(1'b1);
+      ratio_reset_release(1);
+      repeat (delay) @(posedge clk);
+      ratio_bus_reset(1 + delay % 2);
+      commands[0] = ratio_command(1'b1, write_targets[target], next_value(), 1'b1);
+      commands[1] = ratio_command(1'b0, read_targets[1 - target], '0, 1'b0);
+      foreach (commands[index]) begin
+        ratio_transfer(commands[index], answers[index]);
+      end
+      ratio_quiet();
+      ratio_read_back();
+    end
+    drain();
+  endtask
+
+  // Clock ratio run
+  task automatic run_clock_ratio();
+    real periods[3];
+    int  full_length;
+
+    // Run the case up to its first mark, where its own resets begin
+    load_case("reset");
+    full_length = case_length;
+    for (int line = 0; line < full_length; line++) begin
+      if (case_lines[line][159:152] == COMMAND_MARK) begin
+        case_length = line;
+        break;
+      end
+    end
+    run_case(1'b0);
+    settle();
+    case_length = full_length;
+    foreach (case_requests[index]) begin
+      if (case_requests[index][1:0] == 2'd0) begin
+        first_requests.push_back(case_requests[index]);
+      end
+    end
+    note($sformatf("case set up, %0d verdicts checked before any reset", verdicts_checked));
+
+    // Choose the targets, a register of the unused set 3 and two spare counters
+    write_targets[TARGET_REGISTER] = SCRATCH_REGISTER;
+    write_targets[TARGET_COUNTER] = spare_counter(0);
+    read_targets[TARGET_REGISTER] = KNOWN_REGISTER;
+    read_targets[TARGET_COUNTER] = spare_counter(1);
+    known_values[TARGET_REGISTER] = 32'h1234_5678;
+    known_values[TARGET_COUNTER] = 32'h9ABC_DEF0;
+    foreach (read_targets[target]) begin
+      bus_write(read_targets[target], known_values[target]);
+      bus_write(write_targets[target], 32'h0000_0000);
+      allowed_values[target] = '{32'h0000_0000};
+    end
+    fork
+      keep_lookups();
+    join_none
+
+    periods = '{HCLK_SLOW, clk_period, HCLK_NOMINAL};
+    foreach (periods[index]) begin
+      set_hclk_period(periods[index]);
+      note($sformatf("hclk period %0.3f ns, %0.2f times that of clk", hclk_period, hclk_period / clk_period));
+      measure_normal_times();
+      ratio_cut_transfers(1, 1);
+      ratio_cut_transfers(int'($ceil(2.0 * hclk_period / clk_period)), 2);
+      ratio_enable_written(LONG_CORE_RESET, 1'b0);
+      ratio_enable_written(LONG_CORE_RESET, 1'b1);
+      ratio_enable_written(1, 1'b0);
+      ratio_second_resets();
+      ratio_enable();
+      lookups_running = 1'b0;
+      drain();
+      note($sformatf("%0d trials so far, %0d ERROR responses (%0d required, %0d with a free effect), %0d transfers cut by AHB-Lite resets, %0d cut transfers over by the first cycle after their reset",
+                     ratio_trials, ratio_errors, ratio_required, ratio_free, ratio_lost, ratio_first_cycle));
+    end
+    check_latency(FIRST_PHASE, "first request after a core reset");
+    check("R18", "SET_ENABLE reads 0 after long core resets that follow its write, at every clock ratio");
+    check("R19", "AHB-Lite resets at each wait state with hclk as fast as clk, each followed by a transfer that got its own answer");
+    check("R20", "one-cycle core resets at each phase of a transfer with hclk over ten times slower than clk");
+    check("R21", "every read against the data of its own transfer, around core resets at each phase");
+    check("R22", "every transfer within 40 cycles of hclk and 80 of clk after its start or the end of the core reset");
+  endtask
+
   // Dispatch run
   task automatic run_dispatch();
     load_case("dispatch");
@@ -1947,7 +2647,7 @@
       test_name = "directed";
     end
     if (!(test_name inside {"directed", "random", "throughput", "latency", "virus", "backpressure",
-                            "ahb", "collision", "core_reset", "ahb_reset", "dispatch"})) begin
+                            "ahb", "collision", "core_reset", "ahb_reset", "dispatch", "clock_ratio"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     bring_up();
@@ -2046,5 +2746,13 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin : clock_ratio_run
+    wait (bench_up);
+    if (test_name == "clock_ratio") begin
+      run_clock_ratio();
+      run_done = 1'b1;
+    end
+  end
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=collision",
       "+test=core_reset",
       "+test=ahb_reset",
-      "+test=dispatch"
+      "+test=dispatch",
+      "+test=clock_ratio"
     ]
   },
   "spec": "doc/specification.rst",
