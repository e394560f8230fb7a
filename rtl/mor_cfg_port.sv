// cfg_clk side of the register port. We take an access only when the
// synchronized done level is low, hold its address and data for the core and
// raise the request level, and the acknowledge and read data leave from
// cfg_clk registers when done comes back. A core reset also resets this side,
// so an access caught by it is taken again from the master's held request.

module mor_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [10:0] held_wdata,
  input  logic        done_level,
  input  logic [31:0] read_data
);

  // Either reset port resets this side
  logic reset_in_n;
  logic port_rst_n;

  assign reset_in_n = cfg_rst_n & rst_n;

  mor_reset_sync u_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // Done level from the core
  logic done;

  mor_sync u_done_sync (
    .clk   (cfg_clk),
    .rst_n (port_rst_n),
    .d     (done_level),
    .q     (done)
  );

  // Handshake
  logic waiting;
  logic take;
  logic finish;

  // Nothing is taken while this side is in reset, so the held request can
  // change only after the reset has ended and the core has let go of it.
  assign take = port_rst_n & cfg_req & ~req_level & ~waiting & ~done;
  assign finish = req_level & done;

  always_ff @(posedge cfg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_level <= 1'b0;
      waiting <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        waiting <= 1'b1;
      end else if (!done) begin
        waiting <= 1'b0;
      end
      cfg_ack <= finish;
      cfg_rdata <= finish ? read_data : 32'd0;
    end
  end

  // Held request, loaded only when an access is taken. No register uses
  // write data above bit 10.
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata[10:0];
    end
  end

endmodule
