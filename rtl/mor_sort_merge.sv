// Merges two ordered lists of eight and keeps the first eight. List A holds
// the lower sectors, so it wins ties. Each entry's place is its own position
// plus the entries of the other list above it, and because both lists are
// ordered only pairs whose positions add up to seven or less are compared.

module mor_sort_merge #(
  parameter int TAG = 3
) (
  input  logic [8*(9+TAG)-1:0]  list_a,
  input  logic [8*(9+TAG)-1:0]  list_b,
  output logic [8*(10+TAG)-1:0] merged
);

  localparam int WIDTH = 9 + TAG;

  logic [WIDTH-1:0] entry_a [8];
  logic [WIDTH-1:0] entry_b [8];
  logic [7:0]       b_above [8];
  logic [7:0]       a_at [8];
  logic [7:0]       b_at [8];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      entry_a[position] = list_a[WIDTH*position +: WIDTH];
      entry_b[position] = list_b[WIDTH*position +: WIDTH];
    end

    // b_above[i][j]: entry j of B is above entry i of A
    for (int i = 0; i < 8; i++) begin
      b_above[i] = 8'hff;
      for (int j = 0; j < 8 - i; j++) begin
        b_above[i][j] = entry_b[j][WIDTH-1 -: 9] > entry_a[i][WIDTH-1 -: 9];
      end
    end

    // Places, read off the edge of each thermometer code
    for (int i = 0; i < 8; i++) begin
      a_at[i] = 8'd0;
      b_at[i] = 8'd0;
      for (int offset = 0; offset < 8 - i; offset++) begin
        if (offset == 0) begin
          a_at[i][i] = ~b_above[i][0];
          b_at[i][i] = b_above[0][i];
        end else begin
          a_at[i][i + offset] = b_above[i][offset - 1] & ~b_above[i][offset];
          b_at[i][i + offset] = ~b_above[offset - 1][i] & b_above[offset][i];
        end
      end
    end

    // Entries at each place, the list they came from added above the tag
    merged = '0;
    for (int rank = 0; rank < 8; rank++) begin
      for (int position = 0; position <= rank; position++) begin
        merged[(10+TAG)*rank +: 10+TAG] = merged[(10+TAG)*rank +: 10+TAG]
          | ({(10+TAG){a_at[position][rank]}} & {entry_a[position][WIDTH-1 -: 9], 1'b0, entry_a[position][TAG-1:0]})
          | ({(10+TAG){b_at[position][rank]}} & {entry_b[position][WIDTH-1 -: 9], 1'b1, entry_b[position][TAG-1:0]});
      end
    end
  end

endmodule
