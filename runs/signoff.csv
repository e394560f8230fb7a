name,figure,value
mor_sector,bench_cycles,3014
mor_sector,bench_cycles_per_crossing,2
mor_sector,bench_latency_cycles,16
mor_sector,bench_traffic_end_ns,37612
mor_sector,bench_traffic_start_ns,29366
mor_sector,cell_area_um2,133846
mor_sector,core_area_um2,244367
mor_sector,die_area_um2,255938
mor_sector,excepted_endpoints,0
mor_sector,exceptions,2
mor_sector,hold_slack_ns,0.083573
mor_sector,period_ns,12.475
mor_sector,power_mw,4.2517
mor_sector,setup_slack_ns,0.947193
mor_sector,synth_cells,9052
mor_sector,timed_endpoints,9436
mor_sector,wire_length_um,586056
