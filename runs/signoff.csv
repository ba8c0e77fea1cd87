name,figure,value
bpc_quad,bench_pixel_latency_cycles,17
bpc_quad,bench_pixels_per_cycle,16
bpc_quad,bench_pos_to_coef_cycles_max,16
bpc_quad,cell_area_um2,367398
bpc_quad,core_area_um2,998181
bpc_quad,die_area_um2,1.02247e+06
bpc_quad,excepted_endpoints,0
bpc_quad,exceptions,2
bpc_quad,hold_slack_ns,0.100119
bpc_quad,period_ns,8.51
bpc_quad,power_mw,34.5548
bpc_quad,setup_slack_ns,0.237028
bpc_quad,synth_cells,21681
bpc_quad,timed_endpoints,14738
bpc_quad,wire_length_um,1.34866e+06
bpc_top,bench_pixel_latency_cycles,17
bpc_top,bench_pixels_per_cycle,16
bpc_top,bench_pos_to_coef_cycles_max,16
bpc_top,cell_area_um2,446457
bpc_top,core_area_um2,6.40175e+06
bpc_top,die_area_um2,6.55995e+06
bpc_top,excepted_endpoints,150
bpc_top,exceptions,12
bpc_top,hold_slack_ns,0.06461
bpc_top,max_delays_ns,8.51
bpc_top,period_ns,8.51
bpc_top,power_mw,155.539
bpc_top,setup_slack_ns,0.308206
bpc_top,synth_cells,25599
bpc_top,timed_endpoints,18327
bpc_top,wire_length_um,2.37727e+06
