name,figure,value
nce_tile,cell_area_um2,8046.85
nce_tile,core_area_um2,14029.5
nce_tile,die_area_um2,14576.7
nce_tile,excepted_endpoints,0
nce_tile,exceptions,4
nce_tile,hold_slack_ns,0.008239
nce_tile,period_ns,0.904
nce_tile,power_mw,16.2312
nce_tile,setup_slack_ns,0.00234
nce_tile,synth_cells,55796
nce_tile,timed_endpoints,23294
nce_tile,wire_length_um,305243
nce_top,bench_rb_interval_cycles,768
nce_top,bench_rb_latency_cycles,2986
nce_top,bench_rotation_cycles,82
nce_top,cell_area_um2,3446.43
nce_top,core_area_um2,298563
nce_top,die_area_um2,301072
nce_top,excepted_endpoints,1290
nce_top,exceptions,12
nce_top,hold_slack_ns,0.002257
nce_top,max_delays_ns,0.904
nce_top,period_ns,0.904
nce_top,power_mw,186.582
nce_top,setup_slack_ns,0.002708
nce_top,synth_cells,13376
nce_top,timed_endpoints,17118
nce_top,wire_length_um,681063
