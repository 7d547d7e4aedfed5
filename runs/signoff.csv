name,figure,value
batangas_sic,bench_advance_cycles,50908
batangas_sic,bench_advance_end_ns,630348
batangas_sic,bench_advance_start_ns,206077
batangas_sic,cell_area_um2,1.24127e+06
batangas_sic,core_area_um2,4.81008e+06
batangas_sic,die_area_um2,4.98651e+06
batangas_sic,excepted_endpoints,848
batangas_sic,exceptions,12
batangas_sic,hold_slack_ns,0.06085
batangas_sic,max_delays_ns,48.333
batangas_sic,period_ns,8.333
batangas_sic,power_mw,108.545
batangas_sic,setup_slack_ns,0.475698
batangas_sic,synth_cells,67796
batangas_sic,timed_endpoints,69514
batangas_sic,wire_length_um,5.69552e+06
batangas_sic_133,bench_advance_cycles,50908
batangas_sic_133,bench_advance_end_ns,630348
batangas_sic_133,bench_advance_start_ns,206077
batangas_sic_133,cell_area_um2,1.22905e+06
batangas_sic_133,core_area_um2,4.81008e+06
batangas_sic_133,die_area_um2,4.98651e+06
batangas_sic_133,excepted_endpoints,848
batangas_sic_133,exceptions,12
batangas_sic_133,hold_slack_ns,0.027514
batangas_sic_133,max_delays_ns,47.5
batangas_sic_133,period_ns,7.5
batangas_sic_133,power_mw,121.129
batangas_sic_133,setup_slack_ns,0.218756
batangas_sic_133,synth_cells,68170
batangas_sic_133,timed_endpoints,69514
batangas_sic_133,wire_length_um,5.65147e+06
batangas_sic_lp,bench_advance_cycles,50908
batangas_sic_lp,bench_advance_end_ns,630348
batangas_sic_lp,bench_advance_start_ns,206077
batangas_sic_lp,cell_area_um2,1.16318e+06
batangas_sic_lp,core_area_um2,4.81008e+06
batangas_sic_lp,die_area_um2,4.98651e+06
batangas_sic_lp,excepted_endpoints,848
batangas_sic_lp,exceptions,12
batangas_sic_lp,hold_slack_ns,0.029365
batangas_sic_lp,max_delays_ns,48.333
batangas_sic_lp,period_ns,8.333
batangas_sic_lp,power_mw,88.264
batangas_sic_lp,setup_slack_ns,0.580029
batangas_sic_lp,synth_cells,56500
batangas_sic_lp,timed_endpoints,71914
batangas_sic_lp,wire_length_um,5.36052e+06
batangas_sic_narrow,bench_advance_cycles,50908
batangas_sic_narrow,bench_advance_end_ns,630348
batangas_sic_narrow,bench_advance_start_ns,206077
batangas_sic_narrow,cell_area_um2,1.25434e+06
batangas_sic_narrow,core_area_um2,4.56547e+06
batangas_sic_narrow,die_area_um2,4.73655e+06
batangas_sic_narrow,excepted_endpoints,848
batangas_sic_narrow,exceptions,12
batangas_sic_narrow,hold_slack_ns,0.064036
batangas_sic_narrow,max_delays_ns,48.333
batangas_sic_narrow,period_ns,8.333
batangas_sic_narrow,power_mw,110.721
batangas_sic_narrow,setup_slack_ns,0.425394
batangas_sic_narrow,synth_cells,67796
batangas_sic_narrow,timed_endpoints,69514
batangas_sic_narrow,wire_length_um,5.67988e+06
