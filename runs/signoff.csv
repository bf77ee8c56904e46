name,figure,value
hessian_bdet,bench_idle_from_ns,198211
hessian_bdet,bench_idle_to_ns,298235
hessian_bdet,bench_line_cycles,1150
hessian_bdet,bench_load_from_ns,98055
hessian_bdet,bench_load_to_ns,373055
hessian_bdet,cell_area_um2,3.48766e+06
hessian_bdet,core_area_um2,7.35055e+06
hessian_bdet,die_area_um2,7.47457e+06
hessian_bdet,excepted_endpoints,602
hessian_bdet,exceptions,14
hessian_bdet,hold_slack_ns,0.057361
hessian_bdet,max_delays_ns,7.692
hessian_bdet,period_ns,7.692
hessian_bdet,power_mw,230.267
hessian_bdet,setup_slack_ns,0.215914
hessian_bdet,synth_cells,155085
hessian_bdet,timed_endpoints,136758
hessian_bdet,wire_length_um,1.27708e+07
