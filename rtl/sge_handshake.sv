// Core side of the AHB-Lite handshake

module sge_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Held transfer from the AHB-Lite side
  input  logic        request,
  input  logic        request_flush,
  input  logic        request_tag,
  input  logic [15:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic [1:0]  acknowledge,
  output logic [31:0] acknowledge_data,

  // Restart after a core reset
  output logic        not_ready,
  input  logic        not_ready_acknowledge,

  // Transfer to the configuration registers
  output logic        access_start,
  output logic [15:2] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    START,
    IDLE,
    FIRST_CHECK,
    SECOND_CHECK,
    BUSY,
    ANSWER
  } state_t;

  state_t state;
  logic   request_seen;
  logic   not_ready_acknowledge_seen;
  logic   dropped;
  logic   capture;
  logic   capture_clk;
  logic   access_tag;
  logic   answer;

  // Synchronise the request and the not-ready acknowledge. The request copy
  // resets to 1 and the acknowledge copy to 0, so that neither a filling
  // synchroniser nor an acknowledge left from before the reset ends the
  // restart (design review, R18).
  sge_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  sge_sync #(
    .RESET_VALUE (1'b0)
  ) u_not_ready_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (not_ready_acknowledge),
    .data_out (not_ready_acknowledge_seen)
  );

  // Copy the held transfer once the synchronised request shows it stable
  assign capture = state == IDLE && request_seen;

  sge_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  // Turn a flush into a read of INFO, which changes nothing
  always_ff @(posedge capture_clk) begin
    if (request_flush) begin
      access_address <= '0;
      access_write <= 1'b0;
    end else begin
      access_address <= request_address;
      access_write <= request_write;
    end
    access_write_data <= request_data;
  end

  // Copy the transfer bit on the ungated clock, with the same enable
  always_ff @(posedge clk) begin
    if (capture) begin
      access_tag <= request_tag;
    end
  end

  // Run the four phases. After a reset the request is looked at only once the
  // AHB side has acknowledged the not-ready flag with its request low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      not_ready <= 1'b1;
      dropped <= 1'b0;
      acknowledge <= 2'b00;
      access_start <= 1'b0;
    end else begin
      access_start <= state == SECOND_CHECK && request_seen;
      case (state)
        START: begin
          if (not_ready_acknowledge_seen && !request_seen) begin
            state <= IDLE;
            not_ready <= 1'b0;
          end
        end
        IDLE: begin
          dropped <= 1'b0;
          if (request_seen) begin
            state <= FIRST_CHECK;
          end
        end

        // Start the access only if the request was still high two edges
        // after the copy. The AHB side can reload the hold registers one
        // hclk edge after an AHB-Lite reset has cut the request, so a copy
        // taken as the request fell may mix two transfers.
        FIRST_CHECK: begin
          state <= request_seen ? SECOND_CHECK : IDLE;
        end
        SECOND_CHECK: begin
          state <= request_seen ? BUSY : IDLE;
        end
        BUSY: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (access_done) begin
            if (answer) begin
              state <= ANSWER;
              acknowledge[access_tag] <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 2'b00;
          end
        end
        default: begin
          state <= START;
        end
      endcase
    end
  end

  // Answer on the line of the request's transfer bit
  assign answer = state == BUSY && access_done && !dropped && request_seen;

  // Hold the read data beside the acknowledge
  always_ff @(posedge clk) begin
    if (state == BUSY && access_done) begin
      acknowledge_data <= access_read_data;
    end
  end

endmodule
