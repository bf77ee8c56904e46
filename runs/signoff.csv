name,figure,value
hessian_bdet,bench_idle_from_ns,198211
hessian_bdet,bench_idle_to_ns,298235
hessian_bdet,bench_line_cycles,1025
hessian_bdet,bench_load_from_ns,98055
hessian_bdet,bench_load_to_ns,373055
hessian_bdet,cell_area_um2,4.31508e+06
hessian_bdet,core_area_um2,8.64801e+06
hessian_bdet,die_area_um2,8.788e+06
hessian_bdet,excepted_endpoints,608
hessian_bdet,exceptions,14
hessian_bdet,hold_slack_ns,0.077651
hessian_bdet,max_delays_ns,7.692
hessian_bdet,period_ns,7.692
hessian_bdet,power_mw,267.66
hessian_bdet,setup_slack_ns,0.093518
hessian_bdet,synth_cells,195033
hessian_bdet,timed_endpoints,156784
hessian_bdet,wire_length_um,1.72104e+07
