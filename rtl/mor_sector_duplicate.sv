// Duplicate pairs. A pair is a duplicate when it shares a hit and sixteen
// times the shared count reaches F times the count of either member, which is
// the same as reaching F times the smaller count. F above 16 can never pass,
// because no pair shares more hits than its smaller member holds.

module mor_sector_duplicate #(
  parameter  int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  input  logic [4:0]             fraction,
  input  logic [SLOTS-1:0][5:0]  count,
  input  logic [PAIRS-1:0][5:0]  shared,
  output logic [PAIRS-1:0]       duplicate
);

  function automatic int pair_index(input int a, input int b);
    return a * SLOTS - a * (a + 1) / 2 + b - a - 1;
  endfunction

  logic [SLOTS-1:0][10:0] limit;

  // F times each count, in sixteenths of a hit
  for (genvar s = 0; s < SLOTS; s++) begin : g_limit
    assign limit[s] = fraction * count[s];
  end

  for (genvar a = 0; a < SLOTS; a++) begin : g_a
    for (genvar b = a + 1; b < SLOTS; b++) begin : g_b
      localparam int P = pair_index(a, b);

      logic [10:0] scaled;
      logic        reaches_a;
      logic        reaches_b;

      assign scaled = {1'b0, shared[P], 4'd0};
      assign reaches_a = scaled >= limit[a];
      assign reaches_b = scaled >= limit[b];
      assign duplicate[P] = (|shared[P]) & (reaches_a | reaches_b);
    end
  end

endmodule
