`timescale 1ns/1ps
// Scan shift through every chain of the top's stitched netlist, then the exit
// from test mode under reset, after which the pT tables must be unchanged

module scan_shift_top;

`include "chains.svh"

  localparam real CLK_PERIOD = 12.475;
  localparam real CFG_PERIOD = 50.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int SECTORS = 4;
  localparam int ENTRIES = 4;
  localparam logic [9:0] INDEX [ENTRIES] = '{10'h000, 10'h155, 10'h2aa, 10'h3ff};

  // Clocks. In shift both clock ports carry the scan clock in phase.
  logic shift_clocks = 1'b0;
  logic clk = 1'b0;
  logic cfg_clock = 1'b0;
  wire cfg_clk = shift_clocks ? clk : cfg_clock;

  always #((shift_clocks ? SHIFT_PERIOD : CLK_PERIOD) / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clock = ~cfg_clock;

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  mor_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sl_first     (1'b0),
    .sl0_data     (256'd0),
    .sl0_valid    (1'b0),
    .sl0_crossing (12'd0),
    .sl1_data     (256'd0),
    .sl1_valid    (1'b0),
    .sl1_crossing (12'd0),
    .sl2_data     (256'd0),
    .sl2_valid    (1'b0),
    .sl2_crossing (12'd0),
    .sl3_data     (256'd0),
    .sl3_valid    (1'b0),
    .sl3_crossing (12'd0),
    .res_data     (),
    .res_valid    (),
    .res_first    (),
    .res_crossing (),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

`include "register_port.svh"
`include "scan_shift_check.svh"

  function automatic logic [7:0] entry_value(int sector, int entry);
    return 8'ha5 ^ 8'(16 * sector + entry);
  endfunction

  // Reads every loaded entry and compares both copies
  task automatic check_table(input string when, output int wrong);
    logic [31:0] rdata;
    logic [7:0] value;
    wrong = 0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        value = entry_value(sector, entry);
        reg_read(ADDR_TABLE + 16'(sector * 16'h400) + 16'(INDEX[entry]), rdata);
        if (rdata[15:0] !== {value, value}) begin
          if (wrong < 8)
            $display("FAIL  %s: sector %0d index %03x reads %02x (copy A) and %02x (copy B), loaded %02x",
                     when, sector, INDEX[entry], rdata[7:0], rdata[15:8], value);
          wrong++;
        end
      end
    end
    if (!wrong)
      $display("pass  %s: %0d table entries read back in both copies", when, SECTORS * ENTRIES);
  endtask

  initial begin
    int exit_edges;
    int shift_failures;
    int wrong_before;
    int wrong_after;

    // clk edges between the fall of rst_n and the fall of test_mode; the
    // interface asks only that rst_n is low when test_mode changes
    if (!$value$plusargs("exit_edges=%d", exit_edges)) exit_edges = 0;

    // functional start, both resets at their minimum length
    #(4 * CFG_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // known entries, loaded while paused
    wait_paused();
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        reg_write(ADDR_TABLE + 16'(sector * 16'h400) + 16'(INDEX[entry]), 32'(entry_value(sector, entry)));
      end
    end
    check_table("table loaded", wrong_before);

    // test mode entered under reset, both clocks from the scan clock
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    shift_clocks = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    shift_pattern(shift_failures);

    // Every flop is loaded with a one, so the table-access registers select
    // a write on port 0 of every SRAM once the chip-select hold is gone.
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = LOAD_ONES[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
    end

    // test-mode exit under reset
    scan_en = 1'b0;
    #2 rst_n = 1'b0;
    repeat (exit_edges) @(negedge clk);
    #5 test_mode = 1'b0;
    shift_clocks = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    wait_paused();
    check_table($sformatf("test-mode exit %0d clk edges after rst_n fell", exit_edges), wrong_after);
    if (shift_failures)
      $display("note  the chains failed, so the load of ones may not have reached every flop before the exit");

    if (shift_failures || wrong_before || wrong_after || access_failures)
      $fatal(1, "SCAN FAIL: %0d of %0d chains, %0d entries wrong after the exit, %0d before, %0d failed accesses",
             shift_failures, CHAINS, wrong_after, wrong_before, access_failures);
    $display("SCAN PASS: %0d chains, tables unchanged by the test-mode exit", CHAINS);
    $finish;
  end

endmodule
