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
mor_sector_eco,bench_cycles,2758
mor_sector_eco,bench_cycles_per_crossing,2
mor_sector_eco,bench_latency_cycles,16
mor_sector_eco,bench_traffic_end_ns,34418
mor_sector_eco,bench_traffic_start_ns,26172
mor_sector_eco,cell_area_um2,138742
mor_sector_eco,core_area_um2,244367
mor_sector_eco,die_area_um2,255938
mor_sector_eco,excepted_endpoints,0
mor_sector_eco,exceptions,2
mor_sector_eco,hold_slack_ns,0.079958
mor_sector_eco,period_ns,12.475
mor_sector_eco,power_mw,4.60631
mor_sector_eco,setup_slack_ns,0.525246
mor_sector_eco,synth_cells,9367
mor_sector_eco,timed_endpoints,9436
mor_sector_eco,wire_length_um,634046
mor_sector_rev2,bench_cycles,2758
mor_sector_rev2,bench_cycles_per_crossing,2
mor_sector_rev2,bench_latency_cycles,16
mor_sector_rev2,bench_traffic_end_ns,34418
mor_sector_rev2,bench_traffic_start_ns,26172
mor_sector_rev2,cell_area_um2,145223
mor_sector_rev2,core_area_um2,244367
mor_sector_rev2,die_area_um2,255938
mor_sector_rev2,excepted_endpoints,0
mor_sector_rev2,exceptions,2
mor_sector_rev2,hold_slack_ns,0.078848
mor_sector_rev2,period_ns,12.475
mor_sector_rev2,power_mw,4.669
mor_sector_rev2,setup_slack_ns,0.53468
mor_sector_rev2,synth_cells,9429
mor_sector_rev2,timed_endpoints,9436
mor_sector_rev2,wire_length_um,644031
mor_sector_rev3,bench_cycles,2758
mor_sector_rev3,bench_cycles_per_crossing,2
mor_sector_rev3,bench_latency_cycles,16
mor_sector_rev3,bench_traffic_end_ns,34418
mor_sector_rev3,bench_traffic_start_ns,26172
mor_sector_rev3,cell_area_um2,145566
mor_sector_rev3,core_area_um2,244367
mor_sector_rev3,die_area_um2,255938
mor_sector_rev3,excepted_endpoints,0
mor_sector_rev3,exceptions,2
mor_sector_rev3,hold_slack_ns,0.097285
mor_sector_rev3,period_ns,12.475
mor_sector_rev3,power_mw,3.13735
mor_sector_rev3,setup_slack_ns,0.759866
mor_sector_rev3,synth_cells,9628
mor_sector_rev3,timed_endpoints,9444
mor_sector_rev3,wire_length_um,639439
mor_top,bench_cycles,3014
mor_top,bench_cycles_per_crossing,2
mor_top,bench_latency_cycles,16
mor_top,bench_traffic_end_ns,37612
mor_top,bench_traffic_start_ns,29366
mor_top,cell_area_um2,258997
mor_top,core_area_um2,4.67922e+06
mor_top,die_area_um2,4.73e+06
mor_top,excepted_endpoints,902
mor_top,exceptions,16
mor_top,hold_slack_ns,0.094798
mor_top,max_delays_ns,12.475
mor_top,period_ns,12.475
mor_top,power_mw,79.0288
mor_top,setup_slack_ns,1.28199
mor_top,synth_cells,14585
mor_top,timed_endpoints,20406
mor_top,wire_length_um,2.43314e+06
mor_top_eco,bench_cycles,2758
mor_top_eco,bench_cycles_per_crossing,2
mor_top_eco,bench_latency_cycles,16
mor_top_eco,bench_traffic_end_ns,34418
mor_top_eco,bench_traffic_start_ns,26172
mor_top_eco,cell_area_um2,258997
mor_top_eco,core_area_um2,4.67922e+06
mor_top_eco,die_area_um2,4.73e+06
mor_top_eco,excepted_endpoints,902
mor_top_eco,exceptions,16
mor_top_eco,hold_slack_ns,0.094798
mor_top_eco,max_delays_ns,12.475
mor_top_eco,period_ns,12.475
mor_top_eco,power_mw,80.8783
mor_top_eco,setup_slack_ns,1.28199
mor_top_eco,synth_cells,14585
mor_top_eco,timed_endpoints,20406
mor_top_eco,wire_length_um,2.43314e+06
mor_top_rev2,bench_cycles,2758
mor_top_rev2,bench_cycles_per_crossing,2
mor_top_rev2,bench_latency_cycles,16
mor_top_rev2,bench_traffic_end_ns,34418
mor_top_rev2,bench_traffic_start_ns,26172
mor_top_rev2,cell_area_um2,273993
mor_top_rev2,core_area_um2,4.67922e+06
mor_top_rev2,die_area_um2,4.73e+06
mor_top_rev2,excepted_endpoints,902
mor_top_rev2,exceptions,16
mor_top_rev2,hold_slack_ns,0.095203
mor_top_rev2,max_delays_ns,12.475
mor_top_rev2,period_ns,12.475
mor_top_rev2,power_mw,81.2713
mor_top_rev2,setup_slack_ns,1.28045
mor_top_rev2,synth_cells,14585
mor_top_rev2,timed_endpoints,20406
mor_top_rev2,wire_length_um,2.44059e+06
mor_top_rev21,bench_cycles,2758
mor_top_rev21,bench_cycles_per_crossing,2
mor_top_rev21,bench_latency_cycles,16
mor_top_rev21,bench_traffic_end_ns,34418
mor_top_rev21,bench_traffic_start_ns,26172
mor_top_rev21,cell_area_um2,273993
mor_top_rev21,core_area_um2,4.67922e+06
mor_top_rev21,die_area_um2,4.73e+06
mor_top_rev21,excepted_endpoints,902
mor_top_rev21,exceptions,16
mor_top_rev21,hold_slack_ns,0.095576
mor_top_rev21,max_delays_ns,12.475
mor_top_rev21,period_ns,12.475
mor_top_rev21,power_mw,81.2862
mor_top_rev21,setup_slack_ns,0.700354
mor_top_rev21,synth_cells,14977
mor_top_rev21,timed_endpoints,20406
mor_top_rev21,wire_length_um,2.46018e+06
mor_top_rev3,bench_cycles,2758
mor_top_rev3,bench_cycles_per_crossing,2
mor_top_rev3,bench_latency_cycles,16
mor_top_rev3,bench_traffic_end_ns,34418
mor_top_rev3,bench_traffic_start_ns,26172
mor_top_rev3,cell_area_um2,272961
mor_top_rev3,core_area_um2,4.67922e+06
mor_top_rev3,die_area_um2,4.73e+06
mor_top_rev3,excepted_endpoints,904
mor_top_rev3,exceptions,16
mor_top_rev3,hold_slack_ns,0.08892
mor_top_rev3,max_delays_ns,12.475
mor_top_rev3,own_power_mw,9.38092
mor_top_rev3,period_ns,12.475
mor_top_rev3,power_mw,70.0966
mor_top_rev3,setup_slack_ns,1.96236
mor_top_rev3,synth_cells,14747
mor_top_rev3,timed_endpoints,20540
mor_top_rev3,wire_length_um,2.53285e+06
mor_top_rev4,bench_cycles,2758
mor_top_rev4,bench_cycles_per_crossing,2
mor_top_rev4,bench_latency_cycles,16
mor_top_rev4,bench_traffic_end_ns,34418
mor_top_rev4,bench_traffic_start_ns,26172
mor_top_rev4,cell_area_um2,268824
mor_top_rev4,core_area_um2,3.97191e+06
mor_top_rev4,die_area_um2,4.01958e+06
mor_top_rev4,excepted_endpoints,904
mor_top_rev4,exceptions,16
mor_top_rev4,hold_slack_ns,0.095941
mor_top_rev4,max_delays_ns,12.475
mor_top_rev4,own_power_mw,9.37864
mor_top_rev4,period_ns,12.475
mor_top_rev4,power_mw,70.0949
mor_top_rev4,setup_slack_ns,1.20969
mor_top_rev4,synth_cells,14747
mor_top_rev4,timed_endpoints,20540
mor_top_rev4,wire_length_um,2.29989e+06
