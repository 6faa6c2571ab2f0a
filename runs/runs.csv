run,commit,stage,wns_core_ns,wns_rp3_ns,wns_cpri_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct,notes
synth_first,02b7bd2,synth,,,,,,,,882313,34309,,LINE_FIFO_DEPTH=8; logic cells as the size check counts them; 46042 standard cells with ties; 12093 flops; top RTL not yet committed
place_first,4f83567,detailed placement,0.571,4.704,6.868,-15.38,-0.169,,,999181,32686,54.0,LINE_FIFO_DEPTH=6; ideal clocks; TNS and the forwarded-clock figures -1.802 (rp3) and -0.084 (cpri) include an ideal-clock artifact; die 2412 um
cts_first,d092202,clock tree,0.073,5.61,7.62,-8.64,0.019,,,1160670,,60,setup/hold per own clock after repair; hold buffers 2199 (3.09%); core insertion 4.82 ns and skew 3.80 ns at slow miss their limits
grt_first,d092202,global route,-0.318,5.59,7.37,-18.73,-0.223,0,,1160670,,60,no overflow; core setup miss is a clock-gating check; TNS includes the two-corner forwarded-clock artifact
place_second,40969bd,detailed placement,0.069,5.094,7.120,,-0.160,,,,,55.0,test inputs buffered; ideal clocks
cts_second,40969bd,clock tree,0.060,5.609,7.632,-8.40,0.015,,,1173931,,61,hold buffers 2182 (3.03%); slew violators only the 24 pad pins; TNS includes the forwarded-clock artifact
cts_third,d6bede0,clock tree,0.050,4.943,7.473,,0.019,,,1081163,,57,gate copies at the leaves with stand-in levels; core insertion 3.37 ns and skew 1.09 ns at slow; hold buffers 547 (0.83%)
grt_second,d6bede0,global route,0.049,4.530,7.146,,0.030,0,,1093797,,58,repair and antenna diodes at global route; hold buffers 643 (0.96%); no overflow
route_run1,d6bede0,sign-off,,,,,-0.140,0,,,,,whole sign-off run; setup met; SRAM input hold and slew and output load open; shift hold -1.119 ns on 414 D pins; clock slew 329 ps at typical
route_run2,8d880a0,sign-off,,,,,-0.112,0,density,,,,whole sign-off run; scan reorder and shift D-pin repair; shift hold misses gone but for 5 SRAM inputs; drc only density
signoff_first,5eb8634,sign-off,-0.867,,,,0.018,0,,,31837,61,whole sign-off run after the ECO; hold met everywhere; setup miss on 95 clock-gating checks; hold buffers 3117 (4.28%)
rtlq,0bc26cc,rtl check,,,,,,,,,,,floorplan netlist; 886 registers and 4 SRAM inputs of the uplink FIFOs differ (memory lane 0 removed and the rest renumbered)
rtlfix,92dae17,rtl check,,,,,,,,,,,sample FIFO stage as registers; 22 scheduler registers differ through 5 folded bits
rtlfix2,bf45ee3,rtl check,,,,,,,,,,,folded scheduler bits under [[retimed]]; every item passes
trial_grt,3b5c7cc,global route,0.056,,,,0.099,0,,,,,enable buffer trees and SRAM pin drivers; clock-gating checks +0.093 / +0.150 ns; no slew or load violator; hold buffers 4.15%
trial_eco,3b5c7cc,eco,0.165,,,0.000,0.034,0,0,,,,extracted routes before the ECO +0.174 / +0.038 ns with 6 fanout violators; after +0.165 / +0.034 ns with 3
release_grt_first,92dae17,global route,0.056,,,,-0.148,0,,,,,SRAM input hold behind the dont_touch pin nets at g_dl_fifo[3]; led to flow/sram_hold.tcl
release_grt,b9bc0da,global route,0.056,,,,0.085,0,,1186100,,,SRAM hold repair through the pin drivers; clock-gating checks +0.085 / +0.176 ns; hold buffers 4.13%
release_eco,b9bc0da,eco,0.330,,,0.000,0.088,0,,,,,extracted routes before +0.306 / -0.036 ns with 3 fanout violators; 62 cells; 1 antenna net left
release_signoff,0c9511b,sign-off,0.004,,,,0.083,0,43489,1187619,31261,52.7,whole run with --record; slack and electrical pass; routing min-area violations (ECO wrote after extraction); 1 antenna net; rtl 23 registers behind a merged bit
release_rel2,a2a89e1,sign-off (routing antenna slack electrical),0.004,,,,0.083,0,,,,,fixed ECO on the same routed database; routing clean but the top_layer tool row; the same antenna net
rtl_release,cf267df,rtl check,,,,,,,,,,,final netlist of the release build with next_message[134] under [[retimed]]; every item passes
release1_grt,0e1354f,global route,0.062,,,,0.065,0,,,,,release run; clock-gating checks +0.161 / +0.107 ns; capture flops fixed at their pads
release1_eco,0e1354f,eco,0.193,,,0.000,0.031,0,,,,,nominal capacitance: before +0.200 / +0.032 ns with 5 fanout violators; 8 buffers; antenna 31 nets to 0; 2 fanout cells
release1_signoff,0e1354f,sign-off,-0.272,,,,0.011,0,,,31304,,release run with --record; setup fails on 46 clock-gating checks at slow (sign-off reads slow with 1.12 x capacitance); hold +0.011 ns at fast; antenna clean; routing open only on the top_layer tool row
eco_trial,0e1354f,eco,-0.047,,,-0.093,0.018,0,,,,,ECO reading sign-off's capacitance scale on the release routes: before -0.246 ns (TNS -4.368); 2 cells resized; 2 gating checks left
release2_grt,e9f1d5f,global route,0.032,3.891,6.626,,0.100,0,,,,,release run 1.0; wire capacitance scaled 1.12 slow / 0.88 fast; clock-gating checks +0.044 / +0.200 ns; hold buffers 4.03%
release2_route_judge,e9f1d5f,detailed route,0.036,,,,-0.019,0,,,,,sign-off slack and electrical on the routed database: setup met; shift hold -0.019 ns at fast on 3 paths between domains; electrical 19 of 19
release2_eco_try1,a6317c7,eco,-0.757,,,-11.435,0.069,,,,,,no database written: shift hold repaired (+0.063) but a fanout buffer (sg13g2_buf_1 driving a split diode net) broke a core path
release2_eco,2fc67cb,eco,0.052,,,0.000,0.064,,,,,,before +0.036 / hold +0.072 / shift hold -0.019; after shift hold +0.039; 5 delay cells; fanout counted without antenna diodes
release2_signoff,2fc67cb,sign-off,0.052,,,,0.039,0,0,1196058,31304,,release 1.0 run with --record: SIGNOFF OPEN, 28 passed, open only routing:top_layer (tool row); DRC main and density rules clean; hold share 4.15%
release3_grt,78b8df5,global route,-0.012,4.858,4.700,,0.097,0,,,,,release run 1.1 from an empty folder; 3 of 1950 clock-gating checks at -0.012 ns; hold buffers 4.13%; release 1.0 rebuilt to global route on this machine gave its recorded +0.032 / +0.100 again
release3_eco,78b8df5,eco,0.300,,,0.000,0.030,,,,,,nothing failed on sign-off's extraction (setup +0.300 / hold +0.038 / shift hold +0.030); routed database stands unchanged; antenna rounds 54 / 2 / 0 nets
release3_signoff,78b8df5,sign-off,0.300,,,,0.0295,0,0,1198429,31214,52.8,release 1.1 run with --record: SIGNOFF OPEN, 28 passed, open only routing:top_layer (tool row); own check clock_report missed by 5 to 18 ps on the receive trees; hold share 4.25%
trial_line_region,78b8df5,placement,-6.475,,,,-0.176,,,,,,uncommitted trial: receive framer and FIFO write-side flops mapped into regions beside their clock pads after global placement and legalized; 10% of cells moved over 121 um; dropped
release4_grt,bb38f05,global route,-0.098,,,,0.052,0,,,,,second release 1.1 run: receive framer and FIFO write-side flops held beside their clock pads during placement; 13 of 1939 gating checks at -0.073 ns; receive trees 0.62 ns at fast on the estimates of a trial of the same commit
release4_route,bb38f05,detailed route,-0.769,,,-11.513,-0.158,,,,,,ECO stage's reading on sign-off's extraction: hold -0.032 / shift hold -0.158; 4 slew violators; antenna rounds 145 / 14 / 1; ECO stopped on GRT-0232 after 145 cells; run dropped, flow reverted in 88eab61
release5_trial_move,6267168,clock report,,,,,0.048,,,,,,trial from the 78b8df5 placement: 16 receive-tree buffers with a load over 400 um away moved halfway to their loads; routed on sign-off's parasitics rp3_rx_clk 0.923 ns at fast and 0.619 ns skew at slow; setup +0.312; dropped
release5_trial_bd400,6267168,clock report,0.313,,,,0.049,,,,,,trial from the 78b8df5 placement: CTS_BUF_DISTANCE 400; every tree limit met but cpri_rx_clk skew 0.555 ns at slow
release5_trial_bd500,6267168,clock report,0.014,,,,0.031,,,,,,trial from the 78b8df5 placement: CTS_BUF_DISTANCE 500; every tree limit met; repeated to the last digit by the release run on d2e65a2
release5_grt,d2e65a2,global route,-0.014,,,,0.097,0,,,,,release run 1.1 from an empty folder; 4 of 1950 clock-gating checks at -0.014 ns; hold buffers 3.90%
release5_eco,d2e65a2,eco,0.014,,,0.000,0.031,,,,,,nothing failed on sign-off's extraction (setup +0.014 / hold +0.031 / shift hold +0.031); routed database stands unchanged; antenna rounds 52 / 2 / 0 nets
release5_signoff,d2e65a2,sign-off,0.014,,,,0.031,0,0,1194300,31214,52.8,release 1.1 run with --record: SIGNOFF OPEN, 28 passed, open only routing:top_layer (tool row); every own check passed, clock report included; hold share 4.02%
release6_first,c4e7603,eco,0.301,,,0.000,-0.036,,,,,,first release 1.2 run from an empty folder; ECO repaired hold to +0.030 and then stopped in the antenna buffer round (invalid command name NULL); not a release
release6_grt,d777588,global route,0.067,,,,0.022,0,,,,,release 1.2 run; gating checks +0.087 ns none of 1931 below zero
release6_eco,d777588,eco,0.386,,,0.000,0.033,,,,,,12 cells; before setup +0.301 hold -0.036; antenna rounds 27 / 2 / 0 nets
release6_signoff,d777588,sign-off,0.386,,,,0.033,0,0,1200400,31355,52.8,release 1.2 run with --record: SIGNOFF FAIL, 27 passed, failed rtl, open routing:top_layer (tool row); every own check passed; hold share 3.70%
release6_bench,dc49981,sign-off,0.386,,,,0.033,,,,,,bench with a test-mode phase; physical figures as release6_signoff; gatesim 12 of 24 (check of low outputs in reset counts scan-out bits); stopped and reverted
rtl_alone_floorplan_v11,d2e65a2,rtl check,,,,,,,,,,,signoff --only rtl on the release 1.1 RTL and its floorplan database: pass 7 of 7 in 1089 s
rtl_alone_floorplan,d777588,rtl check,,,,,,,,,,,signoff --only rtl on the release 1.2 floorplan database: pass 7 of 7 in 1063 s
rtl_alone_cts,d777588,rtl check,,,,,,,,,,,signoff --only rtl on the release 1.2 6_cts.odb: pass 7 of 7 in 1076 s
rtl_alone_route,d777588,rtl check,,,,,,,,,,,signoff --only rtl on the release 1.2 9_route.odb: pass 7 of 7 in 1077 s
rtl_alone_final,d777588,rtl check,,,,,,,,,,,signoff --only rtl on the release 1.2 final database that failed in the release run (3015 s beside a second whole run): pass 7 of 7 in 1080 s
release7_grt,ed25e3f,global route,0.067,,,,0.022,0,,,,,release 1.2 run from an empty folder with the machine to itself; reports equal to release6_grt byte for byte
release7_eco,ed25e3f,eco,0.386,,,0.000,0.033,,,,,,12 hold cells; before setup +0.301 hold -0.036; antenna rounds 27 / 2 / 0 nets; final DEF equal to release 1.2's first run (d777588)
release7_signoff,ed25e3f,sign-off,0.386,,,,0.033,0,0,1200400,31355,52.8,release 1.2 run with --record: SIGNOFF OPEN, 28 passed, open only routing:top_layer (tool row); rtl pass in 3351 s with patience = 2; every own check passed; hold share 3.70%; branches 98.9%
eco1_trial_route,f508956,ECO route,,,,,,,0,,,,release 1.3 trial on the release 1.2 database: 27 spare cells from 7 groups; 0 DRC markers; 1 net over the antenna limit (net10765 at 274 against 200)
eco1_trial_signoff,f508956,sign-off,-1.862,,,-1348,,,0,,,,"release 1.3 trial sign-off on that database: equiv, drc, lvs, gatesim (24/24), bench, power, ir pass; slack fails on the sweep decode (dl_cycle[4] to a FIFO clock gate, 1,137 endpoints); antenna fails on net10765; frozen passes with the top metals held, cells_removed 3"
release8_grt,2d25c74,global route,0.067,,,,0.022,0,,,,,release 1.3 run from an empty folder on a new machine 1.8 times slower; release 1.2's figures to the last digit
release8_eco,2d25c74,eco,0.386,,,0.000,0.033,,,,,,release 1.2's ECO stage repeated: before setup +0.301 hold -0.036; 12 hold cells
release8_signoff,2d25c74,sign-off,0.386,,,,0.033,0,0,1200400,31355,52.8,release 1.2 configuration with --record: SIGNOFF FAIL on rtl alone (66 registers behind 42 unpaired RTL registers at patience = 2; passed at patience = 4 on the same database); figures equal to release7_signoff; every own check passed
release8_eco1_route,2d25c74,ECO route,,,,,,,0,,,,metal fix on the release 1.2 database: 24 spare cells from 7 groups; 80 nets routed; 0 DRC markers; 0 nets over the antenna limit; equal to trial 12
release8_eco1_signoff,2d25c74,sign-off,0.194,,,,0.035,0,0,1200400,,,ECO configuration with --record: SIGNOFF FAIL on rtl alone (as release8_signoff); frozen 0 cells added/removed/resized/moved, 92 nets rerouted; power 83.56 mW; IR 0.366%; every own check passed
release9_grt,1f363b3,global route,0.067,,,,0.022,0,,,,,release 1.3 run from an empty folder (both configurations at patience = 4); release 1.2's figures to the last digit
release9_eco,1f363b3,eco,0.386,,,0.000,0.033,,,,,,release 1.2's ECO stage repeated: before setup +0.301 hold -0.036; 12 hold cells
release9_signoff,1f363b3,sign-off,0.386,,,,0.033,0,0,1200400,31355,52.8,release 1.2 configuration with --record: SIGNOFF FAIL on rtl alone (66 registers behind 42 unpaired RTL registers; 5898 s at patience = 4); figures equal to release7_signoff; run stopped before the metal fix's sign-off
release10_grt,61f26e6,global route,0.067,,,,0.022,0,,,,,release 1.3 run from an empty folder with the rtl tool rows and their stand-in; release 1.2's figures to the last digit
release10_eco,61f26e6,eco,0.386,,,0.000,0.033,,,,,,release 1.2's ECO stage repeated: before setup +0.301 hold -0.036
release10_signoff,61f26e6,sign-off,0.386,,,,0.033,0,0,1200400,31355,52.8,release 1.2 configuration with --record: SIGNOFF OPEN (rtl and top_layer tool rows); rtl failed in the whole run (6098 s) and its stand-in passed beside it (3896 s); figures equal to release7_signoff; every own check passed
release10_eco1_signoff,61f26e6,sign-off,0.194,,,,0.035,0,0,1200400,,,ECO configuration with --record: SIGNOFF OPEN on top_layer alone (29 passed; rtl passed in the whole run in 6066 s; stand-in 3852 s); frozen 0 cells added/removed/resized/moved and 92 nets rerouted; equal to release8_eco1_signoff; every own check passed
small_scaled,1f9988b,power grid,,,,,,,,,,61.7,derivative on the level's outline scaled to a 2285 um die (IO_CORE_GAP 50 and 40 um halos on every SRAM edge): PSM-0069 on VSS; the 40 um of rows between the columns met no TopMetal1 strap
small_trial1_grt,0952735,global route,-0.244,,,,0.092,0,,1194263,,60.1,derivative trial 1: 40 um core gap and 20 um SRAM side halos; gating -0.096 ns (2 of 1898); shift hold +0.019 ns; side bands 79 and 82% full; hold cells 3.46%
small_trial2_grt,1f9988b,global route,-0.009,,,,0.084,0,,1191435,,60.1,derivative trial 2: COLUMN_GAP 80 gives 20 um to each side band; gating +0.003 ns; shift hold -0.058 ns on cpri_tx to core crossings; hold cells 3.50%
small_eco,1f9988b,eco,0.212,,,0.000,0.056,,,,,,derivative in build/small: nothing fails on the extracted routes (shift hold +0.056 ns), so the routed database stands unchanged; detailed routing 3616 s on 8 threads
small_signoff,63dbf9c,sign-off,0.212,,,,0.056,0,1,1191898,31253,60.0,derivative with --record: SIGNOFF FAIL on rtl (whole run 6087 s; alone 3844 s passed; now tool rows) top_layer (row added during the run) and drc GFil.g (GatPoly 14.91%; refilled GDS passes --only drc); transmit output hold +0.137 ns against the planned 0.15; every own check passed
release11_trial_grt,8254d5c,global route,0.056,,,,0.033,0,,,,53.3,mended RTL before the unpacker throttle (r1 r2 r3 merged); route and ECO reached (ECO after: setup +0.160 hold +0.068 shift hold +0.012); stopped when the merged bench found a staging queue overflow; its sign-off was stopped too
release11_grt,42213eb,global route,0.045,4.179,4.472,,0.097,0,,,42010,53.3,release 1.4 level from synthesis on the mended RTL; synthesis 42085 cells with ties and buffers (42010 counted)
release11_eco,42213eb,eco,0.025,,,0.000,0.066,,0,,,,ECO stage: before setup +0.097 hold -0.081 (shift -0.081); after setup +0.025 hold +0.066 shift hold +0.066; 0 nets over the antenna limit; detailed routing 1174 s and ECO 1230 s on 12 threads
release11_signoff,7885703,sign-off,0.025,,,,0.066,0,0,1226342,31472,53.3,level from synthesis on the mended RTL with --record: SIGNOFF FAIL on design (18 bench runs) and mutants (24 of 30) of the bench at that commit; with the folded bench on the same database lock design bench coverage mutants (26 of 30) gatesim pass; rtl passed in the whole run (5162 s) and alone (3745 s); power 84.04 mW; IR 0.291%; hold cells 5.03%; every own check passed
release12_grt,bb9e59a,global route,0.045,4.722,7.272,,0.096,0,,,,53.3,release 1.4 level from synthesis with the uplink unpacker on the free clock; flow 51 min (synthesis 16 s global placement 94 s placement 31 s tree 101 s global routing 124 s)
release12_eco,bb9e59a,eco,0.230,,,0.000,0.051,,0,,,,ECO stage: before setup +0.222 hold -0.074 (shift -0.074); after setup +0.230 hold +0.051 shift hold +0.051; 10 hold buffers; detailed routing 1115 s and ECO 1389 s on 12 threads; GDS 227 s
release12_signoff,1824f97,sign-off,0.230,,,,0.051,0,0,1220779,31718,53.2,level from synthesis with the uplink unpacker on the free clock; make signoff SIGNOFF_THREADS=8 with --record: SIGNOFF OPEN (28 passed; routing open on its top_layer tool row); rtl passed in the whole run (5358 s) and in its stand-in (3772 s); mutants 26 of 30 and 17 of 20; power 84.65 mW; IR 0.295%; hold cells 4.19%; TX output hold at fast +0.147 ns (rp3_tx_k); every own check passed; 95 min
release13_grt,ce642fa,global route,0.006,3.446,7.267,,0.059,0,,,,53.1,release 1.5 level from synthesis with every received uplink frame stored and the unpacker popping at once; synchronizer first stages moved beside their second stages (82); flow 53 min (synthesis 23 s global placement 104 s placement 33 s tree 100 s global routing 151 s)
release13_eco,ce642fa,eco,0.264,,,0.000,0.048,,0,,,,ECO stage: before setup +0.029 hold +0.052 (shift -0.008); after setup +0.264 hold +0.048 shift hold +0.048; 1 hold buffer and 1 resize; detailed routing 1435 s and ECO 1075 s on 12 threads; GDS 258 s
release13_signoff,ce642fa,sign-off,0.264,,,,0.048,0,0,1206400,31526,53.1,release 1.5 level; make signoff SIGNOFF_THREADS=8 with --record: SIGNOFF OPEN (28 passed; routing open on its top_layer tool row); rtl passed in the whole run (6417 s) and in its stand-in (3776 s); mutants 26 of 30 and 16 of 20; power 83.87 mW; IR 0.280%; hold cells 3.83%; TX output hold at fast 0.149977 ns (rp3_tx_data[7]); every own check passed; 115 min
release14_eco_trial,5586ede,eco,,,,,,,,,,,release 1.6 level (sixth delay cell on each RP3 transmit pin) from synthesis; the ECO stage read setup +0.222 hold +0.078 shift hold -0.042 (19 endpoints at the RP3 receive crossing FIFO into the message parser) and its 47 cells left one Metal2 edge over capacity in the incremental global route (GRT-0116); allowing that overflow (913761c) routed clean but the antenna round's detailed route refused the congested guides (DRT-0352) after 1150 s; superseded
release14_grt,4652496,global route,0.013,4.050,4.753,,0.086,0,,,,53.0,release 1.6 level; global routing now also repairs hold on the paths between domains that shift times (54 endpoints at -0.058 ns before it); rp3 and cpri columns are the worst of each line's receive and transmit clocks; flow 34 min (synthesis 25 s global placement 147 s placement 43 s tree 148 s global routing 168 s)
release14_eco,4652496,eco,0.277,,,0.000,0.079,,0,,,,ECO stage: setup +0.277 hold +0.079 shift hold +0.057 on the extracted routes; nothing to repair; routed database unchanged; detailed routing 1119 s on 12 threads; ECO 66 s; GDS 302 s
release14_signoff,916ca5b,sign-off,0.277,,,,0.057,0,0,1208053,31405,53.0,release 1.6 level; make signoff SIGNOFF_THREADS=8 with --record: SIGNOFF OPEN (28 passed; routing open on its top_layer tool row); rtl passed in the whole run (6764 s) and in its stand-in (3784 s); mutants 26 of 30 and 16 of 20; power 83.84 mW; IR 0.290%; hold cells 4.17%; TX output hold at fast +0.381 ns RP3 (rp3_tx_data[4]) +0.253 ns CPRI; every own check passed; 126 min
release15_grt,e1a4366,global route,0.013,4.050,4.753,,0.086,0,,,,53.0,release 1.7 level (core ring rails 5 um apart for TM2.bR); same slacks as release 1.6 at global route; flow 70 min beside CI (synthesis 43 s global placement 242 s placement 57 s tree 189 s global routing 416 s)
release15_eco,e1a4366,eco,0.282,,,0.000,0.079,,0,,,,ECO stage: setup +0.282 hold +0.079 shift hold +0.058 on the extracted routes; nothing to repair; detailed routing 2569 s on 12 threads beside CI; ECO 85 s; GDS 594 s
release15_signoff,486848b,sign-off,0.282,,,,0.058,0,0,1208113,31405,53.0,release 1.7 level; make signoff SIGNOFF_THREADS=8 with --record: SIGNOFF OPEN (27 passed; rtl open on its tool rows in the whole run (8193 s) with the stand-in passing (3988 s); routing open on its top_layer tool row); scripts/topmetal2_wide_space.py 0 TM2.bR markers (2 on the release 1.6 ring drawn back in); mutants 26 of 30 and 16 of 20; power 83.84 mW; IR 0.291%; every own check passed; 148 min
