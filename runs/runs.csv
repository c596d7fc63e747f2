run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
tile-synth-lanes4,2026-12-20,audio_tile,synthesis,,,,,,9732,61f894e,four lanes; 36208 cells with 9 SRAMs
tile-synth-lanes3,2026-12-20,audio_tile,synthesis,,,,,,7548,2beda95,three lanes; 27900 cells with 7 SRAMs
tile-place-lanes4,2026-12-20,audio_tile,placement,-0.001,-0.001,,,,,61f894e,scratch four-lane floorplan
tile-place-1,2026-12-20,audio_tile,placement,0.027,0.000,,,,15200,2beda95,three lanes; 154.7 x 98.3 um die; utilization 54.0% start 57.9% placed; SLVT 7.8%
top-place-1,2026-12-20,audio_array,placement,0.131,0.000,,,,134424,3adc61c,before repair -0.511 ns; 635.0 x 211.7 um die; 7745 synthesized cells; SLVT 10.5%; placeholder-free tile views from the placed tile
