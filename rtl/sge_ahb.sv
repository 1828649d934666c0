// AHB-Lite slave

module sge_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_enable,

  // AHB-Lite slave port
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Core reset, seen through a synchroniser
  input  logic        core_rst_n,

  // Restart after a core reset
  input  logic        core_not_ready,
  output logic        not_ready_acknowledge,

  // Held transfer to the core side
  output logic        request,
  output logic        request_flush,
  output logic        request_tag,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic [1:0]  acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ISSUE,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_running;
  logic [1:0]  acknowledge_seen;
  logic        answered;
  logic        acknowledge_low;
  logic        not_ready_seen;
  logic        flush_pending;
  logic        flush_active;
  logic        flush_start;
  logic        flush_end;
  logic        request_next;
  logic        request_last;
  logic        raise;
  logic [31:0] response_data;

  // Synchronise the core reset, both acknowledge lines and the core's
  // not-ready flag. All reset to 1, so a transfer right after an AHB-Lite
  // reset is not refused, and no request is raised before real low
  // acknowledges and a real low flag have been seen. The first line keeps the
  // released synchroniser.
  sge_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  sge_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (acknowledge[0]),
    .data_out (acknowledge_seen[0])
  );

  sge_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_1_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (acknowledge[1]),
    .data_out (acknowledge_seen[1])
  );

  // Take only the line of the request's own transfer bit
  assign answered = acknowledge_seen[request_tag];
  assign acknowledge_low = acknowledge_seen == 2'b00;

  sge_sync #(
    .RESET_VALUE (1'b1)
  ) u_not_ready_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_not_ready),
    .data_out (not_ready_seen)
  );

  // Decode the address phase
  logic start;
  logic mapped;
  logic accepted;

  assign start = hsel && hready && htrans[1];

  always_comb begin
    case (haddr[15:11])
      5'h00: begin
        mapped = (haddr[10:4] == 7'h00 && haddr[3:2] != 2'd3)
              || (haddr[10:7] == 4'h2 && haddr[4:2] != 3'd7)
              || (haddr[10:6] == 5'h08 && haddr[3:2] != 2'd3)
              || (haddr[10:8] == 3'h3 && haddr[5:2] != 4'd15);
      end
      5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06,
      5'h07, 5'h08, 5'h09, 5'h0a, 5'h0b, 5'h0c: begin
        mapped = 1'b1;
      end
      5'h0d: begin
        mapped = !haddr[10];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign accepted = hsize == 3'b010 && haddr[1:0] == 2'b00 && mapped && core_running;

  // Step through the transfer
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (start && accepted) begin
          state_next = DATA;
        end else if (start) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      DATA: begin
        state_next = ISSUE;
      end
      ISSUE: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (!flush_pending && !not_ready_seen && acknowledge_low && !request_last) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_running || not_ready_seen) begin
          state_next = ERROR_FIRST;
        end else if (answered) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Flush the handshake once after an AHB-Lite reset
  // The reset clears the transfer bit, so a late acknowledge of the cut
  // request could carry the bit of the next one. The flush takes it, or its
  // own, and its answer is dropped.
  assign flush_start = flush_pending && !flush_active && state != WAIT
                    && acknowledge_low && !request_last && !not_ready_seen && core_running;
  assign flush_end = flush_active && (answered || not_ready_seen || !core_running);
  assign request_next = state_next == WAIT || (flush_active ? !flush_end : flush_start);
  assign raise = request_next && !request;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flush_pending <= 1'b1;
      flush_active <= 1'b0;
    end else begin
      flush_active <= flush_active ? !flush_end : flush_start;
      if (flush_active && answered) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // Keep the request low for two cycles after each fall
  // A flush can take a late acknowledge that is already falling, and the next
  // request would then rise a cycle after the fall, which the core side can
  // miss with hclk as fast as clk.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request;
    end
  end

  // Mark each raised request with a new transfer bit
  // Both held bits change only on the edge that raises the request.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_tag <= 1'b0;
    end else if (raise) begin
      request_tag <= !request_tag;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && raise) begin
      request_flush <= flush_start;
    end
  end

  // Register the state and the bus outputs
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      not_ready_acknowledge <= 1'b1;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      state <= state_next;
      request <= request_next;
      not_ready_acknowledge <= not_ready_seen && !request_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
      if (state == RESPOND && !request_write) begin
        hrdata <= response_data;
      end else begin
        hrdata <= '0;
      end
    end
  end

  // Hold the address and write flag from the address phase
  logic address_clk;

  sge_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (state_next == DATA),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= haddr[15:2];
    request_write <= hwrite;
  end

  // Hold the write data from the data phase
  logic data_clk;

  sge_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (state == DATA),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= hwdata;
  end

  // Capture the answer once the synchronised acknowledge shows it stable
  logic response_clk;

  sge_clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (state == WAIT && state_next == RESPOND),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= acknowledge_data;
  end

endmodule
