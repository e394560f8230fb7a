// Hit reassignment and station patterns. Every survivor gives up the hits
// that a higher-ranked survivor also holds, and the station pattern is taken
// from the hits it keeps. The patterns of slots that did not survive are not
// used.

module mor_sector_reassign #(
  parameter  int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  input  logic [SLOTS-1:0][39:0] hits,
  input  logic [SLOTS-1:0]       survive,
  input  logic [PAIRS-1:0]       outranks,
  output logic [SLOTS-1:0][3:0]  pattern
);

  function automatic int pair_index(input int a, input int b);
    return a * SLOTS - a * (a + 1) / 2 + b - a - 1;
  endfunction

  for (genvar a = 0; a < SLOTS; a++) begin : g_a
    logic [SLOTS-1:0]       takes;
    logic [SLOTS-1:0][39:0] taken;
    logic [39:0]            covered;
    logic [39:0]            kept;

    // Hits of higher-ranked survivors
    for (genvar b = 0; b < SLOTS; b++) begin : g_b
      if (a < b) begin : g_higher
        assign takes[b] = survive[b] & ~outranks[pair_index(a, b)];
      end else if (a > b) begin : g_lower
        assign takes[b] = survive[b] & outranks[pair_index(b, a)];
      end else begin : g_self
        assign takes[b] = 1'b0;
      end
      assign taken[b] = takes[b] ? hits[b] : 40'd0;
    end

    always_comb begin
      covered = 40'd0;
      for (int b = 0; b < SLOTS; b++) begin
        covered = covered | taken[b];
      end
    end

    assign kept = hits[a] & ~covered;

    // Layers 2s and 2s+1 form station s
    for (genvar s = 0; s < 4; s++) begin : g_station
      assign pattern[a][s] = |kept[10*s +: 10];
    end
  end

endmodule
