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
