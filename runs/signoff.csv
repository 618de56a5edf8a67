name,figure,value
gonbad_adr,bench_frame_cycles,44027
gonbad_adr,cell_area_um2,14843
gonbad_adr,core_area_um2,67624.5
gonbad_adr,die_area_um2,69296.3
gonbad_adr,excepted_endpoints,254
gonbad_adr,exceptions,17
gonbad_adr,hold_slack_ns,0.007217
gonbad_adr,max_delays_ns,5.7407
gonbad_adr,period_ns,0.7407
gonbad_adr,power_mw,185.151
gonbad_adr,setup_slack_ns,0.024506
gonbad_adr,synth_cells,82450
gonbad_adr,timed_endpoints,74782
gonbad_adr,wire_length_um,1.07645e+06
