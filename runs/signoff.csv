name,figure,value
audio_array,bench_mac_slots,800
audio_array,cell_area_um2,2886.58
audio_array,core_area_um2,10913.8
audio_array,die_area_um2,138540
audio_array,excepted_endpoints,1294
audio_array,exceptions,15
audio_array,hold_slack_ns,0.010896
audio_array,max_delays_ns,1.111
audio_array,period_ns,1.111
audio_array,power_mw,158.616
audio_array,setup_slack_ns,0.110373
audio_array,synth_cells,9301
audio_array,timed_endpoints,21603
audio_array,wire_length_um,301372
audio_tile,bench_mac_slots,800
audio_tile,cell_area_um2,4388.33
audio_tile,core_area_um2,14125.6
audio_tile,die_area_um2,15199.6
audio_tile,excepted_endpoints,17948
audio_tile,exceptions,7
audio_tile,hold_slack_ns,0.010435
audio_tile,max_delays_ns,11.111
audio_tile,period_ns,1.111
audio_tile,power_mw,19.4986
audio_tile,setup_slack_ns,0.024046
audio_tile,synth_cells,27832
audio_tile,timed_endpoints,36755
audio_tile,wire_length_um,207100
