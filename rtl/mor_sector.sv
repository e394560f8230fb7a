// Sector partition of the muon overlap resolver. A crossing arrives as two
// beats of four candidates. We count hits, cut thin slots, compare every pair,
// remove duplicates along the rank order, take shared hits away from the
// lower-ranked survivors and send each survivor's table index and details as
// two output beats, eight cycles after the input beats. Registers named cN_
// hold the result of cycle N and load through a clock gate only when a
// crossing passes, so each holds its crossing for two cycles and later stages
// may read it in either.

module mor_sector #(
  parameter int SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_first,
  input  logic         in_valid,
  input  logic [11:0]  in_crossing,
  input  logic [255:0] in_data,
  input  logic         in_enable,
  input  logic [4:0]   thr_fraction,
  input  logic [2:0]   thr_min_stations,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic         out_first,
  output logic [3:0]   out_valid,
  output logic [39:0]  out_index,
  output logic [67:0]  out_info,
  output logic [11:0]  out_crossing,
  output logic         out_link_valid,
  output logic [3:0]   scan_out
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int FIRST_STEPS = SLOTS / 2;
  localparam int LAST_STEPS = SLOTS - 1 - FIRST_STEPS;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // West edge registers. The reset is registered with the link, so a beat
  // that is on the pins while rst_n is low is ignored.
  logic         reset_n;
  logic         link_first;
  logic         link_valid;
  logic [11:0]  link_crossing;
  logic [255:0] link_data;
  logic         accept;
  logic [4:0]   fraction;
  logic [2:0]   min_stations;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    link_first <= in_first;
    link_valid <= in_valid;
    link_crossing <= in_crossing;
    link_data <= in_data;
    accept <= in_enable;
    fraction <= thr_fraction;
    min_stations <= thr_min_stations;
  end

  // Framing
  logic first_beat;
  logic crossing_done;

  mor_frame u_frame (
    .clk         (clk),
    .rst_n       (reset_n),
    .strobe      (link_first),
    .enable      (accept),
    .beat0       (first_beat),
    .beat1       (crossing_done),
    .discard     (),
    .frame_error ()
  );

  // Crossing tokens, one per stage
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic c7_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
    end else begin
      c2_valid <= crossing_done;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c7_valid <= c6_valid;
    end
  end

  // Stage clocks
  logic c1_clk;
  logic c2_clk;
  logic c3_clk;
  logic c4_clk;
  logic c5_clk;
  logic c6_clk;

  mor_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  mor_clock_gate u_c2_gate (
    .clk       (clk),
    .enable    (crossing_done),
    .scan_en   (scan_en),
    .gated_clk (c2_clk)
  );

  mor_clock_gate u_c3_gate (
    .clk       (clk),
    .enable    (c2_valid),
    .scan_en   (scan_en),
    .gated_clk (c3_clk)
  );

  mor_clock_gate u_c4_gate (
    .clk       (clk),
    .enable    (c3_valid),
    .scan_en   (scan_en),
    .gated_clk (c4_clk)
  );

  mor_clock_gate u_c5_gate (
    .clk       (clk),
    .enable    (c4_valid),
    .scan_en   (scan_en),
    .gated_clk (c5_clk)
  );

  mor_clock_gate u_c6_gate (
    .clk       (clk),
    .enable    (c5_valid),
    .scan_en   (scan_en),
    .gated_clk (c6_clk)
  );

  // Cycle 1: counts and station cut of beat 0
  logic [3:0][5:0]  early_count;
  logic [3:0]       early_live;
  logic [255:0]     c1_words;
  logic [3:0][5:0]  c1_count;
  logic [3:0]       c1_live;
  logic [11:0]      c1_crossing;
  logic             c1_link_valid;

  for (genvar j = 0; j < 4; j++) begin : g_early
    mor_sector_slot u_slot (
      .hits         (link_data[64*j +: 40]),
      .valid        (link_valid),
      .min_stations (min_stations),
      .count        (early_count[j]),
      .live         (early_live[j])
    );
  end

  always_ff @(posedge c1_clk) begin
    c1_words <= link_data;
    c1_count <= early_count;
    c1_live <= early_live;
    c1_crossing <= link_crossing;
    c1_link_valid <= link_valid;
  end

  // Cycle 2: counts and station cut of beat 1, pair terms
  logic [SLOTS-1:0][63:0] words;
  logic [SLOTS-1:0][39:0] hits;
  logic [SLOTS-1:0][2:0]  quality;
  logic [SLOTS-1:0][6:0]  pt;
  logic [SLOTS-1:0][21:0] details;
  logic [SLOTS-1:0][5:0]  count;
  logic [SLOTS-1:0]       live;
  logic [PAIRS-1:0][5:0]  shared;
  logic [PAIRS-1:0]       outranks;

  for (genvar s = 0; s < 4; s++) begin : g_early_slot
    assign words[s] = c1_words[64*s +: 64];
    assign count[s] = c1_count[s];
    assign live[s] = c1_live[s];
  end

  for (genvar s = 4; s < SLOTS; s++) begin : g_late_slot
    assign words[s] = link_data[64*(s-4) +: 64];

    mor_sector_slot u_slot (
      .hits         (words[s][39:0]),
      .valid        (link_valid),
      .min_stations (min_stations),
      .count        (count[s]),
      .live         (live[s])
    );
  end

  // Candidate fields
  for (genvar s = 0; s < SLOTS; s++) begin : g_fields
    assign hits[s] = words[s][39:0];
    assign pt[s] = words[s][46:40];
    assign quality[s] = words[s][62:60];
    assign details[s] = {words[s][46:42], words[s][54:47], words[s][59:55], words[s][62:60], words[s][63]};
  end

  mor_sector_pairs #(.SLOTS(SLOTS)) u_pairs (
    .hits     (hits),
    .quality  (quality),
    .pt       (pt),
    .shared   (shared),
    .outranks (outranks)
  );

  logic [PAIRS-1:0][5:0]  c2_shared;
  logic [PAIRS-1:0]       c2_outranks;
  logic [SLOTS-1:0][5:0]  c2_count;
  logic [SLOTS-1:0]       c2_live;
  logic [SLOTS-1:0][39:0] c2_hits;
  logic [SLOTS-1:0][21:0] c2_details;
  logic [11:0]            c2_crossing;
  logic                   c2_link_valid;

  // The crossing number comes from beat 0 when that beat was valid
  always_ff @(posedge c2_clk) begin
    c2_shared <= shared;
    c2_outranks <= outranks;
    c2_count <= count;
    c2_live <= live;
    c2_hits <= hits;
    c2_details <= details;
    c2_crossing <= c1_link_valid ? c1_crossing : link_crossing;
    c2_link_valid <= c1_link_valid | link_valid;
  end

  // Cycle 3: duplicate pairs
  logic [PAIRS-1:0] duplicate;
  logic [PAIRS-1:0] c3_duplicate;
  logic [SLOTS-1:0] c3_live;

  mor_sector_duplicate #(.SLOTS(SLOTS)) u_duplicate (
    .fraction  (fraction),
    .count     (c2_count),
    .shared    (c2_shared),
    .duplicate (duplicate)
  );

  always_ff @(posedge c3_clk) begin
    c3_duplicate <= duplicate;
    c3_live <= c2_live;
  end

  // Cycle 4: first half of the survivor chain
  logic [SLOTS-1:0]       partial;
  logic [SLOTS-1:0]       c4_partial;
  logic [PAIRS-1:0]       c4_outranks;
  logic [SLOTS-1:0][39:0] c4_hits;
  logic [SLOTS-1:0][21:0] c4_details;
  logic [11:0]            c4_crossing;
  logic                   c4_link_valid;

  mor_sector_chain #(.SLOTS(SLOTS), .STEPS(FIRST_STEPS)) u_chain_first (
    .live      (c2_live),
    .start     (c2_live),
    .duplicate (c3_duplicate),
    .outranks  (c2_outranks),
    .survive   (partial)
  );

  always_ff @(posedge c4_clk) begin
    c4_partial <= partial;
    c4_outranks <= c2_outranks;
    c4_hits <= c2_hits;
    c4_details <= c2_details;
    c4_crossing <= c2_crossing;
    c4_link_valid <= c2_link_valid;
  end

  // Cycle 5: rest of the survivor chain
  logic [SLOTS-1:0] survive;
  logic [SLOTS-1:0] c5_survive;

  mor_sector_chain #(.SLOTS(SLOTS), .STEPS(LAST_STEPS)) u_chain_last (
    .live      (c3_live),
    .start     (c4_partial),
    .duplicate (c3_duplicate),
    .outranks  (c4_outranks),
    .survive   (survive)
  );

  always_ff @(posedge c5_clk) begin
    c5_survive <= survive;
  end

  // Cycle 6: reassignment and station patterns
  logic [SLOTS-1:0][3:0]  pattern;
  logic [SLOTS-1:0][3:0]  c6_pattern;
  logic [SLOTS-1:0]       c6_survive;
  logic [SLOTS-1:0][21:0] c6_details;
  logic [11:0]            c6_crossing;
  logic                   c6_link_valid;

  mor_sector_reassign #(.SLOTS(SLOTS)) u_reassign (
    .hits     (c4_hits),
    .survive  (c5_survive),
    .outranks (c4_outranks),
    .pattern  (pattern)
  );

  always_ff @(posedge c6_clk) begin
    c6_pattern <= pattern;
    c6_survive <= c5_survive;
    c6_details <= c4_details;
    c6_crossing <= c4_crossing;
    c6_link_valid <= c4_link_valid;
  end

  // Cycles 7 and 8: output beats 0 and 1
  logic             shown;
  logic [3:0]       lane_valid;
  logic [3:0][9:0]  lane_index;
  logic [3:0][16:0] lane_info;

  mor_sector_lanes #(.SLOTS(SLOTS)) u_lanes (
    .first   (c6_valid),
    .second  (c7_valid),
    .survive (c6_survive),
    .pattern (c6_pattern),
    .details (c6_details),
    .valid   (lane_valid),
    .index   (lane_index),
    .info    (lane_info)
  );

  assign shown = c6_valid | c7_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_first <= 1'b0;
      out_valid <= 4'd0;
      out_index <= 40'd0;
      out_info <= 68'd0;
      out_crossing <= 12'd0;
      out_link_valid <= 1'b0;
    end else begin
      out_first <= c6_valid;
      out_valid <= lane_valid;
      out_index <= lane_index;
      out_info <= lane_info;
      out_crossing <= shown ? c6_crossing : 12'd0;
      out_link_valid <= shown & c6_link_valid;
    end
  end

endmodule
