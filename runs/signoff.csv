name,figure,value
brechin_mqc,bench_pixel_rate,1
brechin_mqc,cell_area_um2,272639
brechin_mqc,core_area_um2,5.43613e+06
brechin_mqc,die_area_um2,5.43631e+06
brechin_mqc,excepted_endpoints,226
brechin_mqc,exceptions,15
brechin_mqc,hold_slack_ns,0.066599
brechin_mqc,max_delays_ns,68.695
brechin_mqc,period_ns,8.695
brechin_mqc,power_mw,85.771
brechin_mqc,setup_slack_ns,0.084844
brechin_mqc,synth_cells,8029
brechin_mqc,timed_endpoints,12009
brechin_mqc,wire_length_um,1.26043e+06
mqc_partition,bench_pixel_rate,1
mqc_partition,cell_area_um2,288334
mqc_partition,core_area_um2,1.06216e+06
mqc_partition,die_area_um2,1.07798e+06
mqc_partition,excepted_endpoints,0
mqc_partition,exceptions,4
mqc_partition,hold_slack_ns,0.054445
mqc_partition,period_ns,8.695
mqc_partition,power_mw,18.112
mqc_partition,setup_slack_ns,0.331363
mqc_partition,synth_cells,13377
mqc_partition,timed_endpoints,10898
mqc_partition,wire_length_um,746146
