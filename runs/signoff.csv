name,figure,value
jota_cpc,bench_over_depth_to_host_lines_per_kcycle,914
jota_cpc,bench_over_depth_to_l2_lines_per_kcycle,914
jota_cpc,bench_snoop_response_cycles,6
jota_cpc,bench_to_host_lines_per_kcycle,1000
jota_cpc,bench_to_l2_lines_per_kcycle,1000
jota_cpc,cell_area_um2,24048.5
jota_cpc,core_area_um2,54504
jota_cpc,die_area_um2,55538
jota_cpc,die_aspect_ratio,1.4944
jota_cpc,hold_slack_ns,0.008063
jota_cpc,period_ns,1.12
jota_cpc,power_mw,91.5264
jota_cpc,setup_slack_ns,0.033816
jota_cpc,synth_cells,132745
jota_cpc,wire_length_um,1.28039e+06
