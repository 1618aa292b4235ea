name,figure,value
ppmrx,bench_ebuf_beats_held,256
ppmrx,bench_move_edges,5
ppmrx,bench_power_end_ns,188318
ppmrx,bench_power_start_ns,174666
ppmrx,bench_search_cycles,16780
ppmrx,cell_area_um2,3.04151e+06
ppmrx,core_area_um2,6.31288e+06
ppmrx,die_area_um2,6.4258e+06
ppmrx,excepted_endpoints,56164
ppmrx,exceptions,16
ppmrx,hold_slack_ns,0.125487
ppmrx,max_delays_ns,6.666
ppmrx,period_ns,6.666
ppmrx,power_mw,380.726
ppmrx,setup_slack_ns,0.199194
ppmrx,synth_cells,113941
ppmrx,timed_endpoints,171132
ppmrx,wire_length_um,1.08332e+07
ppmrx_2v1,bench_ebuf_beats_held,256
ppmrx_2v1,bench_move_edges,5
ppmrx_2v1,bench_power_end_ns,188318
ppmrx_2v1,bench_power_start_ns,174666
ppmrx_2v1,bench_search_cycles,16742
ppmrx_2v1,cell_area_um2,2.91351e+06
ppmrx_2v1,core_area_um2,6.31288e+06
ppmrx_2v1,die_area_um2,6.4258e+06
ppmrx_2v1,excepted_endpoints,54318
ppmrx_2v1,exceptions,16
ppmrx_2v1,hold_slack_ns,0.119847
ppmrx_2v1,max_delays_ns,6.666
ppmrx_2v1,period_ns,6.666
ppmrx_2v1,power_mw,376.554
ppmrx_2v1,setup_slack_ns,0.191267
ppmrx_2v1,synth_cells,113067
ppmrx_2v1,timed_endpoints,165477
ppmrx_2v1,wire_length_um,1.01445e+07
ppmrx_eco1,bench_ebuf_beats_held,256
ppmrx_eco1,bench_move_edges,5
ppmrx_eco1,bench_power_end_ns,188318
ppmrx_eco1,bench_power_start_ns,174666
ppmrx_eco1,bench_search_cycles,16742
ppmrx_eco1,cell_area_um2,2.88827e+06
ppmrx_eco1,core_area_um2,6.31288e+06
ppmrx_eco1,die_area_um2,6.4258e+06
ppmrx_eco1,excepted_endpoints,54006
ppmrx_eco1,exceptions,16
ppmrx_eco1,hold_slack_ns,0.047036
ppmrx_eco1,max_delays_ns,6.666
ppmrx_eco1,period_ns,6.666
ppmrx_eco1,power_mw,375.966
ppmrx_eco1,setup_slack_ns,0.087908
ppmrx_eco1,synth_cells,110881
ppmrx_eco1,timed_endpoints,164849
ppmrx_eco1,wire_length_um,1.02363e+07
