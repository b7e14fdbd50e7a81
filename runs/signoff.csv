name,figure,value
ltm_lane,bench_gpixel_per_s,4.2418
ltm_lane,cell_area_um2,11155.3
ltm_lane,core_area_um2,37294.5
ltm_lane,die_area_um2,37670.1
ltm_lane,excepted_endpoints,0
ltm_lane,exceptions,4
ltm_lane,hold_slack_ns,0.005458
ltm_lane,period_ns,0.943
ltm_lane,power_mw,155.751
ltm_lane,setup_slack_ns,0.001806
ltm_lane,synth_cells,70771
ltm_lane,timed_endpoints,47036
ltm_lane,wire_length_um,478645
ltm_top,bench_gpixel_per_s,4.2418
ltm_top,cell_area_um2,2623.76
ltm_top,core_area_um2,167927
ltm_top,die_area_um2,168725
ltm_top,excepted_endpoints,83
ltm_top,exceptions,12
ltm_top,hold_slack_ns,0.017655
ltm_top,max_delays_ns,12.829
ltm_top,period_ns,0.943
ltm_top,power_mw,632.305
ltm_top,setup_slack_ns,0.041167
ltm_top,synth_cells,16041
ltm_top,timed_endpoints,14204
ltm_top,wire_length_um,160718
