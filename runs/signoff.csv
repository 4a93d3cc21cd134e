name,figure,value
aec_port,bench_cycles,3442
aec_port,bench_ec_latency_cycles,6
aec_port,bench_loop_latency_cycles,10
aec_port,bench_symbols_per_cycle,4
aec_port,bench_tx_latency_cycles,6
aec_port,cell_area_um2,6213.02
aec_port,core_area_um2,10125.5
aec_port,die_area_um2,10574.2
aec_port,excepted_endpoints,4
aec_port,exceptions,8
aec_port,hold_slack_ns,0.007535
aec_port,max_delays_ns,1
aec_port,period_ns,1
aec_port,power_mw,16.0373
aec_port,setup_slack_ns,0.003396
aec_port,synth_cells,38164
aec_port,timed_endpoints,17302
aec_port,wire_length_um,258052
aec_port_eco,bench_cycles,3442
aec_port_eco,bench_ec_latency_cycles,6
aec_port_eco,bench_loop_latency_cycles,10
aec_port_eco,bench_symbols_per_cycle,4
aec_port_eco,bench_tx_latency_cycles,6
aec_port_eco,cell_area_um2,6243.56
aec_port_eco,core_area_um2,10125.5
aec_port_eco,die_area_um2,10574.2
aec_port_eco,excepted_endpoints,4
aec_port_eco,exceptions,8
aec_port_eco,hold_slack_ns,0.009843
aec_port_eco,max_delays_ns,1
aec_port_eco,period_ns,1
aec_port_eco,power_mw,16.028
aec_port_eco,setup_slack_ns,0.009075
aec_port_eco,synth_cells,38518
aec_port_eco,timed_endpoints,17302
aec_port_eco,wire_length_um,256483
aec_port_idle,bench_cycles,3442
aec_port_idle,bench_ec_latency_cycles,6
aec_port_idle,bench_loop_latency_cycles,10
aec_port_idle,bench_symbols_per_cycle,4
aec_port_idle,bench_tx_latency_cycles,6
aec_port_idle,cell_area_um2,6307.53
aec_port_idle,core_area_um2,10125.5
aec_port_idle,die_area_um2,10574.2
aec_port_idle,excepted_endpoints,4
aec_port_idle,exceptions,8
aec_port_idle,hold_slack_ns,0.009828
aec_port_idle,max_delays_ns,1
aec_port_idle,period_ns,1
aec_port_idle,power_mw,15.3635
aec_port_idle,setup_slack_ns,0.009433
aec_port_idle,synth_cells,38234
aec_port_idle,timed_endpoints,17302
aec_port_idle,wire_length_um,257087
aec_port_quarter,bench_cycles,3442
aec_port_quarter,bench_ec_latency_cycles,6
aec_port_quarter,bench_loop_latency_cycles,10
aec_port_quarter,bench_symbols_per_cycle,4
aec_port_quarter,bench_tx_latency_cycles,6
aec_port_quarter,cell_area_um2,6307.53
aec_port_quarter,core_area_um2,10125.5
aec_port_quarter,die_area_um2,10574.2
aec_port_quarter,excepted_endpoints,4
aec_port_quarter,exceptions,8
aec_port_quarter,hold_slack_ns,0.009828
aec_port_quarter,max_delays_ns,1
aec_port_quarter,period_ns,1
aec_port_quarter,power_mw,15.3668
aec_port_quarter,setup_slack_ns,0.009423
aec_port_quarter,synth_cells,38102
aec_port_quarter,timed_endpoints,17302
aec_port_quarter,wire_length_um,257182
aec_port_spare,bench_cycles,3442
aec_port_spare,bench_ec_latency_cycles,6
aec_port_spare,bench_loop_latency_cycles,10
aec_port_spare,bench_symbols_per_cycle,4
aec_port_spare,bench_tx_latency_cycles,6
aec_port_spare,cell_area_um2,6307.53
aec_port_spare,core_area_um2,10125.5
aec_port_spare,die_area_um2,10574.2
aec_port_spare,excepted_endpoints,4
aec_port_spare,exceptions,8
aec_port_spare,hold_slack_ns,0.009862
aec_port_spare,max_delays_ns,1
aec_port_spare,period_ns,1
aec_port_spare,power_mw,15.3576
aec_port_spare,setup_slack_ns,0.009437
aec_port_spare,start_nets_rerouted,0
aec_port_spare,synth_cells,38518
aec_port_spare,timed_endpoints,17302
aec_port_spare,wire_length_um,256891
aec_port_vt,bench_cycles,3442
aec_port_vt,bench_ec_latency_cycles,6
aec_port_vt,bench_loop_latency_cycles,10
aec_port_vt,bench_symbols_per_cycle,4
aec_port_vt,bench_tx_latency_cycles,6
aec_port_vt,cell_area_um2,6243.56
aec_port_vt,core_area_um2,10125.5
aec_port_vt,die_area_um2,10574.2
aec_port_vt,excepted_endpoints,4
aec_port_vt,exceptions,8
aec_port_vt,hold_slack_ns,0.009866
aec_port_vt,max_delays_ns,1
aec_port_vt,period_ns,1
aec_port_vt,power_mw,15.3562
aec_port_vt,setup_slack_ns,0.009443
aec_port_vt,synth_cells,38518
aec_port_vt,timed_endpoints,17302
aec_port_vt,wire_length_um,256483
aec_top,bench_cycles,3442
aec_top,bench_ec_latency_cycles,6
aec_top,bench_loop_latency_cycles,10
aec_top,bench_symbols_per_cycle,4
aec_top,bench_tx_latency_cycles,6
aec_top,cell_area_um2,2368.1
aec_top,code_latency_difference,0
aec_top,core_area_um2,73957.1
aec_top,die_area_um2,75436.6
aec_top,excepted_endpoints,120
aec_top,exceptions,10
aec_top,hold_slack_ns,0.008222
aec_top,max_delays_ns,1
aec_top,multicycles,3
aec_top,period_ns,1
aec_top,power_mw,223.747
aec_top,setup_slack_ns,0
aec_top,synth_cells,6474
aec_top,timed_endpoints,14248
aec_top,wire_length_um,291787
aec_top_eco,bench_cycles,3442
aec_top_eco,bench_ec_latency_cycles,6
aec_top_eco,bench_loop_latency_cycles,10
aec_top_eco,bench_symbols_per_cycle,4
aec_top_eco,bench_tx_latency_cycles,6
aec_top_eco,cell_area_um2,2368.1
aec_top_eco,code_latency_difference,0
aec_top_eco,core_area_um2,73957.1
aec_top_eco,die_area_um2,75436.6
aec_top_eco,excepted_endpoints,120
aec_top_eco,exceptions,10
aec_top_eco,hold_slack_ns,0.008222
aec_top_eco,max_delays_ns,1
aec_top_eco,multicycles,3
aec_top_eco,period_ns,1
aec_top_eco,power_mw,223.719
aec_top_eco,setup_slack_ns,0
aec_top_eco,synth_cells,6474
aec_top_eco,timed_endpoints,14248
aec_top_eco,wire_length_um,291787
aec_top_idle,bench_cycles,3442
aec_top_idle,bench_ec_latency_cycles,6
aec_top_idle,bench_loop_latency_cycles,10
aec_top_idle,bench_symbols_per_cycle,4
aec_top_idle,bench_tx_latency_cycles,6
aec_top_idle,cell_area_um2,2401.69
aec_top_idle,code_latency_difference,0
aec_top_idle,core_area_um2,73957.1
aec_top_idle,die_area_um2,75436.6
aec_top_idle,excepted_endpoints,120
aec_top_idle,exceptions,10
aec_top_idle,hold_slack_ns,0.009134
aec_top_idle,max_delays_ns,1
aec_top_idle,multicycles,3
aec_top_idle,period_ns,1
aec_top_idle,power_mw,220.857
aec_top_idle,setup_slack_ns,0
aec_top_idle,synth_cells,6474
aec_top_idle,timed_endpoints,14248
aec_top_idle,wire_length_um,291974
aec_top_quarter,bench_cycles,3442
aec_top_quarter,bench_ec_latency_cycles,6
aec_top_quarter,bench_loop_latency_cycles,10
aec_top_quarter,bench_symbols_per_cycle,4
aec_top_quarter,bench_tx_latency_cycles,6
aec_top_quarter,cell_area_um2,2401.69
aec_top_quarter,code_latency_difference,0
aec_top_quarter,core_area_um2,73957.1
aec_top_quarter,die_area_um2,75436.6
aec_top_quarter,excepted_endpoints,120
aec_top_quarter,exceptions,10
aec_top_quarter,hold_slack_ns,0.009134
aec_top_quarter,max_delays_ns,1
aec_top_quarter,multicycles,3
aec_top_quarter,period_ns,1
aec_top_quarter,power_mw,220.87
aec_top_quarter,setup_slack_ns,0
aec_top_quarter,synth_cells,6474
aec_top_quarter,timed_endpoints,14248
aec_top_quarter,wire_length_um,291974
aec_top_spare,bench_cycles,3442
aec_top_spare,bench_ec_latency_cycles,6
aec_top_spare,bench_loop_latency_cycles,10
aec_top_spare,bench_symbols_per_cycle,4
aec_top_spare,bench_tx_latency_cycles,6
aec_top_spare,cell_area_um2,2401.69
aec_top_spare,code_latency_difference,0
aec_top_spare,core_area_um2,73957.1
aec_top_spare,die_area_um2,75436.6
aec_top_spare,excepted_endpoints,120
aec_top_spare,exceptions,10
aec_top_spare,hold_slack_ns,0.009134
aec_top_spare,max_delays_ns,1
aec_top_spare,multicycles,3
aec_top_spare,period_ns,1
aec_top_spare,power_mw,220.834
aec_top_spare,setup_slack_ns,0
aec_top_spare,start_nets_rerouted,0
aec_top_spare,synth_cells,6474
aec_top_spare,timed_endpoints,14248
aec_top_spare,wire_length_um,291974
aec_top_vt,bench_cycles,3442
aec_top_vt,bench_ec_latency_cycles,6
aec_top_vt,bench_loop_latency_cycles,10
aec_top_vt,bench_symbols_per_cycle,4
aec_top_vt,bench_tx_latency_cycles,6
aec_top_vt,cell_area_um2,2368.1
aec_top_vt,code_latency_difference,0
aec_top_vt,core_area_um2,73957.1
aec_top_vt,die_area_um2,75436.6
aec_top_vt,excepted_endpoints,120
aec_top_vt,exceptions,10
aec_top_vt,hold_slack_ns,0.009135
aec_top_vt,max_delays_ns,1
aec_top_vt,multicycles,3
aec_top_vt,period_ns,1
aec_top_vt,power_mw,220.828
aec_top_vt,setup_slack_ns,0
aec_top_vt,synth_cells,6474
aec_top_vt,timed_endpoints,14248
aec_top_vt,wire_length_um,291787
