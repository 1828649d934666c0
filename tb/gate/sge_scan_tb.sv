// Scan shift testbench

`timescale 1ns / 1ps

module sge_gate_tb;

  reg clk = 0;
  reg hclk = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:`CYCLES - 1];
  integer cycle;
  integer samples;
  integer snapshots;

  // Hold everything but the scan ports in shift mode
  sge dut (
    .clk(clk),
    .rst_n(1'b1),
    .request_valid(1'b0),
    .request_ready(),
    .request_data(80'b0),
    .verdict_valid(),
    .verdict_ready(1'b0),
    .verdict_data(),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'b0),
    .htrans(2'b0),
    .hwrite(1'b0),
    .hsize(3'b0),
    .hwdata(32'b0),
    .hready(1'b1),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Task record_flops, which writes every chained flop's QN in chain order
  `include "scan_flops.vh"

  // Shift both clocks at 100 MHz
  // Each cycle applies one bit to every scan_in, samples scan_out just before
  // the rising edge, and records the flops after the last few edges.
  initial begin
    $readmemb(`PATTERN, pattern);
    samples = $fopen(`SAMPLES, "w");
    snapshots = $fopen(`SNAPSHOTS, "w");
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(samples, "%b", scan_out);
      #1;
      clk = 1;
      hclk = 1;
      #5;
      clk = 0;
      hclk = 0;
      if (cycle >= `CYCLES - `RECORDED) begin
        record_flops;
      end
      if (cycle % 200 == 0) begin
        $display("progress: cycle %0d of %0d", cycle, `CYCLES);
        $fflush;
      end
    end
    $fclose(samples);
    $fclose(snapshots);
    $display("shift done: %0d cycles", `CYCLES);
    $finish;
  end

endmodule
