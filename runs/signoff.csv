name,figure,value
pombal_btb_reva,bench_cycles,4900
pombal_btb_reva,bench_first_install_cycles,7
pombal_btb_reva,bench_region_install_cycles,24
pombal_btb_reva,cell_area_um2,9107.89
pombal_btb_reva,core_area_um2,24768.2
pombal_btb_reva,die_area_um2,25471.9
pombal_btb_reva,excepted_endpoints,3300
pombal_btb_reva,exceptions,20
pombal_btb_reva,hold_slack_ns,0.01003
pombal_btb_reva,max_delays_ns,11.072
pombal_btb_reva,period_ns,1.072
pombal_btb_reva,power_mw,70.7653
pombal_btb_reva,setup_slack_ns,0.022333
pombal_btb_reva,synth_cells,51865
pombal_btb_reva,timed_endpoints,38514
pombal_btb_reva,wire_length_um,578614
pombal_btb_revb,bench_cycles,4900
pombal_btb_revb,bench_first_install_cycles,7
pombal_btb_revb,bench_region_install_cycles,24
pombal_btb_revb,cell_area_um2,9023.94
pombal_btb_revb,core_area_um2,23514
pombal_btb_revb,die_area_um2,24195.9
pombal_btb_revb,excepted_endpoints,3300
pombal_btb_revb,exceptions,20
pombal_btb_revb,hold_slack_ns,0.010211
pombal_btb_revb,max_delays_ns,11.072
pombal_btb_revb,period_ns,1.072
pombal_btb_revb,power_mw,70.4267
pombal_btb_revb,setup_slack_ns,0.020705
pombal_btb_revb,synth_cells,51865
pombal_btb_revb,timed_endpoints,38508
pombal_btb_revb,wire_length_um,523879
