name,figure,value
arf_lane,cell_area_um2,887610
arf_lane,core_area_um2,2.01432e+06
arf_lane,die_area_um2,2.07577e+06
arf_lane,excepted_endpoints,1442
arf_lane,exceptions,8
arf_lane,hold_slack_ns,0.058101
arf_lane,max_delays_ns,20.31
arf_lane,period_ns,8.62
arf_lane,power_mw,39.6578
arf_lane,setup_slack_ns,0.010996
arf_lane,synth_cells,84374
arf_lane,timed_endpoints,23577
arf_lane,wire_length_um,3.27923e+06
arf_top,bench_range_sample_cycles,2048
arf_top,cell_area_um2,916658
arf_top,core_area_um2,1.06244e+07
arf_top,die_area_um2,1.06244e+07
arf_top,excepted_endpoints,11026
arf_top,exceptions,9
arf_top,hold_slack_ns,0.032634
arf_top,max_delays_ns,28.62
arf_top,period_ns,8.62
arf_top,power_mw,203.782
arf_top,setup_slack_ns,0.00099
arf_top,synth_cells,46411
arf_top,timed_endpoints,34390
arf_top,wire_length_um,3.69399e+06
