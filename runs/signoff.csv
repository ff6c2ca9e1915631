name,figure,value
forsythia_mfm,bench_cycles,33905
forsythia_mfm,bench_cycles_per_pixel,6
forsythia_mfm,bench_idle_end_ns,28242
forsythia_mfm,bench_idle_start_ns,26243
forsythia_mfm,bench_load_end_ns,25713
forsythia_mfm,bench_load_start_ns,7805
forsythia_mfm,cell_area_um2,15686.5
forsythia_mfm,core_area_um2,38323.2
forsythia_mfm,die_area_um2,40068.2
forsythia_mfm,excepted_endpoints,218
forsythia_mfm,exceptions,6
forsythia_mfm,hold_slack_ns,0.010692
forsythia_mfm,max_delays_ns,7.499
forsythia_mfm,period_ns,0.833
forsythia_mfm,power_mw,80.1496
forsythia_mfm,setup_slack_ns,0.012038
forsythia_mfm,synth_cells,102479
forsythia_mfm,timed_endpoints,72518
forsythia_mfm,wire_length_um,673574
