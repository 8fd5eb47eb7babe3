name,figure,value
vsb_sched,bench_one_shot_cycles,470
vsb_sched,bench_one_shot_shots,47
vsb_sched,bench_sustained_cycles,4500
vsb_sched,bench_sustained_shots,1500
vsb_sched,cell_area_um2,477654
vsb_sched,core_area_um2,4.89944e+06
vsb_sched,cycles_per_shot,3
vsb_sched,die_area_um2,4.99591e+06
vsb_sched,excepted_endpoints,2516
vsb_sched,exceptions,10
vsb_sched,hold_slack_ns,0.094049
vsb_sched,max_delays_ns,12.5
vsb_sched,period_ns,12.5
vsb_sched,power_mw,91.2613
vsb_sched,setup_slack_ns,0.038861
vsb_sched,synth_cells,43155
vsb_sched,throughput_mshots_s,26.6667
vsb_sched,timed_endpoints,22004
vsb_sched,wire_length_um,2.48633e+06
vsb_sched-settle_min,bench_one_shot_cycles,470
vsb_sched-settle_min,bench_one_shot_shots,47
vsb_sched-settle_min,bench_sustained_cycles,4500
vsb_sched-settle_min,bench_sustained_shots,1500
vsb_sched-settle_min,cell_area_um2,483228
vsb_sched-settle_min,core_area_um2,4.89944e+06
vsb_sched-settle_min,cycles_per_shot,3
vsb_sched-settle_min,die_area_um2,4.99591e+06
vsb_sched-settle_min,excepted_endpoints,2664
vsb_sched-settle_min,exceptions,10
vsb_sched-settle_min,hold_slack_ns,0.093974
vsb_sched-settle_min,max_delays_ns,12.5
vsb_sched-settle_min,period_ns,12.5
vsb_sched-settle_min,power_mw,91.4006
vsb_sched-settle_min,setup_slack_ns,-1.74994
vsb_sched-settle_min,synth_cells,43663
vsb_sched-settle_min,throughput_mshots_s,26.6667
vsb_sched-settle_min,timed_endpoints,22147
vsb_sched-settle_min,wire_length_um,2.57111e+06
