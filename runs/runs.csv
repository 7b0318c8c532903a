run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
part-synth-1,mbt_part,synthesis,-1.099,-96.29,,,,525898,20780,N_LANES 4; area holds the two SRAMs
part-synth-2,mbt_part,synthesis,-0.867,-20.02,,,,408905,12861,N_LANES 2; area holds the two SRAMs
part-synth-3,mbt_part,elaboration,,,,,,,,N_LANES 3 refused at elaboration
part-place-1,mbt_part,placement,0.631,0.00,-0.561,,,411936,23420,test pins free; utilization 0.510
part-place-2,mbt_part,placement,1.160,0.00,-0.280,,,413299,23342,functional case analysis; utilization 0.511
part-place-3,mbt_part,placement,1.085,0.00,0.085,,,412025,23230,SRAM clock offset before the tree; utilization 0.510
part-eq-1,mbt_part,global placement,,,,,,,,netlist with scan stitched proved equal to the RTL
part-early-1,mbt_part,placement,,,,,,,,early sign-off of part-place-3: lock exceptions constrained sdc pass
check-floorplan-1,mbt_part,placement,,,,,,,,spoiled copy of part-place-3: 6 targets missed as meant
top-synth-1,mbt_top,synthesis,-2.307,-1495.93,,,,3071343,30370,partitions as boxes; area holds partitions and SRAMs
top-place-1,mbt_top,placement,-1.947,-66.19,-0.682,,,622624,36292,test pins free; dwell_run open; constrained check bypassed
top-place-2,mbt_top,placement,-0.687,-11.47,-0.730,,,601426,34115,functional case analysis; SRAM read into BIST compare
top-place-3,mbt_top,placement,0.055,0.00,0.198,,,601303,34215,SRAM clock offset before the tree
top-place-4,mbt_top,placement,0.271,0.00,0.198,,,604805,34424,partition 0 flush with the north edge
top-place-5,mbt_top,placement,0.322,0.00,0.198,,,669414,35803,newer top RTL; strip 465.3 um; utilization 0.534
top-place-6,mbt_top,placement,0.371,0.00,0.181,,,661429,34992,explicit u_part0 to u_part3; strip 462.9 um; utilization 0.530
top-early-1,mbt_top,placement,,,,,,,,early sign-off of top-place-6: lock exceptions constrained pass; sdc lacks port entries for drivers loads scan and shift
top-early-2,mbt_top,placement,,,,,,,,early sign-off of top-place-6 with a catch-all port entry (driver buf_4; 10 fF; 3 ns): lock exceptions constrained sdc pass
part-route-1,mbt_part,final,1.736,0.00,-0.023,0,0,437621,64617,SRAM lead aimed at 0.9 ns from the root; 0.72 ns routed; hold into u_table A_DIN missed after fill
part-route-2,mbt_part,final,1.323,0.00,0.037,0,0,439127,64735,tree aims 1.1 ns for 0.81 to 0.83 ns routed; ECO repairs hold to 0.1 ns
part-timing-1,mbt_part,final,,,,,,,,sign-off slack electrical clocks of part-route-2: slack and clocks pass; electrical fails on 60 ports without a buffer
part-route-3,mbt_part,final,1.580,0.00,0.021,0,0,440128,64998,every port buffered; decap in 92.0% of free sites; utilization 0.545
part-timing-2,mbt_part,final,0.927,,0.091,,,,,sign-off slack electrical clocks of part-route-3 pass
top-route-1,mbt_top,global route,0.080,0.00,0.100,28.6%,,,,strip 462.9 um; global route fails; 28.6% of the die over capacity
top-route-2,mbt_top,global route,0.247,0.00,0.100,9.1%,,,,strip 593.0 um (strip utilization 0.42); global route fails
top-route-3,mbt_top,global route,0.091,0.00,0.100,8.6%,,,,as top-route-2 with placement density 0.50 and routability-driven placement; global route fails
top-route-4,mbt_top,global route,0.200,0.00,0.100,4.8%,,,,strip 701.1 um (0.35); lighter layer adjustments; sample port buffers far from their pins; global route fails
top-route-5,mbt_top,detailed route,-1.433,-5.28,0.085,3.3%,148,733146,156534,inputs that feed only partitions unbuffered; routed with 148 shorts of the top's TopMetal1 stripes against the partition abstract's TopMetal1 obstruction; stopped in the ECO
top-route-6,mbt_top,global route,-0.059,,0.098,3.3%,,,,partition abstract without its TopMetal1 obstruction; detailed route started
part-route-4,mbt_part,final,0.938,0.00,0.101,0,0,438136,68056,outline from the measured growth 1.125: die 1456.6 x 737.5 um; utilization 0.518 (project check 51.4%); ECO and final time the extracted wires read back
part-fill-1,mbt_part,final,,,,,,,,fill of part-route-4 by the kit's platform rules: Metal1 to Metal5 at 41.0 19.9 24.0 26.0 27.3%
part-fill-2,mbt_part,final,,,,,,,,fill down to 1.5 um at 0.6 um: 41.5 31.0 31.7 37.3 38.6%
part-fill-3,mbt_part,final,,,,,,,,fill 5 x 2 both ways and down to 2 x 2 at 0.6 and 0.5 um: 41.4 29.2 32.1 35.1 38.7%
part-fill-4,mbt_part,final,,,,,,,,as part-fill-3 at 0.45 um: 41.7 31.1 33.3 37.2 40.0%
part-fill-5,mbt_part,final,,,,,,,,fill down to 1 x 1 at 0.6 and 0.5 um: 41.5 35.3 35.5 41.1 42.1%
part-fill-6,mbt_part,final,,,,,,,,fill down to 1 x 1 at 0.45 um (kept): 41.7 37.2 36.8 43.2 44.5%; only TopMetal1 and TopMetal2 below their minimum
top-route-7,mbt_top,global route,,,,10.3%,,,,partition TopMetal1 free; strip 541.6 um (0.45); global route fails
top-route-8,mbt_top,global route,,,,23.6%,,,,strip 452.5 um (0.55); global route fails
top-route-9,mbt_top,final,-0.025,-0.05,0.117,3.5%,0,735124,155800,views of part-route-4; strip 681.7 um (0.35); one ECO pass left setup at -0.018 ns
top-route-10,mbt_top,final,0.004,0.00,0.117,3.5%,0,735202,155787,ECO repairs setup 50 ps beyond zero; taps moved with the taller column
check-floorplan-2,both,placement,,,,,,,,placements of part-route-4 and top-route-9: all targets met; placed partition utilization 0.486 printed and not judged; final layout of part-route-4 reads 0.518
part-layout-1,mbt_part,final,0.993,,0.079,,,,,sign-off slack electrical clocks routing antenna of part-route-4 pass
top-fill-1,mbt_top,final,,,,,,,,estimated global density of top-route-10 merged GDS: Metal1 to TopMetal2 at 43.1 38.4 37.2 44.2 43.3 45.4 46.5%; kit deck not finished
part-signoff-1,mbt_part,sign-off,0.927,0.00,0.091,0,6,440130,25246,whole run on part-route-3 at 7aab017: 25 checks pass; drc global density M2-TM2; gatesim start state; mutants 20/30 and 12/20; no record row
part-signoff-2,mbt_part,sign-off,0.993,0.00,0.079,0,2,438136,25445,whole run on part-route-4 at 29e3957 with the bench of 10:56: 26 checks pass; drc TM1.c and TM2.c only; mutants 21/30 (control 14/20 passes); IR 0.14% at 26.08 mW
top-eco-1,mbt_top,sign-off ECO,-0.511,-1.59,0.117,,0,742070,156160,flow extraction; ECO of top-route-10 on its sign-off parasitics; 148 port buffers with the west sample ports' 1470 um away; not signed off
top-eco-2,mbt_top,sign-off ECO,-0.106,-0.71,,,0,736418,155743,sign-off setup func slow; 124 west sample ports left bare; 1 capacitance miss; flow WNS +0.028; sign-off stopped after timing
top-eco-3,mbt_top,sign-off ECO,-0.075,-0.81,0.112,,0,736886,155885,sign-off setup func slow; 24 misses at the partition resets and the monopulse accumulator; rebuffer1932 382 fF; flow WNS +0.050
top-signoff-1,mbt_top,sign-off,-0.223,-2.95,0.117,,,735202,,whole run on top-route-10 at 29e3957: function logic clocks constraints power IR (0.75%) routing gatesim pass; slack electrical mutants (25/30) fail; lvs waits on the partition; drc unread at commit
part-route-5,mbt_part,final,0.724,0.00,0.140,0,0,442443,68082,spare clusters in every tile with rows; spare reach 102.5 um; utilization 0.523 (project check 51.9%)
top-route-11,mbt_top,final,0.192,0.00,,,0,,,port buffer rows west of the column; setup margin 0.2 ns; cap margin 20%; partition reset release and slope copy in RTL
top-timing-11,mbt_top,final,0.087,,,,,,,sign-off slack electrical clocks of top-route-11: setup passes; 1 slew pin (partition output wire); 4 scan outputs unbuffered
top-route-12,mbt_top,final,0.113,0.00,,,0,,,outputs driven by partition pins buffered; slew margin 20%
top-timing-12,mbt_top,final,-0.283,-1.21,,,,,,sign-off slack electrical clocks of top-route-12: register read path 13 endpoints; 5 capacitance pins at 321.9 fF; port buffers pass
top-route-13,mbt_top,detailed route,,,,,8,,,register read stage in RTL; 8 shorts of east pins to the last TopMetal1 stripe's via stack; stopped in the ECO stage
top-route-14,mbt_top,final,0.285,0.00,0.111,2789 edges,0,745718,164835,stripes on the partitions' centre lines; core widened off the east stripe; cap margin 35%; die 2212.6 x 3043.3 um
top-timing-14,mbt_top,final,0.334,0.00,0.107,,,,,sign-off slack electrical clocks antenna of top-route-14: setup hold electrical antenna pass
part-signoff-3,mbt_part,sign-off,0.770,0.00,0.129,0,2,442443,25676,make signoff from a clean checkout at a77291a: 26 checks pass; drc TM1.c and TM2.c only; mutants 21/30 with the older bench; record moved (renewed by part-record-2); IR 0.117% at 26.13 mW
top-signoff-2,mbt_top,sign-off,0.334,0.00,0.107,,8295,745718,,make signoff from a clean checkout at a77291a: slack electrical clocks equiv gatesim ir power routing pass; lvs inside/mbt_part open; mutants pass but a stale pending row; killed by the out-of-memory killer during drc (main deck 8295 markers: 8192 off-grid pins in the kit's SRAMs and 103 spacing); drc record levels not judged
bench-top-2,mbt_top,bench,,,,,,,,bench gatesim coverage mutants with the stuck-cell bench at 47cda22 on top-route-14: all pass; mutants 28/30 and 17/20
bench-part-2,mbt_part,bench,,,,,,,,bench gatesim coverage mutants with the stuck-cell bench at 47cda22 on part-route-5: all pass; mutants 26/30 and 18/20
part-record-2,mbt_part,sign-off,0.770,0.00,0.129,,,442443,,bench size structure placement routing slack power with --record on part-route-5: figures renewed in runs/signoff.csv
checks-final-2,both,final,0.285,0.00,0.111,,,,,own checks on part-route-5 and top-route-14: all ten pass; flat IR 13.44 mV at 1.25 x peak (limit 24 mV); spare reach 102.5 and 102.4 um
lvs-top-1,mbt_top,sign-off,,,,,,,,lvs with the partition's cell netlist given: stopped on the SRAM subcircuit missing from that netlist
lvs-top-2,mbt_top,sign-off,,,,,,,,lvs with the SRAM as a black box in the partition's netlist: Magic had not finished extracting the partition after 60 minutes; netlist taken out of the configuration again
bench-top-3,mbt_top,bench,,,,,,,,design bench coverage mutants with the stuck-cell steps taken out (design check refused the bind): all pass; mutants 26/30 and 17/20
bench-part-3,mbt_part,bench,,,,,,,,design bench coverage mutants with the stuck-cell steps taken out: mutants 23/30 (bar 26) and 14/20; BIST failure paths untested
part-route-6,mbt_part,final,0.723,0.00,0.140,0,0,442443,68082,fill kept 1 um inside the outline; netlist identical to part-route-5
top-route-15,mbt_top,final,0.170,0.00,0.120,,0,747600,164702,on the views of part-route-6
checks-final-3,both,final,0.170,0.00,0.119,,,,,own checks on part-route-6 and top-route-15: all ten pass; flat IR 13.37 mV at 1.25 x peak
part-signoff-4,mbt_part,sign-off,0.770,0.00,0.129,,2,442443,20733,whole run on part-route-6 at d4bc027 with --record: 26 pass; mutants 26/30 and 18/20 but failed on the stale pending row; drc open on TM1.c and TM2.c only
part-route-7,mbt_part,final,0.723,0.00,0.140,0,0,442443,68082,fill kept 2 um inside; abstract obstructs Metal1 to Metal5 but a 0.8 um pin band; netlist identical to part-route-5
top-route-16,mbt_top,final,0.248,0.00,0.113,3288 edges,0,756587,164673,on the views of part-route-7; no top shape on Metal1 to Metal5 deeper than 0.8 um inside a partition
checks-final-4,both,final,0.248,0.00,0.113,,,,,own checks on part-route-7 and top-route-16: all ten pass; flat IR 13.56 mV at 1.25 x peak (limit 24 mV); spare reach 102.5 and 104.3 um
part-route-8,mbt_part,final,0.723,0.00,0.140,0,0,442443,68082,abstract keeps the obstructions of the partition's shapes beside the solid ones; netlist identical to part-route-5
top-route-17,mbt_top,final,0.124,0.00,0.121,4240 edges,0,756656,164947,on the views of part-route-8
lvs-top-3,mbt_top,sign-off,,,,,,,,lvs of top-route-17: 11 of 12 pass; only the partition's inside open as before
top-timing-17,mbt_top,sign-off,-0.044,-0.044,0.088,,,756656,,slack electrical clocks routing antenna ir grid placement macros of top-route-17 at 970e609: setup misses on 1 of 13168 endpoints (u_regs.op_addr[12] to ack_rdata[6]); 1 pin over capacitance (max_cap23240/X 322.6 fF of 300); ir 0.27%; the rest pass
top-signoff-3,mbt_top,sign-off,0.266,0.00,0.112,,8548,756587,,whole run at aceb2ff on top-route-16 with --record: lvs failed (1 short and 1 wire on a partition's Metal3 in its pin band); main deck 356 band markers and 8192 SRAM pin markers; extra0 ended without a report and extra3 was stopped unfinished at landing; the rest passed
part-signoff-5,mbt_part,sign-off,0.770,0.00,0.129,,2,442443,20733,whole run on part-route-8 at fc86728 with --record: OPEN; 27 pass; drc open on TM1.c and TM2.c only (pending); mutants 26/30 and 18/20; IR 0.12%
top-par-17,mbt_top,sign-off,-0.044,-0.044,0.088,,,756656,,slack and electrical of top-route-17 at fc86728 for the ECO's parasitics: the same two misses as top-timing-17
top-eco-4,mbt_top,eco,0.138,0.00,0.122,,0,757124,164938,ECO stage on top-route-17 with the parasitics of top-par-17: 28 ports buffered; 7 cells resized for capacitance and 11 for setup; 131 nets rerouted; 0 router markers
top-eco4-timing,mbt_top,sign-off,0.051,0.00,0.107,,,757124,,slack and electrical of top-eco-4 at f2f2df6: both pass but for the two pending rows of top-route-17 that nothing fails under any more
checks-final-5,both,final,0.138,0.00,0.113,,,,,own checks on part-route-8 and top-eco-4 at 30274c7: all ten pass; flat IR 13.42 mV at 1.25 x peak (limit 24 mV); spare reach 102.5 and 106.8 um; decap 92.7 and 95.8%
top-signoff-4,mbt_top,sign-off,0.051,0.00,0.107,,8192,757124,30785,whole run at 30274c7 on top-eco-4 (-D layout=6_eco) with --record: OPEN; 27 pass; open only on pending rows: drc 8192 SRAM pin markers (tool row); lvs partition inside; levels; extra DRC rules left out; IR 0.73%
ci-5,both,ci,,,,,,,,.ci/run in a fresh clone of fd399c8 with HOME unset: 7 passed and 0 failed in 21 min 48 s
top-signoff-5,mbt_top,sign-off,0.051,0.00,0.107,,8192,757124,30785,make signoff-top at 8c07ef7 from end to end (extraction; ECO; whole run on 6_eco): OPEN; 28 pass; record 20 of 20 equal to top-signoff-4; same pending rows
extra-probe-1,mbt_top,probe,,,,,,,,kit's maximal DRC deck outside the sign-off command on 6_eco.gds in deep mode with 6 threads: no rule reported after 2 h 4 min; stopped at landing
units-1,both,synthesis,,,,,,,,make unit-cells at ac3cd65 with 2 threads: flat rebuilds give synth_cells exactly (20733 and 30785 standard cells); kept-hierarchy builds 20800 and 30579 with the same registers (3600 and 6210); its tables had a rule inside and were not used
units-2,both,synthesis,,,,,,,,make unit-cells at b844513 with 2 threads: figures equal to units-1; the tables of cells by unit in the specification
clean-signoff-6,both,sign-off,,,,,,,,make signoff from a clean clone of 6fc5618 with the partition's run beside the top's layout: the side-by-side make ran the top's fill rules before its folder existed and merged the top GDS before the partition's; top not built; partition run stopped during drc after 26 checks passed (bench and lvs among them)
corr-17,mbt_top,correlation,,,,,,,,flow/correlation.tcl on top-route-17 with the kit's via resistance: flow slow setup 0.104 and fast hold 0.105 ns; sign-off's extraction of the same layout -0.046 and 0.088 ns
top-route-18,mbt_top,final,0.186,0.00,,,0,,,experiment at fb3d016 (kit's via resistance; routed setup margin 0.35 ns) with partition and top rebuilt: 5_2_eco routed 0.069 then 0.216 ns after one pass
top-timing-18,mbt_top,sign-off,0.167,0.00,0.102,,,,,parasitics slack electrical of top-route-18 before the ECO: setup and hold pass in every mode and corner; capacitance 2 pins over (max_cap6836/X 340.5 fF and max_cap23747/X 303.9 fF of 300)
peak-window-1,both,rtl,,,,,,,,window probe bound into the RTL workload by hand at 6fc5618: peak window 130217 to 131742 ns is clk cycles 17321 to 17523; all 16 subarrays from cycle 17325; Kalman busy 17375 to 17521; 13 AXI writes and 6 table writes; reload ends at 134005 ns
peak-window-2,both,rtl,,,,,,,,make peak-window at b7c4ac6: PASS with the figures of peak-window-1; make peak-window-bad on 20000 to 21525 ns fails for lack of correlation and Kalman
ir-map-1,both,final,,,,,,,,check-flat-ir on part-route-8 final and top-eco-4 (6_eco) with 3 threads at 6fc5618: PASS; partition 30.5 mW own drop 1.51 and 1.10 mV at 1 x peak; block 156 mW; VDD 13.01 mV and VSS 13.42 mV at 1.25 x peak
ir-map-2,both,final,,,,,,,,make ir-maps at 3867725: flat IR as ir-map-1 (PASS in 10 min 50 s); maps doc/ir_map_mbt_part.png (VDD 1.89 mV VSS 1.37 mV) and doc/ir_map_mbt_top.png (VDD 13.01 mV VSS 13.42 mV) at 1.25 x peak
ir-map-3,both,final,,,,,,,,make ir-maps-bad on the outputs of ir-map-2 at 3867725: a missing voltage file and a garbled voltage line and a changed sum each fail the drawing
clean-signoff-7,both,sign-off,0.990,0.00,,,,,,make signoff from a clean clone of a9db7f5: partition FAIL on record alone (setup 0.990 ns against 0.770 recorded; drc and lvs pass); top ECO buffered 38 ports and rerouted 154 nets; top whole run stopped for the partition views on the corner extraction
top-route-19,mbt_top,final,0.321,0.00,,,0,,,on partition views timed on the sign-off extraction of each corner (2f0da1f)
top-timing-19,mbt_top,sign-off,0.305,0.00,0.102,,,,,parasitics slack electrical of top-route-19 before the ECO: setup and hold pass in every mode and corner; capacitance 1 pin over (max_cap21751/X 344.5 fF of 300)
ir-window-1,mbt_part,sign-off,,,,,,,,power and ir of part-route-8 over the peak window (130217 to 131742 ns): 29.55 mW and 0.12% (1.45 mV); both pass
corr-19,mbt_top,correlation,,,,,,,,make correlation on top-route-19 final: flow slow setup 0.321 hold 0.343 and fast setup 2.390 hold 0.116 ns; sign-off's extraction 0.306 0.324 2.467 0.102 ns
mut-top-1,mbt_top,bench,,,,,,,,design bench mutants at 011af73 (-j 3): all pass; twelve runs 8.3 s; mutants 28/30 and 18/20; subtract_reg survivor caught by reset_core; survivors corr_q mem_ack publish_wait req_wdata
mut-part-1,mbt_part,bench,,,,,,,,design bench mutants at 011af73 (-j 3): all pass; mutants 26/30 and 19/20; period count survivor caught by hold; survivors despread_last cfg_ack test_mode landing_word !start
gates-top-1,mbt_top,gatesim,,,,,,,,gatesim at 011af73 on synth.v and the 6_eco layout of the last whole run (-j 3): 24 of 24 in 294 s; both paused dwells of test=hold complete from every start
gates-part-1,mbt_part,gatesim,,,,,,,,gatesim at 011af73 on synth.v and the final layout of the last whole run (-j 3): 24 of 24 in 299 s
ci-bench-top-1,mbt_top,ci,,,,,,,,make ci-bench-top CI_JOBS=3 with the bench of 011af73: design bench coverage mutants pass; lock not applicable in this checkout; coverage lines 98.4% branches 95.2%; mutants 28/30 and 18/20
ci-bench-part-1,mbt_part,ci,,,,,,,,make ci-bench-part CI_JOBS=3 with the bench of 011af73: design bench coverage mutants pass; lock not applicable in this checkout; coverage lines 99.6% branches 98.7%; mutants 26/30 and 19/20
closing-1,both,sign-off,0.322,0.00,0.116,,,761164,,make signoff from a clean clone of 851cab4 with --release --record: both levels built with views and own checks (all pass) in 29 min; both whole runs refused the two flags together (SIGNOFF ERROR) and were made again with --record alone
part-signoff-6,mbt_part,sign-off,0.990,0.00,0.138,,0,444780,20733,"whole run at 851cab4 on the partition of closing-1 with --record (-j 14, 22 min): SIGNOFF PASS, 29 passed; power 29.64 mW; mutants 26/30 and 19/20"
ci-1,both,ci,,,,,,,,env -u HOME bash .ci/run in a fresh clone of 851cab4: 7 of 7 steps pass in 1163 s
top-signoff-6,mbt_top,sign-off,0.298,0.00,0.101,,0,761164,30763,"whole run at 851cab4 on the 6_eco layout of closing-1 with --record (-j 14, 59 min): SIGNOFF PASS, 30 passed; IR 0.82%; power 156.4 mW; mutants 28/30 and 18/20; drc with density, extra rules left out"
part-release-1,mbt_part,sign-off,0.990,0.00,0.138,,0,444780,20733,"signoff run --release at 7d7991e on the partition of closing-1 (-j 14, 10 min): SIGNOFF PASS, 30 passed, record 19 of 19; extra DRC rules left out at a release over 10,000 cells"
views-2,mbt_top,views,,,,,,,,"top models of func and shift mode on the flow's extraction, checked against flat timing on the build of 54aa00a: pass within -0.046/+0.035 ns; on the corner extraction single ports read up to 347 ps optimistic, so the models moved to it"
flat-ir-2,both,own check,,,,,,,,"flat IR with each partition copy at its own power on the build of 54aa00a: 13.19 mV VDD, 13.39 mV VSS at 1.25 x peak (estimate); copies 30.26 to 30.54 mW"
views-bad-3,both,views,,,,,,,,"make check-views-bad on the layouts of 54aa00a with the view scripts of e5b7982: all 7 damaged cases fail"
integrator-3,mbt_top,views,,,,,,,,"make check-views-top-model VIEWS_TOP_MODEL_INTEGRATOR=1 on the same views: resets read optimistic by the clock latency (rst_n 2.57 ns func slow, aresetn 2.19 ns, trst_n 0.74 ns); sample inputs up to 99 ps with driving cells"
ci-2,both,ci,,,,,,,,env -u HOME bash .ci/run in a fresh clone of 5705315 (CI_JOBS=6): 7 of 7 steps pass in 779 s
closing-2,both,sign-off,0.322,0.00,0.116,,,761164,,"make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record from a clean clone of e5b7982: layouts equal closing-1's; views-3 (5 view checks) and own checks pass; exit 0 in 53 min"
part-signoff-7,mbt_part,sign-off,0.990,0.00,0.138,,0,444780,20733,"whole run with --record inside closing-2 (-j 8): SIGNOFF PASS, 29 passed, extra DRC rules run; record unchanged"
top-signoff-7,mbt_top,sign-off,0.298,0.00,0.101,,0,761164,30763,"whole run with --record inside closing-2 (-j 8, 29.5 min): SIGNOFF PASS, 30 passed; record: 48,944 timed endpoints (4 fewer)"
views-3,both,views,,,,,,,,"make check-views inside closing-2: gds, lef, 18 sdc, partition models -0.042/+0.040 ns, top models -0.046/+0.035 ns of flat timing; all pass"
part-release-2,mbt_part,sign-off,0.990,0.00,0.138,,0,444780,20733,"make release at eddbb3a on closing-2's build (-j 11, 6.7 min): SIGNOFF PASS, 30 passed, record 19 of 19; extra DRC rules left out at a release"
top-release-1,mbt_top,sign-off,0.298,0.00,0.101,,0,761164,30763,"make release at eddbb3a on closing-2's build (-j 11, 27.5 min): SIGNOFF PASS, 31 passed, record 20 of 20; extra DRC rules left out at a release"
release-1,both,own check,0.322,0.00,0.116,,,,,"make own-checks and make check-views at eddbb3a on closing-2's build: all pass; flat IR 13.19/13.39 mV (estimate)"
eco-bench-1,mbt_top,bench,,,,,,,,"make eco-bench at c73a9e0: test=bist_tck_stopped fails on the Release 1.0 RTL (reads 0x1 where 0x9e5081 is due) and passes with every run on the patched RTL"
eco-1,mbt_top,sign-off,0.285,0.00,0.101,,0,761164,30529,"ECO 1 on the released 6_eco layout at eef5ba7: 14 spare cells, 0 cells added/removed/moved; signoff run signoff/mbt_top_eco.toml -j 11 --record (31 min): SIGNOFF FAIL, 30 passed, goals fail on nets_rerouted 146 (at most 40)"
eco-1-checks,mbt_top,own check,,,,,,,,"make eco-checks at d3759a9 on the eco-1 layout: scan shift 20 chains 0 wrong, reset state, sync reset 84, gate bench bist_tck_stopped/bist_stopped/bist_tracking/workload pass"
ci-3,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of d6b368c, beside the ECO sign-off: 7 of 7 steps pass"
eco-2,mbt_top,sign-off,0.295,0.00,0.101,,0,761164,30529,"ECO 1 with held routing at 9b4b48a on release-1's build: 32 touched nets, 14 spare cells, 0 cells added/removed/moved; make eco-signoff SIGNOFF_FLAGS=--record (-j 11, 28 min): SIGNOFF PASS, 31 passed, nets_rerouted 33 (at most 40)"
eco-2-checks,mbt_top,own check,,,,,,,,"make eco-checks at 9b4b48a on the eco-2 layout: scan shift 20 chains 0 wrong, reset state, sync reset 84, gate bench bist_tck_stopped/bist_stopped/bist_tracking/workload pass"
eco-views-2,mbt_top,views,,,,,,,,"make eco-views eco-check-views at 463e7a2 on the eco-2 layout: gds, lef, 18 sdc, partition models -0.042/+0.040 ns, top models -0.046/+0.035 ns of flat timing; all pass"
eco-release-1,mbt_top,sign-off,0.295,0.00,0.101,,0,761164,30529,"make eco-release at a88075b on the eco-2 layout (-j 11, 28 min): SIGNOFF PASS, 32 passed, record 20 of 20; extra DRC rules left out"
ci-4,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of a88075b, beside the ECO's release run: 7 of 7 steps pass in 1,057 s"
eco-2-flat,both,own check,0.329,0.00,0.116,,,,,"make check-flat-timing at 434d1ed on the eco-2 layout with its flow extraction: every mode at both corners passes"
eco-clean-1,both,sign-off,0.295,0.00,0.101,,0,761164,30529,"fresh clone of 434d1ed, empty build: make signoff (58 min), make release (39 min), make eco-all (37 min) all exit 0; ECO sign-off SIGNOFF PASS 32, record 20 of 20; DEF and netlists equal to release-1's build and eco-2"
ci-5,both,ci,,,,,,,,"env -u HOME CI_JOBS=4 bash .ci/run in a fresh clone of c56e27b: 7 of 7 steps pass in 976 s"
compact-a,mbt_top,global route,,,,,,,,"die 5,968,355 um2; COMPACT=build/trials/a: strip 440 um, partitions MX MX R0 R0, SRAMs at the strip's ends, density 0.50; stopped (two make calls raced on the ECO tree), repeated as c1"
compact-b,mbt_top,global route,,,,33%,,,,"die 5,968,355 um2; strip 440 um, R0, density 0.50 under rows 56% full: cells spread into the port rows west of the column, 9.45 m of wire, GRT-0116"
compact-c1,mbt_top,global route,0.276,,,22.4%,,,,"die 5,968,355 um2; strip 440 um, MX MX R0 R0, soft blockages, density 0.65: 8.43 m, worst 556%, GRT-0116"
compact-c2,mbt_top,global route,0.250,,,20.6%,,,,"die 5,968,355 um2; as c1 with R0 partitions: 8.15 m, worst 570%, GRT-0116"
compact-f1,mbt_top,global route,0.348,,,26.8%,,,,"die 5,968,355 um2; c1 with every unit in a region by query: 10.04 m, worst 815%, GRT-0116"
compact-g1,mbt_top,global route,0.319,,,26.1%,,,,"die 5,968,355 um2; c2 with the delay lines held beside the sum at mid-height: 9.00 m, worst 869%, GRT-0116"
compact-p1,mbt_top,global route,0.288,,,15.4%,,,,"die 6,035,552 um2; plan 1 at the goal (strip 462 um): SRAMs at the ends, soft blockages, density 0.65, R0: 8.20 m, worst 491%, GRT-0116"
compact-p1m,mbt_top,global route,0.317,,,17.4%,,,,"die 6,035,552 um2; p1 with u_part0 and u_part1 mirrored: 8.41 m, worst 484%, GRT-0116"
compact-p2,mbt_top,global route,0.390,,,25.5%,,,,"die 6,035,552 um2; plan 2: p1 with every unit in a region by query: 9.57 m, worst 1,096%, GRT-0116"
compact-p3,mbt_top,global route,0.312,,,19.4%,,,,"die 6,035,552 um2; plan 3: p1 with the delay lines beside the sum at mid-height: 8.40 m, worst 490%, GRT-0116"
compact-p4,mbt_top,global route,0.308,,,22.7%,,,,"die 6,035,552 um2; plan 4: p1 with the dwell control unit in a band at mid-height: 8.94 m, worst 894%, GRT-0116"
compact-h520e,mbt_top,global route,0.341,,,9.8%,,,,"die 6,212,309 um2; p1's plan at 520 um: 7.52 m, worst 177%, GRT-0116; worst cut 1,887 nets of 2,438 tracks"
compact-h520r,mbt_top,global route,0.337,,,11.6%,,,,"die 6,212,309 um2; 520 um with the release's SRAM places: 7.82 m, worst 377%, GRT-0116"
compact-h540e,mbt_top,global route,0.240,,,7.9%,,,,"die 6,272,202 um2; 540 um: 7.42 m, worst 147%, GRT-0116; worst cut 1,713 of 2,528 (67.8%)"
compact-h560e,mbt_top,final,0.060,0.00,0.117,6.9%,0,,,"die 6,333,556 um2; 560 um: global route passes (worst cut 1,756 of 2,616, 67.1%), detailed route with no violation, final setup +0.060 ns at 8 threads"
compact-h580e,mbt_top,global route,0.267,,,5.9%,,,,"die 6,394,909 um2; 580 um: passes, worst cut 1,819 of 2,709 (67.1%)"
compact-h600e,mbt_top,global route,0.358,,,4.3%,,,,"die 6,454,802 um2; 600 um: passes, worst cut 1,708 of 2,795 (61.1%)"
compact-1,mbt_top,6_eco,0.112,0.00,0.117,,0,758515,131649,"make compact and make compact-eco with the plan's defaults (strip 560 um), 4 threads, in a copy of eco-clean-1's build: the same layout as trial h560e; die 6,333,556 um2, rows 45.9% routed"
compact-signoff-1,mbt_top,sign-off,0.117,0.00,0.114,,0,758515,30529,"make compact-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 on compact-1 (33 min): SIGNOFF OPEN, 29 passed, open: goals (die area 6,333,556 um2 against 6,050,000); IR 0.869%, 152.6 mW; record committed as 61f9547"
compact-1-checks,both,own check,0.112,0.00,0.117,,,,,"make compact-checks THREADS=2 on compact-1: scan shift, reset state, sync reset, flat timing, flat IR (14.16 mV on VSS at 1.25 x peak), spares 105.3 um, decap 94.5%, layers, gate bench with BIST and parked tck, floorplan targets: all pass"
compact-drc-1,mbt_top,sign-off,,,,,0,,,"make compact-drc-extra SIGNOFF_JOBS=2 on compact-1 (signoff/mbt_top_compact_drc.toml, extra rules on, patience 12): --only drc PASS, 862 rules with density, 0 markers, 60 min"
compact-views-1,mbt_top,views,,,,,,,,"make compact-views and make compact-check-views THREADS=2 on compact-1: views_gds, views_lef, views_sdc, views_top_model pass; views_liberty fails at the slow corner, one hold path 43 ps optimistic (bound 40 ps) at u_part0/corr_i[32]"
compact-release-1,mbt_top,sign-off,0.117,0.00,0.114,,0,758515,30529,"make compact-release SIGNOFF_JOBS=8 at 61f9547 on compact-1 (36 min): SIGNOFF FAIL, 30 passed, failed: goals (the die area, open in the record run); record 20 of 20"
compact-s1,mbt_top,global route,0.328,,,17.4%,,,,"die 6,333,556 um2; the derivative's plan with each slice fenced beside its partition (COMPACT_REGIONS=slices), tried against compact-views-1's long partition output: worst 450%, GRT-0116, against h560e's 6.9%"
ci-6,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of 02692bd, beside clean-2: 7 of 7 steps pass in 1,063 s, the floorplan step with the compact derivative's placed top"
ci-7,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of 8c612f5, beside clean-2: 7 of 7 steps pass in 1,013 s"
clean-2,both,clean build,,,,,,,,"fresh clone of 61f9547, empty build folder, THREADS=4 SIGNOFF_JOBS=6: make signoff exit 0 (63 min, top SIGNOFF PASS), make eco-all exit 0 (39 min, SIGNOFF PASS), make compact-all exit 2 (58 min: SIGNOFF OPEN on the area goal alone, checks pass, views_liberty fails as compact-views-1); every DEF and netlist equal by SHA-256 to the earlier builds (runs/clean-2.rst)"
compact-views-2,mbt_top,views,,,,,,,,"fresh build at cff8d8c, make compact-views and compact-check-views THREADS=8: layouts equal compact-1 by SHA-256, same five results (views_liberty fails, 43 ps at the slow corner); VIEWS_REPORT_PINS paths at func slow: each partition copy's clock arrives 40 to 46 ps later through the model at its top leaf inverter, the lumped clock pin load (runs/compact-views-2.rst)"
clock-entry-1,mbt_part,trial,0.901,0.00,0.136,,0,,68032,"make trial-clock-entry THREADS=4 at 2e377e1 (first at a3884e0, same figures): a copy of the routed partition with one sg13g2_buf_16 at its clock pin, filled, extracted by the sign-off command, views per corner; views_liberty on the compact hand-off top over it: PASS, hold within -0.003 to +0.005 ns and setup within -0.003 to +0.001 ns in every mode and corner (against up to +0.043 ns without the buffer); not signed off (runs/compact-views-2.rst)"
ci-8,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of a3884e0: 7 of 7 steps pass in about 17 min"
ci-9,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of c1dd159: 7 of 7 steps pass in about 17 min"
bench-mend-1,both,bench,,,,,,,,"make -f tests/tests.mk sim-verilator on the sources of cc7661b: 13 of 13 entries pass in 14.1 s; the steps stop_swap, angle_skip and reset_axi_ready fail on the RTL before the mend (runs/mend-1.rst)"
mend-g560a,mbt_top,global route,,,,8.7%,,,,"mended RTL, partition of 3,025 sites, compact plan at 560 um: GRT-0116, 2,071 gcell edges short, worst 201% at the partitions' east edge"
mend-g560,mbt_top,global route,,,,9.1%,,,,"partition of 3,015 sites, 560 um: GRT-0116, 2,073 nets across 1,842 tracks north of y 2,099 um"
mend-g580,mbt_top,global route,,,,7.8%,,,,"580 um: GRT-0116, 2,159 nets across 1,924 tracks"
mend-g600,mbt_top,global route,,,,6.5%,,,,"600 um: GRT-0116, 2,153 nets across 1,959 tracks"
mend-g660,mbt_top,global route,-0.033,,0.100,4.0%,,,,"660 um: passes, 15 edges short, worst 145%; worst cut 1,825 nets on 3,090 free tracks (59%)"
mend-grel,mbt_top,global route,-0.081,,0.101,3.6%,,,,"Release 1.0's plan (strip 686.1 um): passes, 252 edges short"
mend-1,both,6_eco,0.131,0.00,0.111,,0,6652011,156663,"make part, make top and the sign-off ECO stage at 8 threads, ECO of 1c1d01d: partition 1,073,268 um2 (3,015 sites), top die 2,185.76 x 3,043.34 um; the ECO moves the monopulse state flops' clock pins two levels up the tree"
part-signoff-8,mbt_part,sign-off,0.831,0.00,0.135,,0,1073268,20331,"make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record: SIGNOFF PASS, 29 checks; IR 0.096%, 29.6 mW, mutants 27 of 30 and 19 of 20, 862 DRC rules"
top-signoff-8,mbt_top,sign-off,0.090,0.00,0.110,,0,6652011,28693,"the top's part of make signoff --record after the ECO change (48 min): SIGNOFF PASS, 30 checks; IR 0.817%, 153.7 mW, mutants 27 of 30 and 18 of 20; record committed as 425e3f6"
views-4,both,views,,,,,,,,"make handoff inside the top's record run: views_gds, views_lef, views_sdc, views_liberty (partition -0.038/+0.035 ns) and views_top_model (-0.042/+0.032 ns) pass"
ci-10,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of 1c1d01d, beside the sign-off runs: 7 of 7 steps pass in about 42 min"
part-release-3,mbt_part,sign-off,0.831,0.00,0.135,,0,1073268,20331,"make release SIGNOFF_JOBS=6 at 425e3f6 on the mend-1 partition: SIGNOFF PASS with the release bars, 30 checks, record 19 of 19"
top-release-2,mbt_top,sign-off,0.090,0.00,0.110,,0,6652011,28693,"make release at 425e3f6 on the mend-1 top, after part-release-3 (about 70 min): SIGNOFF PASS with the release bars, 31 checks, record 20 of 20"
mend-1-checks,both,own check,0.131,0.00,0.064,,,,,"make own-checks on the mend-1 layouts (final partition, 6_eco top): every check passes; flat IR 13.43 mV on VSS at 1.25 x peak (estimate), sync_reset 992 SRAM input pins with 0 asynchronous resets"
bench-taken-1,both,bench,,,,,,,,"make sim-verilator on the RTL of fde77f9 and the bench of 752357b: 13 of 13 entries pass in 23.4 s; reset_axi_taken fails on the AXI slave of 0ad9216 (write taken 3.8 ns after the rst_n fall, no answer within 8 aclk cycles) and reset_core passes in the four-state simulator"
sync-reset-2,mbt_top,own check,,,,,,,,"check-sync-reset on the Release 2.1 top netlist: FAIL, 3 aclk registers (the AXI ready outputs) reset from rst_n through u_core_reset; check-sync-reset-bad passes with its four damaged copies"
mend-2,mbt_top,6_eco,0.211,0.00,0.112,,0,6652011,155989,"make top and the sign-off ECO stage at 8 threads, RTL of fde77f9: global route -0.157 ns with no overflow, final +0.173 ns, 6_eco +0.211 ns on the sign-off extraction (0.126 before the stage); the partition is mend-1's"
top-mend2-timing,mbt_top,sign-off,0.127,0.00,0.111,,,,,"signoff run --only timing on the mend-2 top: 8 of 8 checks pass"
ci-11,both,ci,,,,,,,,"env -u HOME CI_JOBS=3 bash .ci/run in a fresh clone of 6e26460, beside the sign-off runs: 7 of 7 steps pass in about 42 min"
part-signoff-9,mbt_part,sign-off,0.831,0.00,0.135,,0,1073268,20331,"make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record at 6e26460 on the mend-1 partition (37 min): SIGNOFF PASS, 29 checks; IR 0.096%, 29.6 mW, mutants 27 of 30 and 19 of 20, 862 DRC rules"
top-signoff-9,mbt_top,sign-off,0.127,0.00,0.111,,0,6652011,29081,"the top's part of the same make signoff, on the mend-2 layout (about 70 min): SIGNOFF PASS, 30 checks; IR 0.800%, 154.1 mW, mutants 27 of 30 and 18 of 20; record committed as 1b4a40f"
views-5,both,views,,,,,,,,"make handoff inside the same make signoff: views_gds, views_lef, views_sdc, views_liberty (partition -0.035/+0.032 ns) and views_top_model (-0.040/+0.029 ns) pass"
mend-2-checks,both,own check,0.211,0.00,0.084,,,,,"make own-checks inside the same make signoff (final partition, 6_eco top): every check passes; flat IR 13.47 mV on VSS at 1.25 x peak (estimate), sync_reset 0 registers reset from another domain"
part-release-4,mbt_part,sign-off,0.831,0.00,0.135,,0,1073268,20331,"make release SIGNOFF_JOBS=6 at 1b4a40f on the mend-1 partition (about 25 min): SIGNOFF PASS with the release bars, 30 checks, record 19 of 19"
top-release-3,mbt_top,sign-off,0.127,0.00,0.111,,0,6652011,29081,"make release at 1b4a40f on the mend-2 top, after part-release-4 (about 80 min): SIGNOFF PASS with the release bars, 31 checks, record 20 of 20"
