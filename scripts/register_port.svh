// Register port accesses for the check benches, driven on the falling edge of cfg_clk

localparam logic [15:0] ADDR_ID = 16'h0000;
localparam logic [15:0] ADDR_CTRL = 16'h0001;
localparam logic [15:0] ADDR_STATUS = 16'h0002;
localparam logic [15:0] ADDR_THRESH = 16'h0003;
localparam logic [15:0] ADDR_TABLE = 16'h1000;
localparam int ACK_TIMEOUT = 40;

int access_failures = 0;

task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
  int waited;
  @(negedge cfg_clk);
  cfg_req = 1'b1;
  cfg_we = write;
  cfg_addr = address;
  cfg_wdata = data;
  waited = 0;
  do begin
    @(negedge cfg_clk);
    waited++;
  end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
  if (cfg_ack !== 1'b1) begin
    $display("FAIL  no cfg_ack within %0d cfg_clk cycles for address %04x", ACK_TIMEOUT, address);
    access_failures++;
  end
  rdata = cfg_rdata;
  cfg_req = 1'b0;
  cfg_we = 1'b0;
  cfg_addr = '0;
  cfg_wdata = '0;
endtask

task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  reg_access(1'b1, address, data, rdata);
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
  reg_access(1'b0, address, '0, rdata);
endtask

// Polls STATUS until PAUSED is set, which TABLE accesses need
task automatic wait_paused();
  logic [31:0] status;
  for (int poll = 0; poll < 20; poll++) begin
    reg_read(ADDR_STATUS, status);
    if (status[0] === 1'b1) return;
  end
  $display("FAIL  STATUS.PAUSED never rose (STATUS %08x)", status);
  access_failures++;
endtask
