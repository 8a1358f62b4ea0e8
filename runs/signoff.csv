name,figure,value
cds_tile,bench_codes_per_cycle,96
cds_tile,cell_area_um2,2644.61
cds_tile,core_area_um2,4533.56
cds_tile,die_area_um2,4686.13
cds_tile,excepted_endpoints,0
cds_tile,exceptions,4
cds_tile,hold_slack_ns,0.008104
cds_tile,period_ns,0.941
cds_tile,power_mw,6.87277
cds_tile,setup_slack_ns,0.029075
cds_tile,synth_cells,16236
cds_tile,timed_endpoints,11786
cds_tile,wire_length_um,95411.5
galatea_cds,bench_codes_per_cycle,96
galatea_cds,cell_area_um2,5203.57
galatea_cds,core_area_um2,82678
galatea_cds,die_area_um2,82933.2
galatea_cds,excepted_endpoints,650
galatea_cds,exceptions,16
galatea_cds,hold_slack_ns,-0.000904
galatea_cds,max_delays_ns,10.941
galatea_cds,period_ns,0.941
galatea_cds,power_mw,75.8952
galatea_cds,setup_slack_ns,-0.021274
galatea_cds,synth_cells,18432
galatea_cds,timed_endpoints,34693
galatea_cds,wire_length_um,822607
