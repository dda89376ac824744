name,figure,value
nqs,bench_cmd_latency_cycles,9
nqs,bench_completion_interval_cycles,1
nqs,bench_dispatch_interval_cycles,4
nqs,cell_area_um2,15154.3
nqs,core_area_um2,49726
nqs,die_area_um2,51788.2
nqs,excepted_endpoints,612
nqs,exceptions,20
nqs,hold_slack_ns,0.010699
nqs,logic_power_mw,20.7925
nqs,max_delays_ns,13.333
nqs,period_ns,1.111
nqs,power_mw,94.8117
nqs,setup_slack_ns,0.021512
nqs,synth_cells,65207
nqs,timed_endpoints,103158
nqs,wire_length_um,893425
nqs-eco,bench_cmd_latency_cycles,9
nqs-eco,bench_completion_interval_cycles,1
nqs-eco,bench_dispatch_interval_cycles,4
nqs-eco,cell_area_um2,15649.8
nqs-eco,core_area_um2,49726
nqs-eco,die_area_um2,51788.2
nqs-eco,excepted_endpoints,612
nqs-eco,exceptions,20
nqs-eco,hold_slack_ns,0.004035
nqs-eco,max_delays_ns,13.333
nqs-eco,period_ns,1.111
nqs-eco,power_mw,94.7393
nqs-eco,setup_slack_ns,0.003141
nqs-eco,synth_cells,61386
nqs-eco,timed_endpoints,101935
nqs-eco,wire_length_um,930790
nqs-eco2,bench_cmd_latency_cycles,9
nqs-eco2,bench_completion_interval_cycles,1
nqs-eco2,bench_dispatch_interval_cycles,4
nqs-eco2,cell_area_um2,15659.6
nqs-eco2,core_area_um2,49726
nqs-eco2,die_area_um2,51788.2
nqs-eco2,excepted_endpoints,612
nqs-eco2,exceptions,20
nqs-eco2,hold_slack_ns,0.004035
nqs-eco2,max_delays_ns,13.333
nqs-eco2,period_ns,1.111
nqs-eco2,power_mw,94.7535
nqs-eco2,setup_slack_ns,0.003141
nqs-eco2,synth_cells,61024
nqs-eco2,timed_endpoints,101935
nqs-eco2,wire_length_um,933526
