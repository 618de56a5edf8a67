name,figure,value
gonbad_adr,bench_frame_cycles,44027
gonbad_adr,cell_area_um2,14862.7
gonbad_adr,cell_power_mw,36.686
gonbad_adr,core_area_um2,67624.5
gonbad_adr,die_area_um2,69296.3
gonbad_adr,excepted_endpoints,254
gonbad_adr,exceptions,17
gonbad_adr,hold_slack_ns,0.007154
gonbad_adr,max_delays_ns,5.7407
gonbad_adr,period_ns,0.7407
gonbad_adr,power_mw,178.13
gonbad_adr,setup_slack_ns,0.019622
gonbad_adr,synth_cells,78416
gonbad_adr,timed_endpoints,74788
gonbad_adr,wire_length_um,1.06991e+06
gonbad_adr_1500,bench_frame_cycles,44028
gonbad_adr_1500,cell_area_um2,15043.8
gonbad_adr_1500,cell_power_mw,40.8565
gonbad_adr_1500,core_area_um2,67624.5
gonbad_adr_1500,die_area_um2,69296.3
gonbad_adr_1500,excepted_endpoints,254
gonbad_adr_1500,exceptions,17
gonbad_adr_1500,hold_slack_ns,0.007742
gonbad_adr_1500,max_delays_ns,5.6667
gonbad_adr_1500,period_ns,0.6667
gonbad_adr_1500,power_mw,197.878
gonbad_adr_1500,setup_slack_ns,0.018547
gonbad_adr_1500,synth_cells,80388
gonbad_adr_1500,timed_endpoints,74840
gonbad_adr_1500,wire_length_um,1.07127e+06
gonbad_adr_cr1,bench_frame_cycles,44027
gonbad_adr_cr1,cell_area_um2,14862.7
gonbad_adr_cr1,cell_power_mw,36.6736
gonbad_adr_cr1,core_area_um2,67624.5
gonbad_adr_cr1,die_area_um2,69296.3
gonbad_adr_cr1,excepted_endpoints,254
gonbad_adr_cr1,exceptions,17
gonbad_adr_cr1,hold_slack_ns,0.007154
gonbad_adr_cr1,max_delays_ns,5.7407
gonbad_adr_cr1,period_ns,0.7407
gonbad_adr_cr1,power_mw,178.117
gonbad_adr_cr1,setup_slack_ns,0.019622
gonbad_adr_cr1,synth_cells,78551
gonbad_adr_cr1,timed_endpoints,74788
gonbad_adr_cr1,wire_length_um,1.07043e+06
gonbad_adr_cr2,bench_frame_cycles,44028
gonbad_adr_cr2,cell_area_um2,15071.1
gonbad_adr_cr2,cell_power_mw,41.0543
gonbad_adr_cr2,core_area_um2,67624.5
gonbad_adr_cr2,die_area_um2,69296.3
gonbad_adr_cr2,excepted_endpoints,258
gonbad_adr_cr2,exceptions,17
gonbad_adr_cr2,hold_slack_ns,0.007729
gonbad_adr_cr2,max_delays_ns,5.6667
gonbad_adr_cr2,period_ns,0.6667
gonbad_adr_cr2,power_mw,198.317
gonbad_adr_cr2,setup_slack_ns,0.015703
gonbad_adr_cr2,synth_cells,82611
gonbad_adr_cr2,timed_endpoints,74844
gonbad_adr_cr2,wire_length_um,1.08719e+06
