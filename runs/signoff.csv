name,figure,value
hubnerite,bench_block_ref_cycles,261
hubnerite,bench_propagate_block_cycles,9
hubnerite,cell_area_um2,8277.66
hubnerite,core_area_um2,29261.2
hubnerite,die_area_um2,30800.8
hubnerite,excepted_endpoints,2168
hubnerite,exceptions,16
hubnerite,hold_slack_ns,0.000294
hubnerite,max_delays_ns,1
hubnerite,period_ns,1
hubnerite,power_mw,58.5842
hubnerite,setup_slack_ns,0.011315
hubnerite,synth_cells,49321
hubnerite,timed_endpoints,40422
hubnerite,wire_length_um,313108
