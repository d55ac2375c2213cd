name,figure,value
mondego_dec,bench_min_dsp_clk_phase_ns,6.666
mondego_dec,bench_narrow_cycles_per_output,32
mondego_dec,bench_switch_recovery_cycles,1644
mondego_dec,bench_tune_latency_cycles,4
mondego_dec,bench_wide_cycles_per_output,16
mondego_dec,bench_workload_end_ns,638653
mondego_dec,bench_workload_start_ns,474127
mondego_dec,cell_area_um2,532850
mondego_dec,core_area_um2,5.07755e+06
mondego_dec,die_area_um2,5.175e+06
mondego_dec,excepted_endpoints,2916
mondego_dec,exceptions,34
mondego_dec,hold_slack_ns,0.119392
mondego_dec,max_delays_ns,13.333
mondego_dec,period_ns,13.333
mondego_dec,power_mw,101.205
mondego_dec,setup_slack_ns,0.369477
mondego_dec,synth_cells,78400
mondego_dec,timed_endpoints,29751
mondego_dec,wire_length_um,3.00074e+06
