name,figure,value
callao_ime,bench_blocks,36
callao_ime,bench_cycles,6363
callao_ime,bench_cycles_per_block,160.09
callao_ime,bench_first_result_cycles,768
callao_ime,bench_steady_end_ns,5492
callao_ime,bench_steady_start_ns,1091.2
callao_ime,cell_area_um2,4853.49
callao_ime,core_area_um2,31476
callao_ime,die_area_um2,112225
callao_ime,excepted_endpoints,0
callao_ime,exceptions,2
callao_ime,hold_slack_ns,0.012401
callao_ime,period_ns,0.833
callao_ime,power_mw,212.71
callao_ime,setup_slack_ns,0.022206
callao_ime,synth_cells,15969
callao_ime,timed_endpoints,32256
callao_ime,wire_length_um,674165
sad_tile,bench_blocks,36
sad_tile,bench_cycles,6363
sad_tile,bench_cycles_per_block,160.09
sad_tile,bench_first_result_cycles,768
sad_tile,bench_steady_end_ns,5492
sad_tile,bench_steady_start_ns,1091.2
sad_tile,cell_area_um2,5160.75
sad_tile,core_area_um2,8506.32
sad_tile,die_area_um2,8909.43
sad_tile,excepted_endpoints,0
sad_tile,exceptions,2
sad_tile,hold_slack_ns,0.010639
sad_tile,period_ns,0.833
sad_tile,power_mw,16.4278
sad_tile,setup_slack_ns,0.015885
sad_tile,synth_cells,26099
sad_tile,timed_endpoints,22696
sad_tile,wire_length_um,170708
