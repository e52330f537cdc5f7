name,figure,value
dce_lane,bench_build_width,8
dce_lane,bench_cycles_per_command,2.699
dce_lane,bench_cycles_per_literal,4
dce_lane,bench_rebuild_cycles,326
dce_lane,cell_area_um2,10545.7
dce_lane,core_area_um2,37548.7
dce_lane,die_area_um2,38396
dce_lane,excepted_endpoints,0
dce_lane,exceptions,1
dce_lane,hold_slack_ns,0.0117
dce_lane,period_ns,1.25
dce_lane,power_mw,69.2746
dce_lane,rebuild_work,2608
dce_lane,setup_slack_ns,0.00574
dce_lane,synth_cells,79618
dce_lane,timed_endpoints,40715
dce_lane,wire_length_um,617243
dce_top,bench_build_width,8
dce_top,bench_cycles_per_command,2.811
dce_top,bench_cycles_per_literal,4
dce_top,bench_rebuild_cycles,326
dce_top,cell_area_um2,9663.73
dce_top,core_area_um2,407066
dce_top,die_area_um2,410168
dce_top,excepted_endpoints,346
dce_top,exceptions,10
dce_top,hold_slack_ns,-0.175404
dce_top,max_delays_ns,12.25
dce_top,period_ns,1.25
dce_top,power_mw,588.808
dce_top,rebuild_work,2608
dce_top,setup_slack_ns,-0.341888
dce_top,synth_cells,35578
dce_top,timed_endpoints,61089
dce_top,wire_length_um,2.20741e+06
