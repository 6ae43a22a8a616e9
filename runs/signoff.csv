name,figure,value
nfb_bank,bench_fill_beats_per_cycle,1
nfb_bank,bench_hit_latency_cycles,10
nfb_bank,bench_lane_beats_per_cycle,8
nfb_bank,bench_virus_from_ns,3250.8
nfb_bank,bench_virus_to_ns,4083.8
nfb_bank,cell_area_um2,4331.08
nfb_bank,core_area_um2,12055.9
nfb_bank,die_area_um2,12536
nfb_bank,excepted_endpoints,284
nfb_bank,exceptions,12
nfb_bank,hold_slack_ns,0.004333
nfb_bank,max_delays_ns,0.833
nfb_bank,period_ns,0.833
nfb_bank,power_mw,18.0965
nfb_bank,setup_slack_ns,-0.008233
nfb_bank,synth_cells,28629
nfb_bank,timed_endpoints,14008
nfb_bank,wire_length_um,293459
nfb_bank.ir_eco,bench_fill_beats_per_cycle,0.984
nfb_bank.ir_eco,bench_hit_latency_cycles,10
nfb_bank.ir_eco,bench_lane_beats_per_cycle,8
nfb_bank.ir_eco,bench_virus_from_ns,3607.3
nfb_bank.ir_eco,bench_virus_to_ns,4440.3
nfb_bank.ir_eco,cell_area_um2,4096.4
nfb_bank.ir_eco,core_area_um2,12055.9
nfb_bank.ir_eco,die_area_um2,12536
nfb_bank.ir_eco,excepted_endpoints,284
nfb_bank.ir_eco,exceptions,12
nfb_bank.ir_eco,hold_slack_ns,0.00089
nfb_bank.ir_eco,max_delays_ns,0.833
nfb_bank.ir_eco,period_ns,0.833
nfb_bank.ir_eco,power_mw,18.7229
nfb_bank.ir_eco,setup_slack_ns,0.006905
nfb_bank.ir_eco,synth_cells,27201
nfb_bank.ir_eco,timed_endpoints,14964
nfb_bank.ir_eco,wire_length_um,290581
nfb_top,bench_fill_beats_per_cycle,1
nfb_top,bench_hit_latency_cycles,10
nfb_top,bench_lane_beats_per_cycle,8
nfb_top,bench_virus_from_ns,1251.6
nfb_top,bench_virus_to_ns,2917.6
nfb_top,cell_area_um2,8908.13
nfb_top,core_area_um2,140156
nfb_top,die_area_um2,144000
nfb_top,excepted_endpoints,524
nfb_top,exceptions,16
nfb_top,hold_slack_ns,-0.007215
nfb_top,max_delays_ns,0.833
nfb_top,period_ns,0.833
nfb_top,power_mw,117.262
nfb_top,setup_slack_ns,-0.059508
nfb_top,synth_cells,50493
nfb_top,timed_endpoints,41716
nfb_top,wire_length_um,1.48788e+06
