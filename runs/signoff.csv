name,figure,value
audio_array,bench_mac_slots,800
audio_array,cell_area_um2,2395.71
audio_array,core_area_um2,6821.11
audio_array,die_area_um2,134425
audio_array,excepted_endpoints,1294
audio_array,exceptions,15
audio_array,hold_slack_ns,0.015171
audio_array,max_delays_ns,1.111
audio_array,period_ns,1.111
audio_array,power_mw,154.436
audio_array,setup_slack_ns,0.090024
audio_array,synth_cells,8956
audio_array,timed_endpoints,17343
audio_array,wire_length_um,231282
audio_tile,bench_mac_slots,800
audio_tile,cell_area_um2,4413.67
audio_tile,core_area_um2,14125.6
audio_tile,die_area_um2,15199.6
audio_tile,excepted_endpoints,18004
audio_tile,exceptions,7
audio_tile,hold_slack_ns,0.012882
audio_tile,max_delays_ns,11.111
audio_tile,period_ns,1.111
audio_tile,power_mw,18.9879
audio_tile,setup_slack_ns,0.03358
audio_tile,synth_cells,28268
audio_tile,timed_endpoints,36691
audio_tile,wire_length_um,206327
