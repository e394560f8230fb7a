// Steps of the survivor chain. A slot survives when it is live and no
// surviving slot that outranks it is its duplicate. Each step recomputes every
// slot from the survivors of the step before, starting from the live slots, so
// after n steps the n+1 highest-ranked slots are final and SLOTS-1 steps in all
// settle the crossing, split over two instances with a register between them.

module mor_sector_chain #(
  parameter  int SLOTS = 8,
  parameter  int STEPS = 4,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  input  logic [SLOTS-1:0] live,
  input  logic [SLOTS-1:0] start,
  input  logic [PAIRS-1:0] duplicate,
  input  logic [PAIRS-1:0] outranks,
  output logic [SLOTS-1:0] survive
);

  function automatic int pair_index(input int a, input int b);
    return a * SLOTS - a * (a + 1) / 2 + b - a - 1;
  endfunction

  logic [SLOTS-1:0][SLOTS-1:0] removes;
  logic [STEPS:0][SLOTS-1:0]   step;

  // Slot b removes slot a when b survives
  for (genvar a = 0; a < SLOTS; a++) begin : g_a
    for (genvar b = 0; b < SLOTS; b++) begin : g_b
      if (a < b) begin : g_higher
        assign removes[a][b] = duplicate[pair_index(a, b)] & ~outranks[pair_index(a, b)];
      end else if (a > b) begin : g_lower
        assign removes[a][b] = duplicate[pair_index(b, a)] & outranks[pair_index(b, a)];
      end else begin : g_self
        assign removes[a][b] = 1'b0;
      end
    end
  end

  assign step[0] = start;

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    for (genvar a = 0; a < SLOTS; a++) begin : g_slot
      assign step[k+1][a] = live[a] & ~(|(removes[a] & step[k]));
    end
  end

  assign survive = step[STEPS];

endmodule
