module small (clk, in, scan_en, out, scan_in, scan_out);
  input clk;
  input in;
  input scan_en;
  output out;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire mid;
  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk), .D(in), .Q(mid));
  sky130_fd_sc_hd__dfxtp_1 second (.CLK(clk), .D(mid), .Q(out));
  sky130_fd_sc_hd__conb_1 tie (.LO(scan_out[0]));
endmodule
