name,figure,value
blaj_bsa,bench_pair_cycles,1030
blaj_bsa,bench_window_from_ns,815.6
blaj_bsa,bench_window_to_ns,102536
blaj_bsa,cell_area_um2,10767.3
blaj_bsa,core_area_um2,27611
blaj_bsa,die_area_um2,29146.9
blaj_bsa,excepted_endpoints,132
blaj_bsa,exceptions,13
blaj_bsa,hold_slack_ns,0.008327
blaj_bsa,max_delays_ns,1.176
blaj_bsa,period_ns,1.176
blaj_bsa,power_mw,58.0201
blaj_bsa,setup_slack_ns,0.011394
blaj_bsa,synth_cells,63542
blaj_bsa,timed_endpoints,46565
blaj_bsa,wire_length_um,419396
