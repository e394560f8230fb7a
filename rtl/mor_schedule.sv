// Our own copy of the crossing framing, fed like the partitions' west edge,
// so it accepts and drops exactly the crossings they do. Each accepted
// crossing puts a token into a shift register that tells every top stage when
// to load it, and PAUSED is PAUSE with no token left.

module mor_schedule (
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst_n,
  input  logic link_first,
  input  logic pause,
  output logic summary_load,
  output logic gather_load,
  output logic beat1_load,
  output logic sector_load,
  output logic pair_load,
  output logic final_load,
  output logic lower_send,
  output logic upper_send,
  output logic paused,
  output logic frame_error
);

  // Registered like the partitions' west edge
  logic frame_rst_n;
  logic strobe;
  logic enable;

  always_ff @(posedge clk) begin
    frame_rst_n <= sync_rst_n;
    strobe <= link_first;
    enable <= ~pause;
  end

  logic beat0;
  logic beat1;

  mor_frame u_frame (
    .clk         (clk),
    .rst_n       (frame_rst_n),
    .strobe      (strobe),
    .enable      (enable),
    .beat0       (beat0),
    .beat1       (beat1),
    .discard     (),
    .frame_error (frame_error)
  );

  // Token of a complete crossing in cycles 3 to 17 after its beat 0
  logic [17:3] token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[16:3], beat1};
    end
  end

  assign summary_load = token[8];
  assign gather_load = token[10];
  assign beat1_load = token[11];
  assign sector_load = token[12];
  assign pair_load = token[13];
  assign final_load = token[14];
  assign lower_send = token[15];
  assign upper_send = token[16];

  // A beat 0 not yet confirmed counts as in flight
  assign paused = pause & ~beat0 & ~beat1 & ~(|token);

endmodule
