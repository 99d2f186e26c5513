name,figure,value
titanite_vtx,bench_cycles_per_event,6993
titanite_vtx,bench_turnaround_cycles,111
titanite_vtx,cell_area_um2,20512
titanite_vtx,core_area_um2,66429.6
titanite_vtx,die_area_um2,67559.4
titanite_vtx,excepted_endpoints,164
titanite_vtx,exceptions,12
titanite_vtx,hold_slack_ns,0.010446
titanite_vtx,max_delays_ns,1.176
titanite_vtx,period_ns,1.176
titanite_vtx,power_mw,134.49
titanite_vtx,setup_slack_ns,0.083036
titanite_vtx,synth_cells,121474
titanite_vtx,timed_endpoints,151362
titanite_vtx,wire_length_um,1.126e+06
