name,figure,value
frc-a0,bench_cycles_per_block,74
frc-a0,cell_area_um2,15696.9
frc-a0,core_area_um2,58213.3
frc-a0,die_area_um2,60361.1
frc-a0,die_aspect,1.49987
frc-a0,excepted_endpoints,416
frc-a0,exceptions,32
frc-a0,hold_slack_ns,0.011613
frc-a0,max_delays_ns,11.8417
frc-a0,period_ns,0.84175
frc-a0,power_mw,173.131
frc-a0,setup_slack_ns,0.017015
frc-a0,synth_cells,83552
frc-a0,timed_endpoints,71510
frc-a0,wire_length_um,743062
