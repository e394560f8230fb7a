// Reset synchronizer: asserted at once, released on the second clock edge

module mor_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      held_n <= meta;
    end
  end

  // Scan test takes the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : held_n;

endmodule
