# Layout tool options for the sector partition

# The leaves of the clock tree aim at 0.2 ns of clock-pin slew at ss, about
# 130 ps at typical, and the skew is held to 0.15 ns, so that the port
# registers stay near the mean arrival. Without -max_skew the builder spends
# skew on data paths. A leaf cluster spans at most 100 um, because without a
# bound the builder put the spare flops and a few stray registers, 280 um
# apart, on one leaf, whose routed slew reached 145 ps at typical.
SECTOR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 100 \
  -max_slew 0.2 -max_skew 0.15
