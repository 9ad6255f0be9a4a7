name,figure,value
koala_sr,bench_cycles_per_pixel,2
koala_sr,bench_idle_end_ns,18991.7
koala_sr,bench_idle_start_ns,1211.71
koala_sr,cell_area_um2,5539.69
koala_sr,core_area_um2,33828.3
koala_sr,die_area_um2,34537.5
koala_sr,excepted_endpoints,0
koala_sr,exceptions,2
koala_sr,hold_slack_ns,0.009902
koala_sr,period_ns,0.889
koala_sr,power_mw,40.9777
koala_sr,setup_slack_ns,0.045097
koala_sr,synth_cells,27693
koala_sr,timed_endpoints,30121
koala_sr,wire_length_um,337739
koala_sr_1g25,bench_cycles_per_pixel,2
koala_sr_1g25,bench_idle_end_ns,17090.4
koala_sr_1g25,bench_idle_start_ns,1090.4
koala_sr_1g25,cell_area_um2,6357
koala_sr_1g25,core_area_um2,33828.3
koala_sr_1g25,die_area_um2,34537.5
koala_sr_1g25,excepted_endpoints,0
koala_sr_1g25,exceptions,2
koala_sr_1g25,hold_slack_ns,0.010501
koala_sr_1g25,period_ns,0.8
koala_sr_1g25,power_mw,48.6896
koala_sr_1g25,setup_slack_ns,0.041802
koala_sr_1g25,synth_cells,34034
koala_sr_1g25,timed_endpoints,30157
koala_sr_1g25,wire_length_um,357924
koala_sr_bilinear,bench_cycles_per_pixel,2
koala_sr_bilinear,bench_idle_end_ns,18991.7
koala_sr_bilinear,bench_idle_start_ns,1211.71
koala_sr_bilinear,cell_area_um2,5546.84
koala_sr_bilinear,core_area_um2,33828.3
koala_sr_bilinear,die_area_um2,34537.5
koala_sr_bilinear,excepted_endpoints,0
koala_sr_bilinear,exceptions,2
koala_sr_bilinear,hold_slack_ns,0.009902
koala_sr_bilinear,period_ns,0.889
koala_sr_bilinear,power_mw,41.0048
koala_sr_bilinear,setup_slack_ns,0.045096
koala_sr_bilinear,synth_cells,27922
koala_sr_bilinear,timed_endpoints,30157
koala_sr_bilinear,wire_length_um,338737
koala_sr_compact,bench_cycles_per_pixel,2
koala_sr_compact,bench_idle_end_ns,18991.7
koala_sr_compact,bench_idle_start_ns,1211.71
koala_sr_compact,cell_area_um2,5651.66
koala_sr_compact,core_area_um2,26923.5
koala_sr_compact,die_area_um2,27556.6
koala_sr_compact,excepted_endpoints,0
koala_sr_compact,exceptions,2
koala_sr_compact,hold_slack_ns,0.01041
koala_sr_compact,period_ns,0.889
koala_sr_compact,power_mw,42.0257
koala_sr_compact,setup_slack_ns,0.030764
koala_sr_compact,synth_cells,27922
koala_sr_compact,timed_endpoints,30157
koala_sr_compact,wire_length_um,352637
koala_sr_compact_eco,bench_cycles_per_pixel,2
koala_sr_compact_eco,bench_idle_end_ns,18991.7
koala_sr_compact_eco,bench_idle_start_ns,1211.71
koala_sr_compact_eco,cell_area_um2,5651.66
koala_sr_compact_eco,core_area_um2,26923.5
koala_sr_compact_eco,die_area_um2,27556.6
koala_sr_compact_eco,excepted_endpoints,0
koala_sr_compact_eco,exceptions,2
koala_sr_compact_eco,hold_slack_ns,0.01041
koala_sr_compact_eco,period_ns,0.889
koala_sr_compact_eco,power_mw,42.032
koala_sr_compact_eco,setup_slack_ns,0.030759
koala_sr_compact_eco,synth_cells,27915
koala_sr_compact_eco,timed_endpoints,30169
koala_sr_compact_eco,wire_length_um,353418
koala_sr_compact_lp,bench_cycles_per_pixel,2
koala_sr_compact_lp,bench_idle_end_ns,18991.7
koala_sr_compact_lp,bench_idle_start_ns,1211.71
koala_sr_compact_lp,cell_area_um2,5373.69
koala_sr_compact_lp,cell_power_mw,16.4053
koala_sr_compact_lp,core_area_um2,26923.5
koala_sr_compact_lp,die_area_um2,27556.6
koala_sr_compact_lp,excepted_endpoints,0
koala_sr_compact_lp,exceptions,2
koala_sr_compact_lp,hold_slack_ns,0.003693
koala_sr_compact_lp,period_ns,0.889
koala_sr_compact_lp,power_mw,39.0853
koala_sr_compact_lp,setup_slack_ns,0.03225
koala_sr_compact_lp,synth_cells,27862
koala_sr_compact_lp,timed_endpoints,30173
koala_sr_compact_lp,wire_length_um,325850
koala_sr_sets8,bench_cycles_per_pixel,2
koala_sr_sets8,bench_idle_end_ns,18991.7
koala_sr_sets8,bench_idle_start_ns,1211.71
koala_sr_sets8,cell_area_um2,5291.08
koala_sr_sets8,cell_power_mw,15.9872
koala_sr_sets8,core_area_um2,26923.5
koala_sr_sets8,die_area_um2,27556.6
koala_sr_sets8,excepted_endpoints,0
koala_sr_sets8,exceptions,2
koala_sr_sets8,hold_slack_ns,0.00433
koala_sr_sets8,period_ns,0.889
koala_sr_sets8,power_mw,38.5636
koala_sr_sets8,setup_slack_ns,0.041091
koala_sr_sets8,synth_cells,27750
koala_sr_sets8,timed_endpoints,29375
koala_sr_sets8,wire_length_um,284133
