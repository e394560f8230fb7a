// pT lookup of one sector. Lanes 0 and 1 read copy A through its two ports
// and lanes 2 and 3 read copy B, and the capture registers beside the SRAMs
// join the read pT with the lane's delayed payload. Table accesses from the
// register port use port 0 of both copies and come back through the same
// capture registers.

module mor_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         test_mode,
  input  logic [3:0]   lane_valid,
  input  logic [39:0]  lane_index,
  input  logic [67:0]  lane_info,
  input  logic         table_select,
  input  logic         table_write,
  input  logic [9:0]   table_addr,
  input  logic [7:0]   table_wdata,
  output logic [119:0] candidates,
  output logic [15:0]  table_rdata
);

  // Chip select hold
  logic force_off;
  logic web0;

  assign force_off = test_mode | ~sync_rst_n;
  assign web0 = ~(table_select & table_write);

  // Copy A
  logic       a_csb0;
  logic [9:0] a_addr0;
  logic [7:0] a_dout0;
  logic       a_csb1;
  logic [7:0] a_dout1;

  assign a_csb0 = force_off | ~(table_select | lane_valid[0]);
  assign a_addr0 = table_select ? table_addr : lane_index[9:0];
  assign a_csb1 = force_off | ~lane_valid[1];

  mor_sram u_sram_a (
    .clk    (clk),
    .csb0   (a_csb0),
    .web0   (web0),
    .wmask0 (1'b1),
    .addr0  (a_addr0),
    .din0   (table_wdata),
    .dout0  (a_dout0),
    .csb1   (a_csb1),
    .addr1  (lane_index[19:10]),
    .dout1  (a_dout1)
  );

  // Copy B
  logic       b_csb0;
  logic [9:0] b_addr0;
  logic [7:0] b_dout0;
  logic       b_csb1;
  logic [7:0] b_dout1;

  assign b_csb0 = force_off | ~(table_select | lane_valid[2]);
  assign b_addr0 = table_select ? table_addr : lane_index[29:20];
  assign b_csb1 = force_off | ~lane_valid[3];

  mor_sram u_sram_b (
    .clk    (clk),
    .csb0   (b_csb0),
    .web0   (web0),
    .wmask0 (1'b1),
    .addr0  (b_addr0),
    .din0   (table_wdata),
    .dout0  (b_dout0),
    .csb1   (b_csb1),
    .addr1  (lane_index[39:30]),
    .dout1  (b_dout1)
  );

  // Payload delay: valid, phi, eta, quality, charge, station pattern
  logic [21:0] payload [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      payload[lane] <= {lane_valid[lane], lane_info[17*lane +: 17], lane_index[10*lane+6 +: 4]};
    end
  end

  // Table read in flight on port 0
  logic table_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= table_select & ~table_write;
    end
  end

  // Capture
  logic [7:0] dout [4];
  logic [3:0] port_read;
  logic [29:0] capture [4];

  assign dout[0] = a_dout0;
  assign dout[1] = a_dout1;
  assign dout[2] = b_dout0;
  assign dout[3] = b_dout1;

  assign port_read[0] = payload[0][21] | table_read;
  assign port_read[1] = payload[1][21];
  assign port_read[2] = payload[2][21] | table_read;
  assign port_read[3] = payload[3][21];

  // Unread ports leave dout unknown, so the pT is masked before it is stored
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      capture[lane] <= {payload[lane][21], dout[lane] & {8{port_read[lane]}}, payload[lane][20:0]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidates[30*lane +: 30] = capture[lane];
    end
  end

  assign table_rdata = {capture[2][28:21], capture[0][28:21]};

endmodule
