name,figure,value
vsb_sched,bench_one_shot_cycles,470
vsb_sched,bench_one_shot_shots,47
vsb_sched,bench_sustained_cycles,4500
vsb_sched,bench_sustained_shots,1500
vsb_sched,cell_area_um2,477074
vsb_sched,core_area_um2,4.89944e+06
vsb_sched,cycles_per_shot,3
vsb_sched,die_area_um2,4.99591e+06
vsb_sched,excepted_endpoints,2516
vsb_sched,exceptions,10
vsb_sched,hold_slack_ns,0.096439
vsb_sched,max_delays_ns,12.5
vsb_sched,period_ns,12.5
vsb_sched,power_mw,91.2077
vsb_sched,setup_slack_ns,0.024651
vsb_sched,synth_cells,43155
vsb_sched,throughput_mshots_s,26.6667
vsb_sched,timed_endpoints,22000
vsb_sched,wire_length_um,2.4901e+06
