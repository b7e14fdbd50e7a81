name,figure,value
ltm_lane,bench_gpixel_per_s,4.2418
ltm_lane,cell_area_um2,11499.9
ltm_lane,core_area_um2,37294.5
ltm_lane,die_area_um2,37670.1
ltm_lane,excepted_endpoints,0
ltm_lane,exceptions,4
ltm_lane,hold_slack_ns,-0.02408
ltm_lane,period_ns,0.943
ltm_lane,power_mw,155.776
ltm_lane,setup_slack_ns,-0.036369
ltm_lane,synth_cells,72086
ltm_lane,timed_endpoints,47032
ltm_lane,wire_length_um,490262
