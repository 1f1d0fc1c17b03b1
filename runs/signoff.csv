name,figure,value
trk_engine,bench_iteration_cycles,369
trk_engine,bench_iterations_per_ms,318
trk_engine,cell_area_um2,1.82412e+06
trk_engine,core_area_um2,5.05869e+06
trk_engine,die_area_um2,5.44626e+06
trk_engine,die_aspect,1.60057
trk_engine,excepted_endpoints,525
trk_engine,exceptions,15
trk_engine,hold_slack_ns,0.013809
trk_engine,max_delays_ns,52.934
trk_engine,period_ns,8.51
trk_engine,power_mw,76.3668
trk_engine,setup_slack_ns,0.346379
trk_engine,synth_cells,95653
trk_engine,timed_endpoints,74302
trk_engine,wire_length_um,7.38267e+06
