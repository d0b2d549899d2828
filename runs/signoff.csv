name,figure,value
buru_tlas,bench_sustained_cycles,20000
buru_tlas,bench_sustained_instances,20000
buru_tlas,cell_area_um2,7519.93
buru_tlas,core_area_um2,158704
buru_tlas,die_area_um2,162389
buru_tlas,excepted_endpoints,2654
buru_tlas,exceptions,11
buru_tlas,hold_slack_ns,0.008195
buru_tlas,max_delays_ns,16
buru_tlas,period_ns,1
buru_tlas,power_mw,308.287
buru_tlas,setup_slack_ns,0.009879
buru_tlas,sustained_instances_per_cycle,1
buru_tlas,synth_cells,33440
buru_tlas,timed_endpoints,55671
buru_tlas,wire_length_um,1.41293e+06
xform_tile,bench_sustained_cycles,20000
xform_tile,bench_sustained_instances,20000
xform_tile,cell_area_um2,4064.15
xform_tile,core_area_um2,6007.89
xform_tile,die_area_um2,6311.16
xform_tile,excepted_endpoints,0
xform_tile,exceptions,2
xform_tile,hold_slack_ns,0.016413
xform_tile,period_ns,1
xform_tile,power_mw,14.9071
xform_tile,setup_slack_ns,0.040208
xform_tile,synth_cells,24454
xform_tile,timed_endpoints,16118
xform_tile,wire_length_um,136847
