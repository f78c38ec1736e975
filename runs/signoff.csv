name,figure,value
tenorite_cpf,bench_allpass_event_cycles,420
tenorite_cpf,bench_clustered_event_cycles,273
tenorite_cpf,bench_event_cycles,239
tenorite_cpf,cell_area_um2,14854.1
tenorite_cpf,core_area_um2,38245.4
tenorite_cpf,die_area_um2,39117.6
tenorite_cpf,excepted_endpoints,1112
tenorite_cpf,exceptions,18
tenorite_cpf,hold_slack_ns,0.010703
tenorite_cpf,max_delays_ns,10.5
tenorite_cpf,period_ns,1
tenorite_cpf,power_mw,21.9986
tenorite_cpf,setup_slack_ns,0.02231
tenorite_cpf,synth_cells,87639
tenorite_cpf,timed_endpoints,66292
tenorite_cpf,wire_length_um,496317
tenorite_cpf-eco1,bench_allpass_event_cycles,420
tenorite_cpf-eco1,bench_clustered_event_cycles,273
tenorite_cpf-eco1,bench_event_cycles,239
tenorite_cpf-eco1,cell_area_um2,14746.1
tenorite_cpf-eco1,core_area_um2,38245.4
tenorite_cpf-eco1,die_area_um2,39117.6
tenorite_cpf-eco1,excepted_endpoints,1108
tenorite_cpf-eco1,exceptions,16
tenorite_cpf-eco1,hold_slack_ns,0.010643
tenorite_cpf-eco1,max_delays_ns,10.5
tenorite_cpf-eco1,period_ns,1
tenorite_cpf-eco1,power_mw,21.8058
tenorite_cpf-eco1,setup_slack_ns,0.036652
tenorite_cpf-eco1,synth_cells,87465
tenorite_cpf-eco1,timed_endpoints,66284
tenorite_cpf-eco1,wire_length_um,489903
