name,figure,value
brechin_mqc,bench_pixel_rate,1
brechin_mqc,cell_area_um2,268734
brechin_mqc,core_area_um2,5.43613e+06
brechin_mqc,die_area_um2,5.43631e+06
brechin_mqc,excepted_endpoints,220
brechin_mqc,exceptions,15
brechin_mqc,hold_slack_ns,0.037675
brechin_mqc,max_delays_ns,68
brechin_mqc,period_ns,8
brechin_mqc,power_mw,92.9489
brechin_mqc,setup_slack_ns,0.053697
brechin_mqc,synth_cells,8029
brechin_mqc,timed_endpoints,12009
brechin_mqc,wire_length_um,1.25891e+06
mqc_partition,bench_pixel_rate,1
mqc_partition,cell_area_um2,286093
mqc_partition,core_area_um2,1.06216e+06
mqc_partition,die_area_um2,1.07798e+06
mqc_partition,excepted_endpoints,0
mqc_partition,exceptions,4
mqc_partition,hold_slack_ns,0.097618
mqc_partition,period_ns,8
mqc_partition,power_mw,19.5957
mqc_partition,setup_slack_ns,0.386295
mqc_partition,synth_cells,13404
mqc_partition,timed_endpoints,10906
mqc_partition,wire_length_um,749444
