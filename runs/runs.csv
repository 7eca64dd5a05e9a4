run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
trial-w4,997643f,synthesis,,,,,,21677.5,57986,gather width 4; slack before repair not a timing result; runs/trial_synthesis.rst
trial-w8,997643f,synthesis,,,,,,21971.3,61579,gather width 8
trial-w16,997643f,synthesis,,,,,,22353.8,65036,gather width 16
place-1,5cc6c62,global placement,12.3,0,,,,45760.7,64715,core area; func and bist at SS with ideal clocks; 51.3% utilization; SLVT 3.0%; 16 chains of 681-682 flops
route-1,f96e171,detailed route,,,,0,358,45760.7,68164,macros as placed; 332 markers at the age list's pins; runs/first_route.rst; RTL of f96e171 with back-end scripts not committed in this form
route-2,f96e171,detailed route,70.3,0,10.9,0,0,45760.7,69316,"macros on the M3/M5 track phase; layout SDC, setup SS, hold FF, extracted; RTL of f96e171 with back-end scripts not committed in this form"
signoff-1,f96e171,full sign-off,80.7,0,-42.2,0,139,45742,69316,"FAIL in 9 checks; macros on gated clocks, shift hold on the ring bridge, host_valid unbuffered; runs/signoff_first.rst; RTL of f96e171 with back-end scripts not committed in this form"
route-3,7af07a6,ECO,44.1,0,10.8,0,0,45760.7,69503,"ECO in shift mode: 266 hold buffers; layout SDC figures before it, shift hold +12.1; rebuilt at 7af07a6 with the same clock tree figures"
signoff-check-2,f96e171,sign-off subset,55.7,0,11.6,0,137,45742,69503,"equiv, rtl, slack, electrical, routing pass; drc M6.W.2 and the synthesized netlist's bench fail; RTL of f96e171 with back-end scripts not committed in this form"
signoff-2,7af07a6,full sign-off,55.7,0,11.6,0,137,45742,69503,"FAIL in ir (VDD 5.61%, VSS 5.02%), drc (M6.W.2, 137 in 98 of 486 windows) and record; 26 checks pass; runs/signoff_second.rst; rebuilt at 7af07a6 with the same clock tree figures"
route-4,068f110,ECO,54.8,0,12.8,0,0,45760.7,70039,"macro grids and M8 straps every 8 um; global route 2 gcell edges over the adjusted capacity, both with free tracks; layout SDC setup SS 54.8, hold FF 11.2; shift ECO hold -77.2 to +12.8; runs/power_grid.rst"
signoff-3,2ce712c,full sign-off,64.5,0,12.3,0,0,45742,70039,"layout of 068f110; every check met, FAIL only on the ir, drc and record rows of signoff/pending, which had nothing under them; IR 1.16% VDD, 1.08% VSS; recorded runs/signoff.csv; runs/power_grid.rst"
signoff-4,da778ab,full sign-off,64.5,0,12.3,0,0,45742,70039,"layout of 068f110; SIGNOFF PASS, 29 checks pass; record within 2% of runs/signoff.csv"
signoff-5,6d83b21,full sign-off,64.5,0,12.3,0,0,45742,70039,"layout of 068f110, bench of 6d83b21; SIGNOFF PASS, 29 checks pass; mutants 30 of 30 and 20 of 20; runs/signoff_pass.rst"
signoff-6,3b28a6a,full sign-off,64.5,0,12.3,0,0,45742,70039,"layout of 068f110, SRAM models shared; SIGNOFF PASS, 29 checks pass; mutants 30 of 30 and 20 of 20; runs/signoff_pass.rst"
signoff-7,3a85d01,make signoff on a clean checkout,64.5,0,12.3,0,0,45742,70039,"every stage rebuilt from the committed files into an empty build folder, 27 minutes; final DEF identical to route-4's; own back-end checks pass; SIGNOFF PASS, 29 checks pass"
route-5,69821ab,ECO,78.6,0,13.2,0,0,45741.9,73299,"park-buffer RTL in the fixed outline, start utilization 50.6%, macro clock buffers of at least BUFx8; global route 11 gcell edges over the adjusted capacity, none short of tracks; layout SDC setup SS 78.6, hold FF 11.6; shift ECO hold -60.7 to +13.2; 0 router violations; runs/fold_rate.rst"
signoff-8,69821ab,sign-off of layout and timing,90.3,0,12.5,0,0,45742,73299,"layout of route-5, every layout and timing check (no bench, power or record); 20 checks pass; IR 1.16%; clock skew 29.3 ps"
paths-2,69821ab,critical paths,90.3,0,12.5,0,0,45742,73299,"make critical-paths on route-5 against signoff-8's parasitics, equal to sign-off's worst slack in every mode; runs/critical_paths.rst"
signoff-9,feb17d7,full sign-off,90.3,0,12.5,0,0,45742,73299,"layout of route-5 with the bench of feb17d7; SIGNOFF PASS, 28 checks pass; folds 1000 per kcycle on five seeds; scan 263; power 101.7 mW; mutants 30 of 30 and 19 of 20; runs/signoff.csv recorded"
signoff-10,109baa8,make signoff on a clean checkout,90.3,0,12.5,0,0,45742,73299,"every stage rebuilt into an empty build folder with an empty HOME, 38 minutes; final DEF identical to route-5's; own back-end, hand-off and critical-path checks pass; SIGNOFF PASS, 29 checks pass, record within 2%"
signoff-11,109baa8,release sign-off,90.3,0,12.5,0,0,45742,73299,"signoff run --release in the clone of signoff-10, 21 minutes; nothing open; SIGNOFF PASS, 29 checks pass, every figure as signoff-10"
trial-top-0,36df4e3,trial top,,,,,2269,,,"release 1.0 abstract of route-5 in the trial top: 2269 router violations, 672 top wires over the block, 22 supply straps over obstructions; fails as it should; runs/handoff_views.rst"
trial-top-1,36df4e3,trial top,,,,,1805,,,"abstract of route-5 with the pins and straps left open but 0.05 um of clearance: 1805 router violations, 672 top wires over the block"
trial-top-2,36df4e3,trial top,,,,,0,,,"abstract of route-5 with 0.072 um of clearance: every pin and all 22 band buses routed, 0 router violations, nothing over the block; under 1 s"
signoff-12,36df4e3,make signoff on a clean checkout,90.3,0,12.5,0,0,45742,73299,"release 1.0.1; every stage rebuilt into an empty build folder with an empty HOME, 36 minutes; DEF, netlist, Liberty, SPEF and SDC views equal to 1.0's, GDS equal but for header dates; abstract 13 of 13, trial top 6 of 6; SIGNOFF PASS, 29 checks pass"
signoff-13,36df4e3,release sign-off,90.3,0,12.5,0,0,45742,73299,"signoff run --release in the clone of signoff-12, 24 minutes; nothing open; SIGNOFF PASS, 29 checks pass"
gates-1,520bafc,full flow and partial sign-off,55.8,0,12.6,0,0,45742,73463,"macro clock gates without the parked gate (build/p1): slack, clocks, electrical, power and IR pass; power 58.0 mW against 101.7; gate enables +203.5 ps func, +308.1 ps bist at SS"
route-6,5d1f172,ECO,42.8,0,12.5,0,0,45741.9,73159,"macro clock gates hung on the register tree at ICGx4, parked-vector gates; layout SDC setup SS 42.8, hold FF 12.5; 0 router violations; macro clock pins +11.8 to +32.1 ps from the flops at SS; abstract 13 of 13, trial top 6 of 6, timing model within 3.0 ps"
signoff-14,9f3670d,full sign-off,42.6,0,12.3,0,0,45742,73159,"layout of route-6, --record; SIGNOFF PASS, 28 checks pass; power 57.7 mW (goal 76); IR 0.93%; clock skew 30.8 ps; mutants 30 of 30 and 20 of 20; runs/signoff.csv recorded; runs/power.rst"
paths-3,5d1f172,critical paths,42.6,0,12.3,0,0,45742,73159,"make critical-paths on route-6 against signoff-14, equal to sign-off worst slack in every mode; macro gate enables +201.0 ps func, +234.7 ps bist at SS, hold +100.6 ps; worst path map_ready to u_mapq.stored +42.6 ps; runs/critical_paths.rst"
signoff-15,d3e9ddf,make signoff on a clean checkout,42.6,0,12.3,0,0,45742,73159,"release 1.1; every stage rebuilt into an empty build folder with an empty HOME, 37 minutes; final DEF identical to route-6's; own back-end, hand-off (trial top included) and critical-path checks pass; SIGNOFF PASS, 29 checks pass, record 26 of 26 within 2%; power 57.7 mW"
signoff-16,d3e9ddf,release sign-off,42.6,0,12.3,0,0,45742,73159,"signoff run --release in the clone of signoff-15, 28 minutes; nothing open; SIGNOFF PASS, 29 checks pass, every figure as signoff-15"
route-7,780363f,ECO,63.6,0,12.2,0,0,45742,75354,"66 spare groups (49 by unit, 17 for reach; 990 spares, 132 ties), map_ready's setup paths kept out of hold repair; layout SDC setup SS 63.6 at route, hold FF 12.2 after the shift-mode ECO; 0 router violations; spare reach 29.7 um at most; own checks, abstract 13 of 13, trial top 6 of 6, timing model within 4.1 ps; runs/spares.rst"
signoff-17,780363f,partial sign-off,74.8,0,12.1,0,0,45742,75354,"slack, clocks, electrical, power and IR on route-7: all pass; power 58.1 mW; IR 0.87%"
signoff-18,780363f,full sign-off,74.8,0,12.1,0,0,45742,75354,"layout of route-7, --record; SIGNOFF PASS, 28 checks pass; setup SS +74.8 ps func and bist; runs/signoff.csv recorded"
paths-4,780363f,critical paths,74.8,0,12.1,0,0,45742,75354,"make critical-paths on route-7 against signoff-18, equal to sign-off worst slack in every mode; worst path the extractor's block count, no hold buffer; map_ready +110.8 ps (route-6: +42.6 with 127.1 ps of hold buffers); runs/critical_paths.rst"
signoff-19,ae073a0,make signoff on a clean checkout,74.8,0,12.1,0,0,45742,75354,"release 1.2; every stage rebuilt into an empty build folder with an empty HOME, 46 minutes beside another run; final DEF identical to route-7's (sha256 e50ba0ba...); own back-end (spare reach among them), hand-off and critical-path checks pass; SIGNOFF PASS, 29 checks pass, record within 2%"
signoff-20,ae073a0,release sign-off,74.8,0,12.1,0,0,45742,75354,"signoff run --release in the clone of signoff-19, 28 minutes; nothing open; SIGNOFF PASS, 29 checks pass, every figure as signoff-19"
eco-1,b243c40,metal ECO,60.4,0,12.2,0,0,45742,75354,"STATUS.pool_empty_seen on route-7's final database (build/s4/eco): 23 spare gates of groups g37, g43 and g45 and spare_g43_dff_0 on chain 10; 51 nets routed again, 0 router violations, 16 s; layout SDC setup SS 60.4, hold FF 12.2; no cell added, removed, moved or resized; masks differ on M1-M5 and V1-V4 only; LEF and SDC views identical to route-7's; runs/eco.rst"
signoff-21,b243c40,full sign-off,68.1,0,12.1,0,0,45742,75354,"signoff/scf_eco.toml on eco-1 in the work tree; 29 checks pass, record failed with no scf_eco figures in runs/signoff.csv yet; frozen: cells added, removed, resized, moved 0, nets rerouted 51; setup SS +68.1 ps (worst path access_addr[7] to INVALIDATIONS[31]); power 58.1 mW"
signoff-22,b243c40,full sign-off,68.1,0,12.1,0,0,45742,75354,"signoff/scf_eco.toml on eco-1, --record; SIGNOFF PASS; runs/signoff.csv scf_eco figures recorded (commit 5476299)"
signoff-23,a3b42de,make signoff on a clean checkout,74.8,0,12.1,0,0,45742,75354,"release 1.2.1, base configuration; every stage rebuilt into an empty build folder with an empty HOME; final DEF identical to route-7's (sha256 e50ba0ba...); own back-end, hand-off and critical-path checks pass; SIGNOFF PASS scf, 29 checks pass, record 26 of 26 within 2%"
eco-2,a3b42de,metal ECO,60.4,0,12.2,0,0,45742,75354,"the ECO stage in the clean build of signoff-23: the edits of eco-1 (same spares, same distances), 51 nets routed again, 0 router violations; own back-end and hand-off checks and the mask check pass (M1-M5, V1-V4); final DEF sha256 014e2da1...; spares left after the ECO (scratch copy): worst reach 29.7 um as before"
signoff-24,a3b42de,make signoff on a clean checkout,68.1,0,12.1,0,0,45742,75354,"release 1.2.1, ECO configuration, in the same make signoff (91 minutes in all); SIGNOFF PASS scf_eco, 30 checks pass, record 26 of 26 within 2%; frozen all 0, nets rerouted 51; coverage 99.8/99.4, mutants 30 of 30 and 20 of 20 on the patched copy; power 58.1 mW"
signoff-25,a3b42de,release sign-off,74.8,0,12.1,0,0,45742,75354,"release 1.2.1, base configuration: signoff run signoff/scf.toml --release in the clone of signoff-23, 36 minutes beside signoff-26; nothing open; SIGNOFF PASS, 29 checks pass, every figure as signoff-23 but the bench run time"
signoff-26,a3b42de,release sign-off,68.1,0,12.1,0,0,45742,75354,"release 1.2.1, ECO configuration: signoff run signoff/scf_eco.toml -D flow=build/flow -D eco=build/eco --release in the same clone, 39 minutes beside signoff-25; nothing open; SIGNOFF PASS, 30 checks pass, every figure as signoff-24 but the bench run time"
recheck-1,de06a33,global placement,-16.7,-30.4,,,,45741.9,62069,"1 GHz grade before the recheck fix: func at SS with ideal clocks and the SRAM derate, bist the same; bank 6 macro to u_vbm.rck_hit +123.8 ps; cells and registers (11,063) of synthesis; runs/recheck_stage.rst"
recheck-2,0fcc15e,global placement,-5.5,-5.5,,,,45741.9,61713,"recheck bit registered in each bank: bank 3 macro to its flop +147.5 ps (eight banks +147.5 to +230.5), bank flops to map_data[63] +349.7 ps; bist -8.5 ps; 11,070 registers; runs/recheck_stage.rst"
trial-1g,de06a33,sign-off timing at 1 GHz,-24.6,-24.6,11.5,0,0,45742,75466,"1.2.1's RTL with the flag rolled in, SRAM corner estimates (late 1.53, early 0.70), hold exclusion by ends; routed (make final) and timed by signoff --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions; 1 of 24,526 ends short (map_ready to u_mapq.stored[6]); placed -16.7 ps on count_block; SLVT 4.6%; runs/trial_1ghz.rst"
bankclk-1,de06a33,sign-off timing at 1 GHz,-30.2,,10.9,0,0,45742,,"RTL of de06a33 with the bank clock gates one tree level up (the flow of ed4f55a without its global-route step, a working state that was not committed); bank clock pins -7.4 to +26.8 ps of the flops' mean; bank read +67.2, bank inputs +131.9 ps; runs/macro_clocks_1ghz.rst"
bankclk-2,de06a33,sign-off timing at 1 GHz,-7.8,,11.7,0,0,45742,,"RTL of de06a33 with the flow of ed4f55a (bank clocks scheduled at global route); bank clock pins -5.0 to +4.1 ps; bank read +90.0, bank inputs +112.8 ps; worst map_ready to the map queue count; runs/macro_clocks_1ghz.rst"
route-8,5232231,whole sign-off at 1 GHz and 900 MHz,62.7,0,13.1,0,0,45742,75360,"the four RTL changes; signoff-27 (1 GHz) and signoff-28 (900 MHz, +170.3 ps) both FAIL on crossings (the ring acknowledge synchronizer's first stage fed a lockup latch through the scan chain) and on record; power 62.0 mW at 1 GHz; SLVT 4.3%"
route-9,9f6c71b,whole sign-off at 1 GHz and 900 MHz,-1.7,-1.7,12.2,0,0,45742,,"first stages stitched ahead of their second stages; signoff-29 (1 GHz) FAIL on slack alone: map_ready to the map queue write clock gate's enable, padded by the shift-mode hold ECO; signoff-30 (900 MHz) SIGNOFF PASS, setup +105.9 ps, power 58.2 mW"
route-10,617d4a3,whole sign-off at 1 GHz and 900 MHz,58.9,0,12.2,0,0,45742,74876,"shift-mode hold repair kept off the nets of functional setup paths under 100 ps; final DEF sha256 5c71a32d..., the same on a clean checkout; signoff-31 (1 GHz) and signoff-32 (900 MHz) SIGNOFF PASS; runs/signoff_pass.rst"
signoff-31,617d4a3,full sign-off at 1 GHz,58.9,0,12.2,0,0,45742,74876,"layout of route-10 on a clean checkout, signoff/scf_1ghz.toml --record; SIGNOFF PASS, 28 checks; power 61.7 mW, IR drop 0.85%, clock skew 27.8 ps, port skew 9.8 ps; runs/signoff.csv recorded"
signoff-32,617d4a3,full sign-off at 900 MHz,166.5,0,12.2,0,0,45742,74876,"the same layout, signoff/scf.toml --record; SIGNOFF PASS, 28 checks; power 58.2 mW, IR drop 0.78%; runs/signoff.csv recorded"
paths-5,617d4a3,critical paths,58.9,0,12.2,0,0,45742,74876,"make critical-paths on route-10 against signoff-31, equal to sign-off in every mode; worst a bank read into its BIST collar's compare flop (SRAM estimate); block count +66.4, map_ready to the write gate enable +65.3 ps; runs/critical_paths.rst"
views-1,617d4a3,hand-off timing model check,,,,,,,,"views of route-10 on the clean checkout of signoff-31; fast west hold model 27.34 ps against flat 33.40 ps (-6.06, over the 5 ps tolerance), the other 23 groups within 4.83 ps; runs/handoff_model.rst"
views-2,fb3b91d,hand-off timing model check,,,,,,,,"views session of fb3b91d on route-10's final.odb, each gate input timed on its own; all 24 groups within 5 ps (fast west hold -3.62, largest -4.83 typical test setup); runs/handoff_model.rst"
signoff-33,fb3b91d,make signoff on a clean checkout,58.9,0,12.2,0,0,45742,74876,"release 2.0; every stage rebuilt into an empty build folder with an empty HOME, 75 minutes with signoff-34; final DEF sha256 5c71a32d... as route-10; own back-end and hand-off checks pass, timing models within 4.83 ps; signoff/scf_1ghz.toml SIGNOFF PASS, 29 checks, record 26 of 26; runs/signoff_pass.rst"
signoff-34,fb3b91d,make signoff on a clean checkout at 900 MHz,166.5,0,12.2,0,0,45742,74876,"the same build, signoff/scf.toml; SIGNOFF PASS, 29 checks, record 26 of 26; power 58.2 mW; runs/signoff_pass.rst"
signoff-35,fb3b91d,release sign-off at 1 GHz,58.9,0,12.2,0,0,45742,74876,"signoff run signoff/scf_1ghz.toml --release on the build of signoff-33, 30 minutes; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-33; runs/signoff_pass.rst"
signoff-36,fb3b91d,release sign-off at 900 MHz,166.5,0,12.2,0,0,45742,74876,"signoff run signoff/scf.toml --release beside signoff-35, 30 minutes; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-34; runs/signoff_pass.rst"
trace-1,3b6c94d,hand-off timing model trace,,,,,,,,"worst west and east hold arcs of release 2.0's views (fb3b91d) traced delay by delay at SS/TT/FF: model tables exact for a ramp at the pins (within 0.11 ps at TT/FF, 0.35 ps interpolation at SS); the core clock reaches the capture flops 3.5 to 4.3 ps later through the model, from the 1.78 kohm clk port net; west hold -3.86/-4.34/-3.62, east -3.85/-4.27/-3.54; no view change; runs/handoff_model.rst"
signoff-37,d48de53,sign-off of route-10 with the SRAM check derates,33.9,0,12.2,0,0,45742,74876,"make signoff-run on route-10's final DEF 5c71a32d... (2.0's flow products) with constraints/sram_checks.sdc; 28 checks passed, record failed as intended: setup 0.033914 against the recorded 0.058923, the worst now a macro input (estimate); recorded figure updated; runs/critical_paths.rst"
signoff-38,d48de53,sign-off of route-10 with the SRAM check derates at 900 MHz,141.5,0,12.2,0,0,45742,74876,"beside signoff-37, signoff/scf.toml; 28 checks passed, record failed as intended: setup 0.14151 against the recorded 0.166523; recorded figure updated"
paths-6,5e6add2,critical paths,33.9,0,12.2,0,0,45742,74876,"make critical-paths on route-10 against signoff-37, equal to sign-off in every session; macro inputs +33.9 (from +70.4), hold 12.6 (from 17.6), bank inputs +107.8; bank read with output slews x1.53 58.2 against 58.9; slews in the setup factor's bracket; runs/critical_paths.rst"
paths-7,5e6add2,critical paths at 900 MHz,141.5,0,12.2,0,0,45742,74876,"scripts/critical_paths.tcl with CORE_PERIOD_PS=1111 against signoff-38; macro inputs +141.5, hold 12.6; bank read with output slews x1.53 165.8 against 166.5; runs/critical_paths.rst"
bench-201,dbaa039,bench through sign-off,,,,,,,,"signoff run signoff/scf_1ghz.toml --only lock,design,bench,coverage,mutants -j 8 with the recheck and port tests merged; 16 of 16 bench items, coverage 99.83/99.42%, mutants 30/30 and 20/20, every bench figure as at 2.0; runs/ports_tests.rst"
wrong-1,dbaa039,wrong-version check,,,,,,,,"make wrong-versions: 6 of 6 wrong versions fail their named runs in 18.0 s; make wrong-versions-bad failed there on the missed fixture, whose run had become a chained entry, and passed on c5a4858 with the fixture on +test=full; runs/wrong_versions.rst"
ci-201,1020ca7,CI on a clean clone,,,,,,,,".ci/run with an empty HOME: 11 of 11 steps passed in 9 min 15 s (bench 286 s, wrong versions 15 s, bad inputs 14 s, place 63 s, early sign-off 140 s); SLVT 3.1%, core 1.499 at 50.9% start, 16 chains of 700 to 701 flops, M7 1,408 of 4,125 tracks"
signoff-39,1020ca7,make signoff on a clean checkout,33.9,0,12.2,0,0,45742,74876,"release 2.0.1; every stage rebuilt into an empty build folder with an empty HOME, 77 minutes with signoff-40; final DEF sha256 5c71a32d... as release 2.0, GDS digest as 2.0's; own back-end and hand-off checks passed (models within 4.83 ps); SIGNOFF PASS, 29 checks, record 26 of 26; critical paths equal sign-off; runs/signoff_pass.rst"
signoff-40,1020ca7,make signoff on a clean checkout at 900 MHz,141.5,0,12.2,0,0,45742,74876,"the same build, signoff/scf.toml; SIGNOFF PASS, 29 checks, record 26 of 26; power 58.2 mW; runs/signoff_pass.rst"
signoff-41,1020ca7,release sign-off at 1 GHz,33.9,0,12.2,0,0,45742,74876,"signoff run signoff/scf_1ghz.toml --release on the build of signoff-39, 35 minutes; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-39; runs/signoff_pass.rst"
signoff-42,1020ca7,release sign-off at 900 MHz,141.5,0,12.2,0,0,45742,74876,"signoff run signoff/scf.toml --release beside signoff-41, 35 minutes; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-40; runs/signoff_pass.rst"
clock-entry-1,8174351,route with clock entry buffers (trial),56.7,0,11.1,,0,45742,,"entry rule at twice the least width on M5 to M7, written as taper over the whole entry nets (105.9 um), clk entry net 1,806 ohm; uncommitted change; runs/clock_entry.rst"
clock-entry-2,8174351,route and hand-off views with clock entry buffers (trial),55.1,0,9.1,,0,45742,74822,"widths from the kit's width tables; buffer and net named alike, so the hand-off check lost the net's SPEF and failed 18 groups by 10 to 18 ps; uncommitted change"
clock-entry-3,8174351,route and final with clock entry buffers,55.1,0,9.1,,0,45742,74822,"8174351 with the clock entry change of 481491d and f0911af; final DEF sha256 fa2f5c34...; clk port net 112.5 ohm and 0.16 fF (was 1,779.6 ohm and 10.85 fF); timing models within 0.71 ps of flat timing (were up to 4.83); clk skew at slow 44.5 ps (was 25.7); own back-end checks pass; sign-off slack, clocks and electrical pass, setup 33.1 hold 12.0; runs/clock_entry.rst"
compact-1,32effc8,compact derivative route (trial),33.7,0,10.5,,0,36498,,"first compact floorplan on release 2.0.1's netlist, die 236.844 x 157.68 um, 63.7% start; placed -5.8 ps before the tree; runs/compact_trial.rst"
compact-2,a1a2147,compact derivative route,23.1,0,11.1,,0,36498,,"SRAM checks in synthesis and every stage; pair channels 37% to 44%, spare reach 25.5 um of 31.4; runs/compact_trial.rst"
signoff-43,a1a2147,sign-off of compact-2 (scf_compact),32.9,0,10.5,0,0,36498,,"every check passes but record (no scf_compact row yet); IR 0.76%, power 61.5 mW; runs/compact_trial.rst"
compact-3,d60f0a8,compact derivative route with clock entry,35.6,0,11.0,9,0,36498,75730,"9 congested gcells at global route; pair channels 37% to 45%, spare reach 25.7 um of 31.4, clk skew 32.9 ps, macro clock pins -39.8 to +34.5 ps, models within 0.50 ps, trial top 0 violations; runs/compact_trial.rst"
signoff-44,d60f0a8,sign-off of the requirements' outline at 1 GHz with --record,57.5,0,10.9,16,0,45742,75244,"SIGNOFF PASS; route +48.3/+10.7 ps; IR 0.82%, power 61.6 mW, port skew 10.7 ps; critical paths: macro inputs +74.9 (2.0.1: +33.9); models within 0.54 ps; runs/release_3.0.rst"
signoff-45,d60f0a8,sign-off of compact-3 (scf_compact) with --record,44.5,0,11.6,9,0,36498,75730,"SIGNOFF PASS; IR 0.77%, power 61.6 mW, port skew 20.7 ps; SRAM setup factor 1.62 from its slews; runs/compact_trial.rst"
signoff-46,d60f0a8,sign-off of the requirements' outline at 900 MHz with --record,165.1,0,10.9,16,0,45742,75244,"SIGNOFF PASS on the layout of signoff-44; IR 0.75%, power 58.2 mW; runs/release_3.0.rst"
ci-300,8297ee6,CI on a clean clone,,,,,,,,".ci/run with an empty HOME: 18 of 18 steps passed in 15 min 31 s beside make signoff on another clone (bench 337 s, early sign-off 169 s and 223 s for the compact outline); SLVT 4.4% and 3.5%, starts 50.9% and 63.7%, 16 chains of 700 to 701 flops on each outline"
signoff-47,edcb75b,make signoff at 1 GHz on a clean clone,57.5,0,10.9,0,0,45742,75244,"make signoff-run-scf_1ghz in the clean clone's build after make -j 3 signoff's 1 GHz run was killed for memory; SIGNOFF PASS, 29 checks, record 26 of 26; final DEF sha256 cf3e7d1e... as signoff-44; runs/release_3.0.rst"
signoff-48,8297ee6,make signoff at 900 MHz on a clean clone,165.1,0,10.9,0,0,45742,75244,"make -j 3 signoff on a clean clone of 8297ee6, which built both layouts, their views and own checks (all passed); SIGNOFF PASS, 29 checks, record 26 of 26; runs/release_3.0.rst"
signoff-49,edcb75b,make signoff of the compact derivative on a clean clone,44.5,0,11.6,0,0,36498,75730,"make signoff-run-scf_compact OUTLINE=compact in the same build after the first was killed for memory; SIGNOFF PASS, 29 checks, record 26 of 26; final DEF sha256 20346a48... as signoff-45; runs/release_3.0.rst"
signoff-50,edcb75b,release sign-off at 1 GHz,57.5,0,10.9,0,0,45742,75244,"signoff run signoff/scf_1ghz.toml --release on the build of signoff-47; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-47; runs/release_3.0.rst"
signoff-51,edcb75b,release sign-off at 900 MHz,165.1,0,10.9,0,0,45742,75244,"signoff run signoff/scf.toml --release -j 5 on the build of signoff-48; SIGNOFF PASS, nothing open; every figure as signoff-48; runs/release_3.0.rst"
signoff-52,edcb75b,release sign-off of the compact derivative,44.5,0,11.6,0,0,36498,75730,"signoff run signoff/scf_compact.toml --release -j 5 on the build of signoff-49; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-49; runs/release_3.0.rst"
base-40-1,7853a3a,3.0 layouts rebuilt with the 4.0 flow,48.3,0,10.7,,0,45742,74981,"make final gds on both outlines after the SRAM derates took every SRAM master by pattern and the flow took the design file's masters; synthesized netlist c0490090..., final DEFs cf3e7d1e... and 20346a48..., as release 3.0 (make check-base-sums 3 of 3); rebuilt again after c0ac7ee with the same sums"
wide-1,c0ac7ee,wide derivative route (trial),51.6,0,11.7,4,0,45742,,"first wide floorplan (two pairs, 36 um channels) with a draft of the bitmap RTL that was not committed; 49.1% start; pair channels 33.9% and 44.9%, spare reach 26.0 of 31.4 um; runs/wide_trial.rst"
signoff-53,c0ac7ee,sign-off of wide-1 (scf_wide),57.7,0,9.9,,0,45742,,"every check passes but record (no scf_wide row yet); IR 0.93%, power 60.55 mW; runs/wide_trial.rst"
wide-2,1612ae5,wide derivative route,49.4,0,9.5,3,0,45742,70063,"committed bitmap RTL; placed -30.7 ps before the tree (one allocator count register), global route +36.9/+12.1 ps; pair channels 37.4% and 45.4%, spare reach 23.5 of 31.4 um, clk skew 20.9 ps, models within 0.74 ps, trial top 0 violations; runs/wide_trial.rst"
signoff-54,1612ae5,sign-off of wide-2 (scf_wide) with --record,53.2,0,11.1,3,0,45742,70434,"SIGNOFF PASS, 27 checks (lock N/A in the clone); bist +59.0 ps, IR drop 1.02%, power 60.54 mW; SRAM setup factor 1.62 from its slews; runs/wide_trial.rst, runs/wide_comparison.rst"
ci-400,c958a31,CI on a clean clone,,,,,,,,".ci/run with an empty HOME: 30 of 30 steps passed in 7 min 54 s, four lanes side by side (bench 420 s, wide bench 438 s, early sign-off 168 s, 147 s compact and 151 s wide); SLVT 4.4%, 3.5% and 3.5%; starts 50.9%, 63.7% and 49.1%; 16 chains on each layout (700 to 701 flops, 660 to 661 wide); release 3.0's netlist checksum as released"
signoff-55,28e830c,make signoff at 1 GHz on a clean clone,57.5,0,10.9,0,0,45742,75244,"make -j 3 signoff THREADS=8 on a clean clone of 28e830c, 79 min 43 s in one run with status 0 for all four configurations; SIGNOFF PASS, 29 checks, record 26 of 26; final DEF cf3e7d1e... and netlist c0490090... as release 3.0 (make check-base-sums 3 of 3); runs/release_4.0.rst"
signoff-56,28e830c,make signoff at 900 MHz on a clean clone,165.1,0,10.9,0,0,45742,75244,"the same make run, signoff/scf.toml; SIGNOFF PASS, 29 checks, record 26 of 26; runs/release_4.0.rst"
signoff-57,28e830c,make signoff of the compact derivative on a clean clone,44.5,0,11.6,0,0,36498,75730,"the same make run; SIGNOFF PASS, 29 checks, record 26 of 26; final DEF 20346a48... as release 3.0; runs/release_4.0.rst"
signoff-58,28e830c,make signoff of the wide derivative on a clean clone,53.2,0,11.1,0,0,45742,70434,"the same make run; SIGNOFF PASS, 29 checks, record 26 of 26; final DEF f091ef5a... as wide-2; bist +59.0 ps, IR 1.02%, 60.54 mW; runs/release_4.0.rst"
signoff-59,28e830c,release sign-off at 1 GHz,57.5,0,10.9,0,0,45742,75244,"signoff run signoff/scf_1ghz.toml --release -j 8 on the build of signoff-55; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-55; runs/release_4.0.rst"
signoff-60,28e830c,release sign-off at 900 MHz (killed),,,,,,,,"signoff run signoff/scf.toml --release -j 8 beside signoff-59; killed by the kernel for memory 4 minutes in, no result; run again as signoff-63; runs/release_4.0.rst"
signoff-61,28e830c,release sign-off of the compact derivative,44.5,0,11.6,0,0,36498,75730,"signoff run signoff/scf_compact.toml --release -j 8 on the build of signoff-57; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-57; runs/release_4.0.rst"
signoff-62,28e830c,release sign-off of the wide derivative,53.2,0,11.1,0,0,45742,70434,"signoff run signoff/scf_wide.toml --release -j 8 on the build of signoff-58; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-58; runs/release_4.0.rst"
signoff-63,28e830c,release sign-off at 900 MHz,165.1,0,10.9,0,0,45742,75244,"signoff run signoff/scf.toml --release -j 8 on the build of signoff-56, after signoff-60 was killed; SIGNOFF PASS, 29 checks, nothing open; every figure as signoff-56; runs/release_4.0.rst"
build-41,f117927,layouts of the three outlines,102.1,0,10.8,,0,45742,75448,"make synth and make gds views backend-checks handoff-checks THREADS=8 in a development checkout; figures of the requirements' outline from the flow's last stage; compact +62.0/+10.6 ps, 76159 cells; wide +51.1/+5.4 ps, 68668 cells; starts 50.8%, 63.6% and 48.9%; spare groups 68, 65 and 69; own checks pass but the compact timing model (5.10 ps on host_desc[55] hold at TT); final DEFs a5e579d9..., 974efb46..., f176cfcd...; runs/release_4.1.rst"
signoff-64,776bb42,sign-off at 1 GHz of build-41 with --record,107.0,0,11.7,,0,45742,75748,"SIGNOFF PASS, 28 checks, record N/A (written); bist +110.8 ps, IR 0.87%, power 61.76 mW, scan 267 cycles, fold 1000; mutants 28 of 30 and 19 of 20; runs/release_4.1.rst"
signoff-65,776bb42,sign-off at 900 MHz of build-41 with --record,214.6,0,11.7,,0,45742,75748,"SIGNOFF PASS, 28 checks, record N/A (written); IR 0.78%, power 58.31 mW; mutants 29 of 30 and 19 of 20; runs/release_4.1.rst"
signoff-66,776bb42,sign-off of the wide derivative of build-41 with --record,50.2,0,12.2,,0,45742,69033,"SIGNOFF PASS, 28 checks, record N/A (written); IR 1.01%, power 60.95 mW; mutants 27 of 30 (1 set aside) and 19 of 20; runs/release_4.1.rst"
signoff-67,776bb42,sign-off of the compact derivative of build-41 with --record,71.5,0,11.6,,0,36498,76439,"SIGNOFF PASS, 28 checks, record N/A (written); IR 0.90%, power 62.13 mW; mutants 28 of 30 and 19 of 20; runs/release_4.1.rst"
ci-402,b032469,CI on a clean clone,,,,,,,,".ci/run with an empty HOME: 30 of 30 steps passed in 10 min 58 s, beside the critical-path runs of build-41 (bench 612 s, wide bench 585 s); SLVT 3.5%, 4.3% and 3.4%; starts 50.8%, 63.6% and 48.9%; 16 chains (701 to 702 flops, 661 wide); placed DEFs of all three outlines byte-equal to build-41's"
signoff-68,776bb42,release sign-off of the compact derivative of build-41,71.5,0,11.6,,0,36498,76439,"signoff run signoff/scf_compact.toml --release -j 6 after b032469; SIGNOFF PASS, 29 checks, nothing open, record passes; every figure as signoff-67; runs/release_4.1.rst"
signoff-69,776bb42,release sign-off at 1 GHz of build-41,107.0,0,11.7,,0,45742,75748,"signoff run signoff/scf_1ghz.toml --release -j 6 after b032469; SIGNOFF PASS, 29 checks, nothing open, record passes; every figure as signoff-64; runs/release_4.1.rst"
signoff-70,776bb42,release sign-off at 900 MHz of build-41,214.6,0,11.7,,0,45742,75748,"signoff run signoff/scf.toml --release -j 6 after b032469; SIGNOFF PASS, 29 checks, nothing open, record passes; every figure as signoff-65; runs/release_4.1.rst"
signoff-71,776bb42,release sign-off of the wide derivative of build-41,50.2,0,12.2,,0,45742,69033,"signoff run signoff/scf_wide.toml --release -j 6 after b032469; SIGNOFF PASS, 29 checks, nothing open, record passes; every figure as signoff-66; runs/release_4.1.rst"
paths-8,0c139a0,critical paths,107.0,0,11.7,,,45742,75748,"scripts/critical_paths.tcl on build-41's layout of the requirements' outline against signoff-64 (1 GHz), equal to sign-off in every session; port groups setup/hold: west in +107.0 (map_ready, SRAM estimate)/+22.5, west out +210.0/+57.1, east in +124.4/+32.8, east out +199.1/+43.2, ring in +2706.0/+11.7, ring out +2501.8/+47.2, scan in +233.7/+20.5, scan out +227.2/+45.7; runs/critical_paths.rst"
paths-9,0c139a0,critical paths at 900 MHz,214.6,0,11.7,,,45742,75748,"scripts/critical_paths.tcl with CORE_PERIOD_PS=1111 on build-41's layout of the requirements' outline against signoff-65, equal to sign-off in every session; port groups setup: west in +214.6 (map_ready, SRAM estimate), west out +317.6, east in +232.0, east out +306.7, ring in +2706.0, ring out +2501.8, scan in +344.7, scan out +334.8; holds as paths-8; runs/critical_paths.rst"
ci-403,4bb86be,CI on a clean clone,,,,,,,,".ci/run with an empty HOME after the integration notes were brought to release 4.1: 30 of 30 steps passed in 9 min 42 s; no file that CI reads changed since ci-402"
ci-404,b3e02f6,CI on a clean clone,,,,,,,,".ci/run with an empty HOME after the remaining sections of the integration notes were brought to build-41: 30 of 30 steps passed in 9 min 46 s (582 s of steps); the change holds documents and run records only"
ci-405,fe4338f,CI on a clean clone,,,,,,,,".ci/run with an empty HOME after the RTL output checks were added: 34 of 34 steps passed in 10 min 20 s (616 s of steps); the four new steps (rtl-ports-test and lint with their bad inputs) took 1 to 2 s each; runs/rtl_ports.rst"
