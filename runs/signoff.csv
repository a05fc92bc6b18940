name,figure,value
bingata_cdec,bench_first_quad_cycles,26
bingata_cdec,bench_return_gbps,57.61
bingata_cdec,bench_tile_gap_cycles,0
bingata_cdec,bench_window_end_ns,9950.73
bingata_cdec,bench_window_start_ns,6534.67
bingata_cdec,cell_area_um2,12301.9
bingata_cdec,core_area_um2,69356.9
bingata_cdec,die_area_um2,72413.8
bingata_cdec,excepted_endpoints,3474
bingata_cdec,exceptions,8
bingata_cdec,hold_slack_ns,0.010019
bingata_cdec,max_delays_ns,16.111
bingata_cdec,period_ns,1.111
bingata_cdec,power_mw,117.905
bingata_cdec,setup_slack_ns,0.097313
bingata_cdec,synth_cells,47049
bingata_cdec,timed_endpoints,150510
bingata_cdec,wire_length_um,839936
cdec_part,bench_first_quad_cycles,26
cdec_part,bench_return_gbps,57.61
cdec_part,bench_tile_gap_cycles,0
cdec_part,bench_window_end_ns,9950.73
cdec_part,bench_window_start_ns,6534.67
cdec_part,cell_area_um2,3259.32
cdec_part,core_area_um2,8819.73
cdec_part,die_area_um2,9238.47
cdec_part,excepted_endpoints,12
cdec_part,exceptions,6
cdec_part,hold_slack_ns,0.008348
cdec_part,max_delays_ns,11.111
cdec_part,period_ns,1.111
cdec_part,power_mw,47.7814
cdec_part,setup_slack_ns,0.07712
cdec_part,synth_cells,16797
cdec_part,timed_endpoints,33210
cdec_part,wire_length_um,127168
