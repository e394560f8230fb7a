// Hit count and station cut of one candidate

module mor_sector_slot (
  input  logic [39:0] hits,
  input  logic        valid,
  input  logic [2:0]  min_stations,
  output logic [5:0]  count,
  output logic        live
);

  logic [3:0] stations;
  logic [2:0] station_count;

  mor_popcount #(.WIDTH(40)) u_count (
    .bits  (hits),
    .count (count)
  );

  // Layers 2s and 2s+1 form station s
  for (genvar s = 0; s < 4; s++) begin : g_station
    assign stations[s] = |hits[10*s +: 10];
  end

  mor_popcount #(.WIDTH(4)) u_stations (
    .bits  (stations),
    .count (station_count)
  );

  // A zero bitmap is empty even when the cut is zero
  assign live = valid & (|stations) & (station_count >= min_stations);

endmodule
