// Reset X testbench

`timescale 1ns / 1ps

module sge_gate_tb;

  localparam integer RESET_NS = 20;
  localparam integer RUN_NS = 160;
  localparam integer OUTPUTS = 13;

  reg clk = 0;
  reg hclk = 0;
  reg rst_n = 0;
  reg hresetn = 0;
  reg core_released = 0;
  reg bus_released = 0;
  wire request_ready;
  wire verdict_valid;
  wire [63:0] verdict_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [7:0] scan_out;
  integer samples [0:OUTPUTS - 1];
  integer unknown [0:OUTPUTS - 1];
  real first [0:OUTPUTS - 1];
  string names [0:OUTPUTS - 1];
  integer index;

  always #0.4705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Hold every input but the clocks and resets at 0
  sge dut (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(1'b0),
    .request_ready(request_ready),
    .request_data(80'b0),
    .verdict_valid(verdict_valid),
    .verdict_ready(1'b0),
    .verdict_data(verdict_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(16'b0),
    .htrans(2'b0),
    .hwrite(1'b0),
    .hsize(3'b0),
    .hwdata(32'b0),
    .hready(1'b0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_enable(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // Count one sample of an output, and whether it was unknown
  task sample(input integer output_index, input known);
    begin
      samples[output_index] = samples[output_index] + 1;
      if (!known) begin
        if (unknown[output_index] == 0) begin
          first[output_index] = $realtime;
        end
        unknown[output_index] = unknown[output_index] + 1;
      end
    end
  endtask

  // Sample the core outputs at each falling edge of clk after its reset
  always @(negedge clk) begin
    if (core_released) begin
      sample(0, (^request_ready) !== 1'bx);
      sample(1, (^verdict_valid) !== 1'bx);
      if (verdict_valid === 1'b1) begin
        sample(2, (^verdict_data) !== 1'bx);
      end
      for (index = 0; index < 7; index = index + 1) begin
        sample(5 + index, scan_out[index] !== 1'bx && scan_out[index] !== 1'bz);
      end
    end
  end

  // Sample the AHB-Lite outputs at each falling edge of hclk after its reset
  always @(negedge hclk) begin
    if (bus_released) begin
      sample(3, (^hreadyout) !== 1'bx);
      sample(4, (^hresp) !== 1'bx);
      sample(12, scan_out[7] !== 1'bx && scan_out[7] !== 1'bz);
    end
  end

  initial begin
    names[0] = "request_ready";
    names[1] = "verdict_valid";
    names[2] = "verdict_data";
    names[3] = "hreadyout";
    names[4] = "hresp";
    for (index = 0; index < 8; index = index + 1) begin
      names[5 + index] = $sformatf("scan_out[%0d]", index);
    end
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first[index] = 0.0;
    end
  end

  // Assert both resets, release each at a falling edge of its clock, and run
  initial begin
    $display("progress: both resets asserted for %0d ns", RESET_NS);
    #(RESET_NS);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
        core_released = 1;
        $display("progress: rst_n released at %0.3f ns", $realtime);
        $fflush;
      end
      begin
        @(negedge hclk);
        hresetn = 1;
        bus_released = 1;
        $display("progress: hresetn released at %0.3f ns", $realtime);
        $fflush;
      end
    join
    #(RUN_NS);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      $display("result %s samples %0d unknown %0d first %0.3f", names[index], samples[index], unknown[index],
               first[index]);
    end
    $display("final request_ready %b verdict_valid %b hreadyout %b hresp %b scan_out %b",
             request_ready, verdict_valid, hreadyout, hresp, scan_out);
    $finish;
  end

endmodule
