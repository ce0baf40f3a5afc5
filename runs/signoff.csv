name,figure,value
nce_tile,cell_area_um2,8072.46
nce_tile,core_area_um2,14029.5
nce_tile,die_area_um2,14576.7
nce_tile,excepted_endpoints,0
nce_tile,exceptions,4
nce_tile,hold_slack_ns,0.002704
nce_tile,period_ns,0.904
nce_tile,power_mw,16.2731
nce_tile,setup_slack_ns,0.002531
nce_tile,synth_cells,56039
nce_tile,timed_endpoints,23294
nce_tile,wire_length_um,318463
