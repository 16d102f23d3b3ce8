run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
p1,2026-12-21,e1956bd,place (repair_design only),-9.27,-12441,-0.51 (fast; ideal clocks),,,1269401,49.7,synthesis mapped with map -B 0.9; 79911 cells
p2,2026-12-21,e1956bd,place (repair_design),-8.20,,,,,,50.1,delay-driven ABC (53522 cells); repair buffers legalized out of the fit fence
p3,2026-12-21,e1956bd,place (repair_design and repair_timing),-1.665,-188.2,,,,1041594,,buffer chains from repair_timing on the sequencer path
p4,2026-12-21,e946017 (fit RTL of 2d00c84),place (two repair passes),-0.671,-36.1,-0.553 (ideal clocks),,,1042000,50.1,96 of 102 violating endpoints in u_fit/u_seq
c4,2026-12-21,e946017 (fit RTL of 2d00c84),cts with setup and hold repair,-0.805,-87.7,+0.027 (estimated wires),,,1067000,,every violating path but five in u_fit/u_seq; reran on 3e20f3d
p5,2026-12-21,see README,place (two repair passes),-0.013,-0.013,-0.585 (ideal clocks),,,1063594,50.1,first run on the registered sequencer (3e20f3d); die 2330.40 x 1553.58 um
c5,2026-12-21,see README,cts with setup and hold repair,-0.119,-0.479,+0.045 (slow and fast; estimated wires),,,1089000,,22 endpoints in FMA and multiplier stage 1; 1451 hold buffers; global route started and was ended with the session
r1,2026-12-21,7aeb8d3 (c5 database; global route of 46c27c8),final (routed by hand after the overflow limit),-5.24,-598,-1.58 (slow; flow extraction),68,0 (router),1089282,,first routed pass; 18 antenna nets and slew misses in signoff; 3.1 ns clock skew through a register-file gate
p6,2026-12-21,fe37d38,place (fence released before repair),-0.026,-0.034,-0.608 (ideal clocks),,,1065769,50.1,fence kept through repair moved every cell 52 um (HPWL +123%) and read -5.0 ns in the first attempt
c6,2026-12-21,fe37d38,cts with 0.75 ns slew repair,-0.028,-0.028,+0.043 (slow and fast; estimated wires),,,1082061,,159 hold buffers (1451 in c5)
g6,2026-12-21,fe37d38,global route (limit 100 markers; resumed at 200),-0.967,-104.8,-1.230 (global-route parasitics),179,,,,174 markers in the register file; 26 minutes
r2,2026-12-21,fe37d38,final (no repair after the tree),-1.777,-124.3,-1.003 (slow; flow extraction),,0 (router),1082061,,detailed route 57 minutes to zero violations; whole signoff run on this layout
s2,2026-12-21,fe37d38,whole signoff on r2 (func and shift; slow typical fast),-2.318,-235.3,-0.562 (slow); -0.444 (fast),,0 (signoff drc),1356940,,SIGNOFF OPEN: 25 pass; antenna slack clocks electrical open; power 86.6 mW; IR 0.12/0.16%
r3,2026-12-21,06cd908 (place and tree on 3bd052f; global route on 439399f),global route (stopped),-13.241,-7627.5,-2.969 (global-route parasitics),1597,,1084115,48.9,fence sized for 45% pushed the rest of the logic to 54% density; overflow over the middle band and the column's east end; runs/r3_wide_fence.rst
r4,2026-12-21,439399f (r3's placement),cts with scaled estimates (stopped),0.000,0.000,+0.034 (slow and fast; estimated wires),,,,48.9,placement -0.004 ns; report_clock_skew 1.26 ns on clk (clock gates early); 520 hold buffers; stopped with r3's placement
r5,2026-12-21,03fd236,global route (stopped at 543 markers),-4.655,-686.4,-1.630 (global-route parasitics),543,,1084998,48.9,r2's fence with shared ties; clock nets on Metal3 to Metal5; overflow in the register file tripled; runs/r5_clock_layers.rst
r6,2026-12-21,b85e2b5 (r5's placement),global route (492 markers; repair stopped),-4.412,-1604.2,-2.566 (global-route parasitics),492,,,48.9,clock nets on Metal2 to Metal5 again; overflow hardly lower than r5; setup repair on global routes stalled at -2.111 ns; runs/r5_clock_layers.rst
r5b,2026-12-21,e5c6227 (r5 taken on by hand),route (no repair on global routes),,,,543,0 (router),,48.9,543 markers routed to zero violations in 83 min (six threads); 17 antenna nets repaired in one round of 36 min; runs/r5_clock_layers.rst
r5e,2026-12-22,6a7a410 (ECO on r5b),eco (stopped in detailed routing),-0.939 (after repair; estimated for changed nets),-31.2,+0.030 (after 1496 hold buffers),,,,,before the ECO -5.744 ns and hold -1.472 ns on r5's extraction; 4692 nets rerouted; router at 23632 violations halfway through its first pass; runs/r5_clock_layers.rst
r7a,2026-12-22,bef536c (r5's floorplan),global route (stopped in repair),-8.257,-1237.0,-2.287 (global-route parasitics),285,,,50.1,tie cells one a flop; two placement passes; runs/r7_placement_passes.rst
r7b,2026-12-22,bef536c (r5's floorplan),global route (stopped),-4.794,-611.7,-1.094 (global-route parasitics),488,,,48.9,shared ties; one placement pass; runs/r7_placement_passes.rst
r7c,2026-12-22,bef536c (r5's floorplan),global route,-3.944,-397.4,-1.308 (global-route parasitics),222,,,50.1,tie cells one a flop; one placement pass; 41 hold buffers at the tree; runs/r7_placement_passes.rst
r5e2,2026-12-22,bef536c (ECO on r5b),eco (stopped in detailed routing),-0.933 (after repair; estimated for changed nets),-31.1,+0.030 (after 1516 hold buffers),,,,,port leaves and scan_mode repair added; routed in place: first pass of the router ended at 120447 violations after 61 min; runs/r5e_eco_routing.rst
r5e3,2026-12-22,3c1afd6 (ECO on r5b),eco (stopped in incremental global route),-0.933 (after repair; estimated for changed nets),-30.3,+0.030 (after 1488 hold buffers),,,,,every wire dropped past 200 moved cells; incremental global route still in its 50 congestion rounds after 46 min; runs/r5e_eco_routing.rst
r8,2026-12-22,bef536c to 6dd2495 (RTL b652529; clean checkout; make final),global route (ended with its machine during detailed routing; build folder lost),-2.629 (after repair and incremental route; -1.364 at the end of setup repair; -1.578 before),-152.1,-0.472 (global-route parasitics; one scan shift path unrepaired),217 (before repair; after repair uncounted: GRT-0115),,,50.1,committed flow from synthesis; 54978 cells after synthesis; after the tree -0.035 ns and hold +0.048 ns (47 hold buffers); first incremental global route of commit bef536c stopped after 50 min and the stage rerun on 6dd2495; worst path read_select[67] to fma_c[15] with 5.5 ns in two buf_2 select drivers and 2.0 ns in three hold delay cells
r5e4,2026-12-22,6dd2495 (ECO on r5b),eco (ended with its machine during detailed routing; build folder lost),-0.933 (after repair; estimated for changed nets),-30.3,+0.030 (after 1488 hold buffers),,,,,every signal wire routed again; router passes 23697 / 13189 / 11477 / 2878 / 1189 violations; runs/r5e_eco_routing.rst
r9,2026-12-22,8467c13 (clean checkout; make gds),global route (stopped: antenna repair rerouted 95 diodes for 2.5 h on one thread without output),-2.629 (after repair and incremental route; -1.578 before),-152.1,-0.472 (global-route parasitics),217 (before repair),,,50.1,repeat of r8 on a new machine: same figures through global route (54978 cells after synthesis; -0.035 / +0.048 ns after the tree); own global route of cts.odb before repair -1.451 ns (operand stage -0.386 ns); runs/r9_r10_read_select.rst
r10,2026-12-22,f21eaa3 (RTL with per-lane read selects; make gds),global route (stopped in the same antenna repair as r9),-3.291 (after repair and incremental route; -3.075 before repair),-92.7,-0.355 (after repair),205,,1179102,51.57,"10101 flops and 54924 cells after synthesis; first placement cluster share 24.87%; after the tree -0.016 / +0.045 ns; worst path u_fma/out_tag[6] to a register-file clock-gate GATE whose clock is 1.3 ns early; after repair the operand stage limits again (read_select[73] to mul_b[11], 67 endpoints); runs/r9_r10_read_select.rst"
r10x,2026-12-22,f21eaa3 (trial on r10 placement),clock tree,-0.016,,+0.048,,,,,trees built with -clk_nets {clk cmd_clk} so that no tree is built behind the clock gates; gate clock pins earlier still (setup skew 1.53 ns against 1.35); not kept
r10y,2026-12-22,"24b0a44 trial (cts.tcl with clock gates on the register tree, on r10 placement)",clock tree and an own global route,-2.165 (own global route before repair; -0.016 after the tree),-179.6,+0.046 (after the tree),,,,,"gate enables -1.329 ns at 28 endpoints in the register file and -0.564 ns at 16 in the sample store, against -2.479 / 240 and -1.546 / 699 in r10; kept in the flow"
r11,2026-12-22,24b0a44 (RTL f21eaa3; from r10 placement; make gds),global route (repair running when the round ended),-1.296 (global routes before repair),-191.2,-0.843 (before repair),198,,,51.57,clock gates on the register tree; before repair r9 read -1.578 and r10 -3.075 ns in the same stage
r12,2026-12-22,"57dd48c (RTL f21eaa3; flow 24b0a44; ECO route from eco_placed.odb with eco_route.tcl of 23088d7)",final,-0.713 (final extraction; -0.924 before the ECO; -0.580 after repair on global routes; -1.296 before),-4.7,-0.296 (final extraction; -0.756 before the ECO),198 (before repair),0 (router),,51.57,"743 hold cells at the tree; global-route stage 80 min; detailed routing 90 min, 121 diodes; ECO: 72 setup / 104 hold endpoints before, 32 port registers moved, 5 clock drivers split, 508 cells changed, every net routed again, antenna rounds 41 / 1 / 1 nets then none; first ECO session stopped with DRT-0352 in its antenna round; signoff s4 (DRC and source groups apart): setup -0.713 ns at 41 endpoints, hold -0.422 slow / -0.385 fast, 37 slew / 15 capacitance / 9 fanout misses, port skew 0.642 ns; runs/r12_routed.rst"
r12b,2026-12-22,57dd48c (r12's global routes before repair routed directly; no ECO),final (signoff s3),-3.654,-534,-0.944 (slow); -0.637 (fast),198,0,1423752,55.35,"s3: SIGNOFF FAIL, 25 passed, failed antenna (stale pending row), rebuilt, record, open slack, clocks, electrical; DRC, LVS, IR (0.145%), power (90.05 mW) pass; clk arrives 3.34 to 5.15 ns on extracted wires; runs/r12_routed.rst"
r12c,2026-12-22,57dd48c trial (cts.tcl: column buffers rehung in their strip and repeated fanout split; r12 placement),own global route before repair,-1.984,-329.5,-1.025,184,,,,"crossing clock nets 10 to 4, clock nets over eight sinks 9 to 0; sequencer registers 1.9 ns apart; not kept"
r12d,2026-12-22,9421a56 trial (repeated fanout split only; r12 placement),own global route before repair,-1.272,-146.7,-1.070,219,,,,"clock nets over eight sinks 0; register-file gate enables 10 endpoints at -0.284 ns against 77 at -1.296 ns; kept (9421a56)"
r13,2026-12-22,73a4a5d (RTL with registered write decode; flow 24b0a44; make groute),global route,-1.394 (after repair; -2.034 before),-59.3,+0.003 (after repair),515 (before repair),,,51.98,"10261 flops and 54981 cells after synthesis; after the tree -0.017 / +0.031 ns; no failing register-file or scratch gate enable; worst res_ready to u_result/ev_meas_done; overflow 2.6 times r12's; RTL taken out again (91e6457); runs/r12_routed.rst"
r12e,2026-12-23,9421a56 trial (clock gates two levels above the register leaves; r12 placement),own global route before repair,-1.613,-164.7,-0.606,195,,,,"register-file offset on estimates +0.233 ns against +0.379 ns; worst path moves into the register file (out_tag[6] to entry[792]); not kept"
r14,2026-12-23,0d27452 (flow 9421a56: fanout split repeated up the tree; r12 synthesis and placement),global route (after repair; stopped in detailed route),-2.460 (after repair; -1.272 before),-549.1,+0.051 (after repair),219,,,,"repair_design and setup repair ended at -2.317 ns (u_bg/ld_data[24]); 488 u_fit/u_seq endpoints after hold repair; both paths pass on placement estimates (+0.401, +0.952 ns): global-route detours; tree split taken back in dc5c90e; runs/r12_eco_passes.rst"
r12x,2026-12-23,55f04b2 (r12 routed ECO result; second ECO pass),final (signoff s5),-0.562,-4.03,"-0.442 slow, -0.296 fast",,0 (router; DRC run apart),1471600,,"87 port registers moved (buf_2 delay stages), 9 clock drivers split, 405 cells new or moved, 917 nets rerouted to 0 violations; detector port skew 0.583 ns (7 over); 47 slew, 14 capacitance, 1 fanout misses; runs/r12_eco_passes.rst"
r12y,2026-12-23,1a15388 (r12x routed result; third ECO pass),final (signoff s6),-0.427,-1.62,"-0.675 slow, -0.463 fast",,0 (router; DRC run apart),1475600,,"52 port registers moved, 1 clock driver split, 212 hold buffers, 282 cells new or moved, 707 nets rerouted to 0 violations; s6 SIGNOFF PARTIAL, 26 passed (bench, mutants, coverage, rebuilt among them); port skew 0.781 ns (result registers), clock slew 929 ps, 77 slew / 17 capacitance misses; runs/r12_eco_passes.rst"
r12z,2026-12-23,85b5627 (r12y routed result; fourth ECO pass; views of 6f98fa2),final (signoff s7),-0.177 (signoff; -0.505 on the flow's own final report),-1.48,"-0.028 slow, -0.194 fast",,0 (router; DRC run apart),1476584,,"clock tree left as routed; 53 hold buffers, 90 cells new or moved, 330 nets rerouted to 0 violations; s7 SIGNOFF PARTIAL, 26 passed; setup misses res_ready to result registers; port skew 0.792 ns, clock slew 943 ps, 40 slew / 16 capacitance misses; runs/r12_eco_passes.rst"
r12z5,2026-12-23,6102a65 trial (first version of the fifth ECO pass on r12z; no SRAM-pin buffers),eco5 route (flow extraction; not signed off),-0.106,-0.840,+0.050 (flow; both corners),,0 (router),,,"19 port buffers, 21 violating nets routed again and back at the same lengths (read_select[259] 5,029 um for a 532 um half-perimeter); 82 cells, 323 nets; runs/r15_eco_finish.rst"
r15,2026-12-23,6102a65 (r12 routed ECO result; passes 2-4 of 8b48958 per-interface port groups; fifth pass),final (signoff s8; DRC run apart),-0.121,-0.978,"+0.145 slow, +0.046 fast",,0 (router; DRC run passed 5466 s),1474185,56.8 (final),"passes after: -0.219/-0.005, -0.130/+0.024, -0.147/+0.030, -0.121/+0.051 ns (flow); fifth pass: 19 port buffers, 6 SRAM-pin buffers, 28 hold buffers, 78 cells, 292 nets; s8 SIGNOFF PARTIAL, 26 passed; setup misses u_fit/u_fma stage1_sum; port skew passes; clock slew 573 ps at 9 pins; 23 slew / 3 capacitance misses; power 91.83 mW, IR 0.146%; runs/r15_eco_finish.rst"
r16a,2026-12-23,7c5ef1e trial (sixth pass: 493 detoured nets over 200 um in their pins' box; r15 eco5),eco6 route (stopped),,,,,"16757 / 6261 / 4866 router violations after iterations 0-2",,,"skew rule read every input's hold and moved 1 register; runs/r16_detours.rst"
r16b,2026-12-23,7c5ef1e trial (sixth pass: 493 nets over 200 um; 16 skew buffers),eco6 route (stopped three times),,,,,"4313 after 5 iterations; 5033 after 3 with SRAM cells out of Metal2-4; 10211 after 1 with SRAM-crossing nets on global guides",,,"crowding real on the tracks too; runs/r16_detours.rst"
r16c,2026-12-23,"7c5ef1e (committed sixth pass: 38 nets over 800 um; 25 boxes; 13 kept for the SRAMs; 16 skew buffers)",eco6 (flow extraction),-0.014,-0.031,+0.051 (flow),,0 (router; third version),,,"first two versions stopped at 272 and ended at 257 violations (shorts over the bank SRAMs); clk root routed short, arrivals 1.1 ns earlier; runs/r16_detours.rst"
r16d,2026-12-23,7c5ef1e trial (sixth pass with the detour limit off; 16 skew buffers),final (signoff s9; DRC not run),-0.042,-0.117,"+0.046 (signoff)",,0 (router),1474400,,"s9 SIGNOFF PARTIAL, 26 passed; electrical and clock slew as s8; runs/r16_detours.rst"
r16g,2026-12-23,7c5ef1e trial (seventh pass with the detour limit off on r16c),eco7 (flow extraction),met,0,+0.051 (flow),,0 (router),,,"fallback, not signed off; runs/r16_detours.rst"
r16f,2026-12-23,"flow of the commit that adds runs/r16_detours.rst (r15 eco5 through the sixth and seventh passes)",final (signoff s10; DRC run apart),+0.014,0,"+0.144 slow, +0.051 fast (func); shift output hold -0.042 fast at scan_out[0]",,0 (router; DRC run passed 4894 s),1474398,56.8 (final),"s10 SIGNOFF PARTIAL, 26 passed; open slack (shift output hold), clocks (232 ps at 8 pins), electrical (2 slew pins 2.542 ns), record; power 91.76 mW, IR 0.145%; runs/r16_detours.rst"
r16h,2026-12-23,5c0a582 trial (eighth pass of flow/eco_detours.tcl on r16f),eco8 repair (stopped by RSZ-0074),,,,,,,,"setup repair: failed to build the tree from global routes of rs_width[26]; runs/r16_detours.rst"
r17,2026-12-23,"766844c (fresh clone, empty build/, make signoff, eight threads; flow of 73856a7)",final (signoff s11),+0.013,0,"+0.144 slow, +0.051 fast",198 (before repair),0 (router; DRC passed),1474470,56.8,"passes after (flow extraction): -0.713/-0.296, -0.202/-0.003, -0.124/-0.041, -0.118/+0.031, -0.111/+0.024, -0.055/-0.001, -0.074/-0.057, 0.000/+0.051 ns; s11 SIGNOFF FAIL, 26 passed; failed slack (stale pending row only) and rebuilt (views not yet committed); open clocks (431 ps), electrical (2 pins at 2.541 ns), record; runs/r17_fresh_build.rst"
t8,2026-12-24,"73856a7 trial (eighth pass recipe on r17's routed database standing in for eco7; six threads)",eco8 route,-0.116 (after repair; estimates for changed nets),-0.116,+0.051 (after repair),,0 (router),,,"no RSZ-0074; 478 cells new or moved, 1,394 nets routed again in 86 minutes; runs/r17_fresh_build.rst"
t9,2026-12-24,"766844c trial (ninth pass: slew split round the SRAMs, r17 eco8; four threads; not committed)",eco9 (flow extraction),-0.036,-0.073,+0.051 (flow),,0 (router),,,"u_bank_b/net14972 split at the bank SRAMs' east end: no slew miss left; a new setup miss of -0.036 ns not yet read; runs/r17_fresh_build.rst"
r17n,2026-12-24,"r17 continued with the ninth pass (flow/eco_slew.tcl as committed with this row)",final (signoff s12 running at the commit),met (flow extraction),0,+0.051 (flow),,0 (router),,,"2 nets split round the SRAMs, 5 register-file clock leaves routed again, no repair; no slew miss and no register clock pin over 0.17 ns on the flow's extraction; runs/r17_fresh_build.rst"
t9b,2026-12-24,"trial (ninth pass with the eighth pass's repair after the edits; r17 eco8; six threads)",eco9 (flow extraction),-0.005,-0.005,+0.051 (flow),,0 (router),,,"no clock pin over 0.17 ns; repair's pin swaps cost setup once routed; not kept"
s13,2026-12-24,"1cf0186 (signoff --record -j 6 on r17n, the r17 folder through the ninth pass)",signoff,+0.013,0,"+0.144 slow, +0.051 fast",,0,1474520,,"SIGNOFF FAIL, 30 passed; failed record only, on its stale pending row; runs/signoff.csv renewed; DRC 4,935 s; runs/r17_fresh_build.rst"
s14,2026-12-24,"d85f4fd (signoff --release -j 6 on r17n)",signoff,+0.013,0,"+0.144 slow, +0.051 fast",,0,1474520,,"SIGNOFF PASS, 31 passed, signoff/pending empty; IR 0.146% VDD, 0.083% VSS; 91.76 mW; runs/r17_fresh_build.rst"
r18,2026-12-24,"1cf0186 (make signoff in a fresh clone, empty build/, eight threads; brought up to ef97ecf, no flow input changed)",final (views and own checks),+0.013,0,"+0.144 slow, +0.051 fast",198 (before repair),0,1474518,,"release 1.0 run; every database from route.odb to final.odb has r17n's MD5; GDS differs only in record dates; flow about 9 h 30 min in two spans; runs/r18_release.rst"
s15,2026-12-24,"ef97ecf (the signoff -j 8 run inside r18's make signoff)",signoff,+0.013,0,"+0.144 slow, +0.051 fast",,0,1474518,,"SIGNOFF PASS, 31 passed; rebuilt 4 of 4; record 18 of 18; DRC 4,915 s beside s16; own checks pass; runs/r18_release.rst"
s16,2026-12-24,"ef97ecf (signoff --release -j 6 on r18, beside s15)",signoff,+0.013,0,"+0.144 slow, +0.051 fast",,0,1474518,,"SIGNOFF PASS, 31 passed, signoff/pending empty; figures equal s14's (92 of 93; the other is RTL simulation time); 37 min; runs/r18_release.rst"
ci-v1.0,2026-12-24,"c3c6ab5 (tag v1.0; .ci/run in a fresh clone, empty HOME)",ci (through global placement),,,,,,,,"6 passed, 0 failed, 669 s; runs/r18_release.rst"
w1,2026-12-25,"befe92b (sign-off testbench, NUM_CONTEXTS 1 to 3 in copies)",bench (workload),,,,,,,,"FIT_CYCLES 40,799 / 25,307 / 24,539 on the committed workload; 40,799 / 25,308 / 24,676 for the third measurement of the cycle model's workload; runs/w1_p6_document_figures.rst"
p6,2026-12-25,befe92b (make check-floorplan; empty build folder; eight threads),global place and stitch,,,,,,1179102,51.57,"fit cluster 51.99% dense, box 24.87% of the core; channels 51.3% and 52.2%; densest 100 um square 66.9%; check PASS; runs/w1_p6_document_figures.rst"
r19,2026-12-26,054494c (make gds; empty build folder; eight threads; AMD EPYC host),final (make gds),+0.012908,0,+0.050861 (signoff 1.6d; fast),,0 (router),,,"route.odb and eco.odb equal r18 (MD5), eco2.odb to eco9.odb differ; final GDS equals r18's with record dates zeroed (23d5af95...); signoff 1.6d slack/clocks/electrical on the final database pass with r18's figures; on route.odb it reads -0.92393 ns against the flow's -0.924 ns; runs/r19_host_rebuild.rst"
t10,2026-12-27,flow/eco_skew.tcl on r19's eco9.odb (eight threads; the committed script but for its comments),"eco10 route (signoff 1.6d --only slack,clocks,electrical,routing,antenna)",+0.098098,0,+0.050865 (signoff; fast),,0 (router),,,"62 endpoints under 0.1 ns, 48 skew buffers, 1 hold buffer; 49 cells new or moved, 98 nets routed again in 11 minutes; all five groups pass; runs/r19_host_rebuild.rst"
s17,2026-12-27,"de4d4d4 (signoff --record -j 12 on r19 with the tenth ECO pass)",signoff (stopped during DRC),,,,,,,,"every group up to LVS passed; stopped with the session during DRC, no verdict, no record written; runs/r19_host_rebuild.rst"
s18,2026-12-27,"0341d79 (signoff --record -j 12 on r19 with the tenth ECO pass; flow and views of de4d4d4)",signoff,+0.098,0,"+0.144 slow, +0.051 fast",,0,1474969,,"SIGNOFF PASS, 30 passed; rebuilt 4 of 4; record written (16 figures, commit b8484c6); 63 min, DRC 3,774 s after the start; power 91.93 mW; own checks pass; runs/r19_host_rebuild.rst"
s19,2026-12-27,"e0bb383 (signoff --release -j 12 on r19 with the tenth ECO pass, own --out)",signoff,+0.098,0,"+0.144 slow, +0.051 fast",,0,1474969,,"SIGNOFF PASS with the release bars, 31 passed; record 18 of 18 against s18; kit extra DRC rules left out at a release (s18 ran them); runs/r19_host_rebuild.rst"
