name,figure,value
audio_array,bench_mac_slots,800
audio_array,cell_area_um2,1850.76
audio_array,core_area_um2,12960.1
audio_array,die_area_um2,140598
audio_array,excepted_endpoints,1294
audio_array,exceptions,15
audio_array,hold_slack_ns,0.012512
audio_array,max_delays_ns,1.111
audio_array,period_ns,1.111
audio_array,power_mw,155.78
audio_array,setup_slack_ns,0.125718
audio_array,synth_cells,7726
audio_array,timed_endpoints,17517
audio_array,wire_length_um,337011
audio_tile,bench_mac_slots,800
audio_tile,cell_area_um2,4388.62
audio_tile,core_area_um2,14125.6
audio_tile,die_area_um2,15199.6
audio_tile,excepted_endpoints,17888
audio_tile,exceptions,7
audio_tile,hold_slack_ns,0.014584
audio_tile,max_delays_ns,11.111
audio_tile,period_ns,1.111
audio_tile,power_mw,19.3115
audio_tile,setup_slack_ns,0.027454
audio_tile,synth_cells,27762
audio_tile,timed_endpoints,36680
audio_tile,wire_length_um,199139
