name,figure,value
tfi,bench_clk_ch_restarts,5
tfi,bench_clk_ch_stops,5
tfi,bench_clk_ch_stops_domain_reset,2
tfi,bench_clk_ch_stops_no_reset,2
tfi,bench_clk_ch_stops_other_reset,1
tfi,bench_clk_host_restarts,4
tfi,bench_clk_host_stops,4
tfi,bench_clk_host_stops_domain_reset,2
tfi,bench_clk_host_stops_no_reset,2
tfi,bench_clk_host_stops_other_reset,0
tfi,bench_clk_reg_restarts,4
tfi,bench_clk_reg_stops,4
tfi,bench_clk_reg_stops_domain_reset,2
tfi,bench_clk_reg_stops_no_reset,2
tfi,bench_clk_reg_stops_other_reset,0
tfi,bench_frame_channel_cycles,4864
tfi,bench_frames_cut,4
tfi,bench_frames_good,2
tfi,bench_frames_good_across_clk_ch_stop,2
tfi,bench_frames_good_across_clk_host_stop,2
tfi,bench_frames_good_across_clk_reg_stop,2
tfi,bench_phase_cycles,5201
tfi,bench_phase_cycles_max,7231
tfi,bench_rst_ch_resets,2
tfi,bench_rst_core_resets,1
tfi,bench_rst_host_resets,2
tfi,bench_rst_reg_resets,2
tfi,bench_stop_restart_core_cycles,40660
tfi,cell_area_um2,775210
tfi,core_area_um2,3.4382e+06
tfi,die_area_um2,3.51878e+06
tfi,excepted_endpoints,1307
tfi,exceptions,20
tfi,hold_slack_ns,0.025183
tfi,max_delays_ns,8.695
tfi,period_ns,8.695
tfi,power_mw,40.98
tfi,setup_slack_ns,0.204865
tfi,synth_cells,25944
tfi,timed_endpoints,27622
tfi,wire_length_um,4.23538e+06
