name,figure,value
xwb_slice,bench_cycles,7793
xwb_slice,bench_first_word_cycles,40
xwb_slice,bench_min_slice_gbps,4.8002
xwb_slice,bench_single_slice_gbps,4.8002
xwb_slice,cell_area_um2,5139.65
xwb_slice,core_area_um2,23444.4
xwb_slice,die_area_um2,24786.7
xwb_slice,excepted_endpoints,0
xwb_slice,exceptions,3
xwb_slice,hold_slack_ns,0.007304
xwb_slice,period_ns,0.8333
xwb_slice,power_mw,31.9135
xwb_slice,setup_slack_ns,0.030203
xwb_slice,synth_cells,25192
xwb_slice,timed_endpoints,46935
xwb_slice,wire_length_um,265981
xwb_top,bench_cycles,7793
xwb_top,bench_first_word_cycles,40
xwb_top,bench_min_slice_gbps,4.8002
xwb_top,bench_single_slice_gbps,4.8002
xwb_top,cell_area_um2,3921.55
xwb_top,core_area_um2,278095
xwb_top,die_area_um2,284656
xwb_top,excepted_endpoints,876
xwb_top,exceptions,15
xwb_top,hold_slack_ns,0.011892
xwb_top,max_delays_ns,0.8333
xwb_top,period_ns,0.8333
xwb_top,power_mw,272.432
xwb_top,setup_slack_ns,0.045627
xwb_top,synth_cells,15093
xwb_top,timed_endpoints,58953
xwb_top,wire_length_um,560471
