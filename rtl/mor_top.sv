// Top level of the muon overlap resolver

module mor_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         sl_first,
  input  logic [255:0] sl0_data,
  input  logic         sl0_valid,
  input  logic [11:0]  sl0_crossing,
  input  logic [255:0] sl1_data,
  input  logic         sl1_valid,
  input  logic [11:0]  sl1_crossing,
  input  logic [255:0] sl2_data,
  input  logic         sl2_valid,
  input  logic [11:0]  sl2_crossing,
  input  logic [255:0] sl3_data,
  input  logic         sl3_valid,
  input  logic [11:0]  sl3_crossing,
  output logic [127:0] res_data,
  output logic         res_valid,
  output logic         res_first,
  output logic [11:0]  res_crossing,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // The core reset is asynchronous for the top's own registers. One register
  // later we take a copy that changes only on clock edges, which resets the
  // partitions and holds the SRAM chip selects, because the SRAM inputs must
  // never change near an edge.
  logic core_rst_n;
  logic sync_rst_n;

  mor_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    sync_rst_n <= core_rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 12'd0;

  // Register port
  logic        req_level;
  logic        held_we;
  logic [15:0] held_addr;
  logic [10:0] held_wdata;
  logic        done_level;
  logic [31:0] read_data;

  mor_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .done_level (done_level),
    .read_data  (read_data)
  );

  logic        paused;
  logic        frame_error;
  logic        pause;
  logic [4:0]  dup_fraction;
  logic [2:0]  min_stations;
  logic [3:0]  table_select;
  logic        table_write;
  logic [9:0]  table_addr;
  logic [7:0]  table_wdata;
  logic [63:0] table_rdata;

  mor_cfg_core u_cfg_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sync_rst_n   (sync_rst_n),
    .req_level    (req_level),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .done_level   (done_level),
    .read_data    (read_data),
    .paused       (paused),
    .frame_error  (frame_error),
    .pause        (pause),
    .dup_fraction (dup_fraction),
    .min_stations (min_stations),
    .table_select (table_select),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata)
  );

  // Framing copy and stage tokens
  logic summary_load;
  logic gather_load;
  logic beat1_load;
  logic sector_load;
  logic pair_load;
  logic final_load;
  logic lower_send;
  logic upper_send;

  mor_schedule u_schedule (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sync_rst_n   (sync_rst_n),
    .link_first   (sl_first),
    .pause        (pause),
    .summary_load (summary_load),
    .gather_load  (gather_load),
    .beat1_load   (beat1_load),
    .sector_load  (sector_load),
    .pair_load    (pair_load),
    .final_load   (final_load),
    .lower_send   (lower_send),
    .upper_send   (upper_send),
    .paused       (paused),
    .frame_error  (frame_error)
  );

  // Sector partitions, fed from the link ports through buffers only
  logic        link_enable;
  logic [3:0]  lane_valid [4];
  logic [39:0] lane_index [4];
  logic [67:0] lane_info [4];
  logic [47:0] link_crossing;
  logic [3:0]  link_valid;

  assign link_enable = ~pause;

  mor_sector u_sector0 (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .in_first         (sl_first),
    .in_valid         (sl0_valid),
    .in_crossing      (sl0_crossing),
    .in_data          (sl0_data),
    .in_enable        (link_enable),
    .thr_fraction     (dup_fraction),
    .thr_min_stations (min_stations),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .out_first        (),
    .out_valid        (lane_valid[0]),
    .out_index        (lane_index[0]),
    .out_info         (lane_info[0]),
    .out_crossing     (link_crossing[11:0]),
    .out_link_valid   (link_valid[0]),
    .scan_out         ()
  );

  mor_sector u_sector1 (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .in_first         (sl_first),
    .in_valid         (sl1_valid),
    .in_crossing      (sl1_crossing),
    .in_data          (sl1_data),
    .in_enable        (link_enable),
    .thr_fraction     (dup_fraction),
    .thr_min_stations (min_stations),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .out_first        (),
    .out_valid        (lane_valid[1]),
    .out_index        (lane_index[1]),
    .out_info         (lane_info[1]),
    .out_crossing     (link_crossing[23:12]),
    .out_link_valid   (link_valid[1]),
    .scan_out         ()
  );

  mor_sector u_sector2 (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .in_first         (sl_first),
    .in_valid         (sl2_valid),
    .in_crossing      (sl2_crossing),
    .in_data          (sl2_data),
    .in_enable        (link_enable),
    .thr_fraction     (dup_fraction),
    .thr_min_stations (min_stations),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .out_first        (),
    .out_valid        (lane_valid[2]),
    .out_index        (lane_index[2]),
    .out_info         (lane_info[2]),
    .out_crossing     (link_crossing[35:24]),
    .out_link_valid   (link_valid[2]),
    .scan_out         ()
  );

  mor_sector u_sector3 (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .in_first         (sl_first),
    .in_valid         (sl3_valid),
    .in_crossing      (sl3_crossing),
    .in_data          (sl3_data),
    .in_enable        (link_enable),
    .thr_fraction     (dup_fraction),
    .thr_min_stations (min_stations),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .out_first        (),
    .out_valid        (lane_valid[3]),
    .out_index        (lane_index[3]),
    .out_info         (lane_info[3]),
    .out_crossing     (link_crossing[47:36]),
    .out_link_valid   (link_valid[3]),
    .scan_out         ()
  );

  // pT lookup
  logic [479:0] candidates;

  mor_lookup u_lookup0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sync_rst_n   (sync_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid[0]),
    .lane_index   (lane_index[0]),
    .lane_info    (lane_info[0]),
    .table_select (table_select[0]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .candidates   (candidates[119:0]),
    .table_rdata  (table_rdata[15:0])
  );

  mor_lookup u_lookup1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sync_rst_n   (sync_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid[1]),
    .lane_index   (lane_index[1]),
    .lane_info    (lane_info[1]),
    .table_select (table_select[1]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .candidates   (candidates[239:120]),
    .table_rdata  (table_rdata[31:16])
  );

  mor_lookup u_lookup2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sync_rst_n   (sync_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid[2]),
    .lane_index   (lane_index[2]),
    .lane_info    (lane_info[2]),
    .table_select (table_select[2]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .candidates   (candidates[359:240]),
    .table_rdata  (table_rdata[47:32])
  );

  mor_lookup u_lookup3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sync_rst_n   (sync_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid[3]),
    .lane_index   (lane_index[3]),
    .lane_info    (lane_info[3]),
    .table_select (table_select[3]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .candidates   (candidates[479:360]),
    .table_rdata  (table_rdata[63:48])
  );

  // Sort and result port
  logic [127:0] words;

  mor_sort u_sort (
    .clk         (clk),
    .scan_en     (scan_en),
    .gather_load (gather_load),
    .beat1_load  (beat1_load),
    .sector_load (sector_load),
    .pair_load   (pair_load),
    .final_load  (final_load),
    .upper_send  (upper_send),
    .lanes       (candidates),
    .words       (words)
  );

  mor_result u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .summary_load  (summary_load),
    .gather_load   (gather_load),
    .sector_load   (sector_load),
    .final_load    (final_load),
    .lower_send    (lower_send),
    .upper_send    (upper_send),
    .link_valid    (link_valid),
    .link_crossing (link_crossing),
    .words         (words),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_crossing  (res_crossing)
  );

endmodule
