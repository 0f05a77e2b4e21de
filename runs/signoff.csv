name,figure,value
callao_ime,axil_clk_offset_ff_ps,33.4414
callao_ime,axil_clk_offset_ss_ps,33.1849
callao_ime,bench_blocks,36
callao_ime,bench_cycles,6363
callao_ime,bench_cycles_per_block,160.09
callao_ime,bench_first_result_cycles,768
callao_ime,bench_steady_end_ns,5497
callao_ime,bench_steady_start_ns,1096.2
callao_ime,cell_area_um2,3865.03
callao_ime,core_area_um2,30132.3
callao_ime,die_area_um2,105792
callao_ime,engine_energy_nj,1021.46
callao_ime,engine_power_mw,174.567
callao_ime,excepted_endpoints,0
callao_ime,exceptions,1
callao_ime,hold_slack_ns,0.008995
callao_ime,period_ns,0.833
callao_ime,power_mw,206.567
callao_ime,setup_slack_ns,0.044947
callao_ime,synth_cells,16014
callao_ime,timed_endpoints,37769
callao_ime,top_logic_power_mw,18.3423
callao_ime,wire_length_um,646648
sad_tile,bench_blocks,36
sad_tile,bench_cycles,6363
sad_tile,bench_cycles_per_block,160.09
sad_tile,bench_first_result_cycles,768
sad_tile,bench_steady_end_ns,5497
sad_tile,bench_steady_start_ns,1096.2
sad_tile,cell_area_um2,4956.02
sad_tile,core_area_um2,7916.59
sad_tile,die_area_um2,8305.7
sad_tile,excepted_endpoints,0
sad_tile,exceptions,1
sad_tile,hold_slack_ns,0.007099
sad_tile,period_ns,0.833
sad_tile,power_mw,16.0486
sad_tile,setup_slack_ns,0.042918
sad_tile,synth_cells,26099
sad_tile,timed_endpoints,28375
sad_tile,wire_length_um,171894
