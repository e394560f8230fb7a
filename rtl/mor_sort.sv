// Picks the eight highest of a crossing's 32 candidates by {valid, pt}, ties
// going to the lower sector and then the lower slot. We order each sector and
// merge the sector lists pairwise twice, carrying only keys and candidate
// numbers, and pick the payloads by number at the end. Every register here
// holds one crossing and loads every second cycle through a clock gate.

module mor_sort (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         gather_load,
  input  logic         beat1_load,
  input  logic         sector_load,
  input  logic         pair_load,
  input  logic         final_load,
  input  logic         upper_send,
  input  logic [479:0] lanes,
  output logic [127:0] words
);

  // Lane 4*sector + j of the current beat: {valid, pt, info, station pattern}
  logic [29:0] lane [16];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      lane[index] = lanes[30*index +: 30];
    end
  end

  // Clock gates
  logic gather_clk;
  logic beat1_clk;
  logic sector_clk;
  logic pair_clk;
  logic final_clk;

  mor_clock_gate u_gate_gather (
    .clk       (clk),
    .enable    (gather_load),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  mor_clock_gate u_gate_beat1 (
    .clk       (clk),
    .enable    (beat1_load),
    .scan_en   (scan_en),
    .gated_clk (beat1_clk)
  );

  mor_clock_gate u_gate_sector (
    .clk       (clk),
    .enable    (sector_load),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  mor_clock_gate u_gate_pair (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  mor_clock_gate u_gate_final (
    .clk       (clk),
    .enable    (final_load),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  // Gather, beat 0 at the end of cycle 10 and beat 1 at the end of cycle 11
  logic [29:0] beat0 [16];
  logic [29:0] beat1 [16];

  always_ff @(posedge gather_clk) begin
    for (int index = 0; index < 16; index++) begin
      beat0[index] <= lane[index];
    end
  end

  always_ff @(posedge beat1_clk) begin
    for (int index = 0; index < 16; index++) begin
      beat1[index] <= lane[index];
    end
  end

  // Whole crossing in cycle 12, candidate 8*sector + slot
  logic [29:0] candidate [32];

  always_comb begin
    for (int sector = 0; sector < 4; sector++) begin
      for (int slot = 0; slot < 4; slot++) begin
        candidate[8*sector + slot] = beat0[4*sector + slot];
        candidate[8*sector + slot + 4] = beat1[4*sector + slot];
      end
    end
  end

  // Sector order
  logic [71:0] sector_keys [4];
  logic [95:0] sector_order [4];

  always_comb begin
    for (int sector = 0; sector < 4; sector++) begin
      for (int slot = 0; slot < 8; slot++) begin
        sector_keys[sector][9*slot +: 9] = candidate[8*sector + slot][29:21];
      end
    end
  end

  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    mor_sort_sector u_order (
      .keys   (sector_keys[sector]),
      .sorted (sector_order[sector])
    );
  end

  // End of cycle 12: sector lists and the first payload copy
  logic [95:0] sector_list [4];
  logic [20:0] payload_early [32];

  always_ff @(posedge sector_clk) begin
    for (int sector = 0; sector < 4; sector++) begin
      sector_list[sector] <= sector_order[sector];
    end
    for (int index = 0; index < 32; index++) begin
      payload_early[index] <= candidate[index][20:0];
    end
  end

  // Sector pairs in cycle 13
  logic [103:0] pair_merge [2];
  logic [103:0] pair_list [2];

  mor_sort_merge #(.TAG(3)) u_merge_low (
    .list_a (sector_list[0]),
    .list_b (sector_list[1]),
    .merged (pair_merge[0])
  );

  mor_sort_merge #(.TAG(3)) u_merge_high (
    .list_a (sector_list[2]),
    .list_b (sector_list[3]),
    .merged (pair_merge[1])
  );

  always_ff @(posedge pair_clk) begin
    pair_list[0] <= pair_merge[0];
    pair_list[1] <= pair_merge[1];
  end

  // All four sectors in cycle 14, with the second payload copy
  logic [111:0] final_merge;
  logic [111:0] final_list;
  logic [20:0]  payload_late [32];

  mor_sort_merge #(.TAG(4)) u_merge_final (
    .list_a (pair_list[0]),
    .list_b (pair_list[1]),
    .merged (final_merge)
  );

  always_ff @(posedge final_clk) begin
    final_list <= final_merge;
    for (int index = 0; index < 32; index++) begin
      payload_late[index] <= payload_early[index];
    end
  end

  // Result words, ranks 0 to 3 in cycle 15 and ranks 4 to 7 in cycle 16
  logic [13:0] entry [4];
  logic [20:0] payload [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      entry[column] = upper_send ? final_list[14*(column+4) +: 14] : final_list[14*column +: 14];
      payload[column] = payload_late[entry[column][4:0]];
      words[32*column +: 32] = {entry[column][13:5], payload[column][20:4], entry[column][4:3] & {2{entry[column][13]}}, payload[column][3:0]};
    end
  end

endmodule
