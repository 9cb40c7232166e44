level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,util_pct,note
divrx_comb,1,d90c1de,signoff_try,0.196,0.000,0.002,51,0,123564,50.90,growth 1.15 from the plan; port_buffers failed on 7 ports; hold at fast aged
divrx_comb,2,d90c1de,signoff_try,0.757,0.000,0.073,34,0,124518,52.10,port buffers; hold at both fast corners; root buffer at the pin; trunks held to Metal4-Metal5
divrx_comb,3,d90c1de,signoff_try,0.759,0.000,0.066,0,0,124546,52.10,Metal3 adjustment 0.3; slew 0.928 ns on 7 scan_en tree pins
divrx_comb,4,d90c1de,place,0.357,0.000,,,,119293,51.56,slow aged with ideal clock on placement estimates
divrx_comb,4,d90c1de,cts,0.640,0.000,0.101,,,124092,52.05,115 hold buffers
divrx_comb,4,d90c1de,global_route,0.675,0.000,0.100,0,,,,36 hold buffers; scan_en repaired with its case lifted
divrx_comb,4,d90c1de,route,0.776,0.000,0.070,0,0,124876,52.13,flow extraction at nominal RC
divrx_comb,4,d90c1de,signoff_try,0.745,0.000,0.056,0,0,124876,52.13,recovery of core_rst_n at slow aged; hold at fast aged
divrx_comb,4,d90c1de,signoff_full,0.745,0.000,0.056,0,0,124876,52.13,layout checks pass; structure gatesim mutants record fail
divrx,1,7a731b4,signoff_try,0.049,0.000,0.013,8,0,254987,49.89,partition views without derates; stock tree; antenna at an SRAM address pin; slew 0.996 ns on a partition scan output
divrx,2,7a731b4,signoff_try,0.152,0.000,-0.011,6,3,256130,49.90,gated trees collapsed; SRAM address diodes left M2 spacing at the SRAM pins and no antenna cure
divrx,3,7a731b4,signoff_try,0.263,0.000,0.078,7,0,259420,49.93,no SRAM diodes; antenna margin 50; hold margin 0.15; slew 1.076 ns on partition scan outputs
divrx,4,7a731b4,place,-0.288,-0.349,,,,243712,49.77,eq_ready from eq_valid with ideal clocks on placement estimates
divrx,4,7a731b4,cts,0.081,0.000,0.150,,,,,tree latency 3.1 ns; partition registers within 0.09 to 0.22 ns of the top's mean
divrx,4,7a731b4,global_route,0.260,0.000,0.150,3,,,,
divrx,4,7a731b4,route,0.211,0.000,0.095,3,0,,,flow extraction at nominal RC; second detailed route call closed 2 violations
divrx,4,7a731b4,signoff_try,0.202,0.000,0.069,3,0,257610,49.92,buffer beside each partition output; all eight groups pass
divrx,5,b4b3239,place,-0.087,-0.087,,,,244555,49.78,eq_ready from eq_valid with ideal clocks on placement estimates; new top RTL
divrx,5,b4b3239,cts,0.229,0.000,0.150,,,,,partition registers within 0.16 to 0.18 ns of the top's mean
divrx,5,b4b3239,global_route,0.489,0.000,0.150,0,,,,
divrx,5,b4b3239,route,0.446,0.000,0.099,0,0,,,third detailed route call closed one SRAM pin violation
divrx,5,b4b3239,signoff_try,0.483,0.000,0.057,0,0,257654,49.92,partitions ahead of the top segment in each core chain; SRAMs 0.21 um off the rows; equiv and rtl pass
divrx_comb,4,2dc46b1,signoff_full,0.745,0.000,0.046,0,0,124876,52.13,SIGNOFF PASS (28 checks) with fresh corners on the kit's Liberty and the partition bench; recorded in runs/signoff.csv
divrx,5,97e6fb5,signoff_full,0.483,0.000,0.050,0,0,257654,49.92,SIGNOFF PASS (30 checks) with the partition's run standing for its drc and lvs; flat timing misses hold by 0.046 ns at fast aged; 50 trunk faults
divrx_comb,5,6a0c5e4,place,0.406,0.000,,,,127639,51.31,LANES = 3; 4,545 cells at synthesis; core sized by the run 4 growth factors
divrx_comb,5,6a0c5e4,cts,0.709,0.000,0.100,,,132950,51.84,128 hold buffers
divrx_comb,5,6a0c5e4,global_route,0.551,0.000,0.100,0,,,,41 hold buffers
divrx_comb,5,6a0c5e4,route,0.631,0.000,0.087,0,0,133661,51.91,49 trunk nets pass
divrx_comb,5,6a0c5e4,signoff_try,0.557,0.000,0.047,0,0,133661,51.91,layout checks pass; bench failed on the bench being rewritten for LANES = 3
divrx,6,a4ef208,place,0.140,0.000,,,,,,LANES = 3 top on the run 5 partition; old clock flow
divrx,6,a4ef208,cts,0.569,0.000,0.150,,,,,partition registers 0.12 to 0.16 ns after the top's mean
divrx,6,a4ef208,global_route,0.163,0.000,0.150,0,,,,
divrx,6,a4ef208,route,0.179,0.000,0.071,0,0,,,
divrx,6,a4ef208,signoff_try,0.146,0.000,0.086,0,0,,,slack and electrical only; trunk report fails
divrx_comb,5,f8bb1ca,signoff_full,0.557,0.000,0.047,0,0,133661,51.91,SIGNOFF PASS (29 checks) with the partition's own bench as the design's; views rewritten on the LEF's via resistance; recorded
divrx,7,dd095d3,place,0.411,0.000,,,,,,partition branch; channels of 29.82 um on the Metal5 tracks
divrx,7,dd095d3,cts,0.068,0.000,0.150,,,,,
divrx,7,dd095d3,global_route,0.108,0.000,0.150,0,,,,
divrx,7,dd095d3,route,-0.105,-0.105,0.094,0,0,,,trunk nets routed first without timing
divrx,7,dd095d3,eco,0.207,0.000,0.121,0,0,,,repair on the extracted layout; 6 trunk faults
divrx,7,16e08a3,signoff_try,0.333,0.000,0.113,0,0,280670,49.92,whole sign-off failed electrical: partition scan outputs at 1.24 ns on 700 um channel wires from their sg13g2_buf_1 port buffers; 1 trunk fault
divrx_comb,6,c2dabb7,place,0.469,0.000,,,,127633,51.31,output ports on held sg13g2_buf_4
divrx_comb,6,c2dabb7,cts,0.446,0.000,0.100,,,132754,51.82,
divrx_comb,6,c2dabb7,global_route,0.546,0.000,0.100,0,,,,wires over 500 um split; slew margin 20%
divrx_comb,6,c2dabb7,route,0.568,0.000,0.070,0,0,133636,51.91,52 trunk nets pass
divrx_comb,6,c2dabb7,signoff_full,0.578,0.000,0.045,0,0,133636,51.91,SIGNOFF PASS (29 checks); recorded
divrx,8,c2dabb7,place,0.341,0.000,,,,,,on the run 6 partition
divrx,8,c2dabb7,cts,0.026,0.000,0.150,,,,,
divrx,8,c2dabb7,global_route,0.315,0.000,0.150,0,,,,
divrx,8,c2dabb7,route,0.119,0.000,0.078,0,0,,,22 trunk faults
divrx,8,c2dabb7,eco,0.186,0.000,0.099,0,0,,,repair with slew and capacitance on the extracted wires
divrx,8,c2dabb7,signoff_full,0.200,0.000,0.094,0,0,281530,49.92,SIGNOFF PASS (30 checks); recorded; flat timing +0.200/+0.045 ns; 22 trunk faults
divrx_comb,6,3d3f5ec,release,0.578,0.000,0.045,0,0,133636,51.91,signoff run --release: SIGNOFF PASS (30 checks with record)
divrx,8,3d3f5ec,release,0.200,0.000,0.094,0,0,281528,50.10,signoff run --release: SIGNOFF PASS (31 checks with record)
divrx_comb,6,3d3f5ec,signoff_clean,0.578,0.000,0.045,0,0,133636,51.91,make signoff from a clean checkout: SIGNOFF PASS with record
divrx,8,3d3f5ec,signoff_clean,0.200,0.000,0.094,0,0,281528,50.10,make signoff from a clean checkout: SIGNOFF PASS with record; own checks fail only the top trunk report (22 faults); make handoff passed
divrx,9,6b45754,cts,0.026,0.000,0.150,,,,,26 tree buffers moved out of the spine's 30 um corridor
divrx,9,6b45754,global_route,0.319,0.000,0.150,0,,,,
divrx,9,6b45754,route,0.130,0.000,0.082,0,0,,,trunk nets routed again after the whole route; trial rounds for nets off the trunk layers
divrx,9,6b45754,eco,0.188,0.000,0.114,0,0,,,repair rounds kept one trunk round; widening step clean on its second try; trunk report 0 faults of 230 nets
divrx,9,6b45754,signoff_full,0.199,0.000,0.103,0,0,281624,50.10,SIGNOFF PASS (30 checks); recorded; flat timing +0.199/+0.045 ns; all own checks pass
divrx_comb,6,6a73fd5,signoff_clean,0.578,0.000,0.045,0,0,133636,51.91,make signoff from a clean checkout: SIGNOFF PASS with record
divrx,9,6a73fd5,signoff_clean,0.199,0.000,0.103,0,0,281624,50.10,make signoff from a clean checkout: SIGNOFF PASS with record; all own checks pass (trunk reports and stricter antenna deck included); make handoff passed; 10 of 10 steps
divrx,9-pad,6b45754,route,0.324,0.000,0.117,0,0,,50.30,trial (runs/route_first_pass.rst): one free site beside the ten densest masters; first pass 3777 violations and no restart; 4092 um of trunk wire at the default width and 43 trunk faults; dropped
divrx_comb,6,0ee5ef8,release,0.578,0.000,0.045,0,0,133636,51.91,release 1.1: signoff run --release: SIGNOFF PASS (30 checks with record)
divrx,9,0ee5ef8,release,0.199,0.000,0.103,0,0,281624,50.10,release 1.1: signoff run --release: SIGNOFF PASS (31 checks with record); power 102.84 mW with the partition at 20.30 mW
divrx_comb,6,0ee5ef8,signoff_clean,0.578,0.000,0.045,0,0,133636,51.91,release 1.1: make signoff from a clean checkout beside the lock: SIGNOFF PASS with lock and record
divrx,9,0ee5ef8,signoff_clean,0.199,0.000,0.103,0,0,281624,50.10,release 1.1: make signoff from a clean checkout: SIGNOFF PASS with lock and record; final.def as top run 9; every own check and make handoff passed; 10 of 10 steps in 2391 s
divrx_eco,1,3cd3bb2,signoff_try,0.267,0.000,0.103,0,0,283823,50.13,first whole ECO sign-off on the exact change list: 31 checks pass; record has no row yet; earlier change lists that reused nets by pattern failed equiv on 810 registers (runs/eco.rst)
divrx_eco,1,4be3420,signoff_full,0.267,0.000,0.103,0,0,283823,50.13,signoff run --record: SIGNOFF PASS (31 checks); frozen: 802 cells added, 576 removed, 0 resized or moved, 3356 nets rerouted
divrx_comb,6,4be3420,release,0.578,0.000,0.045,0,0,133636,51.91,release 1.2: signoff run --release: SIGNOFF PASS (30 checks with record); partition unchanged
divrx_eco,1,4be3420,release,0.267,0.000,0.103,0,0,283823,50.13,release 1.2: signoff run --release: SIGNOFF PASS (32 checks with record and frozen)
divrx_comb,6,71c78ba,signoff_clean,0.578,0.000,0.045,0,0,133636,51.91,release 1.2: make signoff from a clean checkout beside the lock: SIGNOFF PASS with lock and record; hand-off GDS/LEF/netlists/Liberty as release 1.1's
divrx,9,71c78ba,signoff_clean,0.199,0.000,0.103,0,0,281624,50.10,release 1.2: release 1.1's top rebuilt byte for byte: SIGNOFF PASS with lock and record
divrx_eco,1,71c78ba,signoff_clean,0.267,0.000,0.103,0,0,283823,50.13,release 1.2: make signoff from a clean checkout: ECO top byte for byte as signed off; SIGNOFF PASS (32 checks) with lock and record; own checks and make handoff-eco passed; 16 of 16 steps in 4274 s
divrx_comb,7,41e4ea0,signoff_full,0.577,0.000,0.055,0,0,136381,52.19,release 1.3 partition: 10 spare clusters (130 spares); clock pin 0.40 um wide; signoff run --record: SIGNOFF PASS (29 checks)
divrx,10,41e4ea0,signoff_full,0.271,0.000,0.076,0,0,285587,50.14,release 1.3 top: folded closing word; 22 spare clusters (286 spares); trunks routed alone and held (3 of 243 with the signal nets under their rule); no widening; trunk report 0 faults; signoff run --record: SIGNOFF PASS (30 checks)
divrx_comb,7,c91bd9b,release,0.577,0.000,0.055,0,0,136381,52.19,release 1.3: signoff run --release: SIGNOFF PASS (30 checks with record)
divrx,10,c91bd9b,release,0.271,0.000,0.076,0,0,285587,50.14,release 1.3: signoff run --release: SIGNOFF PASS (31 checks with record)
divrx_comb,7,c91bd9b,signoff_clean,0.577,0.000,0.055,0,0,136381,52.19,release 1.3: make signoff from a clean checkout beside the lock: final.def as signed off; SIGNOFF PASS with lock and record
divrx,10,c91bd9b,signoff_clean,0.271,0.000,0.076,0,0,285587,50.14,release 1.3: make signoff from a clean checkout: final.def as signed off; SIGNOFF PASS (31 checks) with lock and record; own checks and make handoff passed; 10 of 10 steps in 3308 s; make rebuild-1.2 passed (both released hashes)
divrx_comb,8,6d674aa,signoff,0.528,0.000,0.015,0,0,148008,52.22,release 2.0: memory test; whole run with --record: SIGNOFF PASS (29 checks)
divrx,11,6d674aa,signoff,0.540,0.000,0.129,12,0,309050,50.32,release 2.0: memory test; whole run with --record: SIGNOFF PASS (30 checks); GR overflow 12 in the read-out gap cleared by DR; trunk report 1 fault (open)
divrx_comb,8,6d674aa,signoff_clean,0.528,0.000,0.015,0,0,148008,52.22,release 2.0: make signoff from a clean checkout beside the lock: final.def as the record run's; SIGNOFF PASS (30 checks) with lock and record
divrx,11,6d674aa,signoff_clean,0.540,0.000,0.129,12,0,309050,50.32,release 2.0: make signoff from a clean checkout: final.def as the record run's; SIGNOFF PASS (31 checks) with lock and record
divrx_comb,8,6d674aa,release,0.528,0.000,0.015,0,0,148008,52.22,release 2.0: signoff run --release: SIGNOFF PASS (30 checks with record)
divrx,11,6d674aa,release,0.540,0.000,0.129,12,0,309050,50.32,release 2.0: signoff run --release: SIGNOFF PASS (31 checks with record); make rebuild-1.3 passed (both released hashes); kit's extra DRC rules PASS in 4484 s
divrx,12,3d9a767,signoff,0.483,0.000,0.110,20,0,309050,50.32,release 2.0: trunk route in mirroring rounds (4 tree buffers mirrored; 0 trunks off their layers); whole run with --record: SIGNOFF PASS (30 checks); trunk report 227 nets 0 faults; GR overflow 20 tracks in 19 gcells all in the read-out gap (run 11's global route measured again; its 12 does not reproduce) cleared by DR
divrx_comb,8,3d9a767,signoff_clean,0.528,0.000,0.015,0,0,148008,52.22,release 2.0: make signoff from a clean checkout beside the lock: final.def as the record run's (4c42707c); SIGNOFF PASS (30 checks) with lock and record
divrx,12,3d9a767,signoff_clean,0.483,0.000,0.110,20,0,309050,50.32,release 2.0: make signoff from a clean checkout: final.def as the record run's (e0ff0987); SIGNOFF PASS (31 checks) with lock and record; every own check passed (trunk reports 0 faults); 11 of 11 steps in 2768 s
divrx_comb,8,3d9a767,release,0.528,0.000,0.015,0,0,148008,52.22,release 2.0: signoff run --release in the clean run's build: SIGNOFF PASS (30 checks with record)
divrx,12,3d9a767,release,0.483,0.000,0.110,20,0,309050,50.32,release 2.0: signoff run --release in the clean run's build: SIGNOFF PASS (31 checks with record); make rebuild-1.3 passed (both released hashes); kit's extra DRC rules PASS in 2926 s, no marker
divrx,13,66b7ff0,route,0.365,0.000,0.106,0,0,,,read-out gap (runs/read_out_gap.rst): whole global route after the repairs; nets joining several pins of one SRAM held above Metal2; cuts 0.45 and 0.1 on Metal2 and Metal4; overflow 0 after the repairs and 0 in the signal route (release 2.0: 20 and 90); floorplan to tree as release 2.0; trunk report 227 nets pass; signoff --only routing PASS
divrx_comb,9,a9e0ac1,signoff_try,0.357,0.000,0.034,10,0,152580,,release 2.1 first gated partition: forward run 21.48 -> 16.17 mW at sign-off's power check; gate enables from the reset input took setup to +0.19 ns until a flag on the free clock held the gates open; overflow 10 tracks at the channel mouths
divrx_comb,10,46c7a9c,signoff,0.408,0.000,0.060,1,0,150735,52.48,release 2.1 partition: gates to the middle of their registers, soft blockages at the channel mouths, placer with the route's capacities, whole route after repairs; overflow 10 -> 1; SIGNOFF PASS (29 checks) with --record; final.def 02a60a94
divrx,14,8f6f20a,route,0.243,0.000,0.100,0,0,,,release 2.1 top without gate placement: the trunks alone failed global route (GRT-0116); with gates in the middle of their registers a locked first buffer found room 190 um from one gate (2.3 ns at its input, hold -0.55 ns)
divrx,15,9c96e49,signoff,0.436,0.000,0.112,0,0,313621,50.37,release 2.1 top: gates moved beside a first buffer locked over 50 um away; trunk route's diode taken into the held layout; overflow 0 before detailed routing; SIGNOFF PASS (30 checks) with --record; flat block power 41.96 mW (release 2.0 71.49)
divrx_comb,11,a46f717,signoff_clean,0.408,0.000,0.060,1,0,150735,52.48,release 2.1: make signoff from a clean checkout: final.def as the record run's (02a60a94); SIGNOFF PASS (30 checks) with lock and record
divrx,16,a46f717,signoff_clean,0.436,0.000,0.112,0,0,313621,50.37,release 2.1: make signoff from a clean checkout: final.def as the record run's (44f723e4); SIGNOFF PASS (31 checks) with lock and record; own checks pass but the top's trunk report (3 faults on 2 of 311 nets); flat power 41.96 mW; 10 of 11 steps in 3390 s
divrx_comb,11,a46f717,release,0.408,0.000,0.060,1,0,150735,52.48,release 2.1 (bed1b72, same layouts): signoff run --release in the clean run's build: SIGNOFF PASS (30 checks with record)
divrx,16,a46f717,release,0.436,0.000,0.112,0,0,313621,50.37,release 2.1 (bed1b72, same layouts): signoff run --release in the clean run's build: SIGNOFF PASS (31 checks with record); make rebuild-2.0 passed (both released hashes)
divrx,17,72c6e63,rebuild,0.436,0.000,0.112,0,0,313621,50.37,first 2.1 flow rebuilt on this release's machine: final.def 0376522c (twice) and 1a73ec10 (twice; a46f717 archive and 8 threads); not the release run's 44f723e4: the signal route's first call reached its 300 s limit; trunk report 3 faults on 2 nets; timing-only sign-off setup 0.436 / hold 0.426 slow aged
divrx,18,a907e67,signoff_clean,0.411,0.000,0.115,0,0,313621,50.37,release 2.1: make signoff from a clean checkout: trunk route's pin-edge keepout removed and mirror rounds search crowding trunks; 0 trunk nets off their layers after round 5; trunk report pass on 311 nets; final.def 40f22c5e (as a scratch build); SIGNOFF PASS (31 checks) with lock and record; every own check passes; flat power 41.93 mW; 11 of 11 steps in 5332 s
divrx_comb,12,a907e67,signoff_clean,0.408,0.000,0.060,1,0,150735,52.48,release 2.1: make signoff from a clean checkout: final.def as the first build's (02a60a94); SIGNOFF PASS (30 checks) with lock and record
divrx_comb,13,292ef22,signoff,0.247,0.000,0.016,8,0,153656,52.77,first 6.666 ns partition: setup repair on the global routes (psum_data outputs -0.309 ns without it); utilization 52.77% outside 52 +- 0.5 with release 2.1's growth factors; SIGNOFF 29 checks pass but record
divrx,19,292ef22,signoff_try,0.333,0.000,0.104,0,0,,,first 6.666 ns top: eq_ready restructured (+0.477 ns at global route); trunk report FAIL on clknet_11_3_0_core_clk (2.5 um on Metal4); flat timing +0.318 / +0.016 ns; partitions +0.107 ns late at slow aged (window 0.10)
divrx,20,6f8f690,signoff_try,0.145,0.000,0.093,0,0,,,branch aimed 0.08 ns early; the same trunk net off its layers; setup lost on an eq_cfg input path behind a hold delay cell
divrx,21,6f8f690,route,,,,0,0,,,trunk buffer moved 10.08 um along its row and turned in round 3: 0 trunk nets off their layers; trunk report pass on 333 nets; superseded by the partition's new outline
divrx_comb,14,a0c0f29,signoff_record,0.224,0.000,0.038,4,0,155008,52.34,partition core from growth measured at 6.666 ns (1.056 x 1.058): 1467.36 x 733.32 um; final.def 325bd1c4 in three builds; SIGNOFF PASS with --record
divrx,22,a0c0f29,signal_route,,,,,,,,first top on the new partition outline: signal route call with the exact solver circled over 17 minutes (13 to 22 violations) and was stopped
divrx,23,888a8f8,signoff_record,0.441,0.000,0.105,0,0,316838,50.37,release 3.0 top: signal route calls ahead of the last leave their violations to the next (85 to 106 left; last call clears them in 128 s); trunk report pass on 320 nets; flat timing +0.421 / +0.038 ns; window +0.001 to +0.055 ns; flat power 48.44 mW; SIGNOFF PASS with --record; final.def 0279e6bd
divrx_comb,15,71b9be0,signoff_clean,0.224,0.000,0.038,4,0,155008,52.34,release 3.0 layouts: make signoff from a clean checkout (10 of 11 steps; make handoff's read-back failed and passed with 121e408's script); final.def 325bd1c4 as the working build; SIGNOFF PASS (30 checks) with lock and record; signoff run --release PASS (30 checks; 597 s)
divrx,24,71b9be0,signoff_clean,0.441,0.000,0.105,0,0,316838,50.37,release 3.0 layouts: the same clean run; final.def 0279e6bd in three builds; SIGNOFF PASS (31 checks) with lock and record; signoff run --release PASS (31 checks; 1100 s); own checks all pass; extra DRC rules: drc PASS with one M4.d marker in the extra report (open)
divrx,25,f76c87a,signal_route,,,,0,,,,release 3.1 netlist (10719 cells of its own): the fifth signal route call left 7 violations at the pin rows of buffer SRAMs u_readout1 and u_readout3 (Metal2); the slew repair's extraction refused the layout
divrx,26,f76c87a,signal_route,,,,0,,,,with route_extra_calls 2 in the working tree: the sixth call left none; the extraction refused two held trunks that touch on TopMetal1 (2 nm)
divrx,27,a23d6be,signoff_record,0.476,0.000,0.077,0,0,316230,50.36,with the held-layout extraction hook: layout passed; SIGNOFF PASS (30 checks); trunk report failed on clknet_11_0__f_core_clk (2.5 um on Metal4); final.def 7894a8de
divrx,28,55b40d9,signal_route,,,,0,,,,trunk buffer window with its far end: clkbuf_leaf_0_core_clk moved 20.16 um and no trunk off its layers; calls 5 to 7 left 1 2 and 1 violations at u_readout0's pin row and the stage stopped
divrx,29,9e2cd11,signoff_record,0.476,0.000,0.078,0,0,316230,50.36,release 3.1 top: macro pins beside a violation freed; the fifth call left none; SIGNOFF PASS (30 checks) with --record; final.def 4aca1071; flat +0.421 / +0.038 ns; window -0.154 to -0.084 ns (open); flat power 48.58 mW
divrx_comb,16,9e2cd11,signoff_record,0.224,0.000,0.038,4,0,155008,52.34,release 3.1: partition unchanged (final.def 325bd1c4); SIGNOFF PASS (29 checks) with --record and the same figures
divrx,30,0db9fe9,final,0.303,0.000,0.104,0,0,,50,trial layout of the llr_valid clear with the unchanged flow (not signed off): branch -0.085 ns on the estimate and -0.262 to -0.273 ns on the flow's extraction; flat timing (flow source) -0.101 ns slow aged and -0.011 ns fast; final.def c5f58e2f
divrx,31,ba6f6bc,final,0.315,0.000,0.100,0,0,,50,first two-route top (the commit's flow with the stage count rounded to the nearest): probe = run 30 (c5f58e2f) with window -0.094 ns slow aged to -0.008 ns fast in the flow's measure; final aim -0.018 ns; final route kept 2 stages at +0.047 ns on the estimate; window +0.043 to +0.047 ns; final.def 9b115bc3; not signed off
divrx,32,ba6f6bc,final,0.225,0.000,0.081,0,0,,50,two-route top: stage count leaves the partitions at the aim or early; probe window -0.088 to -0.006 ns; final aim -0.016 ns; 1 stage with buf_4 pin drivers at -0.045 ns on the estimate; window -0.048 to +0.007 ns in the flow's measure; final.def 13d62e6c; the clean make signoff of 1ec6c44 rebuilt it and failed check-top (3 enable drivers 42 to 60 um from their macro pins after the tree stage's setup repair)
divrx,33,5e26df5,signoff_record,0.311,0.000,0.068,0,0,314570,50.35,top of run 32 (not released): SIGNOFF PASS (30 checks) with --record; flat timing (sign-off source) setup +0.311 ns and window -0.058 ns (slow aged) to +0.003 ns (fast)
divrx,34,ab575d3,final,0.334,0.000,0.099,0,0,,50,release 3.2 top: enable drivers locked from the tree stage; probe window -0.064 to -0.009 ns; final aim +0.002 ns; 1 stage, pin drivers buf_8 and buf_4 at -0.011 to -0.015 ns on the estimate; window -0.022 to +0.005 ns in the flow's measure; enable drivers within 35.6 um; final.def 3abac0bc
divrx,35,b6f729f,signoff_record,0.322,0.000,0.103,0,0,314635,50.35,release 3.2 top of run 34: SIGNOFF PASS (30 checks) with --record; flat timing (sign-off source) setup +0.322 ns, hold +0.038 ns (fast), window -0.031 (slow), -0.032 (slow aged), -0.017 (typical), +0.001 (fast), +0.000 ns (fast aged)
divrx,36,4bf7fcb,final,0.247,0.000,0.095,0,0,,50,release 3.2 top: SRAM clock drivers at size 8 or more (3 resized); probe window -0.071 to -0.008 ns; final aim +0.032 ns; 1 stage with buf_4 pin drivers at +0.012 to +0.015 ns on the estimate; window -0.017 to +0.010 ns in the flow's measure; SRAM clock pins 0.071 ns; final.def 34a755e9
divrx,37,4bf7fcb,signoff_record,0.337,0.000,0.074,0,0,314110,,release 3.2 top of run 36: SIGNOFF PASS (30 checks) with --record; flat timing (sign-off source) setup +0.337 ns, hold +0.038 ns (fast), window -0.026 (slow), -0.028 (slow aged), -0.011 (typical), +0.006 (fast), +0.006 ns (fast aged); clock slew 0.260 ns, SRAM pins 0.071 ns
divrx,38,0fdb2b7,signoff_release,0.337,0.000,0.074,0,0,314110,50.34,clean make signoff of release 3.2 (THREADS=8): 12 of 12 steps in 5419 s; both levels rebuilt byte for byte (top final.def 34a755e9); SIGNOFF PASS 30 and 31 checks with lock and record; flat window -0.026 to +0.006 ns; flat power 48.30 mW
