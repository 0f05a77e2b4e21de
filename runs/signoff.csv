name,figure,value
callao_ime,axil_clk_offset_ff_ps,17.9969
callao_ime,axil_clk_offset_ss_ps,21.1997
callao_ime,bench_blocks,36
callao_ime,bench_cycles,6363
callao_ime,bench_cycles_per_block,160.09
callao_ime,bench_first_result_cycles,768
callao_ime,bench_steady_end_ns,5497
callao_ime,bench_steady_start_ns,1096.2
callao_ime,cell_area_um2,4026.34
callao_ime,core_area_um2,30132.3
callao_ime,die_area_um2,105792
callao_ime,engine_energy_nj,1044.61
callao_ime,engine_power_mw,178.524
callao_ime,excepted_endpoints,216
callao_ime,exceptions,3
callao_ime,hold_slack_ns,0.009388
callao_ime,period_ns,0.833
callao_ime,power_mw,210.524
callao_ime,setup_slack_ns,0.080869
callao_ime,synth_cells,16107
callao_ime,timed_endpoints,37457
callao_ime,top_logic_power_mw,19.2044
callao_ime,wire_length_um,675828
sad_tile,bench_blocks,36
sad_tile,bench_cycles,6363
sad_tile,bench_cycles_per_block,160.09
sad_tile,bench_first_result_cycles,768
sad_tile,bench_steady_end_ns,5497
sad_tile,bench_steady_start_ns,1096.2
sad_tile,cell_area_um2,4985.88
sad_tile,core_area_um2,7916.59
sad_tile,die_area_um2,8305.7
sad_tile,excepted_endpoints,24
sad_tile,exceptions,3
sad_tile,hold_slack_ns,0.007017
sad_tile,period_ns,0.833
sad_tile,power_mw,16.4337
sad_tile,setup_slack_ns,0.0384
sad_tile,synth_cells,25413
sad_tile,timed_endpoints,28351
sad_tile,wire_length_um,175347
