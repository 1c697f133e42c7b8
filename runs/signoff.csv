name,figure,value
csf,bench_cycles_per_output_bw100,8
csf,bench_cycles_per_output_bw20,32
csf,bench_idle_end_ns,7040
csf,bench_idle_start_ns,4439
csf,bench_load_end_ns,4239
csf,bench_load_start_ns,1615
csf,cell_area_um2,6712.31
csf,cell_leakage_power_mw,0.283791
csf,core_area_um2,19105.6
csf,die_area_um2,19719.2
csf,excepted_endpoints,28
csf,exceptions,8
csf,hold_slack_ns,0.00773
csf,max_delays_ns,11
csf,period_ns,1
csf,power_mw,128.205
csf,setup_slack_ns,0.013403
csf,synth_cells,36404
csf,timed_endpoints,37154
csf,wire_length_um,223818
csf_c3,bench_cycles_per_output_bw100,8
csf_c3,bench_cycles_per_output_bw20,32
csf_c3,bench_idle_end_ns,6720
csf_c3,bench_idle_start_ns,4119
csf_c3,bench_load_end_ns,3919
csf_c3,bench_load_start_ns,1294
csf_c3,cell_area_um2,5844.51
csf_c3,cell_leakage_power_mw,0.244162
csf_c3,core_area_um2,15295
csf_c3,die_area_um2,15845.5
csf_c3,excepted_endpoints,28
csf_c3,exceptions,8
csf_c3,hold_slack_ns,0.005921
csf_c3,max_delays_ns,11
csf_c3,period_ns,1
csf_c3,power_mw,97.2557
csf_c3,setup_slack_ns,0.014006
csf_c3,synth_cells,31866
csf_c3,timed_endpoints,32390
csf_c3,wire_length_um,183889
csf_c3_overrun_hold,bench_cycles_per_output_bw100,8
csf_c3_overrun_hold,bench_cycles_per_output_bw20,32
csf_c3_overrun_hold,bench_idle_end_ns,6720
csf_c3_overrun_hold,bench_idle_start_ns,4119
csf_c3_overrun_hold,bench_load_end_ns,3919
csf_c3_overrun_hold,bench_load_start_ns,1294
csf_c3_overrun_hold,cell_area_um2,5879.94
csf_c3_overrun_hold,cell_leakage_power_mw,0.252481
csf_c3_overrun_hold,core_area_um2,15295
csf_c3_overrun_hold,die_area_um2,15845.5
csf_c3_overrun_hold,excepted_endpoints,28
csf_c3_overrun_hold,exceptions,8
csf_c3_overrun_hold,hold_slack_ns,0.007666
csf_c3_overrun_hold,max_delays_ns,11
csf_c3_overrun_hold,period_ns,1
csf_c3_overrun_hold,power_mw,97.1741
csf_c3_overrun_hold,setup_slack_ns,0.014367
csf_c3_overrun_hold,synth_cells,31900
csf_c3_overrun_hold,timed_endpoints,32372
csf_c3_overrun_hold,wire_length_um,182493
csf_g11,bench_cycles_per_output_bw100,8
csf_g11,bench_cycles_per_output_bw20,32
csf_g11,bench_idle_end_ns,6876
csf_g11,bench_idle_start_ns,4272.4
csf_g11,bench_load_end_ns,4090.4
csf_g11,bench_load_start_ns,1469.7
csf_g11,cell_area_um2,6949.69
csf_g11,core_area_um2,19105.6
csf_g11,die_area_um2,19719.2
csf_g11,excepted_endpoints,28
csf_g11,exceptions,8
csf_g11,hold_slack_ns,0.007014
csf_g11,max_delays_ns,10.909
csf_g11,period_ns,0.909
csf_g11,power_mw,142.207
csf_g11,setup_slack_ns,0.014635
csf_g11,synth_cells,38971
csf_g11,timed_endpoints,37190
csf_g11,wire_length_um,236201
csf_g11_overrun_hold,bench_cycles_per_output_bw100,8
csf_g11_overrun_hold,bench_cycles_per_output_bw20,32
csf_g11_overrun_hold,bench_idle_end_ns,6876
csf_g11_overrun_hold,bench_idle_start_ns,4272.4
csf_g11_overrun_hold,bench_load_end_ns,4090.4
csf_g11_overrun_hold,bench_load_start_ns,1469.7
csf_g11_overrun_hold,cell_area_um2,6850.75
csf_g11_overrun_hold,core_area_um2,19105.6
csf_g11_overrun_hold,die_area_um2,19719.2
csf_g11_overrun_hold,excepted_endpoints,28
csf_g11_overrun_hold,exceptions,8
csf_g11_overrun_hold,hold_slack_ns,0.004719
csf_g11_overrun_hold,max_delays_ns,10.909
csf_g11_overrun_hold,period_ns,0.909
csf_g11_overrun_hold,power_mw,141.129
csf_g11_overrun_hold,setup_slack_ns,0.026866
csf_g11_overrun_hold,synth_cells,39182
csf_g11_overrun_hold,timed_endpoints,37174
csf_g11_overrun_hold,wire_length_um,235950
csf_leakage,bench_cycles_per_output_bw100,8
csf_leakage,bench_cycles_per_output_bw20,32
csf_leakage,bench_idle_end_ns,7040
csf_leakage,bench_idle_start_ns,4439
csf_leakage,bench_load_end_ns,4239
csf_leakage,bench_load_start_ns,1615
csf_leakage,cell_area_um2,6727.82
csf_leakage,cell_leakage_power_mw,0.281499
csf_leakage,core_area_um2,19105.6
csf_leakage,die_area_um2,19719.2
csf_leakage,excepted_endpoints,28
csf_leakage,exceptions,8
csf_leakage,hold_slack_ns,0.008302
csf_leakage,max_delays_ns,11
csf_leakage,period_ns,1
csf_leakage,power_mw,128.251
csf_leakage,setup_slack_ns,0.014318
csf_leakage,synth_cells,36469
csf_leakage,timed_endpoints,37134
csf_leakage,wire_length_um,225501
csf_overrun,bench_cycles_per_output_bw100,8
csf_overrun,bench_cycles_per_output_bw20,32
csf_overrun,bench_idle_end_ns,7040
csf_overrun,bench_idle_start_ns,4439
csf_overrun,bench_load_end_ns,4239
csf_overrun,bench_load_start_ns,1615
csf_overrun,cell_area_um2,6727.82
csf_overrun,core_area_um2,19105.6
csf_overrun,die_area_um2,19719.2
csf_overrun,excepted_endpoints,28
csf_overrun,exceptions,8
csf_overrun,hold_slack_ns,0.008302
csf_overrun,max_delays_ns,11
csf_overrun,period_ns,1
csf_overrun,power_mw,128.485
csf_overrun,setup_slack_ns,0.027161
csf_overrun,synth_cells,36469
csf_overrun,timed_endpoints,37134
csf_overrun,wire_length_um,225501
csf_port_reset,bench_cycles_per_output_bw100,8
csf_port_reset,bench_cycles_per_output_bw20,32
csf_port_reset,bench_idle_end_ns,7040
csf_port_reset,bench_idle_start_ns,4439
csf_port_reset,bench_load_end_ns,4239
csf_port_reset,bench_load_start_ns,1615
csf_port_reset,cell_area_um2,6728.87
csf_port_reset,cell_leakage_power_mw,0.281517
csf_port_reset,core_area_um2,19105.6
csf_port_reset,die_area_um2,19719.2
csf_port_reset,excepted_endpoints,28
csf_port_reset,exceptions,8
csf_port_reset,hold_slack_ns,0.007758
csf_port_reset,max_delays_ns,11
csf_port_reset,period_ns,1
csf_port_reset,power_mw,128.252
csf_port_reset,setup_slack_ns,0.014318
csf_port_reset,synth_cells,36841
csf_port_reset,timed_endpoints,37138
csf_port_reset,wire_length_um,225753
