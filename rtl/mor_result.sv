// Result port. The link summary of a crossing is taken from the partitions'
// first output beat and kept in step with the sort until both result beats
// have left.

module mor_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         summary_load,
  input  logic         gather_load,
  input  logic         sector_load,
  input  logic         final_load,
  input  logic         lower_send,
  input  logic         upper_send,
  input  logic [3:0]   link_valid,
  input  logic [47:0]  link_crossing,
  input  logic [127:0] words,
  output logic [127:0] res_data,
  output logic         res_valid,
  output logic         res_first,
  output logic [11:0]  res_crossing
);

  // Lowest valid link
  logic [12:0] summary;

  always_comb begin
    summary = 13'd0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (link_valid[sector]) begin
        summary = {1'b1, link_crossing[12*sector +: 12]};
      end
    end
  end

  // Summary at the pace of the sort
  logic [12:0] summary_stage [4];

  always_ff @(posedge clk) begin
    if (summary_load) begin
      summary_stage[0] <= summary;
    end
    if (gather_load) begin
      summary_stage[1] <= summary_stage[0];
    end
    if (sector_load) begin
      summary_stage[2] <= summary_stage[1];
    end
    if (final_load) begin
      summary_stage[3] <= summary_stage[2];
    end
  end

  // Output registers, zero outside result beats
  logic send;

  assign send = lower_send | upper_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 128'd0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_crossing <= 12'd0;
    end else begin
      res_data <= send ? words : 128'd0;
      res_valid <= send & summary_stage[3][12];
      res_first <= lower_send;
      res_crossing <= send ? summary_stage[3][11:0] : 12'd0;
    end
  end

endmodule
