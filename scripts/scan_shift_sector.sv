`timescale 1ns/1ps
// Scan shift through every chain of the partition's stitched netlist

module scan_shift_sector;

`include "chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mor_sector dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .in_first         (1'b0),
    .in_valid         (1'b0),
    .in_crossing      (12'd0),
    .in_data          (256'd0),
    .in_enable        (1'b0),
    .thr_fraction     (5'd0),
    .thr_min_stations (3'd0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .out_first        (),
    .out_valid        (),
    .out_index        (),
    .out_info         (),
    .out_crossing     (),
    .out_link_valid   (),
    .scan_out         (scan_out)
  );

  // 25 MHz scan clock
  always #20 clk = ~clk;

`include "scan_shift_check.svh"

  initial begin
    int failures;
    @(negedge clk);
    shift_pattern(failures);
    if (failures) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
