run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
01,early RTL (ports and macros),place,,,,gpl stuck at 0.47,,706,3278,partial blockages under the 0.55 target density; detailed placement failed DPL-0033
02,TIER_ENTRIES 8,synth,,,,,,4308,38134,SLVT 29.9% of cells
03,TIER_ENTRIES 12,synth,,,,,,5108,44118,LVT and RVT only
04,TIER_ENTRIES 12,floorplan,,,,,,,,flow check failed PSM-0069 on tie cells not yet placed
05,TIER_ENTRIES 12,place,-0.0065,-0.128,0.004 (ideal),0 (GRT trial),,6624,46657,SLVT 2.3%; early sign-off sdc failed on port entries
06,TIER_ENTRIES 12,place,-0.0052,-0.012,0.005 (ideal),0 (GRT trial of run 05),,6624,46658,scheduler RTL of 18:19 and scan budgets of 450 ps; SLVT 1.0%
07,TIER_ENTRIES 12,cts (tree only),-0.293,-285.5,-0.104,0 (GRT trial),,6959,48020,clock tree check fails: 558/274 ps at SS and 455/250 ps at FF; 5396 setup and 6034 hold endpoints failing; hold repair stopped
08,TIER_ENTRIES 12,cts trials (outside the flow),,,,,,,,registers' clock arrivals at SS 390-470 ps with the builder as in run 07 and 273-373 ps with root buffer and ICGx4 SLVT gates at their registers and 20 um clusters (placement estimates)
09,TIER_ENTRIES 12,cts,-0.146,-126.5,-0.012 (20 ps margin),,,6944,50837,clock check 362/128 ps at SS and 270/100 ps at FF (derated); chains reordered by clock arrival; 2827 hold buffers; setup left to global route
10,TIER_ENTRIES 12,global route,-0.0147,-0.604,-0.0011,0,,7255,51549,repair over the worst 5% of 5667 setup endpoints; detailed route stopped twice on SRAM pin access (DRT-0255)
11,TIER_ENTRIES 12,place,-0.0078,-0.159,,,,6393,46773,rows end 4.32 um beside each macro; floorplan check passes; not yet taken past placement
12,TIER_ENTRIES 12,final (routed; whole sign-off run),-0.103,-40.2,-0.027,0,0 (routing check),7091,52165,SIGNOFF FAIL: u_egress/evt_data[6] data input moved by the scan reorder (equiv; gatesim and power follow); clock 395/160 ps SS; macros moved onto M4 tracks before detailed route
13,TIER_ENTRIES 12,final (routed; whole sign-off run),-0.111,-29.4,-0.006,0,0 (routing check),7081,52165,SIGNOFF FAIL on slack clocks electrical ir record only; equiv rtl gatesim power drc lvs routing pass; repair round crashed (segfault)
14,TIER_ENTRIES 12,final (repair round; whole sign-off run),-0.073,-10.07,-0.005,0,0 (routing check),7140,52601,open on slack and electrical only; ir 1.66/2.52% with M8/M9 at 10.8 um pitch; clock slew 34 ps; clock check 378/149 ps SS
14r,reduced outline from run 14's final database,final (routed; partial sign-off),-0.073,-9.53,-0.005,0,0 (detailed route),7126,52601,ECO cut of the north strip: 796 cells moved and 955 nets routed again; equiv frozen ir (2.57%) pass; repair round not run
14t,TIER_ENTRIES 12 (run 14 placement),cts trials (outside the flow),,,,,,,,fixed-depth tree: 277.9/70.5 ps SS and 189.2/57.4 ps FF with M5 clock wires; 318.5/103.5 and 229.3/88.6 with the fitted clock wire values; 63 gates cloned to 410
14w,TIER_ENTRIES 12 (run 14 final),correlation only,,,,,,,,1000 nets: placement estimate 0.71 of extracted wire delay (0.84 with fitted wire values); global-route estimate 0.81 (0.68 with fitted layer values); resistance-aware routing -228 to -193 ps estimated
14f,TIER_ENTRIES 12 (run 14 RTL and tree),global route (two floorplans),-0.0249,-6.84,,0,,,,order root|top tier|leaf with shares 4:4:24:16:3; the same order with run 14's shares read -37.3 ps and -13.72 ns; run 14 at global route -43.0 ps and -9.65 ns
15a,TIER_ENTRIES 12 (entry data select),global route,0.0001,0.0,,0,,,52142,run 14 column order with the fixed-depth tree (276/72 ps SS and 195/66 ps FF estimated); stopped before detailed routing by the macro track check (FLW-0903)
15b,TIER_ENTRIES 12 (entry data select),detailed route,-0.0377,-1.59,-0.0005,0,0 (detailed route),,52112,new column order; tree with two columns read 310/92 ps SS and 226/86 ps FF estimated; routed clock edges up to 108 ps; repair round stopped on its clock-edge rule
15c,TIER_ENTRIES 12 (entry data select),final (repair round; whole sign-off run),0.0117,0.0,0.0033,0,0 (routing check),6870,,sign-off passes every check on its figures (slack and electrical failed only on stale pending rows); ir 1.64/2.98%; clock check 280.6/81.3 ps SS and 184.2/55.5 ps FF extracted
15d,TIER_ENTRIES 12 (entry data select),final (repair round with the clock skew round; 15c's routed database),0.0171,0.0,,0,0 (detailed route),,,flow report +17.12 ps; skew round 80.5 to 71.4 ps; own clock check 269.1/69.5 ps SS and 183.4/56.1 ps FF extracted; sign-off not run
15r,TIER_ENTRIES 12 (entry data select),reduced outline from 15c's final database (sign-off run),0.0135,0.0,,0,0 (detailed route),,,flow report +13.54 ps; sign-off fails ir (VSS 3.04%) and record (no row); frozen and equiv pass; first attempt stopped on PSM-0069 (strap cut)
16,TIER_ENTRIES 12 (entry data select),final (release run from an empty build; touch-up; whole sign-off run),0.0229,0.0,0.0072,0,0 (routing check),6874.5,,SIGNOFF PASS; skew round 86.4 to 76.4 ps estimated; touch-up buffered 3 scan-enable nets; own checks pass (clock 278.5/73.1 ps SS and 189.5/55.8 ps FF); ir 1.64/2.98%
16r,TIER_ENTRIES 12 (entry data select),reduced outline from run 16's final database (whole sign-off run),0.0210,0.0,0.0054,0,0 (routing check),6874.5,,SIGNOFF FAIL on ir alone (VSS 3.04%); frozen 0 changes; equiv pass
17r,TIER_ENTRIES 12 (entry data select),reduced outline with 2.0 um M8 and M9 straps on a copy of run 16's build (whole sign-off run),0.0215,0.0,0.0055,0,0 (routing check),6874.5,,every check passes (failed only the pending row that a94fef1 removes); ir 1.57/2.72%; make accept passes with one corner a session (evt_data FF hold +58.6 ps)
18,TIER_ENTRIES 12 (entry data select),final (release run from an empty build; touch-up after DRT-0206 fix; whole sign-off run),0.0067,0.0,0.0078,0,0 (routing check),6873.3,,SIGNOFF FAIL on electrical alone (2 scan-enable pins 0.3202 ns at SS); detailed route 602664 um against run 16's 602599 from equal global routes; first touch-up stopped on DRT-0206; ir 1.64/2.98%
18r,TIER_ENTRIES 12 (entry data select),reduced outline with 2.0 um M8 and M9 straps from run 18's final database (whole sign-off run),0.0073,0.0,0.0036,0,0 (routing check),6873.3,,SIGNOFF FAIL on electrical alone (the base's 2 pins); ir 1.58/2.72%; frozen 0 changes
19,TIER_ENTRIES 12 (entry data select),final (release run from an empty build; six make invocations; touch-up in rounds; Vt-swap stage; whole sign-off run),0.0152,0.0,0.0076,0,0 (routing check),6873.1,,SIGNOFF PASS; touch-up stopped on DRT-1231 then three segmentation faults before the round form held; touch-up read -0.3 ps and 18 Vt swaps took it to +15.2 ps; own checks pass (clock 275.2/71.7 ps SS and 188.5/57.4 ps FF); ir 1.64/2.98%
19r,TIER_ENTRIES 12 (entry data select),reduced outline with 2.0 um M8 and M9 straps from run 19's final database (whole sign-off run),0.0150,0.0,0.0043,0,0 (routing check),6873.1,,SIGNOFF PASS; frozen 0 changes; ir 1.58/2.72%; own checks pass (clock 273.9/71.2 ps SS and 192.9/61.1 ps FF); make pins and make accept pass (evt_data FF hold +59.2 ps)
20,TIER_ENTRIES 12 (entry data select),final (release run from an empty build; one make signoff at ca0daaa; whole sign-off run),0.0093,0.0,0.0075,0,0 (routing check),6874.3,,SIGNOFF PASS; detailed route 602621 um; touch-up retry on DRT-1231 then -16.1 ps after reroutes and 12 Vt swaps to +9.3 ps; own checks pass (clock 276.9/71.7 ps SS and 187.6/54.2 ps FF); ir 1.64/2.98%; 2 h 49 min
20r,TIER_ENTRIES 12 (entry data select),reduced outline with 2.0 um M8 and M9 straps from run 20's final database (whole sign-off run),0.0095,0.0,0.0075,0,0 (routing check),6874.3,,SIGNOFF PASS; frozen 0 changes; ir 1.56/2.72%; own checks pass (clock 277.4/72.7 ps SS and 188.8/54.8 ps FF); make pins and make accept pass (evt_data FF hold +60.0 ps)
21,chain attempts (read ahead; chain engine beside deep),bench and synthesis only (scratch clones of 44068f1; patches in runs/chain_attempts),,,,,,,46863 / 48666 synthesized,chain_mix_rate 0.3747 to 0.5384 (read ahead) and 0.5768 (chain engine); mix 0.9586 spread 1 latency 5 in both; bench 15 of 15; not placed or routed; not in the design
22,TIER_ENTRIES 12 (entry data select),supply grid on copies of run 20 final databases (signoff --only ir and drc); base floorplan and placement with the new grid,,,,,,,,VSS 2.98 to 2.59% base and 2.72 to 2.63% reduced with 2.0 um M8 and M9 straps; VDD 1.64 to 1.40% and 1.56 to 1.53%; drc passes on both copies; floorplan check passes (50.7% and 55.8%); not routed
23,TIER_ENTRIES 12 (entry data select),touch-up and Vt-swap stages again on run 20 repair round and routed database (neighbour nets keep their guides; shared ECO steps); final stage and signoff --only timing,0.0108,0.0,0.0075,,,,,touch-up round 2 after the reroute +10.8 ps (run 20 -16.1 ps); no Vt swap; timing checks pass; not a whole sign-off run
24,two chain engines; TIER_ENTRIES 8,bench (design bench coverage mutants); placement and floorplan check; clock tree through repair round with release 1.0 flow,-0.0041,-0.0147,,0,,7327.1 (placed),51476 synthesized,chain_mix_rate 0.8239 mix 0.9586 spread 1 latency 5; coverage and mutants pass; utilization 51.8% and 57.0%; placed reg-to-reg +14.6 ps; global route 810077 um with no overflow; reviewed (B1 to B12) and make model passes; detailed route 702903 um with no violation; repair round -28.8 ps extracted to +30.0 ps estimated; clock skew 89.7 ps estimated at SS
25,TIER_ENTRIES 12 (entry data select),final (release run 1.0.1 from an empty build; one make signoff at d7331e0; whole sign-off run),0.0143,0.0,0.0080,0,0 (routing check),6874.3,,SIGNOFF PASS; detailed route 602700 um; touch-up +14.2 to +14.3 ps with neighbour nets on their old guides and no Vt swap; own checks pass (clock 277.8/72.4 ps SS and 189.0/54.9 ps FF); ir 1.40/2.59%; 2 h 55 min
25r,TIER_ENTRIES 12 (entry data select),reduced outline from run 25's final database (whole sign-off run),0.0161,0.0,0.0080,0,0 (routing check),6874.3,,SIGNOFF PASS; frozen 0 changes; ir 1.51/2.63%; own checks pass (clock 277.8/72.7 ps SS and 189.1/55.0 ps FF); make pins and make accept pass (evt_data FF hold +60.6 ps)
26,two chain engines; TIER_ENTRIES 8,final (first pass: make signoff at 302c988 from an empty build; stopped during the reduced outline's routing before sign-off),0.0163,0.0,0.0044,0,,,51476 synthesized,global route 810353 um with no overflow; detailed route 703263 um; repair round clock skew 102.9 to 84.4 ps by the level trim and 73.6 ps estimated at SS; touch-up -7.0 to +16.3 ps extracted; 107 pins over the slew limit on two register-tier nets (up to 0.43 ns at SS) left by repair_design
26b,two chain engines; TIER_ENTRIES 8,touch-up round 3 (second pass: make signoff at b091b63 in the same build; stages from the repair round again),-0.0210,,0.0042,,,,51476 synthesized,split step put 11 buffers on the two nets and no pin read over a limit afterwards; repair round +17.8 ps estimated; touch-up extracted -36.3 then -26.5 then -21.0 ps; round 3 stopped with a segmentation fault in a Vt swap (GRouteDbCbk::instItermsDirty); no sign-off
26c,two chain engines; TIER_ENTRIES 8,final and signoff run of the base by hand (round 2's touch-up output taken as the touch-up's database; make final; signoff run without --record),0.0047,,0.0042,,0 (routing check),7494,51476 synthesized,SIGNOFF PASS 29 passed; Vt-swap stage 55 cells to SLVT (-21.0 to +4.7 ps); wire 703540 um; ir 1.41/2.58%; power 97.29 mW; own clock check 285.0/78.5 ps SS and 189.7/55.0 ps FF; diagnostic only; reduced outline not built
27,two chain engines; TIER_ENTRIES 8,touch-up trial (make final with 4 threads at 0e09688 in a copy of run 26's build; stages from the repair round again),0.0084,,0.0047,0,,,51476 synthesized,repair round +30.0 ps in session after swaps made behind split_slow_nets (-55.3 ps with the extraction read again); touch-up extracted -39.5 then -1.0 then +8.4 ps with swaps on the extraction (100 and 17 kept); Vt-swap stage nothing to do; no sign-off run
28,two chain engines; TIER_ENTRIES 8,release run (make signoff at 0e09688 from an empty build; 3 h 20 min),0.0041,0.0,0.0035,0,0 (routing check),7492.1,51476 synthesized,SIGNOFF PASS 28 passed; global route 810353 um no overflow; detailed route 703147 um; touch-up -36.2 to +10.0 (112 swaps) then +0.1 ps extracted; Vt-swap 50 cells to +4.1 ps; ir 1.41/2.58%; power 97.22 mW; own checks pass (clock 284.2/76.1 ps SS and 192.8/54.1 ps FF); SLVT 3.86%
28r,two chain engines; TIER_ENTRIES 8,reduced outline from run 28's final database (whole sign-off run),0.0044,0.0,0.0035,0,0 (routing check),7492.1,,SIGNOFF PASS 29 passed; frozen 0 changes; ir 1.41/2.62%; utilization 57.7%; own checks pass (clock 284.2/76.1 ps SS and 192.8/54.1 ps FF); make pins and make accept pass (least port hold upd_data +53.9 ps at FF)
28f,two chain engines; TIER_ENTRIES 8,global route trial of the fanout limit of 32 (make place and cts and global-route with 3 threads on run 28's synthesis and floorplan),-0.0002,-0.0003,0.0093,0,,,,no signal net over 32 loads at placement or global route (run 28: 411 and 413); 12763 buffers (run 28: 12455); standard cells and taps 7721.5 um2 (run 28: 7709.0); setup before the global-route repair -207.0 ps (run 28: -164.8 ps); not routed
30,two chain engines; TIER_ENTRIES 8; spare cells,global route trial of the spare cells (make place and cts and global-route with 4 threads on run 28's synthesis and floorplan),0.0003,0.0,,0,,7814.0,,51 clusters and 663 spare cells (1.23% of the function's cells); placement +14.45 ps (run 28: +14.59 ps); global route 816092 um; base utilization 52.0% and reduced 57.1% at placement; not routed
29,two chain engines; TIER_ENTRIES 8,reference run of 252c86b on the base outline (stages to routing from run 28 by content stamps; repair round onward with 8 threads),0.0096,0.0,0.0050,0,0 (routing check),7495.5,51476 synthesized,SIGNOFF PASS 27 passed (lock not applicable); touch-up -16.0 to +11.0 then -1.8 then +9.6 ps extracted; Vt-swap nothing to do; ir 2.58%; power 97.29 mW; wire 703574 um; own checks pass (clock 283.1/74.8 ps SS and 192.8/54.9 ps FF); SLVT 4.74%
28t,two chain engines; TIER_ENTRIES 8,trace of run 28's touch-up round 1 by mixed extractions and two replays with 3 threads,-0.0009,,0.0027,0,0 (router),,,9.5 of 9.9 ps lost on 37 nets of cells moved by legalization (new low-layer routes); guides kept on them: those nets restored but -0.91 ps from neighbour reroutes; with Vt-only swaps left out of the reroute set -3.34 ps; not landed
31,two chain engines; TIER_ENTRIES 8; spare cells; fanout limit 32; new gate enables,release run (make signoff at c76c584 from an empty build; 4 h 2 min),0.0155,0.0,0.0079,0,0 (routing check),7634.5,51600 synthesized,SIGNOFF PASS 28 passed; reduced SIGNOFF PASS 29 passed (setup +15.4 ps; hold +7.3 ps); 52 spare clusters; global route -0.13 ps; repair round -28.4 to +30.1 ps estimated; touch-up +8.5 then +15.5 ps extracted; Vt-swap and clock Vt trim nothing to do; ir 1.56/2.58% (reduced 2.62%); power 97.48 mW; wire 724175 um; own checks pass (clock 288.8/70.8 ps SS and 191.0/49.8 ps FF); SLVT 3.76%; least port hold +50.6 ps
32,two chain engines; TIER_ENTRIES 8; spare cells; fanout limit 32; new gate enables; scan_en timed in shift mode,release run (make signoff at 14336e2 from an empty build; 3 h 50 min),0.0168,0.0,0.0092,0,0 (routing check),7634.1,51600 synthesized,SIGNOFF PASS 28 passed; reduced SIGNOFF PASS 29 passed (setup +18.0 ps; hold +8.7 ps); 6384 pins from scan_en timed in shift (setup +5.30 ns; hold +11.2 ps at SS); grt hold hook 239 buffers; repair round -24.7 to +30.0 ps estimated; touch-up +17.9 (hold +5.4) then +16.8 (hold +9.2) ps extracted; Vt-swap nothing to do; ir 1.46/2.58% (reduced 2.62%); power 97.45 mW; wire 724698 um; own checks pass (clock 286.2/70.9 ps SS and 191.1/50.5 ps FF); SLVT 3.71%; least port hold +51.9 ps
33,two chain engines; TIER_ENTRIES 8; spare cells; fanout limit 32; new gate enables; scan_en timed in shift mode,make signoff at f965e3e from an empty build (reproduction of a reported reduced-outline hold miss),,,,,,,,stopped after detailed routing once run 34 had started; its routes had diverged from run 34's after global route (grt hold hook 239 buffers in both); no sign-off
34,as run 33; reduced outline with touch-up and Vt swaps,make signoff at 8d4dc3d from an empty build,,,,,,,,stopped with its session during the reduced sign-off; base SIGNOFF PASS 28 passed (setup +23.2 ps; hold +8.7 ps); reduced reroute before touch-up read setup -4.5 ps (estimate) and hold +4.4 ps at FF by signoff --only timing; reduced touch-up -4.5 to +11.9 ps setup and hold 9.0 ps; Vt swaps 26 cells and hold 9.6 ps; folder not kept
35,as run 34,release run (make signoff at c350714 from an empty build; 6 h 59 min),0.0208,0.0,0.0099,0,0 (routing check),7633.1,51600 synthesized,SIGNOFF PASS 28 passed; reduced SIGNOFF PASS 29 passed; --release 29 and 30 passed (setup +20.9 ps; hold +10.1 ps); reduced reroute before touch-up setup +20.8 ps and hold +9.4 ps by signoff --only timing; grt hold hook 239 buffers; repair round -20.0 to +30.0 ps estimated; touch-up +20.9 (hold +0.7) then +20.8 (hold +10.0) ps extracted; Vt-swap 3 clock gates; reduced touch-up 1 cell then clean; ir 1.46/2.58% (reduced 2.62%); power 97.46 mW; wire 724811 um; own checks pass (clock 285.8/71.8 ps SS and 191.9/50.6 ps FF); SLVT 3.75%; least port hold +54.8 ps
