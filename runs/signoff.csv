name,figure,value
cortez_dpp,bench_cycles_per_sample,2
cortez_dpp,cell_area_um2,711461
cortez_dpp,core_area_um2,4.37961e+06
cortez_dpp,die_area_um2,7.93e+06
cortez_dpp,excepted_endpoints,676
cortez_dpp,exceptions,24
cortez_dpp,hold_slack_ns,0.079635
cortez_dpp,max_delays_ns,10
cortez_dpp,multicycles,-1
cortez_dpp,period_ns,10
cortez_dpp,power_mw,82.2127
cortez_dpp,setup_slack_ns,0.381974
cortez_dpp,synth_cells,27036
cortez_dpp,timed_endpoints,83630
cortez_dpp,wire_length_um,2.97984e+06
cortez_dpp-rev2,bench_cycles_per_sample,2
cortez_dpp-rev2,cell_area_um2,714629
cortez_dpp-rev2,core_area_um2,4.37961e+06
cortez_dpp-rev2,die_area_um2,7.93e+06
cortez_dpp-rev2,excepted_endpoints,676
cortez_dpp-rev2,exceptions,24
cortez_dpp-rev2,hold_slack_ns,0.079855
cortez_dpp-rev2,max_delays_ns,10
cortez_dpp-rev2,multicycles,-1
cortez_dpp-rev2,period_ns,10
cortez_dpp-rev2,power_mw,82.242
cortez_dpp-rev2,setup_slack_ns,0.29466
cortez_dpp-rev2,synth_cells,27019
cortez_dpp-rev2,timed_endpoints,83630
cortez_dpp-rev2,wire_length_um,3.05838e+06
dpp_channel,bench_cycles_per_sample,2
dpp_channel,cell_area_um2,117981
dpp_channel,core_area_um2,181859
dpp_channel,die_area_um2,189251
dpp_channel,excepted_endpoints,0
dpp_channel,exceptions,4
dpp_channel,hold_slack_ns,0.048362
dpp_channel,period_ns,10
dpp_channel,power_mw,3.57879
dpp_channel,setup_slack_ns,0.381033
dpp_channel,synth_cells,5921
dpp_channel,timed_endpoints,6166
dpp_channel,wire_length_um,257433
