// Output lanes of one beat. Beat 0 shows slots 0 to 3 and beat 1 the rest,
// and a lane without a survivor is zero. Each slot's details are packed as
// {pt[6:2], phi, eta, quality, charge}.

module mor_sector_lanes #(
  parameter int SLOTS = 8
) (
  input  logic                   first,
  input  logic                   second,
  input  logic [SLOTS-1:0]       survive,
  input  logic [SLOTS-1:0][3:0]  pattern,
  input  logic [SLOTS-1:0][21:0] details,
  output logic [3:0]             valid,
  output logic [3:0][9:0]        index,
  output logic [3:0][16:0]       info
);

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic        shown;
    logic [3:0]  lane_pattern;
    logic [21:0] lane_details;

    // Slot j on beat 0, slot 4+j on beat 1
    if (j + 4 < SLOTS) begin : g_both
      assign shown = (first & survive[j]) | (second & survive[j+4]);
      assign lane_pattern = first ? pattern[j] : pattern[j+4];
      assign lane_details = first ? details[j] : details[j+4];
    end else begin : g_early_only
      assign shown = first & survive[j];
      assign lane_pattern = pattern[j];
      assign lane_details = details[j];
    end

    assign valid[j] = shown;
    assign index[j] = shown ? {lane_pattern, lane_details[0], lane_details[21:17]} : 10'd0;
    assign info[j] = shown ? lane_details[16:0] : 17'd0;
  end

endmodule
