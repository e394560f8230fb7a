module mor_sector (clk, in_data, out_valid);
  input clk;
  input [0:0] in_data;
  output [0:0] out_valid;
  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk), .D(in_data[0]), .Q(out_valid[0]));
endmodule
