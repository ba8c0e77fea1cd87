name,figure,value
bpc_quad,bench_pixel_latency_cycles,17
bpc_quad,bench_pixels_per_cycle,16
bpc_quad,bench_pos_to_coef_cycles_max,16
bpc_quad,cell_area_um2,375546
bpc_quad,core_area_um2,998181
bpc_quad,die_area_um2,1.02247e+06
bpc_quad,excepted_endpoints,0
bpc_quad,exceptions,2
bpc_quad,hold_slack_ns,0.068471
bpc_quad,period_ns,8.51
bpc_quad,power_mw,35.4151
bpc_quad,setup_slack_ns,0.618166
bpc_quad,synth_cells,22635
bpc_quad,timed_endpoints,14786
bpc_quad,wire_length_um,1.39871e+06
bpc_quad_125,bench_pixel_latency_cycles,17
bpc_quad_125,bench_pixels_per_cycle,16
bpc_quad_125,bench_pos_to_coef_cycles_max,16
bpc_quad_125,cell_area_um2,375546
bpc_quad_125,core_area_um2,998181
bpc_quad_125,die_area_um2,1.02247e+06
bpc_quad_125,excepted_endpoints,0
bpc_quad_125,exceptions,2
bpc_quad_125,hold_slack_ns,0.068471
bpc_quad_125,period_ns,8
bpc_quad_125,power_mw,37.5742
bpc_quad_125,setup_slack_ns,0.108166
bpc_quad_125,synth_cells,22635
bpc_quad_125,timed_endpoints,14786
bpc_quad_125,wire_length_um,1.39871e+06
bpc_quad_125_beam_off,bench_pixel_latency_cycles,17
bpc_quad_125_beam_off,bench_pixels_per_cycle,16
bpc_quad_125_beam_off,bench_pos_to_coef_cycles_max,16
bpc_quad_125_beam_off,cell_area_um2,370657
bpc_quad_125_beam_off,core_area_um2,998181
bpc_quad_125_beam_off,die_area_um2,1.02247e+06
bpc_quad_125_beam_off,excepted_endpoints,0
bpc_quad_125_beam_off,exceptions,2
bpc_quad_125_beam_off,hold_slack_ns,0.091804
bpc_quad_125_beam_off,period_ns,8
bpc_quad_125_beam_off,power_mw,37.3788
bpc_quad_125_beam_off,setup_slack_ns,0.162173
bpc_quad_125_beam_off,synth_cells,22635
bpc_quad_125_beam_off,timed_endpoints,14786
bpc_quad_125_beam_off,wire_length_um,1.38083e+06
bpc_quad_beam_off,bench_pixel_latency_cycles,17
bpc_quad_beam_off,bench_pixels_per_cycle,16
bpc_quad_beam_off,bench_pos_to_coef_cycles_max,16
bpc_quad_beam_off,cell_area_um2,370657
bpc_quad_beam_off,core_area_um2,998181
bpc_quad_beam_off,die_area_um2,1.02247e+06
bpc_quad_beam_off,excepted_endpoints,0
bpc_quad_beam_off,exceptions,2
bpc_quad_beam_off,hold_slack_ns,0.091804
bpc_quad_beam_off,period_ns,8.51
bpc_quad_beam_off,power_mw,35.2105
bpc_quad_beam_off,setup_slack_ns,0.672173
bpc_quad_beam_off,synth_cells,22635
bpc_quad_beam_off,timed_endpoints,14786
bpc_quad_beam_off,wire_length_um,1.38083e+06
bpc_top,bench_pixel_latency_cycles,17
bpc_top,bench_pixels_per_cycle,16
bpc_top,bench_pos_to_coef_cycles_max,16
bpc_top,cell_area_um2,576674
bpc_top,core_area_um2,6.40175e+06
bpc_top,die_area_um2,6.55995e+06
bpc_top,excepted_endpoints,292
bpc_top,exceptions,16
bpc_top,hold_slack_ns,0.051206
bpc_top,max_delays_ns,8.51
bpc_top,period_ns,8.51
bpc_top,power_mw,160.373
bpc_top,setup_slack_ns,0.558443
bpc_top,synth_cells,42937
bpc_top,timed_endpoints,19716
bpc_top,wire_length_um,2.89588e+06
bpc_top_125,bench_pixel_latency_cycles,17
bpc_top_125,bench_pixels_per_cycle,16
bpc_top_125,bench_pos_to_coef_cycles_max,16
bpc_top_125,cell_area_um2,576674
bpc_top_125,core_area_um2,6.40175e+06
bpc_top_125,die_area_um2,6.55995e+06
bpc_top_125,excepted_endpoints,292
bpc_top_125,exceptions,16
bpc_top_125,hold_slack_ns,0.051206
bpc_top_125,max_delays_ns,8
bpc_top_125,period_ns,8
bpc_top_125,power_mw,170.051
bpc_top_125,setup_slack_ns,0.048443
bpc_top_125,synth_cells,42937
bpc_top_125,timed_endpoints,19716
bpc_top_125,wire_length_um,2.89588e+06
bpc_top_125_beam_off,bench_pixel_latency_cycles,17
bpc_top_125_beam_off,bench_pixels_per_cycle,16
bpc_top_125_beam_off,bench_pos_to_coef_cycles_max,16
bpc_top_125_beam_off,cell_area_um2,446531
bpc_top_125_beam_off,core_area_um2,6.40175e+06
bpc_top_125_beam_off,die_area_um2,6.55995e+06
bpc_top_125_beam_off,excepted_endpoints,150
bpc_top_125_beam_off,exceptions,12
bpc_top_125_beam_off,hold_slack_ns,0.078848
bpc_top_125_beam_off,max_delays_ns,8
bpc_top_125_beam_off,period_ns,8
bpc_top_125_beam_off,power_mw,167.74
bpc_top_125_beam_off,setup_slack_ns,0.445149
bpc_top_125_beam_off,synth_cells,25599
bpc_top_125_beam_off,timed_endpoints,18327
bpc_top_125_beam_off,wire_length_um,2.35653e+06
bpc_top_beam_off,bench_pixel_latency_cycles,17
bpc_top_beam_off,bench_pixels_per_cycle,16
bpc_top_beam_off,bench_pos_to_coef_cycles_max,16
bpc_top_beam_off,cell_area_um2,446531
bpc_top_beam_off,core_area_um2,6.40175e+06
bpc_top_beam_off,die_area_um2,6.55995e+06
bpc_top_beam_off,excepted_endpoints,150
bpc_top_beam_off,exceptions,12
bpc_top_beam_off,hold_slack_ns,0.078848
bpc_top_beam_off,max_delays_ns,8.51
bpc_top_beam_off,period_ns,8.51
bpc_top_beam_off,power_mw,158.095
bpc_top_beam_off,setup_slack_ns,0.95515
bpc_top_beam_off,synth_cells,25599
bpc_top_beam_off,timed_endpoints,18327
bpc_top_beam_off,wire_length_um,2.35653e+06
