name,figure,value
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
