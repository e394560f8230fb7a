// Rank of two candidates, where a has the lower slot number

module mor_rank (
  input  logic [2:0] quality_a,
  input  logic [6:0] pt_a,
  input  logic [2:0] quality_b,
  input  logic [6:0] pt_b,
  output logic       a_outranks_b
);

  // Quality, then pT; a full tie goes to the lower slot
  assign a_outranks_b = {quality_a, pt_a} >= {quality_b, pt_b};

endmodule
