name,figure,value
hubnerite,bench_block_ref_cycles,261
hubnerite,bench_propagate_block_cycles,9
hubnerite,cell_area_um2,8023.32
hubnerite,core_area_um2,29261.2
hubnerite,die_area_um2,30800.8
hubnerite,excepted_endpoints,31310
hubnerite,exceptions,17
hubnerite,hold_slack_ns,0.006088
hubnerite,max_delays_ns,11
hubnerite,period_ns,1
hubnerite,power_mw,55.0468
hubnerite,setup_slack_ns,0.010271
hubnerite,synth_cells,49497
hubnerite,timed_endpoints,50328
hubnerite,wire_length_um,310001
hubnerite-eco-1,bench_block_ref_cycles,261
hubnerite-eco-1,bench_propagate_block_cycles,9
hubnerite-eco-1,cell_area_um2,7998.63
hubnerite-eco-1,core_area_um2,29261.2
hubnerite-eco-1,die_area_um2,30800.8
hubnerite-eco-1,excepted_endpoints,31291
hubnerite-eco-1,exceptions,17
hubnerite-eco-1,hold_slack_ns,0.005661
hubnerite-eco-1,max_delays_ns,11
hubnerite-eco-1,period_ns,1
hubnerite-eco-1,power_mw,54.9504
hubnerite-eco-1,setup_slack_ns,0.010439
hubnerite-eco-1,synth_cells,49321
hubnerite-eco-1,timed_endpoints,50307
hubnerite-eco-1,wire_length_um,308969
hubnerite-map-saturation,bench_block_ref_cycles,261
hubnerite-map-saturation,bench_propagate_block_cycles,9
hubnerite-map-saturation,cell_area_um2,7998.63
hubnerite-map-saturation,core_area_um2,29261.2
hubnerite-map-saturation,die_area_um2,30800.8
hubnerite-map-saturation,excepted_endpoints,31295
hubnerite-map-saturation,exceptions,17
hubnerite-map-saturation,hold_slack_ns,0.005477
hubnerite-map-saturation,max_delays_ns,11
hubnerite-map-saturation,period_ns,1
hubnerite-map-saturation,power_mw,54.9539
hubnerite-map-saturation,setup_slack_ns,0.010439
hubnerite-map-saturation,synth_cells,49210
hubnerite-map-saturation,timed_endpoints,50313
hubnerite-map-saturation,wire_length_um,311100
