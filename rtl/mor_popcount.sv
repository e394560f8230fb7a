// Population count. The input bits form column 0 of a bit heap, and each
// level of full adders takes the bits of every column three at a time,
// keeping the sum in the column and passing the carry to the next one. When
// no column holds more than two bits, one short adder gives the count. The
// heap's shape is worked out by constant functions, so the tree is the same
// for every width.

module mor_popcount #(
  parameter  int WIDTH       = 40,
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int COLUMNS = COUNT_WIDTH;

  // Bits of one column after a number of levels
  function automatic int height(input int level, input int column);
    int now [COLUMNS];
    int next [COLUMNS];
    int result;
    for (int c = 0; c < COLUMNS; c++) begin
      now[c] = (c == 0) ? WIDTH : 0;
    end
    for (int l = 0; l < level; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        next[c] = now[c] / 3 + now[c] % 3;
        if (c > 0) begin
          next[c] = next[c] + now[c-1] / 3;
        end
      end
      now = next;
    end
    result = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (c == column) begin
        result = now[c];
      end
    end
    return result;
  endfunction

  // Levels until every column holds two bits or fewer
  function automatic int depth();
    int level;
    int tallest;
    level = 0;
    tallest = WIDTH;
    while (tallest > 2) begin
      level = level + 1;
      tallest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (height(level, c) > tallest) begin
          tallest = height(level, c);
        end
      end
    end
    return level;
  endfunction

  // Place of a column's first bit in the flat heap
  function automatic int place(input int level, input int column);
    int total;
    total = 0;
    for (int l = 0; l < level; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        total = total + height(l, c);
      end
    end
    for (int c = 0; c < column; c++) begin
      total = total + height(level, c);
    end
    return total;
  endfunction

  localparam int LEVELS = depth();
  localparam int HEAP_BITS = place(LEVELS + 1, 0);

  logic [HEAP_BITS-1:0]   heap;
  logic [COUNT_WIDTH-1:0] row_a;
  logic [COUNT_WIDTH-1:0] row_b;

  assign heap[WIDTH-1:0] = bits;

  // Full adder levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      localparam int HERE = place(l, c);
      localparam int ADDERS = height(l, c) / 3;
      localparam int PASSED = height(l, c) % 3;
      localparam int BELOW = (c > 0) ? place(l, c - 1) : 0;
      localparam int CARRIES = (c > 0) ? height(l, c - 1) / 3 : 0;
      localparam int NEXT = place(l + 1, c);

      for (genvar a = 0; a < ADDERS; a++) begin : g_sum
        assign heap[NEXT+a] = heap[HERE+3*a] ^ heap[HERE+3*a+1] ^ heap[HERE+3*a+2];
      end

      for (genvar p = 0; p < PASSED; p++) begin : g_pass
        assign heap[NEXT+ADDERS+p] = heap[HERE+3*ADDERS+p];
      end

      for (genvar k = 0; k < CARRIES; k++) begin : g_carry
        assign heap[NEXT+ADDERS+PASSED+k] = (heap[BELOW+3*k] & heap[BELOW+3*k+1]) | (heap[BELOW+3*k] & heap[BELOW+3*k+2]) | (heap[BELOW+3*k+1] & heap[BELOW+3*k+2]);
      end
    end
  end

  // Final two rows
  for (genvar c = 0; c < COLUMNS; c++) begin : g_row
    localparam int HERE = place(LEVELS, c);
    localparam int BITS = height(LEVELS, c);

    if (BITS > 0) begin : g_first
      assign row_a[c] = heap[HERE];
    end else begin : g_no_first
      assign row_a[c] = 1'b0;
    end

    if (BITS > 1) begin : g_second
      assign row_b[c] = heap[HERE+1];
    end else begin : g_no_second
      assign row_b[c] = 1'b0;
    end
  end

  assign count = row_a + row_b;

endmodule
