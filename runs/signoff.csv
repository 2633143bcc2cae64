name,figure,value
frc-a0,bench_cycles_per_block,74
frc-a0,cell_area_um2,15763.8
frc-a0,core_area_um2,58213.3
frc-a0,die_area_um2,60361.1
frc-a0,die_aspect,1.49987
frc-a0,excepted_endpoints,416
frc-a0,exceptions,32
frc-a0,hold_slack_ns,0.011544
frc-a0,max_delays_ns,11.8417
frc-a0,period_ns,0.84175
frc-a0,power_mw,172.48
frc-a0,setup_slack_ns,0.005794
frc-a0,synth_cells,81584
frc-a0,timed_endpoints,71514
frc-a0,wire_length_um,738389
frc-a1,bench_cycles_per_block,74
frc-a1,cell_area_um2,15763.8
frc-a1,core_area_um2,58213.3
frc-a1,die_area_um2,60361.1
frc-a1,die_aspect,1.49987
frc-a1,excepted_endpoints,416
frc-a1,exceptions,32
frc-a1,hold_slack_ns,0.011544
frc-a1,max_delays_ns,11.8417
frc-a1,period_ns,0.84175
frc-a1,power_mw,172.488
frc-a1,setup_slack_ns,0.005791
frc-a1,synth_cells,82134
frc-a1,timed_endpoints,71516
frc-a1,wire_length_um,738679
frc-b0,bench_cycles_per_block,74
frc-b0,cell_area_um2,14850.8
frc-b0,cell_power_mw,26.7768
frc-b0,core_area_um2,58213.3
frc-b0,die_area_um2,60361.1
frc-b0,excepted_endpoints,416
frc-b0,exceptions,32
frc-b0,hold_slack_ns,0.009636
frc-b0,max_delays_ns,11.8417
frc-b0,period_ns,0.84175
frc-b0,power_mw,106.694
frc-b0,setup_slack_ns,0.03948
frc-b0,synth_cells,79585
frc-b0,timed_endpoints,68542
frc-b0,wire_length_um,734207
frc-compact,bench_cycles_per_block,74
frc-compact,cell_area_um2,14400.8
frc-compact,cell_power_mw,26.0968
frc-compact,core_area_um2,39982.3
frc-compact,die_area_um2,47902.7
frc-compact,die_aspect,1.4994
frc-compact,excepted_endpoints,416
frc-compact,exceptions,32
frc-compact,hold_slack_ns,0.009224
frc-compact,max_delays_ns,11.8417
frc-compact,period_ns,0.84175
frc-compact,power_mw,106.104
frc-compact,setup_slack_ns,0.024728
frc-compact,synth_cells,79585
frc-compact,timed_endpoints,68518
frc-compact,wire_length_um,779868
frc-fast,bench_cycles_per_block,74
frc-fast,cell_area_um2,16053.6
frc-fast,core_area_um2,58213.3
frc-fast,die_area_um2,60361.1
frc-fast,excepted_endpoints,416
frc-fast,exceptions,32
frc-fast,hold_slack_ns,0.009953
frc-fast,max_delays_ns,11.765
frc-fast,period_ns,0.765
frc-fast,power_mw,184.588
frc-fast,setup_slack_ns,0.026037
frc-fast,synth_cells,83003
frc-fast,timed_endpoints,71518
frc-fast,wire_length_um,745716
