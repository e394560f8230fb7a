// Partition stand-in with four short chains: chain 1 has two flops where the
// chain file lists three, and chain 2 is cut before scan_out[2], which a tie
// cell drives.
module mor_sector (clk,
    in_enable,
    in_first,
    in_valid,
    out_first,
    out_link_valid,
    rst_n,
    scan_en,
    in_crossing,
    in_data,
    out_crossing,
    out_index,
    out_info,
    out_valid,
    scan_in,
    scan_out,
    thr_fraction,
    thr_min_stations);
 input clk;
 input in_enable;
 input in_first;
 input in_valid;
 output out_first;
 output out_link_valid;
 input rst_n;
 input scan_en;
 input [11:0] in_crossing;
 input [255:0] in_data;
 output [11:0] out_crossing;
 output [39:0] out_index;
 output [67:0] out_info;
 output [3:0] out_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [4:0] thr_fraction;
 input [2:0] thr_min_stations;

 wire chain0_flop0_q;
 wire chain0_flop1_q;
 wire chain0_flop2_q;
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.D(in_data[0]),
    .Q(chain0_flop0_q),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop1 (.D(in_data[1]),
    .Q(chain0_flop1_q),
    .SCD(chain0_flop0_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop2 (.D(in_data[2]),
    .Q(chain0_flop2_q),
    .SCD(chain0_flop1_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__buf_1 chain0_out (.A(chain0_flop2_q),
    .X(scan_out[0]));
 wire chain1_flop0_q;
 wire chain1_flop1_q;
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.D(in_data[4]),
    .Q(chain1_flop0_q),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop1 (.D(in_data[5]),
    .Q(chain1_flop1_q),
    .SCD(chain1_flop0_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__buf_1 chain1_out (.A(chain1_flop1_q),
    .X(scan_out[1]));
 wire chain2_flop0_q;
 wire chain2_flop1_q;
 wire chain2_flop2_q;
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.D(in_data[8]),
    .Q(chain2_flop0_q),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop1 (.D(in_data[9]),
    .Q(chain2_flop1_q),
    .SCD(chain2_flop0_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop2 (.D(in_data[10]),
    .Q(chain2_flop2_q),
    .SCD(chain2_flop1_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__conb_1 chain2_tie (.LO(scan_out[2]));
 wire chain3_flop0_q;
 wire chain3_flop1_q;
 wire chain3_flop2_q;
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.D(in_data[12]),
    .Q(chain3_flop0_q),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop1 (.D(in_data[13]),
    .Q(chain3_flop1_q),
    .SCD(chain3_flop0_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop2 (.D(in_data[14]),
    .Q(chain3_flop2_q),
    .SCD(chain3_flop1_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__buf_1 chain3_out (.A(chain3_flop2_q),
    .X(scan_out[3]));
endmodule
