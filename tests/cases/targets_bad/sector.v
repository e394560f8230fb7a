module mor_sector (clk, in_data, out_valid);
  input clk;
  input [0:0] in_data;
  output [0:0] out_valid;
  wire held;
  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk), .D(in_data[0]), .Q(held));
  sky130_fd_sc_hd__dfxtp_1 last (.CLK(clk), .D(held), .Q(out_valid[0]));
endmodule
