`timescale 1ns/1ps
// Four-state run of mor_top from an unknown state. Once each reset has been
// applied at its minimum length, no control output of its domain may be X or Z.

module four_state_top;

  localparam real CLK_PERIOD = 12.475;
  localparam real CFG_PERIOD = 50.0;
  localparam int CYCLES = 600;

  // Clocks, cfg_clk at an unrelated phase
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic sl_first = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [11:0] scan_out;
  wire [127:0] res_data;
  wire res_valid;
  wire res_first;
  wire [11:0] res_crossing;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  mor_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out),
    .sl_first     (sl_first),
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
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_crossing (res_crossing),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

`include "register_port.svh"

  // Control outputs are checked on every change and on every falling edge of
  // their clock, so a value that is unknown from the start is seen as well.
  bit core_checked = 1'b0;
  bit port_checked = 1'b0;
  int unknown_control = 0;
  int unknown_data = 0;
  int core_cycles = 0;
  int port_cycles = 0;
  int result_beats = 0;
  int acknowledges = 0;

  task automatic report_unknown(string name, logic value);
    if (unknown_control < 10)
      $display("FAIL  %s is %b at %0.3f ns", name, value, $realtime);
    unknown_control++;
  endtask

  always @(res_valid or res_first or negedge clk) begin
    if (core_checked) begin
      if ($isunknown(res_valid)) report_unknown("res_valid", res_valid);
      if ($isunknown(res_first)) report_unknown("res_first", res_first);
    end
  end

  always @(cfg_ack or negedge cfg_clk) begin
    if (port_checked && $isunknown(cfg_ack)) report_unknown("cfg_ack", cfg_ack);
  end

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if (res_first === 1'b1) result_beats++;
      if ($isunknown({res_data, res_crossing})) unknown_data++;
    end
  end

  always @(negedge cfg_clk) begin
    if (port_checked) begin
      port_cycles++;
      if (cfg_ack === 1'b1) acknowledges++;
      if ($isunknown(cfg_rdata)) unknown_data++;
    end
  end

  // Idle links: a beat 0 strobe every second cycle, nothing valid
  bit links_running = 1'b0;

  always @(negedge clk) begin
    sl_first <= links_running & ~sl_first;
  end

  initial begin
    logic [31:0] rdata;

    // unknown state for a few cycles, then both resets at their minimum length
    repeat (5) @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        #(4 * CLK_PERIOD);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        #(4 * CFG_PERIOD);
        cfg_rst_n = 1'b1;
        port_checked = 1'b1;
      end
    join
    links_running = 1'b1;

    // a few register accesses, running and paused
    reg_read(ADDR_ID, rdata);
    reg_read(ADDR_STATUS, rdata);
    reg_write(ADDR_CTRL, 32'h0);
    repeat (60) @(negedge clk);
    reg_read(ADDR_THRESH, rdata);
    reg_write(ADDR_CTRL, 32'h1);
    wait_paused();
    reg_write(ADDR_THRESH, 32'h0000_0308);
    reg_write(ADDR_TABLE + 16'h0421, 32'h0000_005a);
    reg_read(ADDR_TABLE + 16'h0421, rdata);
    reg_write(ADDR_CTRL, 32'h0);
    while (core_cycles < CYCLES) @(negedge clk);

    $display("%0d clk and %0d cfg_clk cycles checked, %0d result beats, %0d acknowledges, %0d samples with unknown data outputs",
             core_cycles, port_cycles, result_beats, acknowledges, unknown_data);
    if (result_beats == 0) begin
      $display("FAIL  no result beat left the port, so res_first never changed");
      unknown_control++;
    end
    if (unknown_control || access_failures)
      $fatal(1, "FOUR-STATE FAIL: %0d unknown control outputs, %0d failed accesses", unknown_control, access_failures);
    $display("FOUR-STATE PASS: res_valid, res_first and cfg_ack known throughout");
    $finish;
  end

endmodule
