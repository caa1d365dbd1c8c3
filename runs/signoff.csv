name,figure,value
ibc_part,bench_axi_busy_pct,20.6
ibc_part,bench_ctu_cycles,168478
ibc_part,bench_ctu_lane_cycles,1.34782e+06
ibc_part,bench_refill_bytes_per_ctu,122496
ibc_part,cell_area_um2,16756.6
ibc_part,core_area_um2,46840
ibc_part,die_area_um2,47836.3
ibc_part,excepted_endpoints,104
ibc_part,exceptions,4
ibc_part,hold_slack_ns,0.007565
ibc_part,period_ns,0.952
ibc_part,power_mw,86.654
ibc_part,setup_slack_ns,0.03281
ibc_part,synth_cells,93787
ibc_part,timed_endpoints,96328
ibc_part,wire_length_um,1.17144e+06
