// Pattern check for the scan benches. Every chain shifts its own pseudo-random
// sequence, and each bit must reach scan_out after exactly LENGTH rising
// edges. A chain one flop short or long shows about half of the 64 bits
// wrong, because the sequence differs from itself shifted by one.

localparam int WINDOW = 64;

function automatic logic [15:0] lfsr_next(logic [15:0] state);
  return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
endfunction

task automatic shift_pattern(output int failures);
  logic [15:0] state [CHAINS];
  bit sent [CHAINS][$];
  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];
  int index;
  logic expected;

  for (int chain = 0; chain < CHAINS; chain++) begin
    state[chain] = 16'hace1 ^ 16'(chain * 997);
    wrong[chain] = 0;
    compared[chain] = 0;
    first_wrong[chain] = -1;
  end

  for (int cycle = 0; cycle < LONGEST + WINDOW; cycle++) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = state[chain][15];
      sent[chain].push_back(state[chain][15]);
      state[chain] = lfsr_next(state[chain]);
    end
    @(posedge clk);
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      index = cycle - LENGTH[chain] + 1;
      if (LENGTH[chain] < 1 || index < 0 || index >= WINDOW) continue;
      compared[chain]++;
      expected = sent[chain][index] ^ INVERTED[chain];
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (first_wrong[chain] < 0) first_wrong[chain] = cycle + 1;
      end
    end
  end

  failures = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (compared[chain] != WINDOW) begin
      $display("FAIL  chain %0d: %0d of %0d bits compared at scan_out[%0d] for a length of %0d",
               chain, compared[chain], WINDOW, chain, LENGTH[chain]);
      failures++;
    end else if (wrong[chain]) begin
      $display("FAIL  chain %0d: %0d of %0d bits wrong at scan_out[%0d] for a length of %0d, the first after %0d edges",
               chain, wrong[chain], WINDOW, chain, LENGTH[chain], first_wrong[chain]);
      failures++;
    end else begin
      $display("pass  chain %0d: %0d bits reached scan_out[%0d] after exactly %0d edges",
               chain, WINDOW, chain, LENGTH[chain]);
    end
  end
endtask
