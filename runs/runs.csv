run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
tile-synth-lanes4,2026-12-20,audio_tile,synthesis,,,,,,9732,61f894e,four lanes; 36208 cells with 9 SRAMs
tile-synth-lanes3,2026-12-20,audio_tile,synthesis,,,,,,7548,2beda95,three lanes; 27900 cells with 7 SRAMs
tile-place-lanes4,2026-12-20,audio_tile,placement,-0.001,-0.001,,,,,61f894e,scratch four-lane floorplan
tile-place-1,2026-12-20,audio_tile,placement,0.027,0.000,,,,15200,2beda95,three lanes; 154.7 x 98.3 um die; utilization 54.0% start 57.9% placed; SLVT 7.8%
top-place-1,2026-12-20,audio_array,placement,0.131,0.000,,,,134424,3adc61c,before repair -0.511 ns; 635.0 x 211.7 um die; 7745 synthesized cells; SLVT 10.5%; placeholder-free tile views from the placed tile
tile-ci-1,2026-12-20,audio_tile,placement,0.027,0.000,,,,15200,0280091,CI sequence from a clean folder; place 69 s; checks 12 s; equivalence 8 s; floorplan check 2 s; early 143 s
tile-equivalence-1,2026-12-20,audio_tile,placement,,,,,,15200,0280091,placed netlist against RTL; golden_x free undecided after 600 s; dont_care equivalent in 10 s
tile-route-1,2026-12-20,audio_tile,route,0.020,0.000,0.014,33,5,15200,0280091,SRAM clock pins on register leaves; 5 spacing markers between abutting SRAMs
tile-route-2,2026-12-20,audio_tile,route,0.021,0.000,0.014,41,0,15200,0280091,SRAMs 0.216 um apart; sign-off clock slew 84.9 ps at TT on 69 channel registers
tile-route-3,2026-12-20,audio_tile,route,0.018,0.000,0.014,32,0,15200,5dc804f,own clock buffer at each SRAM; sign-off setup 0.020 hold 0.014 and slack electrical clocks placement routing pass; cell area 4376.7 um2
tile-route-4,2026-12-20,audio_tile,route,0.022,0.000,,,5,15200,64d3524,RTL with the end-word fetch removed; 5 router markers at one pin-channel mouth (41.2 44.1 um on M1 and M3)
tile-eco-1,2026-12-20,audio_tile,route,0.023,0.000,0.015,,0,15200,64d3524,routing ECO on tile-route-4: 3 marked nets rerouted; sign-off setup 0.027 hold 0.015 and routing slack electrical clocks pass
tile-signoff-2,2026-12-20,audio_tile,signoff,0.027,0.000,0.015,,0,15200,ab18e04,whole sign-off: 26 checks pass; drc 1 marker V0.M1.AUX.3 (pending); power 19.3 mW
top-cts-1,2026-12-20,audio_array,cts,0.075,0.000,0.015,,,134425,ab18e04,tree from the west end to the spine middle then to the 8 tile clock pins; top registers 7 ps after the tile registers at SS and FF; 234 hold buffers
top-grt-spec,2026-12-20,audio_array,grt,,,,3783,,134425,ab18e04,11.88 um spine; placement not timing-driven at 0.75; 714 long signals through the M6 bands; overflow edges M2 1068 M4 1453 M6 1262
top-route-spec,2026-12-20,audio_array,route,,,,,29027,134425,ab18e04,11.88 um spine does not close; shorts stop extraction so no final layout
top-route-s17,2026-12-20,audio_array,route,,,,,3470,138055,ab18e04,scratch: 17.28 um spine with bands
top-final-wide,2026-12-20,audio_array,final,0.044,0.000,0.011,48,0,141455,ab18e04,22.95 um spine (die 222.75 um) without bands; 22148 cells with 12951 repair buffers; GDS merged with the tile's
top-signoff-partial-1,2026-12-20,audio_array,signoff,0.058,,0.011,,0,141455,ab18e04,slack electrical clocks placement routing grid ir pass on the 22.95 um spine; ir 0.455% at 2.2 mW with the tiles at 0 mW
top-route-s20,2026-12-20,audio_array,route,,,,,29,139740,65f2173,scratch: 20.25 um spine without bands; 29 violations left after 22 rounds
top-final-1,2026-12-20,audio_array,final,0.113,0.000,0.015,495,0,140598,65f2173,21.6 um spine (die 221.40 um); no flow repair after global route; setup and hold repaired on global routes; 13516 cells with 4375 repair buffers
top-signoff-partial-2,2026-12-20,audio_array,signoff,0.113,,0.014,,0,140598,65f2173,slack electrical clocks placement routing grid ir pass; ir VDD 1.01% VSS 0.98% at 157 mW with the tiles at their own run's 19.3 mW; insertion 603 ps at SS
tile-final-2,2026-12-20,audio_tile,final,0.017,0.000,0.013,,0,15200,346b663,signals from M2; no router violation; flow report of the extracted layout
tile-signoff-3,2026-12-20,audio_tile,signoff,0.025,,0.014,,0,15200,346b663,whole run before the stale DRC row was removed: 27 checks pass; drc fails only on that row
tile-signoff-4,2026-12-20,audio_tile,signoff,0.025,,0.014,,0,15200,346b663,whole run: SIGNOFF PASS; 19.2 mW; IR 0.217% VDD 0.236% VSS
top-final-2,2026-12-20,audio_array,final,-0.017,-0.035,0.013,,0,140598,69a97f1,scan outputs without a second driver; hold buffers on the read-back paths from far tiles after setup repair (-81.6 ps at global route)
top-final-3,2026-12-20,audio_array,final,0.040,0.000,0.012,,0,140598,ef0fb1b,setup repaired with 40 ps margin then hold then setup again on the global routes
top-signoff-1,2026-12-20,audio_array,signoff,0.060,,0.012,,0,140598,ef0fb1b,whole run: 25 checks pass; equiv rtl crossings fail on the configuration and record on its first run; 155.8 mW; IR 1.00% VDD 0.98% VSS; 229779 cells at all levels
top-flat-1,2026-12-20,audio_array,flat,-0.081,-0.133,0.013,,,140598,ef0fb1b,flat timing with the tile's sign-off outputs: scan_in at the west end to tile 3's chain 1.17 ns against the 1.111 ns bound
top-final-4,2026-12-20,audio_array,final,0.132,0.000,0.011,,0,140598,643aa5e,chains through the top's registers west to east before each tile; flat timing met; all 17 chains shift
tile-signoff-5,2026-12-20,audio_tile,signoff,0.025,,0.014,,0,15200,09dbad1,whole run on the same layout with the improved bench: SIGNOFF PASS; mutants 30 of 30 and 17 of 20
targets-1,2026-12-20,array,final,,,,,,,643aa5e,own targets on the final layouts: SLVT 8.73% and 3.24%; clock-gated 97.08%; idle 2.6%; half 52.2%; every other channel 60.1% (missed); spine 21.6 um (missed)
top-signoff-2,2026-12-20,audio_array,signoff,0.126,,0.013,,0,140598,c5cc928,whole run: SIGNOFF OPEN on the pending goal alone; 28 checks pass; 155.8 mW; IR 1.003% VDD 0.978% VSS; DRC on 295 windows in 50 minutes
flat-timing-1,2026-12-20,array,flat,0.023,0.000,0.013,,,140598,c5cc928,both levels flat from the sign-off runs' netlists and parasitics; every mode at SS and FF; enables +516.7 ps; shift links +385.8 ps; skew 41.7 ps over 37085 clock pins
ir-sum-1,2026-12-20,array,signoff,,,,,,,c5cc928,1.25 x (tile + top) static drop: VDD 1.526% VSS 1.518% against 3%
top-spine3-1188-a,2026-12-20,audio_array,global route,,,,105154,,,25c5c15,11.88 um spine; read-back chains with stages left to the placer; 878 nets across the middle; stopped at iteration 4 of 30
top-spine3-1188-b,2026-12-20,audio_array,global route,-0.357,-8.195,-0.230,10493,,,4e0a713,11.88 um; chain stages beside their tiles; 712 nets across the middle; chain clock on one gate (since split)
top-spine3-1620-b,2026-12-20,audio_array,global route,,,,5116,,,4e0a713,16.2 um; as above; 583 nets across the middle
top-spine3-1836-b,2026-12-20,audio_array,global route,,,,447,,,4e0a713,18.36 um; as above; 612 nets across the middle
top-spine3-1188-c,2026-12-20,audio_array,global route,,,,15877,,,4e0a713,11.88 um; tile pins 0.5 um apart; 747 nets across the middle
top-spine3-1836-c,2026-12-20,audio_array,final,0.096,0.000,0.009,320,0,138540,4e0a713,18.36 um; tile pins 0.5 um apart; detailed route clean
top-spine3-1890-c,2026-12-20,audio_array,global route,,,,168,,,4e0a713,18.9 um; tile pins 0.5 um apart
top-spine3-1620-d,2026-12-20,audio_array,global route,,,,4199,,,4e0a713,16.2 um; shared tile pins spread evenly
top-spine3-1728-d,2026-12-20,audio_array,global route,,,,2453,,,4e0a713,17.28 um; shared tile pins spread evenly
top-spine3-1836-d,2026-12-20,audio_array,final,0.096,0.000,0.012,165,0,138540,4e0a713,18.36 um; shared tile pins spread evenly; detailed route clean; 621 nets across the middle; chosen
targets-power-2,2026-12-20,array,final,,,,,,,4e0a713,standard-cell power on the 18.36 um layouts: full 87.332 mW; channels 0 to 127 52.2%; every other channel 56.4%; idle 3.3%
release-tile-signoff,2026-12-20,audio_tile,signoff,0.024,,0.010,,0,15200,3206552,make signoff from a clean checkout: SIGNOFF PASS; 19.5 mW; IR 0.282% VDD 0.320% VSS; mutants 30 of 30 and 18 of 20
release-top-signoff,2026-12-20,audio_array,signoff,0.110,,0.011,165,0,138540,3206552,make signoff: SIGNOFF OPEN on the pending die-area goal alone; 28 checks pass; 158.6 mW; IR 1.033% VDD 0.966% VSS; 231914 cells in all levels
release-flat-timing,2026-12-20,array,flat,0.025,0.000,0.011,,,138540,e162cdd,rerun on the release build after the release run's flat timing stopped on a timer warning; enables +495.3 ps; shift links +430.0 ps; port registers within 14.2 ps
release-targets,2026-12-20,array,final,,,,,,,3206552,own targets: spine 18.36 um (missed); SLVT 12.74% and 8.22%; clock-gated 97.02%; idle 3.3%; half 52.2%; every other channel 56.4%; IR sum 1.644% VDD 1.607% VSS
release-tile-release,2026-12-20,audio_tile,signoff,0.024,,0.010,,0,15200,3206552,signoff run --release: SIGNOFF PASS
release-top-release,2026-12-20,audio_array,signoff,0.110,,0.011,165,0,138540,3206552,signoff run --release: SIGNOFF FAIL on the pending die-area goal alone; 29 checks pass
top-spine4-1188,2026-12-21,audio_array,global route,0.047,0.000,0.003,3233,,,79e0356,11.88 um spine; narrowed buses; density 0.75; nets central 237 B01 416 B12 574 B23 256
top-spine4-1188-d065,2026-12-21,audio_array,detailed route,,,,484,21367,,79e0356,11.88 um; density 0.65; blockage 30 um east of B12; no M4 and M6 reserve; route did not close
top-spine4-1512,2026-12-21,audio_array,global route,,,,42,,,79e0356,15.12 um; density 0.65; blockage east of B12
top-spine4-1566,2026-12-21,audio_array,detailed route,0.062,0.000,0.015,6,0,136826,79e0356,15.66 um; density 0.65; blockage east of B12; detailed route clean; chosen
top-spine4-1620,2026-12-21,audio_array,detailed route,0.051,0.000,0.015,10,0,137169,79e0356,16.2 um; density 0.75; detailed route clean
tile-signoff-beats,2026-12-21,audio_tile,signoff,0.031,,0.007,,0,15200,ca27d84,tile with the beat ports and packed shift pins; every check passes but record (excepted endpoints 18004 and power 18.98 mW moved from the recorded run); lock not run from the scratch folder
candidate-1-1-tile-release,2026-12-21,audio_tile,signoff,0.031,,0.007,,0,15200,898c816,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; 18.98 mW; IR 0.180% VDD 0.228% VSS
candidate-1-1-top-release,2026-12-21,audio_array,signoff,0.107,,0.010,6,0,136826,898c816,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF FAIL on the pending die-area goal alone; 29 checks pass; 154.38 mW; IR 0.983% VDD 0.961% VSS; 234450 cells in all levels
candidate-1-1-flat-timing,2026-12-21,array,flat,0.031,,-0.002,,,136826,898c816,hold missed by 1.7 ps at FF on m_axis_tready to u_sample_router.fifo_channel[13]; enables +502.3 ps setup and +221.1 ps hold; shift links +531.1 and +75.1 ps
candidate-1-1-clock-arrivals,2026-12-21,array,final,,,,,,,898c816,port register u_sample_router.input_data[25] 32.3 ps from the mean at SS (missed; 15.0 ps at FF); all 37399 clock pins within 61.9 ps (SS)
candidate-1-1-targets,2026-12-21,array,final,,,,,,,b57fb53,own targets: spine 15.66 um (missed); SLVT 12.50% and 7.57%; clock-gated 97.07%; idle 3.2%; half 52.1%; every other channel 55.9% (power summary rerun with the fixed check on the release build's logs); IR sum 1.453% VDD 1.486% VSS
top-eco-1,2026-12-21,audio_array,eco,0.123,,0.017,,0,136826,e21ea6e,on the candidate's routed top: early port registers buffered; flat hold +14.4 ps; port registers within 17.1 ps (SS); sign-off --only timing and layout checks pass
top-eco-2,2026-12-21,audio_array,eco,0.118,,0.017,,0,136826,e58f079,on the candidate's routed top: 46 early leaf nets buffered; flat hold +13.9 ps; port registers within 10.8 ps (SS) and 9.3 ps (FF); skew 40.3 ps; sign-off --only timing and layout checks pass
tile-hold-eco,2026-12-21,audio_tile,signoff,0.031,,0.014,,0,15200,7e3c67f,hold step in the routing ECO: 26 BUFx2_ASAP7_75t_R on port and scan paths; whole run SIGNOFF PASS; 29 checks pass; 18.98 mW; 31446 cells
release-1-1-tile,2026-12-21,audio_tile,signoff,0.031,,0.014,,0,15200,429022f,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; 18.98 mW; IR 0.180% VDD 0.228% VSS
release-1-1-top,2026-12-21,audio_array,signoff,0.145,,0.017,100,0,136826,429022f,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF FAIL on the pending die-area goal alone; 29 checks pass; 154.37 mW; IR 0.983% VDD 0.960% VSS; 234443 cells in all levels; global route left 100 tracks on edges with free tracks; detailed route clean
release-1-1-flat-timing,2026-12-21,array,flat,0.031,,0.015,,,136826,429022f,met: setup +31.2 ps (SS) hold +14.5 ps (FF); enables +483.7 ps setup and +231.1 ps hold; shift links +568.5 and +77.9 ps
release-1-1-clock-arrivals,2026-12-21,array,final,,,,,,,429022f,met: port registers within 9.9 ps of the mean at SS and 6.3 ps at FF; all 37399 clock pins within 55.9 ps (SS)
release-1-1-targets,2026-12-21,array,final,,,,,,,429022f,own targets: spine 15.66 um (missed); SLVT 12.49% and 1.79%; clock-gated 97.07%; idle 3.2%; half 52.1%; every other channel 55.9%; IR sum 1.454% VDD 1.486% VSS
top-spine5-baseline,2026-12-21,audio_array,global route,,,,3824,,134425,30e6122,fifth attempt at 11.88 um: release 1.1 RTL and flow; peak 648 nets in the central logic
top-spine5-sets24,2026-12-21,audio_array,global route,,,,4,,134425,30e6122,trial netlist with 24-bit channel sets (not a design): none on M2 M4 M6; peak 377 nets
top-spine5-order,2026-12-21,audio_array,global route,,,,4667,,134425,30e6122,channel-set registers fixed in channel order along the central logic; lookups as synthesized
top-spine5-beside,2026-12-21,audio_array,global route,,,,16107,,134425,30e6122,channel-set registers fixed beside their tiles; lookups as synthesized
top-spine5-columns-b12b23,2026-12-21,audio_array,global route,,,,172,,134425,30e6122,trial RTL of column lookups with results ORed at the top (before the chain of 17722e5) with registers in four blocks between B12 and B23 every third row
top-spine5-chain-east-2um,2026-12-21,audio_array,global route,,,,212,,134425,cffb2ff,chained column lookups; blocks east of B23 every second row 2 um apart
top-spine5-chain-east-14um,2026-12-21,audio_array,final,0.146,,0.012,4,0,134425,cffb2ff,blocks 14 um apart: none on M2 M4 M6 (two M5 and M7 edges); detailed route clean; partial sign-off setup +146.3 ps hold +12.4 ps; densest cut B23 468 nets
release-1-2-tile,2026-12-21,audio_tile,signoff,0.031,,0.014,,0,15200,ead0488,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; 18.98 mW; IR 0.180% VDD 0.228% VSS; netlist DEF LEF and Liberty equal to release 1.1
release-1-2-top,2026-12-21,audio_array,signoff,0.150,,0.016,4,0,134425,ead0488,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 30 checks pass; 154.29 mW; IR 0.976% VDD 0.950% VSS; 235281 cells in all levels; spine 11.88 um; global route 4 tracks on two M5 and two M7 edges and none on M2 M4 M6; detailed route clean
release-1-2-flat-timing,2026-12-21,array,flat,0.031,,0.015,,,134425,ead0488,met: setup +31.2 ps (SS) hold +14.5 ps (FF); enables +450.5 ps setup and +231.0 ps hold; shift links +540.5 and +88.1 ps
release-1-2-clock-arrivals,2026-12-21,array,final,,,,,,,ead0488,met: port registers within 3.3 ps of the mean at SS and 4.7 ps at FF; all 37399 clock pins within 52.9 ps (SS)
release-1-2-targets,2026-12-21,array,final,,,,,,,ead0488,own targets met: spine 11.88 um; SLVT 12.49% and 7.84%; clock-gated 97.07%; idle 3.1%; half 52.1%; every other channel 55.9%; IR sum 1.445% VDD 1.473% VSS
top-rtl-equivalence-1-2,2026-12-21,audio_array,rtl,,,,,,,ead0488,netlist of the frozen RTL equivalent to the RTL of release 1.1 (scan held off; control rule off)
bench-1-3-draw-top,2026-12-21,audio_array,function,,,,,,,637c370,signoff --only lock design bench coverage mutants: mutants 28 of 30 and 20 of 20 (33 caught by enables); lines 98.3% branches 97.4%; survivors 7 and 8
bench-1-3-draw-tile,2026-12-21,audio_tile,function,,,,,,,637c370,signoff --only lock design bench coverage mutants: mutants 30 of 30 and 19 of 20 (96 caught by idle); lines 98.4% branches 97.2%; survivor 109
mutant-proofs-1,2026-12-21,array,proof,,,,,,,72199b2,make mutant-proofs: top 8 proved from reset; top 7 proved under the write-back invariant asserted in the 12 runs (7129 write-backs); tile 109 settled by assertions (1372224 pass cycles); tile 109 proof undecided at 900 s
release-1-3-first-tile,2026-12-21,audio_tile,signoff,0.031,,0.014,,0,15200,637c370,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; bench runs 45 s in all (over 40 s; slowed by a wait in the SRAM models)
release-1-3-first-top,2026-12-21,audio_array,signoff,0.150,,0.016,,0,134425,637c370,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 30 checks pass; 154.29 mW; bench runs 43 s in all; every own check passes; DEF equal to release 1.2 and GDS equal with dates masked
bench-time-models,2026-12-21,array,function,,,,,,,01cd2ff,release 1.2 bench --only lock design bench -j 4: 28.2 s with its own SRAM models; 42.4 s with those of 637c370; 23.4 s with those of 01cd2ff
mutant-proofs-2,2026-12-21,array,proof,,,,,,,1e3d3e0,make mutant-proofs on the code of release 1.3: pass in 2.6 min; the same counts as at 72199b2
release-1-3-tile,2026-12-21,audio_tile,signoff,0.031,,0.014,,0,15200,01cd2ff,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; 18.98 mW; mutants 30 of 30 and 19 of 20; bench runs 32.8 s in all; final DEF equal to release 1.2 and GDS equal with dates masked
release-1-3-top,2026-12-21,audio_array,signoff,0.150,,0.016,,0,134425,01cd2ff,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 30 checks pass; 154.29 mW; IR 0.976% VDD 0.950% VSS; mutants 28 of 30 and 20 of 20; bench runs 30.2 s in all; final DEF equal to release 1.2 and GDS equal with dates masked
release-1-3-own-checks,2026-12-21,array,final,0.031,,0.015,,,134425,01cd2ff,flat timing met (+31.2 ps setup SS; +14.5 ps hold FF); clock arrivals met; IR sum 1.445% VDD 1.473% VSS; targets met with release 1.2's figures; scan shift; four-state check; hand-off
release-1-2-rebuild,2026-12-21,array,final,,,,,,,ead0488,clean checkout built to final DEF and GDS of both levels (make tile-abstract top-final) as the reference of make layout-compare
ci-1-3,2026-12-21,array,ci,,,,,,,96e17ce,.ci/run on a clean clone with an empty HOME: 13 of 13 pass in about 18 min (bench coverage and mutants 192 s tile and 454 s top)
bist-repair-1-tile,2026-12-22,audio_tile,signoff,0.034,,0.013,,0,15200,6f486c7,make signoff: SIGNOFF PASS; 29 checks pass; kit SRAM factors (delay 1.67/0.63; checks 1.42/1.75) and SRAM clocks three levels up; worst setup an SRAM read (estimate); release 1.3 bench
bist-repair-1-top,2026-12-22,audio_array,signoff,0.045,,0.016,,,134425,6f486c7,make signoff: SIGNOFF FAIL; electrical (3 slew pins over 0.32 ns on the read-back chain's first stage-gate enables) and record (setup moved from 0.150); flat timing and clock arrivals not judged (unconnected full-adder outputs); runs/bist_repair_1.rst
top-slew-1,2026-12-22,audio_array,final,0.090,,0.015,,,134425,d12defa,repair_design -slew_margin 10 at global route and in the ECO; 3823 buffers at global route; slack electrical clocks pass (--only); kept; runs/top_slew_repair.rst
top-slew-2,2026-12-22,audio_array,final,0.085,,0.018,,,134425,d12defa,as top-slew-1 with -max_wire_length 1000; same long-wire buffering; flow figures only
top-slew-3,2026-12-22,audio_array,final,0.053,,0.018,,,134425,d12defa,no slew margin at global route; 4832 buffers; slack electrical clocks pass (--only)
top-slew-4,2026-12-22,audio_array,final,-0.041,-0.081,0.013,,,134425,d12defa,slew repair in the timing ECO only; 1189 buffers and 766 hold buffers in the ECO; setup missed (flow report); rejected
record-1-4-tile,2026-12-22,audio_tile,signoff,0.034,,0.013,,0,15200,c7f9374,signoff run --record: SIGNOFF PASS; 28 checks; 18.99 mW; mutants 30 of 30 and 18 of 20
record-1-4-top-1,2026-12-22,audio_array,signoff,0.090,,0.015,,0,134425,c7f9374,signoff run --record beside the tile's run: SIGNOFF FAIL on levels (no run of the tile had judged its GDS yet) and tile power counted by Liberty only (2.53 mW); run again
record-1-4-top-2,2026-12-22,audio_array,signoff,0.090,,0.015,,0,134425,c7f9374,signoff run --record after the tile's: SIGNOFF PASS; 29 checks; 154.44 mW; mutants 28 of 30 and 20 of 20; own checks on this build all pass
release-1-4-tile,2026-12-22,audio_tile,signoff,0.034,,0.013,,0,15200,5b0f92b,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; setup on an SRAM read (estimate); final DEF equal to the record build
release-1-4-top,2026-12-22,audio_array,signoff,0.090,,0.015,,0,134425,5b0f92b,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 30 checks pass; 154.44 mW; IR sum 1.461% VDD 1.440% VSS; final DEF equal to the record build
release-1-4-own-checks,2026-12-22,array,final,0.026,,0.014,,,134425,5b0f92b,flat timing met (+25.7 ps setup SS at m_axis_tdest[3], +34.1 ps on SRAM reads, estimate; +14.2 ps hold FF); clock arrivals met; IR sum; targets met; scan shift; four-state check; hand-off
ci-1-4,2026-12-22,array,ci,,,,,,,cdab7ed,.ci/run on a clean clone with an empty HOME: 14 of 14 pass in about 14 min (bench coverage and mutants 175 s tile and 379 s top); a first try under env -i failed the six layout steps because FLOW_HOME was unset
release-1-5-tile,2026-12-23,audio_tile,signoff,0.034,,0.013,,0,15200,9032b46,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 29 checks pass; bench with the backpressure run's tready streaks; final DEF equal to the build of e291173
release-1-5-top,2026-12-23,audio_array,signoff,0.090,,0.015,,0,134425,9032b46,make signoff SIGNOFF_RUN_ARGS=--release: SIGNOFF PASS; 30 checks pass; 154.44 mW; mutants 28 of 30 and 20 of 20; final DEF equal to the build of e291173
release-1-5-own-checks,2026-12-23,array,final,0.026,,0.014,,,134425,9032b46,flat timing met (+25.7 ps setup SS; +14.2 ps hold FF); clock arrivals met; IR sum 1.461% VDD 1.440% VSS; targets met; scan shift; four-state check; hand-off
ci-1-5,2026-12-23,array,ci,,,,,,,0b42e3f,.ci/run on a clean clone with an empty HOME: 14 of 14 pass in about 13 min (bench coverage and mutants 152 s tile and 362 s top)
