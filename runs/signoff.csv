name,figure,value
coconut_btr,bench_cycles,17175
coconut_btr,bench_drain_cycles,4142
coconut_btr,bench_pass_cycles,4093
coconut_btr,cell_area_um2,1.60461e+06
coconut_btr,core_area_um2,5.25598e+06
coconut_btr,die_area_um2,5.35815e+06
coconut_btr,excepted_endpoints,350
coconut_btr,exceptions,14
coconut_btr,hold_slack_ns,-0.084276
coconut_btr,max_delays_ns,8.68
coconut_btr,period_ns,8.68
coconut_btr,power_mw,92.1733
coconut_btr,setup_slack_ns,-1.45795
coconut_btr,synth_cells,62027
coconut_btr,timed_endpoints,64669
coconut_btr,wire_length_um,8.0254e+06
