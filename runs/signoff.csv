name,figure,value
sarod_ckpt,bench_replay_cycles,1024
sarod_ckpt,cell_area_um2,7826.4
sarod_ckpt,core_area_um2,65368
sarod_ckpt,die_area_um2,66516.8
sarod_ckpt,excepted_endpoints,39
sarod_ckpt,exceptions,5
sarod_ckpt,hold_slack_ns,0.001175
sarod_ckpt,max_delays_ns,0.888
sarod_ckpt,period_ns,0.888
sarod_ckpt,power_mw,159.352
sarod_ckpt,setup_slack_ns,0.005044
sarod_ckpt,synth_cells,45267
sarod_ckpt,timed_endpoints,45346
sarod_ckpt,wire_length_um,647422
sarod_port,bench_replay_cycles,1024
sarod_port,cell_area_um2,2466.63
sarod_port,core_area_um2,4285.7
sarod_port,die_area_um2,4581.78
sarod_port,excepted_endpoints,1616
sarod_port,exceptions,12
sarod_port,hold_slack_ns,0.001233
sarod_port,max_delays_ns,0.888
sarod_port,period_ns,0.888
sarod_port,power_mw,7.04981
sarod_port,setup_slack_ns,0.000913
sarod_port,synth_cells,10479
sarod_port,timed_endpoints,14896
sarod_port,wire_length_um,67072.7
