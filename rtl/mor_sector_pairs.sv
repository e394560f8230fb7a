// Pair terms of one crossing. For every pair of slots we count the hits that
// both bitmaps hold and decide which of the two ranks higher, in one cycle.
// Pair p of slots a < b sits at the place that pair_index gives, and its rank
// bit is set when a outranks b.

module mor_sector_pairs #(
  parameter  int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  input  logic [SLOTS-1:0][39:0] hits,
  input  logic [SLOTS-1:0][2:0]  quality,
  input  logic [SLOTS-1:0][6:0]  pt,
  output logic [PAIRS-1:0][5:0]  shared,
  output logic [PAIRS-1:0]       outranks
);

  function automatic int pair_index(input int a, input int b);
    return a * SLOTS - a * (a + 1) / 2 + b - a - 1;
  endfunction

  for (genvar a = 0; a < SLOTS; a++) begin : g_a
    for (genvar b = a + 1; b < SLOTS; b++) begin : g_b
      localparam int P = pair_index(a, b);

      // Shared hits
      mor_popcount #(.WIDTH(40)) u_shared (
        .bits  (hits[a] & hits[b]),
        .count (shared[P])
      );

      mor_rank u_rank (
        .quality_a    (quality[a]),
        .pt_a         (pt[a]),
        .quality_b    (quality[b]),
        .pt_b         (pt[b]),
        .a_outranks_b (outranks[P])
      );
    end
  end

endmodule
