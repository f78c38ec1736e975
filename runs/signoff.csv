name,figure,value
tenorite_cpf,bench_allpass_event_cycles,420
tenorite_cpf,bench_clustered_event_cycles,273
tenorite_cpf,bench_event_cycles,239
tenorite_cpf,cell_area_um2,14723.5
tenorite_cpf,core_area_um2,38245.4
tenorite_cpf,die_area_um2,39117.6
tenorite_cpf,excepted_endpoints,580
tenorite_cpf,exceptions,16
tenorite_cpf,hold_slack_ns,0.010643
tenorite_cpf,max_delays_ns,10.5
tenorite_cpf,period_ns,1
tenorite_cpf,power_mw,21.8039
tenorite_cpf,setup_slack_ns,0.037271
tenorite_cpf,synth_cells,87461
tenorite_cpf,timed_endpoints,66220
tenorite_cpf,wire_length_um,487326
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
