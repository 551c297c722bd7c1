name,figure,value
pombal_btb_reva,bench_cycles,4835
pombal_btb_reva,bench_first_install_cycles,7
pombal_btb_reva,bench_region_install_cycles,24
pombal_btb_reva,cell_area_um2,8988.09
pombal_btb_reva,core_area_um2,24768.2
pombal_btb_reva,die_area_um2,25471.9
pombal_btb_reva,excepted_endpoints,3220
pombal_btb_reva,exceptions,20
pombal_btb_reva,hold_slack_ns,0.010184
pombal_btb_reva,max_delays_ns,11.072
pombal_btb_reva,period_ns,1.072
pombal_btb_reva,power_mw,70.4977
pombal_btb_reva,setup_slack_ns,0.01704
pombal_btb_reva,synth_cells,50737
pombal_btb_reva,timed_endpoints,38352
pombal_btb_reva,wire_length_um,582658
pombal_btb_revb,bench_cycles,4835
pombal_btb_revb,bench_first_install_cycles,7
pombal_btb_revb,bench_region_install_cycles,24
pombal_btb_revb,cell_area_um2,8980.61
pombal_btb_revb,core_area_um2,23514
pombal_btb_revb,die_area_um2,24195.9
pombal_btb_revb,excepted_endpoints,3220
pombal_btb_revb,exceptions,20
pombal_btb_revb,hold_slack_ns,0.010017
pombal_btb_revb,max_delays_ns,11.072
pombal_btb_revb,period_ns,1.072
pombal_btb_revb,power_mw,70.3332
pombal_btb_revb,setup_slack_ns,0.021761
pombal_btb_revb,synth_cells,50737
pombal_btb_revb,timed_endpoints,38348
pombal_btb_revb,wire_length_um,523993
