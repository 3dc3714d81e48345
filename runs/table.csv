run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_mm2,note
01,ffb1520,synthesis,,,,,,1.053,"logic cells 60,490 at 17 taps and 57,863 at 13 taps; 13 taps chosen"
02,9465a78,placement and trial tree,-13.73,-13242,-0.47,,,1.326,"planned die 2,508 x 1,672; interpolant select 54 stages; tree insertion 3.38 ns, skew 3.33 ns"
03,17dec14,placement,-0.09,-0.58,-0.49,,,1.320,"die 2,835 x 1,890; retimed bank and sample path; placement setup repair"
04,e15068e,placement,-0.07,-0.30,-0.49,,,1.319,"clean rebuild of run 03's flow; RTL differs by two named selections"
05,17dec14,trial clock tree,,,,,,,"skew 0.441 ns, insertion 2.640 ns (mean 2.422) at the slow corner, 4,289 buffers"
06,8efe110,placement and clock tree,0.00,0.00,0.05,,,1.362,"reset and scan_en trees, core Metal5 stripes; skew 0.459 ns, insertion 2.599 ns; post-tree repair at placement parasitics"
07,72fea77,routed and signed off in part,-1.145,-12.74,,0,0,1.569,"first routed database and GDS; skew 0.475 ns, insertion 2.627 ns, utilization 53.7%, IR drop 0.57%/0.37%; misses: slow setup, slew/cap, 2 antennas, one crossing entry, rtl matching"
08,4c1794b,post-route repair of run 07 (stopped),,,,,,,"extracted at 1.12/0.88 C: -1.145 ns as sign-off; after repairs (placement estimates for changed nets) +0.071 ns, hold +0.100 ns; rerouting kept wires: DRT-1010, then 489,080 violations; whole reroute chosen; machine stopped in its first detailed pass"
09,c340b9e,clean rebuild to global routing (stopped),-0.03,-0.12,0.05,0,,,"same netlist and floorplan as run 07; corner-scaled estimates; post-tree 0.00/+0.05 ns; global route 0 overflow with Metal3 at 0.2; machine stopped in global routing"
10,31866d4,clean rebuild: routed; post-route repair stopped in its reroute,-0.707,-31.63,-0.073,,0,,"make signoff in a fresh clone; global routing without its incremental repair (0 overflow); route 0 violations in 1 h 19 min; figures are the routed database extracted at 1.12/0.88 C; repair reached setup -0.110 ns (scan-enable pin timed free), hold +0.100 ns, 102 slew/28 cap pins over; its global route kept 6,128 tracks of overflow over the SRAM block after 20 rounds"
11,ed04bc1,post-route repair probes on run 10's routed database,-0.110,-1.94,0.100,,,,"repairs repeat run 10 exactly; reroute stalls with pin access too (3,054 gcells over at round 15) and without hold repair (3,556 at round 10); routed again without repairs: 0 overflow in 7 min; repair cells legalized outside the SRAM block: 0 overflow after 25 rounds (cells moved up to 570 um, untimed)"
12,4b6beff,clean rebuild to GDS and whole sign-off run,-1.458,-8.636,-0.084,0,4,1.600,"make -k signoff in a fresh clone; synthesis to clock tree 11 min, global route 13 min (0 overflow), detailed route 37 min (0 violations); post-route repair in two rounds (estimates: -0.272 ns on scan_en paths, functional +0.015 ns), reroute 0 overflow after dropping one clock net's rule, route 0 violations, antennas 127 to 0 in five rounds; SIGNOFF FAIL: setup -1.458 ns (72 endpoints), hold -0.084 ns, 415 slew/265 cap pins, 4 clock pins over 150 ps, 19,093 Min Area and 11 spacing markers (patches missing from the reroute), 4 M2.b; IR 0.592%/0.384%; own clock report skew 0.838 ns, insertion 3.105 ns; utilization 54.3%"
13,1b73b90,new outline: placement and clock tree trials (stopped),-0.16,-0.34,0.10,,,,"2,895 x 1,930 um die, 130 um channels; timing-driven placer kept its trial buffers outside the guides and stalled (overflow 0.92 after 2,800 iterations), fixed by GPL_KEEP_OVERFLOW = 0; a 45% density blockage left the writer's area empty, removed; a 58-cell rebuffer series cost 1.36 ns placed, series now removed; tree sinks 2.217 to 2.774 ns on the platform's wire table; stopped before global routing's repair when the estimate study showed that table's errors"
14,f934d7e,new outline with fitted estimates: global route (stopped),-0.09,-0.12,0.10,">3,000",,,"placed -0.09 ns (same in CI); tree sinks 1.803 to 2.258 ns with gate buffers, no clock net over fanout 8, +0.09/+0.10 ns after its repair; first global route kept its overflow over the SRAM block in three tries of up to 30 rounds (10,463 / 4,817 / 10,354 tracks over): north-south jogs of the writer-to-loop buses and read addresses over the SRAMs with 40 um between the macro columns"
15,51ef70b,new outline with a spine of 160 um: detailed route (antenna rounds running),-0.03,-0.07,0.10,0,0,,"placed -0.03 ns (TNS -0.07 ns); tree sinks 1.780 to 2.265 ns, +0.10/+0.10 ns, no clock net over 8; global route 0 overflow in 7 min 40 s with Metal2/3/4/5 reserve 0.15/0.05/0/0, clock nets on the default rule and no repair at global routing (global-route estimate -1.03 ns); antennas 17 to 0 at a 25% margin; detailed route 0 violations in 41 min 52 s (12 threads), then 225 nets over the antenna ratio; WNS/TNS/hold are the placed and tree figures"
16,51ef70b,detailed route of run 15's global route with the stage's antenna rounds,-0.252,-0.675,-0.071,0,1,,"first route repeats run 15 exactly (51,682 ... 0 violations, 37 min 18 s of routing); antenna rounds: 225 nets (385 diodes, route 1 h 23 min), 56 nets (93 diodes, 1 h 40 min), 24 nets (41 diodes, 2 h 19 min); stage 6 h 12 min, ending with 1 Metal5 short and 15 nets over the antenna ratio; late violations at the east mouths of channels A and B (x 2,150-2,200 um, y 700-750 and 1,150-1,250); extracted in the post-route stage: setup -0.252 ns (TNS -0.675 ns), hold -0.071 ns, 54 slew and 62 capacitance pins, against -1.03 ns at global route"
17,66af273,"global routing with diode-only antenna repair, detailed route",-1.03,-243.85,0.01,0,0,,global route -1.03 ns as run 15; 759 diodes at global routing instead of 335 jumpers and 124 diodes; detailed route 39 min 42 s to 0 violations (12 threads); 198 nets over the antenna ratio after it (run 15: 225); WNS/TNS/hold are the global-route figures
18,66af273,post-route repair on run 16's database,0.039,0.000,0.100,3,1,,"extracted -0.252/-0.071 ns before; repair on extracted parasitics: 295 cells added (24 buffers, 196 hold buffers), 34 resized, slew 22 and capacitance 42 pins left on estimates; incremental global route replaced after GRT-0703, global route of the 419 changed nets 3 tracks over (allowed); detailed route of those nets 9 min (3,863 to 1 violation, run 16's Metal5 short); 31 nets over the antenna ratio; first antenna round 49 diodes, then DRT-0352 (guides congested), stopped; WNS/TNS/hold are the repair's figures before legalization"
19,66af273,"post-route repair without antenna rounds (probe), final stage, signoff run",-0.054,,0.088,3,1,1.594,"ECO_ANTENNA_ROUNDS=0 on the command line; repair 10.5 min, final 5 min, signoff 20 min; SIGNOFF FAIL: setup -0.054 ns (1 endpoint), hold +0.088 ns, 38 slew/50 cap pins (slow), 31 antenna nets, 1 Metal5 short (routing, LVS), clocks, M2.b, IR, power 91.1 mW and outline goals pass; own checks not run"
20,01ce404,"clean rebuild, post-route repair in two passes, final stage, signoff run",0.115,0.000,0.098,0,0,1.599,"inputs equal to 01ce404's (stages at 66af273, b11406a, 01ce404); route 65 min from a clean build/, 0 violations; sign-off's extraction of the routed database -0.218 ns as the flow's; repair passes 13 and 11 min; antenna rounds inside the repair (probe) took 208 to 13 nets but setup to -1.043 ns, off; SIGNOFF FAIL then OPEN: antenna 209 nets, electrical 1 slew/3 cap pins and 3 scan inputs without a buffer, all else passes (DRC, LVS, IR, clocks, power 91.2 mW); own checks: layout 52.0% pass, scan flush pass, four-state pass, clock report skew 0.649 ns (fail), insertion 2.681 ns"
20b,0b098f8,"revision B ECO on run 20's database, final stage, signoff run",0.115,0.000,0.098,0,0,1.599,"6 threads; 514 changed nets rerouted to 0 violations, one new net (net55072 of the repair's max_cap55076) routed by the added second route; 1 added, 258 moved (0.33%); sign-off 28 passed incl. frozen, equiv, rtl, routing, drc, lvs, slack, goal changed_cells_pct 0.331; antenna 221 nets and the base's electrical misses open; own checks: layout with revision B's pin rule, scan flush, four-state pass, clock report as the base (skew 0.649 ns)"
21,e71c493,"rebuild from placement with scan_in buffers and SRAM clock lead 0.15 ns, post-route repair in five passes with antenna rounds, final stage, signoff run",0.074,0.000,0.100,0,0,1.591,"route 78 min (detailed 54 min beside antenna probes), 0 violations, 181 antenna nets; passes' inputs -0.271/-0.478/-0.745/-0.039/+0.052 ns; antenna rounds 186->7->0, 7->1->0, 2->0; SIGNOFF OPEN: electrical 1 capacitance pin (wire54608/X 321.7 fF), all else passes (antenna, port buffers, DRC, LVS, IR, clocks, power 90.8 mW); own checks: layout 51.9% pass, scan flush pass, four-state pass, clock report pass (skew 0.529 ns, insertion 2.655 ns)"
21b,e71c493,"revision B ECO on run 21's database, antenna round, final stage, signoff run",0.074,0.000,0.091,0,0,1.591,"6 threads, 45 min; 515 changed nets rerouted to 0 violations, two new nets of the repair's buf_8 routed by the second route; 2 added, 258 moved (0.33%); 13 antenna nets to 0 in one round; SIGNOFF OPEN: 29 passed incl. frozen, equiv, rtl, antenna, routing, drc, lvs, slack, goal changed_cells_pct 0.333; the base's one capacitance pin open; own checks pass (clock report as the base, layout with revision B's pin rule, scan flush, four-state)"
22,b5a7794,"post-route stage on run 21's routed database with the placement estimate in every pass and half-way mending buffers, final stage, signoff run",0.101,0.000,0.083,0,0,1.591,"12 threads, stage 48 min 42 s; passes' inputs -0.271/-0.415/+0.080/+0.101 ns, the fourth finds nothing to repair; antenna rounds 184->5->0, 8->0; EST-0104 cause: fill removed after the placement estimate (probes); SIGNOFF PASS, 29 passed; own checks pass: clock report skew 0.529 ns, insertion 2.663 ns, layout 51.9%, scan flush, four-state"
22b,d370fc1,"revision B ECO on run 22's database, antenna rounds, final stage, signoff run",0.101,0.000,0.083,0,0,1.591,"6 threads, 43 min 46 s; 515 changed nets rerouted, nets without wires routed again; 2 added, 258 moved (0.34% of 76,904); antenna 13->1->0; SIGNOFF PASS, 30 passed incl. frozen, equiv, rtl, antenna, electrical, drc, lvs, goal changed_cells_pct 0.333; own checks pass (clock report as the base, layout with revision B's pin rule, scan flush, four-state)"
23,d370fc1,"make signoff from a clean clone (base part), beside other runs",0.101,0.000,0.083,0,0,1.591,"repeats runs 21 and 22 exactly (route iterations, repair passes, sign-off figures); SIGNOFF PASS 28 passed (lock not applicable in the clone); own checks pass; 2 h 23 min clean clone to base sign-off; revision B part SIGNOFF PASS 29 passed, own checks pass; whole make signoff exit 0 in 3 h 31 min"
24,e5a0e71,"rebuild of release 1.0 from an empty build/ on a new machine, to the routed database; post-route stage and sign-off still running at this record",-0.271,,0.019,0,0,,"make signoff-run final-checks --record -j 12; placement 32 min, tree and global route 20 min, detailed route 2 h 35 min (22 iterations, 0 violations); routed database repeats run 21's (-0.271 ns, 62 slew, 63 capacitance pins, 181 antenna nets); hand-off view calibration, antenna data and scan description tried on its global-route and routed databases (runs/r24_handoff_fixes.rst)"
25,23b16c6,clock tree stage probes on run 24's placed database (not in the flow),,,,,,,"best variant: load-sized buffers, filled leaves, trunk through clear columns; global route insertion 2.598 ns, skew 0.550 ns (release 1.0 tree: 2.757, 0.473); estimated clock power about half; patch runs/probes/r25_clock_tree.patch"
26,23b16c6,clock gating study on the RTL (not in the design),,,,,,,"8,602 of 12,633 clk flops gated in release 1.0, clocked share 47% in the workload; 46 more gates take it to 20%, bench and port hashes unchanged; patch runs/probes/r26_clock_gating.patch"
24,bb7fa85,"post-route stage, final stage, recorded signoff run, own checks and hand-off of run 24's rebuild of release 1.0",0.101,0.000,0.083,0,0,1.591,"passes' inputs -0.271/-0.415/+0.080/+0.101 ns as run 22; SIGNOFF PASS 29 passed, recorded figures equal run 22's (runs/signoff.csv unchanged), IR drop 2.57 mV (0.21%) VDD, 1.16 mV (0.10%) VSS; own checks pass (skew 0.529, insertion 2.663 ns, 51.9%); make handoff handoff-check exit 0: views at most 0.5 ps better than the netlist, inputs up to 0.103 ns worse"
24b,bb7fa85,"revision B ECO on run 24's final database, recorded signoff run with the narrowed frozen exception, own checks and hand-off",0.101,0.000,0.083,0,0,1.591,"6 threads, 1 h 56 min; 2 added, 258 moved (0.34%), antenna 13->1->0 as run 22b; frozen exception list checked first; SIGNOFF PASS 30 passed, frozen 8 of 8, figures equal run 22b's; own checks pass; make handoff-b handoff-check-b exit 0, same view bounds as the base"
27,0da9d09,clock gates and the loop's tap select in the RTL (no layout),,,,,,,"42 new gates through btr_clock_gate; clocked share of clk flops in the workload 0.468 -> 0.205 (5,912 -> 2,592 clocked flops a cycle; estimated 16.5 mW in flops and about 9 mW in release 1.0's leaves); tap select ahead of the clamp: sel_length to s0_samples 4.70 -> 3.87 ns on the synthesized netlist without wires; bench, coverage, mutants (27/30, 18/20), port hash against release 1.0 and four-state pass (runs/r27_clock_gating.rst)"
28,930ec03,"clock tree stage on release 1.0's placed database, measured on the fitted estimate and a global route (not routed)",0.10,0.000,0.10,,,,"global route insertion 2.672 ns (over the 2.55 aim), skew 0.380 ns (run 25.9: 2.598, 0.550); clock-cell power 42.5 mW at typical with default activity (release 1.0: 83.3); 1,388 hold buffers at the stage; revision B trial: 129 mon_out registers on 28 ungated leaves (runs/r28_clock_tree.rst)"
29,a8d8747,power estimate of run 24's final database at the typical corner (workload on the netlist in Verilator),,,,,,,"92.05 mW against sign-off's 90.8 (clock 41.13/40.5, sequential 35.46/35.4, combinational 15.16/14.6, macros 0.30/0.3); units within 2%; sign-off credits the clock gates (bank 0 flops 0.19 uW, ungated 5.46 uW) (runs/r29_power_estimate.rst)"
30,bdb2d2b,release 1.1 trial (runs 27-29 together) through global route on release 1.0's die,-0.87,,0.03,0,,1.492,"placement 70 min beside other runs, tree and global route 21 min; utilization 48.6% placed, 50.2% after global route (die to be derived again at 52%); clock on the global route 2.047-2.534 ns, skew 0.487 ns; clock cells 44.3 mW at typical with default activity (release 1.0: 85.5); power estimate stopped by its own check (75.3% of pins annotated) (runs/r30_release_1_1_trial.rst)"
30b,bdb2d2b,"power estimate of run 30's tree stage and global route, with the net lookup fix of the commit that adds this row",,,,,,,"50.23 mW at the tree stage, 52.44 mW at global route (clock network 15.30, sequential 21.88, combinational 14.96, macros 0.30), 99.7% of pins annotated; run 24's final database gives run 29's 92.05 mW again (runs/r30_release_1_1_trial.rst)"
31,d1b5012,"rebuild of release 1.0.1 (2cb213c) with the 1% IR-drop bar, for sign-off's IR check of both revisions",-0.271,,,,,,"routed database as run 24's (setup -0.271 ns on the flow's extraction); post-route passes and final as run 24; base: sign-off's ir at 1% PASS, 2.57 mV (0.214%) VDD, 1.16 mV (0.097%) VSS; revision B's ECO cut at landing, its check at 1% not run (runs/r31_ir_share.rst)"
31a,d1b5012,"whole sign-off run of run 31's base final database with the 1% IR-drop bar",0.101,,0.083,,0,1.591,"SIGNOFF PASS, 30 passed (44 min 30 s, 8 threads, not recorded); ir 2.57 mV (0.214%) VDD, 1.16 mV (0.097%) VSS; 90.8 mW; figures equal run 24's (runs/r31_ir_share.rst)"
31b,d1b5012,"revision B's ECO on run 31's base and its whole sign-off run with the 1% IR-drop bar",0.101,,0.083,,0,,"ECO 1 h 57 min on 6 threads: 2 added, 258 moved (0.333%), antenna 1 then 0; SIGNOFF PASS, 31 passed, frozen 8 of 8 (45 min 18 s, 12 threads, not recorded); ir 2.57 mV (0.214%) VDD, 1.16 mV (0.097%) VSS; 91.3 mW (runs/r31_ir_share.rst)"
32,9e4dd49,"frame-restart mend by ECO on release 1.0.1's routed base (new flops on their twins' clock leaves), final stage and whole sign-off run",0.101,0.000,0.083,0,0,1.592,"10 added, 0 moved, 0 resized; antenna 0; repair pass found nothing to repair; SIGNOFF FAIL, 29 passed, electrical failed on 3 clock leaves over 8 loads (10, 9, 9); its recorded figures taken out again; revision B stopped (runs/r32_frame_restart.rst)"
33,bdd8df1,"frame-restart mend with the new flops on leaves with a free load, final stage, recorded whole sign-off run and own checks",0.101,0.000,0.083,0,0,1.592,"mend stage 28 min on 12 threads: 10 added, 0 moved, 0 resized, antenna 0, nothing to repair; SIGNOFF PASS, 30 passed (44 min, 8 threads), frozen 0 changes, IR 0.214% VDD 0.097% VSS, 90.85 mW; own checks pass (skew 0.529, insertion 2.663 ns, 51.9%, scan flush 12,630 flops)"
33b,bdd8df1,"revision B's ECO on run 33's mended base, recorded whole sign-off run and own checks",0.101,0.000,0.083,0,0,1.592,"6 threads, 1 h 29 min: 2 added, 258 moved (0.34%), antenna 13 then 0 with 15 diodes; frozen exception list checked first; SIGNOFF PASS, 30 passed, frozen 8 of 8 with 0 changes beyond the excepted pin buffers (41 min, 12 threads); IR 0.214% VDD 0.097% VSS, 91.30 mW; own checks and hand-off checks pass (runs/r32_frame_restart.rst)"
34,f522bf5,"CI at f522bf5: function checks and the flow through placement of main's mended RTL; probe with buffer pruning off",,,,,,,"function checks pass; global placement stops with [CRITICAL RSZ-2008] in the placer's second timing-driven round; with pruning off (probe, not committed) placement passes and detailed placement's repair_timing ends with signal 11 (runs/r34_placement_crash.rst)"
35,5683670,"placement trials from the synthesis and floorplan of CI at f95d37a, 4 threads each: f0 as main, f1 carrier-select nets dont-touch in the placer's session, f2 one timing round, f3 no timing round",-0.01,-0.03,,,,,"f0 stops with RSZ-2008 in the second timing round as CI did; f1 0.00/0.00 ns (placer 37 min 44 s); f2 -0.02/-0.02 ns (17 min 45 s); f3 -0.01/-0.03 ns (2 min 12 s); probes showed that run 34's delay-cell buffers and signal 11 came from the pruning setting kept in the database (runs/r35_tool_crashes.rst)"
35ci,29d4852,"CI at 29d4852: function checks, the flow through placement without timing rounds, early run and layout check",-0.01,-0.03,,,,1.404,"passes in 23 min 47 s in a fresh clone with an empty HOME, beside trials on 4 threads; utilization 48.5%"
36,1d504a1,"main's design from an empty build/ (release 1.1's RTL and clock tree on release 1.0's die), post-route passes that count pins over the limit less the margin, recorded base sign-off run and own checks",0.116,0.000,0.097,,0,1.531,"routed database 2 h 5 min (detailed routing 1 h 25 min, 0 violations), five post-route passes 1 h 29 min (inputs -0.579, -0.169, +0.004, +0.116, +0.116 ns; pass 4 mended hold14603/X at 273.4 fF, 91% of its limit); SIGNOFF PASS 29 passed (26 min, -j 12, recorded): no slew or capacitance pin over, 48.51 mW; own checks: scan flush and four-state pass, layout check fails at 50.8% (52 +- 1), clock report fails (skew 0.616 ns against 0.6, one leaf of 10 pins against 8) (runs/r36_main_signoff.rst)"
36ci,1d504a1,"CI at 1d504a1: function checks, the margin reader's test, the flow through placement, early run and layout check",-0.01,-0.03,,,,1.404,"passes in 23 min 53 s in a fresh clone with an empty HOME, beside run 36's detailed routing on 12 threads; test_eco_margin 3 of 3 cases right"
36c,e975266,"whole sign-off run of run 36's final database without --record, comparing the recorded figures",0.116,0.000,0.097,,0,1.531,"SIGNOFF PASS, 30 passed, record 19 of 19 (-j 8, beside revision B's ECO on 6 threads); figures equal run 36's (runs/r36_main_signoff.rst)"
36b,bcf86b8,"revision B's ECO on run 36's base, recorded sign-off run and own checks",0.116,0.000,0.097,,0,1.532,"ECO 53 min on 6 threads: 0 added, 258 moved (0.32%), 103 mon_out registers on other leaves, antenna 14 then 1 then 0 nets (20 diodes); frozen exception list (output2395 to output2523) checked first; SIGNOFF PASS 30 passed, frozen 8 of 8 (29 min, -j 12, recorded), 48.62 mW; own checks: scan flush and four-state pass, clock report and layout check fail as the base's (runs/r36_main_signoff.rst)"
37,2d11ce0,"make signoff on run 36's databases: own checks through the pending list, both revisions, revision B's ECO redone",0.116,0.000,0.097,,0,1.531,"2 h 1 min, exit 2 at own-verdict: base SIGNOFF PASS 30 passed (record 19 of 19); revision B's ECO redone by date to a database equal to run 36b's, SIGNOFF PASS 31 passed (frozen 8 of 8, record 20 of 20, 48.62 mW); clock report and layout check OPEN in both revisions under their four pending rows, scan flush and four-state pass (runs/r37_make_signoff_pending.rst)"
37ci,2d11ce0,"CI at 2d11ce0: function checks, the margin reader's test, the flow through placement, early run and layout check",-0.01,-0.03,,,,1.404,"passes in 18 min 1 s in a fresh clone with an empty HOME, beside run 37's revision B ECO on 6 threads"
