Release 1.2: restart of the AHB-Lite handshake after a core reset, with a transfer bit answered on its own acknowledge line

diff -ruN a/rtl/sge.sv b/rtl/sge.sv
--- a/rtl/sge.sv
+++ b/rtl/sge.sv
@@ -117,11 +117,14 @@
 
   // Handshake between the clocks
   logic                             handshake_request;
+  logic                             handshake_flush;
+  logic                             handshake_tag;
   logic [15:2]                      handshake_address;
   logic                             handshake_write;
   logic [31:0]                      handshake_write_data;
-  logic                             handshake_acknowledge;
-  logic                             handshake_abort;
+  logic [1:0]                       handshake_acknowledge;
+  logic                             handshake_not_ready;
+  logic                             handshake_not_ready_acknowledge;
   logic [31:0]                      handshake_read_data;
   logic                             access_start;
   logic [15:2]                      access_address;
@@ -308,47 +311,53 @@
 
   // AHB-Lite slave
   sge_ahb u_ahb (
-    .hclk              (hclk),
-    .hresetn           (hresetn),
-    .scan_enable       (scan_enable),
-    .hsel              (hsel),
-    .haddr             (haddr),
-    .htrans            (htrans),
-    .hwrite            (hwrite),
-    .hsize             (hsize),
-    .hwdata            (hwdata),
-    .hready            (hready),
-    .hreadyout         (hreadyout),
-    .hresp             (hresp),
-    .hrdata            (hrdata),
-    .core_rst_n        (core_reset_crossing),
-    .request           (handshake_request),
-    .request_address   (handshake_address),
-    .request_write     (handshake_write),
-    .request_data      (handshake_write_data),
-    .acknowledge       (handshake_acknowledge),
-    .acknowledge_abort (handshake_abort),
-    .acknowledge_data  (handshake_read_data)
+    .hclk                  (hclk),
+    .hresetn               (hresetn),
+    .scan_enable           (scan_enable),
+    .hsel                  (hsel),
+    .haddr                 (haddr),
+    .htrans                (htrans),
+    .hwrite                (hwrite),
+    .hsize                 (hsize),
+    .hwdata                (hwdata),
+    .hready                (hready),
+    .hreadyout             (hreadyout),
+    .hresp                 (hresp),
+    .hrdata                (hrdata),
+    .core_rst_n            (core_reset_crossing),
+    .core_not_ready        (handshake_not_ready),
+    .not_ready_acknowledge (handshake_not_ready_acknowledge),
+    .request               (handshake_request),
+    .request_flush         (handshake_flush),
+    .request_tag           (handshake_tag),
+    .request_address       (handshake_address),
+    .request_write         (handshake_write),
+    .request_data          (handshake_write_data),
+    .acknowledge           (handshake_acknowledge),
+    .acknowledge_data      (handshake_read_data)
   );
 
   // Core side of the handshake
   sge_handshake u_handshake (
-    .clk               (clk),
-    .rst_n             (rst_n),
-    .scan_enable       (scan_enable),
-    .request           (handshake_request),
-    .request_address   (handshake_address),
-    .request_write     (handshake_write),
-    .request_data      (handshake_write_data),
-    .acknowledge       (handshake_acknowledge),
-    .acknowledge_abort (handshake_abort),
-    .acknowledge_data  (handshake_read_data),
-    .access_start      (access_start),
-    .access_address    (access_address),
-    .access_write      (access_write),
-    .access_write_data (access_write_data),
-    .access_done       (access_done),
-    .access_read_data  (access_read_data)
+    .clk                   (clk),
+    .rst_n                 (rst_n),
+    .scan_enable           (scan_enable),
+    .request               (handshake_request),
+    .request_flush         (handshake_flush),
+    .request_tag           (handshake_tag),
+    .request_address       (handshake_address),
+    .request_write         (handshake_write),
+    .request_data          (handshake_write_data),
+    .acknowledge           (handshake_acknowledge),
+    .acknowledge_data      (handshake_read_data),
+    .not_ready             (handshake_not_ready),
+    .not_ready_acknowledge (handshake_not_ready_acknowledge),
+    .access_start          (access_start),
+    .access_address        (access_address),
+    .access_write          (access_write),
+    .access_write_data     (access_write_data),
+    .access_done           (access_done),
+    .access_read_data      (access_read_data)
   );
 
   // Configuration registers
diff -ruN a/rtl/sge_ahb.sv b/rtl/sge_ahb.sv
--- a/rtl/sge_ahb.sv
+++ b/rtl/sge_ahb.sv
@@ -20,13 +20,18 @@
   // Core reset, seen through a synchroniser
   input  logic        core_rst_n,
 
+  // Restart after a core reset
+  input  logic        core_not_ready,
+  output logic        not_ready_acknowledge,
+
   // Held transfer to the core side
   output logic        request,
+  output logic        request_flush,
+  output logic        request_tag,
   output logic [15:2] request_address,
   output logic        request_write,
   output logic [31:0] request_data,
-  input  logic        acknowledge,
-  input  logic        acknowledge_abort,
+  input  logic [1:0]  acknowledge,
   input  logic [31:0] acknowledge_data
 );
 
@@ -43,13 +48,24 @@
   state_t      state;
   state_t      state_next;
   logic        core_running;
-  logic        acknowledge_seen;
-  logic        response_abort;
+  logic [1:0]  acknowledge_seen;
+  logic        answered;
+  logic        acknowledge_low;
+  logic        not_ready_seen;
+  logic        flush_pending;
+  logic        flush_active;
+  logic        flush_start;
+  logic        flush_end;
+  logic        request_next;
+  logic        request_last;
+  logic        raise;
   logic [31:0] response_data;
 
-  // Synchronise the core reset and the acknowledge. Both reset to 1, so a
-  // transfer right after an AHB-Lite reset is not refused, and no request is
-  // raised before a real low acknowledge has been seen.
+  // Synchronise the core reset, both acknowledge lines and the core's
+  // not-ready flag. All reset to 1, so a transfer right after an AHB-Lite
+  // reset is not refused, and no request is raised before real low
+  // acknowledges and a real low flag have been seen. The first line keeps the
+  // released synchroniser.
   sge_sync #(
     .RESET_VALUE (1'b1)
   ) u_core_reset_sync (
@@ -64,8 +80,30 @@
   ) u_acknowledge_sync (
     .clk      (hclk),
     .rst_n    (hresetn),
-    .data_in  (acknowledge),
-    .data_out (acknowledge_seen)
+    .data_in  (acknowledge[0]),
+    .data_out (acknowledge_seen[0])
+  );
+
+  sge_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_acknowledge_1_sync (
+    .clk      (hclk),
+    .rst_n    (hresetn),
+    .data_in  (acknowledge[1]),
+    .data_out (acknowledge_seen[1])
+  );
+
+  // Take only the line of the request's own transfer bit
+  assign answered = acknowledge_seen[request_tag];
+  assign acknowledge_low = acknowledge_seen == 2'b00;
+
+  sge_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_not_ready_sync (
+    .clk      (hclk),
+    .rst_n    (hresetn),
+    .data_in  (core_not_ready),
+    .data_out (not_ready_seen)
   );
 
   // Decode the address phase
@@ -117,23 +155,19 @@
       ISSUE: begin
         if (!core_running) begin
           state_next = ERROR_FIRST;
-        end else if (!acknowledge_seen) begin
+        end else if (!flush_pending && !not_ready_seen && acknowledge_low && !request_last) begin
           state_next = WAIT;
         end
       end
       WAIT: begin
-        if (!core_running) begin
+        if (!core_running || not_ready_seen) begin
           state_next = ERROR_FIRST;
-        end else if (acknowledge_seen) begin
+        end else if (answered) begin
           state_next = RESPOND;
         end
       end
       RESPOND: begin
-        if (response_abort) begin
-          state_next = ERROR_FIRST;
-        end else begin
-          state_next = IDLE;
-        end
+        state_next = IDLE;
       end
       ERROR_FIRST: begin
         state_next = ERROR_SECOND;
@@ -144,20 +178,72 @@
     endcase
   end
 
+  // Flush the handshake once after an AHB-Lite reset
+  // The reset clears the transfer bit, so a late acknowledge of the cut
+  // request could carry the bit of the next one. The flush takes it, or its
+  // own, and its answer is dropped.
+  assign flush_start = flush_pending && !flush_active && state != WAIT
+                    && acknowledge_low && !request_last && !not_ready_seen && core_running;
+  assign flush_end = flush_active && (answered || not_ready_seen || !core_running);
+  assign request_next = state_next == WAIT || (flush_active ? !flush_end : flush_start);
+  assign raise = request_next && !request;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      flush_pending <= 1'b1;
+      flush_active <= 1'b0;
+    end else begin
+      flush_active <= flush_active ? !flush_end : flush_start;
+      if (flush_active && answered) begin
+        flush_pending <= 1'b0;
+      end
+    end
+  end
+
+  // Keep the request low for two cycles after each fall
+  // A flush can take a late acknowledge that is already falling, and the next
+  // request would then rise a cycle after the fall, which the core side can
+  // miss with hclk as fast as clk.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      request_last <= 1'b0;
+    end else begin
+      request_last <= request;
+    end
+  end
+
+  // Mark each raised request with a new transfer bit
+  // Both held bits change only on the edge that raises the request.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      request_tag <= 1'b0;
+    end else if (raise) begin
+      request_tag <= !request_tag;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (hresetn && raise) begin
+      request_flush <= flush_start;
+    end
+  end
+
   // Register the state and the bus outputs
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       state <= IDLE;
       request <= 1'b0;
+      not_ready_acknowledge <= 1'b1;
       hreadyout <= 1'b1;
       hresp <= 1'b0;
       hrdata <= '0;
     end else begin
       state <= state_next;
-      request <= state_next == WAIT;
+      request <= request_next;
+      not_ready_acknowledge <= not_ready_seen && !request_next;
       hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
       hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
-      if (state == RESPOND && !response_abort && !request_write) begin
+      if (state == RESPOND && !request_write) begin
         hrdata <= response_data;
       end else begin
         hrdata <= '0;
@@ -205,7 +291,6 @@
   );
 
   always_ff @(posedge response_clk) begin
-    response_abort <= acknowledge_abort;
     response_data <= acknowledge_data;
   end
 
diff -ruN a/rtl/sge_handshake.sv b/rtl/sge_handshake.sv
--- a/rtl/sge_handshake.sv
+++ b/rtl/sge_handshake.sv
@@ -7,13 +7,18 @@
 
   // Held transfer from the AHB-Lite side
   input  logic        request,
+  input  logic        request_flush,
+  input  logic        request_tag,
   input  logic [15:2] request_address,
   input  logic        request_write,
   input  logic [31:0] request_data,
-  output logic        acknowledge,
-  output logic        acknowledge_abort,
+  output logic [1:0]  acknowledge,
   output logic [31:0] acknowledge_data,
 
+  // Restart after a core reset
+  output logic        not_ready,
+  input  logic        not_ready_acknowledge,
+
   // Transfer to the configuration registers
   output logic        access_start,
   output logic [15:2] access_address,
@@ -23,21 +28,28 @@
   input  logic [31:0] access_read_data
 );
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     START,
     IDLE,
+    FIRST_CHECK,
+    SECOND_CHECK,
     BUSY,
     ANSWER
   } state_t;
 
-  state_t     state;
-  logic       request_seen;
-  logic       dropped;
-  logic [3:0] settle;
-  logic       capture;
-  logic       capture_clk;
-
-  // Synchronise the request
+  state_t state;
+  logic   request_seen;
+  logic   not_ready_acknowledge_seen;
+  logic   dropped;
+  logic   capture;
+  logic   capture_clk;
+  logic   access_tag;
+  logic   answer;
+
+  // Synchronise the request and the not-ready acknowledge. The request copy
+  // resets to 1 and the acknowledge copy to 0, so that neither a filling
+  // synchroniser nor an acknowledge left from before the reset ends the
+  // restart (design review, R18).
   sge_sync #(
     .RESET_VALUE (1'b1)
   ) u_request_sync (
@@ -47,6 +59,15 @@
     .data_out (request_seen)
   );
 
+  sge_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_not_ready_acknowledge_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .data_in  (not_ready_acknowledge),
+    .data_out (not_ready_acknowledge_seen)
+  );
+
   // Copy the held transfer once the synchronised request shows it stable
   assign capture = state == IDLE && request_seen;
 
@@ -57,62 +78,77 @@
     .gated_clk   (capture_clk)
   );
 
+  // Turn a flush into a read of INFO, which changes nothing
   always_ff @(posedge capture_clk) begin
-    access_address <= request_address;
-    access_write <= request_write;
+    if (request_flush) begin
+      access_address <= '0;
+      access_write <= 1'b0;
+    end else begin
+      access_address <= request_address;
+      access_write <= request_write;
+    end
     access_write_data <= request_data;
   end
 
-  // Run the four phases. After a reset the request is looked at only once
-  // settle reaches 15. An AHB side that saw this reset, or an acknowledge just
-  // before it, lowers its request within four hclk cycles (about 11 clk
-  // cycles), so a request still high then waits for an answer and gets an
-  // abort. A new transfer that the abort can catch has started within three
-  // hclk cycles of the end of the reset.
+  // Copy the transfer bit on the ungated clock, with the same enable
+  always_ff @(posedge clk) begin
+    if (capture) begin
+      access_tag <= request_tag;
+    end
+  end
+
+  // Run the four phases. After a reset the request is looked at only once the
+  // AHB side has acknowledged the not-ready flag with its request low.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= START;
-      settle <= '0;
+      not_ready <= 1'b1;
       dropped <= 1'b0;
-      acknowledge <= 1'b0;
+      acknowledge <= 2'b00;
       access_start <= 1'b0;
     end else begin
-      access_start <= capture;
+      access_start <= state == SECOND_CHECK && request_seen;
       case (state)
         START: begin
-          settle <= settle + 4'd1;
-          if (settle == 4'd15) begin
-            if (request_seen) begin
-              state <= ANSWER;
-              acknowledge <= 1'b1;
-            end else begin
-              state <= IDLE;
-            end
+          if (not_ready_acknowledge_seen && !request_seen) begin
+            state <= IDLE;
+            not_ready <= 1'b0;
           end
         end
         IDLE: begin
           dropped <= 1'b0;
           if (request_seen) begin
-            state <= BUSY;
+            state <= FIRST_CHECK;
           end
         end
+
+        // Start the access only if the request was still high two edges
+        // after the copy. The AHB side can reload the hold registers one
+        // hclk edge after an AHB-Lite reset has cut the request, so a copy
+        // taken as the request fell may mix two transfers.
+        FIRST_CHECK: begin
+          state <= request_seen ? SECOND_CHECK : IDLE;
+        end
+        SECOND_CHECK: begin
+          state <= request_seen ? BUSY : IDLE;
+        end
         BUSY: begin
           if (!request_seen) begin
             dropped <= 1'b1;
           end
           if (access_done) begin
-            if (dropped || !request_seen) begin
-              state <= IDLE;
-            end else begin
+            if (answer) begin
               state <= ANSWER;
-              acknowledge <= 1'b1;
+              acknowledge[access_tag] <= 1'b1;
+            end else begin
+              state <= IDLE;
             end
           end
         end
         ANSWER: begin
           if (!request_seen) begin
             state <= IDLE;
-            acknowledge <= 1'b0;
+            acknowledge <= 2'b00;
           end
         end
         default: begin
@@ -122,13 +158,12 @@
     end
   end
 
-  // Hold the answer beside the acknowledge
+  // Answer on the line of the request's transfer bit
+  assign answer = state == BUSY && access_done && !dropped && request_seen;
+
+  // Hold the read data beside the acknowledge
   always_ff @(posedge clk) begin
-    if (state == START) begin
-      acknowledge_abort <= 1'b1;
-      acknowledge_data <= '0;
-    end else if (state == BUSY && access_done) begin
-      acknowledge_abort <= 1'b0;
+    if (state == BUSY && access_done) begin
       acknowledge_data <= access_read_data;
     end
   end
