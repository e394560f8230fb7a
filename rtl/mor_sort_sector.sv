// Orders one sector's eight candidates by key, the lower slot first on a tie.
// Every slot counts the slots ranked above it, and that count is its place.

module mor_sort_sector (
  input  logic [71:0] keys,
  output logic [95:0] sorted
);

  logic [8:0] key [8];
  logic [7:0] above [8];
  logic [2:0] place [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      key[slot] = keys[9*slot +: 9];
    end

    // Pair results: a lower slot is above a higher one unless its key is smaller
    for (int slot = 0; slot < 8; slot++) begin
      above[slot] = 8'd0;
    end
    for (int low = 0; low < 7; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        above[high][low] = key[low] >= key[high];
        above[low][high] = ~above[high][low];
      end
    end

    // Places
    for (int slot = 0; slot < 8; slot++) begin
      place[slot] = 3'd0;
      for (int other = 0; other < 8; other++) begin
        place[slot] = place[slot] + 3'(above[slot][other]);
      end
    end

    // Key and slot number at each place
    sorted = 96'd0;
    for (int rank = 0; rank < 8; rank++) begin
      for (int slot = 0; slot < 8; slot++) begin
        sorted[12*rank +: 12] = sorted[12*rank +: 12] | ({12{place[slot] == 3'(rank)}} & {key[slot], 3'(slot)});
      end
    end
  end

endmodule
