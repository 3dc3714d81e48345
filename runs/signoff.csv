name,figure,value
coconut_btr,bench_cycles,17175
coconut_btr,bench_drain_cycles,4142
coconut_btr,bench_pass_cycles,4093
coconut_btr,cell_area_um2,1.53144e+06
coconut_btr,core_area_um2,5.47669e+06
coconut_btr,die_area_um2,5.58735e+06
coconut_btr,die_aspect_ratio,1.5
coconut_btr,excepted_endpoints,350
coconut_btr,exceptions,14
coconut_btr,hold_slack_ns,0.097216
coconut_btr,max_delays_ns,8.68
coconut_btr,period_ns,8.68
coconut_btr,power_mw,48.5103
coconut_btr,setup_slack_ns,0.116186
coconut_btr,synth_cells,63425
coconut_btr,timed_endpoints,64838
coconut_btr,wire_length_um,7.06258e+06
coconut_btr_b,bench_cycles,17175
coconut_btr_b,bench_drain_cycles,4142
coconut_btr_b,bench_pass_cycles,4093
coconut_btr_b,cell_area_um2,1.53154e+06
coconut_btr_b,changed_cells_pct,0.318849
coconut_btr_b,core_area_um2,5.47669e+06
coconut_btr_b,die_area_um2,5.58735e+06
coconut_btr_b,die_aspect_ratio,1.5
coconut_btr_b,excepted_endpoints,350
coconut_btr_b,exceptions,14
coconut_btr_b,hold_slack_ns,0.097216
coconut_btr_b,max_delays_ns,8.68
coconut_btr_b,period_ns,8.68
coconut_btr_b,power_mw,48.6234
coconut_btr_b,setup_slack_ns,0.116186
coconut_btr_b,synth_cells,63425
coconut_btr_b,timed_endpoints,64838
coconut_btr_b,wire_length_um,7.07878e+06
