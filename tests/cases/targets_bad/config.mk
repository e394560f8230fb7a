# Settings of a small partition for the failing case of check_targets.py
export MOR_UTILIZATION_TOLERANCE = 1.5
