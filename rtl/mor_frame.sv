// Crossing framing. The strobe marks beat 0, and between strobes we keep the
// two-cycle frame ourselves. A strobe where beat 1 was expected starts a new
// crossing and drops the one in progress, while a missing strobe on an
// expected beat 0 keeps the frame, and both count as framing errors. The
// outputs describe the current cycle, so the strobe and enable should come
// from registers.

module mor_frame (
  input  logic clk,
  input  logic rst_n,
  input  logic strobe,
  input  logic enable,
  output logic beat0,
  output logic beat1,
  output logic discard,
  output logic frame_error
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    EXPECT0 = 2'd1,
    EXPECT1 = 2'd2
  } frame_state_t;

  frame_state_t state;
  logic         accepted;
  logic         is_beat0;
  logic         is_beat1;

  // Beat of the current cycle
  assign is_beat0 = strobe | (state == EXPECT0);
  assign is_beat1 = (state == EXPECT1) & ~strobe;

  // Pulses, held low while in reset
  assign beat0 = rst_n & is_beat0 & enable;
  assign beat1 = rst_n & is_beat1 & accepted;
  assign discard = rst_n & (state == EXPECT1) & strobe & accepted;
  assign frame_error = rst_n & (((state == EXPECT1) & strobe) | ((state == EXPECT0) & ~strobe));

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (is_beat0) begin
      state <= EXPECT1;
    end else if (is_beat1) begin
      state <= EXPECT0;
    end
  end

  // Acceptance, taken with beat 0 and read only on the beat 1 that follows
  always_ff @(posedge clk) begin
    if (is_beat0) begin
      accepted <= enable;
    end
  end

endmodule
