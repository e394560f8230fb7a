include = "signoff/mor_top_rev4.toml"
name = "mor_top_rev4_traffic"

# The power of the workload run's traffic alone, between the testbench's
# marks, beside the whole run that the goal takes
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
