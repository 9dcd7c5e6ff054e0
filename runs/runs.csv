run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
rotated-srams,2026-12-24,detail_place,0.77,0,1.05,0,,,R90 pairs; DRT-0073 on every SRAM pin at pin access
upright-srams,2026-12-24,detail_place,-2.91,-2.91,-6.39,0,,11613,upright facing pairs; all 1068 SRAM pins accessed; ideal clocks
cts-stock-clusters,2026-12-24,cts_repair,1.09,0,8.52,,,12032,clock slew 150 ps at SS; converter regs to +34.9 ps from mean
grt-stock-clusters,2026-12-24,global_route,0.05,0,10.01,0,,12049,first tree; 222 hold buffers at global route
cts-bounded-clusters,2026-12-24,cts_repair,-3.59,-3.59,9.90,,,12025,clock slew 69.6 ps at SS; port regs within -2.3 to +15.3 ps; 31 skew buffers
grt-bounded-clusters,2026-12-24,global_route,0.05,0,9.53,0,,12036,second tree; 130 hold buffers at global route
route-first,2026-12-24,signoff,7.0,0,1.9,0,0,12036,sign-off slack passes; 24 slew misses on one net; port skew 68.3 ps on a scan chain end
grt-scan-skew,2026-12-24,global_route,0.02,0,9.53,0,,12039,repair_design at global route; scan chain ends in the skew pass (37 buffers)
route-scan-skew,2026-12-24,final,-2.27,-2.27,0.17,0,0,12039,flow extraction only; 4 slew misses after detailed route; sign-off not run; grid DRC fault still present
taps4-synth,2026-12-24,synthesis,,,,,,12160,TAPS=4 49756 cells; TAPS=3 40761 cells
taps4,2026-12-24,global_route,-43.28,-175.7,8.57,0,,,TAPS=4 before the sample-path stage; worst u_adapt.u_filter.g_pair[7].pair[16]
taps4b,2026-12-24,global_route,-3.66,-13.02,10.00,0,,12175,TAPS=4 with the sample-path stage; die 213.408 x 109.08 at 54.9%
taps4b-route,2026-12-24,final,-13.46,-44.93,-3.94,0,0,23279,signoff timing on the four-tap layout: 10 adc input paths, 3 SRAM we holds at FF; port skew 53.1 ps; DRT 12475 to 0 violations in 8 passes
m7-grid,2026-12-24,global_route,-0.93,-2.57,9.96,0,,13471,M7 straps join M6 to M8; port registers -24.3 to +21.6 ps of the mean at SS (placement estimate within 23.7 ps); 114 hold buffers
m7-grid-signoff,2026-12-24,signoff,14.9,0,-6.51,0,0,23279,first full sign-off: hold -6.5 ps at FF on 7 SRAM pins; port skew 49.0 ps on stage1_valid; drc 0; IR 1.00%; power 42.62 mW at TT
m7-grid-eco,2026-12-24,signoff,6.1,0,4.86,0,0,23279,Vt swap ECO without rerouting: leakage 0.837 to 0.424 mW at SS; RVT 67.6% SLVT 4.25%; port skew 49.1 ps on stage1_valid; IR 0.99%; idle 16.0%/20.0% of full load
input-gate,2026-12-24,signoff,6.5,0,3.24,0,0,23279,run of record at 68995ee from a clean checkout: SIGNOFF PASS (28); port skew 22.7 ps SS; idle 12.9%/9.3% and partial 72.5%/71.1% of full at SS/TT; IR 0.97%; 49463 synthesized and 54912 placed cells; make signoff 14177 s
release-1.0,2026-12-24,signoff,6.5,0,3.24,0,0,23279,release run at 0412d58: make signoff SIGNOFF_FLAGS=--release on the build of run input-gate; SIGNOFF PASS (29) with the record check; every figure equal to run input-gate
eco-route,2026-12-25,eco_route,,,,0,5,23279,six routing attempts of the release 1.1 ECO on copies of the release build; the whole-block router left 391 violations; special-net hold from the database stopped with DRT-0300; from the DEF it routed clean but sign-off found 5 corner and end-of-line markers; rounds checked in a window left none
bank-free,2026-12-25,signoff,6.6,0,3.24,0,0,23279,run of record of release 1.1 at 4259055: release 1.0 rebuilt from an empty folder at e9323cb and signed off again (SIGNOFF PASS 28) and the ECO built and signed off (SIGNOFF PASS 29); 6 cells added and 17 nets rerouted; no clock wire changed
record-1.1,2026-12-25,signoff,6.6,0,3.24,0,0,23279,run of record of release 1.1 at b97eb0b on a copy of the bank-free build: SIGNOFF PASS timc_eco (30) and timc (28); every own check of both layouts and the proofs of four survivors passed; make signoff exit 0 in 4058 s
release-1.1,2026-12-25,signoff,6.6,0,3.24,0,0,23279,release run at 4b95e89: make signoff SIGNOFF_FLAGS=--release on the build of run record-1.1; SIGNOFF PASS timc_eco (31) and timc (29) with the record check; every own check and both proofs passed; exit 0 in 3070 s
power-breakdown,2026-12-25,report,,,,,,,release 1.1 by unit and group: routed TT 1.571/11.986/16.861 mW and SS 1.802/10.095/13.931 mW; placed after the clock tree TT 1.440/11.973/17.015 and SS 2.197/10.677/14.660; clock tree 3.48 mW and scan-path hold buffers 0.11 mW at full load and TT
screen-s1,2026-12-25,cts_repair,0.07,0,9.98,,,13278,chains within each clock gate's group on release 1.1's placement: hold buffers 3903 to 2001 (81 on scan paths); TT full 17.057 mW against 17.015
screen-s9,2026-12-25,cts_repair,-1.43,-1.43,9.40,,,13279,s1 with a tree of BUFx4 and BUFx8 and BUFx4 roots and leaves: TT idle 1.287 and full 15.944 mW; SS full 13.760
screen-s12,2026-12-25,cts_repair,0.35,0,8.48,,,13299,s9 without dummy loads: TT idle 1.321 and full 15.833 mW; SS idle 2.055 and full 13.651; 4202 hold buffers; mean arrival 521 ps
screen-s11,2026-12-25,cts_repair,0.35,0,8.59,,,13280,s12 with leaf clusters of 20 sinks within 25 um: TT full 15.802 mW
screen-s14,2026-12-25,cts,-173.93,-31605.2,,,,,s12 with the 48 delay buffers above the clock gates removed: setup before repair -173.9 ps on 542 endpoints; stopped
screen-s13,2026-12-25,cts_repair,-63.59,-63.59,8.28,,,13257,s12 with 63 small gated nets driven by an ICGx2: input gate's clock-gate check -63.6 ps; port registers to -35.2 ps
build-2.0,2026-12-25,final,6.60,0,8.70,0,0,23279,release 2.0 from synthesis with fourteen threads: 49563 synthesized and 53658 placed cells; detailed route 0 violations; power check TT 1.474/11.247/15.891 mW and SS 1.718/9.520/13.182 mW
pre-record-2.0,2026-12-25,signoff,6.6,0,8.7,0,0,23279,signoff run on build-2.0: 28 passed; electrical failed (one net with 44 pins over the 320 ps slew limit) and record (release 1.1's figures); port skew 21.3 ps; clock slew 54.0 ps; IR 1.03%
eco-slew-2.0,2026-12-25,eco_route,,,,,1322,23279,ECO stage with slew repair on build-2.0: 45 slew violations to 0 with one buffer; whole-block detailed route 2045 then 1327 violations; the third pass ended at half with DRT-1231 (scan pin without access point)
slew-margin-2.0,2026-12-25,final,6.75,0,8.57,0,0,23279,build-2.0 routed again from global route with slew repaired at a 25% margin (21 nets buffered): detailed route 2 h 23 min in eight passes to 0 violations; ECO stage 0 slew violations and no new wires; 53694 placed cells
record-2.0,2026-12-25,signoff,6.753,0,8.572,0,0,23279,make signoff --record at 89e558a on slew-margin-2.0: SIGNOFF PASS (28 passed; lock N/A outside the project folder); own checks pass but POWER OPEN at 15.871 mW TT full; proofs pass; exit 0 in 1789 s
release-2.0,2026-12-25,signoff,6.753,0,8.572,0,0,23279,make signoff --release at c604566 (release commit) on slew-margin-2.0: SIGNOFF PASS (30 passed; lock and record passed); own checks pass but POWER OPEN at 15.871 mW TT full; proofs pass; exit 0 in 1911 s
propagated-1.1,2026-12-26,power,,,,,,23279,scripts/power_ratios.sh at d6017ba on record-1.1's final netlist and SPEF with propagated clocks: full load 16.7916 mW at TT (16.8606 with ideal edges on the same dumps); idle 13.0%/9.3% and partial 72.5%/71.1% of full at SS/TT; exit 0 in 2937 s
propagated-2.0,2026-12-26,power,,,,,,23279,scripts/power_ratios.sh at d6017ba on record-2.0's final netlist and SPEF with propagated clocks: full load 15.8347 mW at TT (15.8705 with ideal edges), 5.7% below propagated-1.1; idle 13.1%/9.3% and partial 72.3%/70.9% of full at SS/TT; exit 0 in 2910 s
eco-unchanged,2026-12-26,eco,6.75,0,8.57,,,,make eco-unchanged on a copy of release 2.0's routed database: new wires no; wires cells masters and places equal to release 2.0's 5_3_eco.odb (WIRING PASS); 771 s at 4 threads
eco-planted,2026-12-26,eco,,,,,,,make eco-planted on a copy of release 2.0's routed database with hold8250 removed and place2603 BUFx10 to BUFx2: planting routed in 3 rounds (2068 s; WIRING PASS); stage repaired slew (57 to 0) and hold (1 buffer) and routed 6 nets; window check not clean after 3 rounds; round 4 stopped at 84 router violations after its first iteration
record-2.1,2026-12-26,eco,,,,,,23279,make signoff --record from a clean clone of 448870c in the project folder with an empty build folder: synthesis and placement equal to release 2.0; clock tree differs (port registers ordered by database handle); detailed route 3 h 41 min in six passes to 0 violations; ECO hold -2.56 ps after the swap so whole-block rewiring (1415 violations after the first pass); stopped at 06:51 in the second pass; no verdict
release-2.1,2026-12-26,signoff,6.753,0,8.572,0,0,23279,make signoff --release at eb376d8 (release commit) on a copy of slew-margin-2.0: ECO redone with no new wires; SIGNOFF PASS (30 passed; lock 2/2 and record 27/27); own checks pass and SEEDS PASS but POWER OPEN at 15.835 mW TT full with propagated clocks; proofs pass; exit 0 in 3963 s
eco-rebuild,2026-12-26,eco,9.36,0,9.62,,0,23279,flow/eco.tcl at 4a3e809 on a copy of record-2.1's routed database (4 threads): hold -2.56 ps after the swap; 2 hold buffers; 4 nets rerouted in 2 rounds (698 s); WIRING PASS with 0 other nets changed; 0 window markers; stage 1765 s; not signed off
cts-repeat,2026-12-26,cts,,,,,,,flow/cts.tcl and flow/cts_repair.tcl at a32d843 run a second time in another process (12 threads) on the first build's 3_3_detail_place.odb: 4_1_cts.odb and 4_2_cts_repair.odb byte-identical to the first run's; port registers ordered by name
build-3.0-first,2026-12-26,detail_route,0.61,,10.03,0,0,23279,release 3.0 RTL at fce3566 with 12 threads: 48877 synthesized cells; 5949 flops; global route 0 overflow; detail route 0 violations in 50 min; shift scan_en tree 1394 ps (chain of 26 buffers) against the 889 ps bound; superseded
build-3.0,2026-12-26,detail_route,-13.80,-70.58,9.91,0,0,23279,make route at daa617d with 14 threads from global placement: input gate delay none (registers -11.7 ps); 25 port skew buffers; global route setup -13.8 ps (master update write path) hold 9.9 ps scan_en 89 ps inside 880 ps; detail route 0 violations in 44 min
record-3.0,2026-12-26,signoff,5.824,0,8.119,0,0,23279,make signoff --record at daa617d on build-3.0: SIGNOFF FAIL (28 passed; electrical failed: adc_valid has no port buffer); shift setup +53.5 ps hold +8.1 ps at SS; IR 0.91%; own checks SCAN XCHECK SEEDS floorplan VIEWS VT GATING pass; power and proofs not finished
build-3.0b-holdbuf,2026-12-26,global_route,-13.80,-70.60,9.91,0,,23279,make 5_1_global_route.odb at bc802f9 (14 threads) from detailed placement: adc_valid keeps its SLVT port buffer; input gate subtree SLVT with BUFx12f root; input gate delayed once (its 113 registers -45.0 ps early before; -15.5 ps after); port registers -19.5 to +13.9 ps of 544.0 ps; the enable check read +1.4 ps at global route because cts_repair put hold buffer hold6719 on the adc_valid port net ahead of the port buffer; stopped before detailed route
build-3.0b-slew,2026-12-26,detail_route,-13.80,-70.60,9.91,0,0,23279,make signoff --record at 67881f7 (adc_valid port net dont-touch) from detailed placement: enable check +27.4 ps at global route; detailed route 0 violations in 45 min; ECO stage: extracted slew 343 ps on net3073 (BUFx5 with 86 loads; 230 ps at global route) and 33 slew pins; repair_design split it; rerouting of 4 nets gave 8 12 12 and 8 new markers in rounds 1 to 4; stopped in round 5
build-3.0b,2026-12-26,eco,7.00,0,6.60,0,0,23279,make signoff --record at 5c613b9 (14 threads) from global route on build-3.0b-slew's clock tree: slew margin 35% buffered 63 nets with 102 buffers; global route setup -13.28 ps hold +9.99 ps; detailed route 0 violations in 63 min beside a CI run on three of its cores; ECO stage on extracted parasitics from setup -14.31 ps and hold +0.38 ps to +7.00 ps and +6.60 ps with 0 slew violations and no new wires; leakage at SS 0.824 to 0.441 mW; 30.7% LVT 4.5% SLVT 64.7% RVT
record-3.0b,2026-12-26,signoff,6.997,0,6.604,0,0,23279,make signoff --record at 5c613b9 on build-3.0b: SIGNOFF PASS (29 passed; electrical port_buffers 0 ports); setup TT +95.0 FF +138.8 ps; hold TT +7.4 FF +7.9 ps; shift setup +56.3 hold +6.6 ps at SS; port skew 39.1 ps; clock slew 53.3 ps at TT; IR 0.957% VDD 0.767% VSS; 48873 synthesized 53588 placed cells; 5949 flops; own checks SCAN XCHECK SEEDS floorplan VIEWS VT GATING pass; POWER OPEN 15.858 mW full load at TT; proofs booth engine snap1 pass
cts-repeat-3.0b,2026-12-26,cts,,,,,,,flow/cts.tcl and flow/cts_repair.tcl at 88590cd (same content as 5c613b9) run a second time in another process (14 threads on cores 8 to 14) on build-3.0b's 3_3_detail_place.odb: 4_1_cts.odb and 4_2_cts_repair.odb byte-identical to build-3.0b's (cmp)
ci-3.0b,2026-12-26,ci,,,,,,,.ci/run from a clean clone of 88590cd with an empty HOME pinned to cores 0 to 7 beside a clock tree repeat on cores 8 to 14: passed in 744 s; at 5c613b9 on cores 12 to 14 shared with a fourteen-thread detailed route it passed in 2601 s
