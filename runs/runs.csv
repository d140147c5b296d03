run,source,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,notes
synth_1,1fc9a81,synthesis,+29,0,,,,7146.5,"first synthesis, 51,093 cells, estimate with ideal clocks and a 10% late derate"
place_1,171cb9d,placement,-95.9,-436.7,,,,,"before repair; worst path allocator free count; wakeup +30.1"
place_2,between 171cb9d and f511e3a,placement,-55.2,-554.7,,,,,"before repair; free count fixed; worst path parity after the bank select"
place_3,between 171cb9d and f511e3a,placement,-156.7,-2562.6,,,,,"before repair; parity fixed; worst path write strobe into the window compare, unbuffered nets"
place_4,f511e3a,placement repair,+50.0,0,,,,,"setup repair at placement added; first outline (199.746 x 99.900 um), utilization 42.3% by LEF area"
place_5,dab0af1,placement repair,+74.6,0,,,,9730,"outline derived again (196.074 x 97.740 um, 44.00%); before repair -12.8 ps over 14 endpoints; wakeup +74.6; area includes macros and taps"
cts_1,d910917,clock tree,-9.4,-29.9,+14.8,,,10142,"slow setup, fast hold; one corner per reading; 2,242 hold buffers; checker insertion 304 ps"
grt_1,d910917,global route,-7.0,-13.1,+13.9,9,,10403,"9 tracks over in one column at x = 39 um; 2,275 setup and 1,259 hold buffers from repair"
drt_1,d910917,detailed route (stopped),,,,,3167,,"router stopped after 25 min 46 s: 141,844 -> 2,597 -> 3,167 violations, at the west end of the loop fences"
place_6,dd9004f,placement repair,+78.2,0,,,,,"loop density 0.48, fences from x = 16.5 um; before repair -52.4 ps over 14 endpoints; wakeup +65.8"
cts_2,dd9004f,clock tree,+8.5,0,+14.9,,,10101,"slow setup, fast hold; checker insertion 305 ps"
grt_2,dd9004f,global route,+17.0,0,+14.3,0,,10232,"611 setup and 1,242 hold buffers from repair"
route_2,dd9004f,detailed route,+22.3,0,+6.0,0,0,10232,"router's own count, 9,649 -> 0 in eight iterations; routed skew 72.5 ps in the checker, port window +34.2 ps"
signoff_1,532ad87,sign-off,+28.2,0,+8.8,0,0,8467.6,"whole run, extracted, both modes and every corner; SIGNOFF FAIL with 27 passed and ir failed (VDD 2.08%, VSS 2.37%)"
signoff_2,491cf3f,sign-off,+44.1,0,+10.6,,0,8543.5,"whole run; SIGNOFF FAIL with 26 passed: electrical (two slew pins at 0.336 and 0.335 ns against 0.32) and ir (VDD 1.22%, VSS 1.14%, passing under a stale pending row)"
signoff_3,a4ec009,sign-off,+37.9,0,+7.0,1,0,8539.2,"whole run; SIGNOFF PASS with 28 passed; overflow is one track over the adjusted capacity on one M2 edge; own skew check: checker insertion 311.4 ps, 64.6 ps across branches (pending)"
eco_1,b15b9f4,clock balance,+33.2,0,+7.9,,0,,"flow timing after flavor swaps of 12 clock cells on the routed database (+22.4/+6.8 before); registers 249.5 to 297.4 ps at SS"
signoff_4,b15b9f4,sign-off,+44.1,0,+6.1,1,0,8539.2,"make signoff from a clean checkout, 48 min; SIGNOFF PASS with 28 passed; own checks all pass: skew 48.7 ps across branches, insertion 295.6 ps, port window +20.8 ps"
grt_3,af82bb8,global route,+26.4,0,+14.6,1,,,"first full pass settings at eight threads; 1 track over at the primary fence's west edge; 394 hold buffers on scan hops there"
grt_4,ac31ea6,global route,+22.0,0,+20.0,2,,,"issue pipeline inside the loop fence and chains grouped by clock net; demand 935,100 against 1,288,735; 2 tracks over below the first macro column"
grt_5,f4619de,global route,+15.7,0,+19.0,0,,,"soft blockage between the macro columns and the core edge; base revision"
grt_narrow_1,f4619de,global route,+11.2,0,+19.4,0,,,"narrowed revision, same scripts; fence density 0.61"
route_3,f4619de,detailed route,+14.6,0,+13.2,0,0,,"base revision after the clock balance; 559,461 um of wire"
route_narrow_1,f4619de,detailed route,+21.3,0,+4.3,0,0,,"narrowed revision after the clock balance; hold under the 10 ps margin"
eco_2,cbe71a9,hold repair,+21.3,0,+15.0,,0,,"narrowed revision of f4619de: 250 delay buffers on the routed database, 30 s, router clean"
signoff_5,f4619de,sign-off,+16.9,0,+14.8,0,0,8215.6,"whole run on the base layout of f4619de (built in a work folder, not by make signoff); SIGNOFF PASS with 28 passed"
signoff_6,22bbf15,sign-off,+15.2,0,+12.9,0,0,8248.0,"make signoff from a clean checkout, base revision; SIGNOFF PASS with 28 passed; every own check passes"
signoff_7,22bbf15,sign-off,+22.5,0,+16.0,0,0,8193.1,"make signoff from a clean checkout, narrowed revision; SIGNOFF PASS with 29 passed, frozen ports and pin order held; every own check passes"
release_1,22bbf15,release,+15.2,0,+12.9,0,0,8248.0,"signoff run --release on both configurations after make signoff of the same clean clone; base SIGNOFF PASS with 29 passed, narrowed SIGNOFF PASS with 30 passed (narrowed: +22.5 / +16.0 ps)"
eco_3,2764fd8,ECO stage,+16.7,0,-14.4,,0,,"release 1.1 ECO on the base release-1.0 routed database (make signoff); hold after the stage's routing, before the hold stage; new paths at least +49.7 ps"
eco_4,2764fd8,ECO stage,+19.5,0,-13.4,,0,,"the same on the narrowed database; new paths at least +45.0 ps"
signoff_8,2764fd8,sign-off,+15.6,0,+12.9,0,0,8392.0,"make signoff from a clean checkout, release 1.1 base revision; SIGNOFF PASS with 29 passed; own clock-skew check over its limits (301.1 ps insertion, 65.1 ps across)"
signoff_9,2764fd8,sign-off,+22.2,0,+16.4,0,0,,"make signoff from a clean checkout, release 1.1 narrowed revision; SIGNOFF FAIL, electrical: 4 pins over the slew limit on one ECO net (350.1 ps at SS)"
eco_5,999b663,ECO stage,+16.7,0,+0.7,,0,,"release 1.1 ECO on the base release-1.0 routed database (make signoff); clock buffers of the new flops one tree level up; hold after the stage's routing, before the hold stage; new paths at least +47.4 ps"
eco_6,999b663,ECO stage,+19.3,0,+6.8,,0,,"the same on the narrowed database; new paths at least +44.3 ps"
signoff_10,999b663,sign-off,+16.3,0,+12.9,0,0,8388.2,"make signoff from a clean checkout, release 1.1 base revision; SIGNOFF PASS with 29 passed; own clock-skew check passes (279.6 ps insertion, 43.6 ps across)"
signoff_11,999b663,sign-off,+22.7,0,+16.3,0,0,8346.3,"make signoff from a clean checkout, release 1.1 narrowed revision; SIGNOFF FAIL with 28 passed: every item passed, electrical failed only on a stale pending row"
release_1_1,4b2d4ec,release,+16.3,0,+12.9,0,0,8388.2,"signoff run --release on both ECO configurations after make signoff at 999b663 of the same clean clone; base SIGNOFF PASS with 30 passed, narrowed SIGNOFF PASS with 30 passed (narrowed: +22.7 / +16.3 ps)"
signoff_12,89c1334,sign-off,+16.3,0,+12.9,0,0,8388.2,"make signoff from a clean checkout on a replacement machine, release 1.1 base revision; SIGNOFF PASS with 29 passed; runs/signoff.csv written the same as committed"
signoff_13,89c1334,sign-off,+22.7,0,+16.3,0,0,8346.3,"the same run, narrowed revision; SIGNOFF PASS with 29 passed"
synth_g900,7497304,synthesis,-174.4,-72996.1,,,,6886.7,"900 MHz grade: release 1.1 sources at 1111 ps, 49,319 cells, 8,521.0 um2 with macros; estimate with ideal clocks, fan-out wires and a 10% late derate; 14.13% SLVT"
place_g900_1,7497304,placement repair,-165.8,-3912.5,,,,,"grade, base outline, first layout; south pin into the checker's lag stage; clock group -134.0 (payload compare through four long-net buffers)"
grt_g900_1,7497304,global route,+32.9,0,+18.9,1,,,"grade, base outline; setup repaired to 30 ps; -100.9 before repair"
route_g900_1,7497304,detailed route,+24.1,0,+13.7,,0,,"grade, base outline, flow timing; group report at SS: south +17.8, loop +81.6, kill +83.2, compare +106.3"
route_narrow_g900_1,7497304,detailed route,+35.2,0,+14.0,,0,,"grade, narrowed outline, flow timing; global route +33.7 with 1 track over; south +50.3, kill +85.3, compare +111.1"
grt_g900_margin0,7497304,global route,+11.5,0,+19.9,,,,"trial: base outline with setup repaired to 0 ps; routed +13.0, south +7.9, loop +38.0, kill +38.8"
signoff_14,7497304,sign-off,+20.3,0,+15.0,,0,8537.1,"whole run on the first base layout; SIGNOFF FAIL: power (workload run at 1.176 ns) and ir (no power); every other check passed; --only power,ir with the workload at 1.111 ns then passed at 138.1 mW"
place_g900_spares,before f6decad,placement repair,,,,,,,"trial of spare clusters on the whole grid: clock group -61.8 base and -72.6 narrowed; west of the macro columns +4.4 and +64.4"
route_g900_2,4420a64,detailed route,+33.4,0,+15.7,2,0,,"grade, base outline with 592 spare cells (74 flops); group report at SS: south +41.7, loop +62.9, kill +82.5, compare +115.4; own clock skew 57.1 ps across branches"
route_narrow_g900_2,4420a64,detailed route,+39.4,0,+16.2,2,0,,"grade, narrowed outline with 464 spare cells (58 flops); own clock skew 30.4 ps across branches"
signoff_15,4420a64,sign-off,+37.8,0,+15.0,,0,8521.3,"make signoff from a clean checkout, 900 MHz grade, base outline; SIGNOFF PASS with 28 passed; every own check passes: 57.1 ps across branches, 283.5 ps insertion; south +41.7, kill +82.5, compare +115.4 (flow timer)"
signoff_16,4420a64,sign-off,+44.1,0,+13.5,,0,8473.0,"the same run, narrowed outline; SIGNOFF PASS with 29 passed, frozen ports and pin order held; 30.4 ps across branches, 267.7 ps insertion"
place_g900_2,4420a64,placement repair,-105.8,-2388.3,,,,,"grade, base outline with spare cells; payload compare through long-net buffers; south +4.6; narrowed -25.3 (clock group), -15.7 (south)"
release_1_2,0925ed8,release,+37.8,0,+14.9,,0,8521.3,"signoff run --release on both grade configurations after make signoff at 4420a64 of the same clean clone; base SIGNOFF PASS with 29 passed, narrowed SIGNOFF PASS with 30 passed; record check 20 items each; narrowed +44.1 / +13.5"
synth_power,cc7c68e,synthesis,,,,,,6964.0,"release 1.3 RTL at 1111 ps: 49,780 cells, 8,598.3 um2 with macros, SLVT 13.48%; starting utilization 44.87 / 48.92%"
place_power_1,cc7c68e,placement repair,+58.2,0,,,,,"release 1.3, base; setup repaired again after the long-net buffering (release 1.2: -105.8); narrowed +54.1 (wakeup)"
cts_power_1,cc7c68e,clock tree,-31.6,-303.2,+19.4,,,,"base; gates on the leaf's input net; long-net buffering after the repair put BUFx2 on wakeup_remote_valid into the checker's lag stage; primary macro pins 339 to 347 ps against registers 250 to 321"
route_power_2,e3934ec,detailed route,+39.2,0,+17.0,0,0,,"base; taps moved up the tree, buffering ahead of the repair; tree +4.4, global route +35.8; primary registers to 326.2 ps, no clock cell left to swap; narrowed to 303.6 ps"
route_power_3,4ae62a8,detailed route,+45.2,0,+17.0,0,0,10318.0,"base; a clock buffer for each pair of gates; registers 240.3 to 282.7 ps, 42.4 across; placed +58.2, global route +36.2"
route_narrow_power_3,4ae62a8,detailed route,+34.2,0,+14.5,0,0,10250.0,"narrowed; registers 231.2 to 283.5 ps, 52.3 across; placed +54.1 (wakeup), global route +19.9"
trial_power_base,4ae62a8,sign-off,+44.2,0,+15.2,,0,8567.4,"signoff run on route_power_3 (base); SIGNOFF FAIL on record alone (no row in runs/signoff.csv yet), 28 passed; power 95.0 mW (macros 70.5), IR 0.79%, skew 42.4 ps"
signoff_17,5880bab,sign-off,+44.2,0,+15.2,,0,8567.4,"make signoff from a clean checkout, release 1.3, base outline; SIGNOFF PASS with 28 passed; power 95.0 mW (138.0 in release 1.2), IR 0.80%; own checks pass but the four-state payload fault bench (listed); 42.4 ps across branches, macro pins within 40.2 ps of their copy's registers"
signoff_18,5880bab,sign-off,+50.0,0,+15.4,,0,8504.6,"the same run, narrowed outline; SIGNOFF PASS with 29 passed, frozen ports and pin order held; power 94.3 mW; 52.3 ps across branches"
signoff_19,8cacaba,sign-off,+37.8,0,+14.9,,0,8521.3,"make signoff-1.2 from a clean checkout after release 1.3's script changes; SIGNOFF PASS with 28 passed; layout byte for byte that of signoff_15; every own check passes"
signoff_20,8cacaba,sign-off,+44.1,0,+13.5,,0,8473.0,"the same run, narrowed grade; SIGNOFF PASS with 29 passed; layout byte for byte that of signoff_16"
signoff_21,8cacaba,sign-off,+15.2,0,+12.9,,0,,"make signoff-1.0 from a clean checkout after release 1.3's script changes; SIGNOFF PASS with 28 passed; runs/signoff.csv unchanged (every recorded figure of signoff_6); every own check passes"
signoff_22,8cacaba,sign-off,+22.5,0,+16.0,,0,,"the same run, narrowed revision; SIGNOFF PASS with 29 passed; every recorded figure of signoff_7"
signoff_23,b8ce1ba,sign-off,+16.3,0,+12.9,0,0,8388.2,"make signoff-1.1 from a clean checkout after release 1.3's script changes; SIGNOFF PASS with 29 passed; runs/signoff.csv unchanged (every recorded figure of signoff_10); every own check passes"
signoff_24,b8ce1ba,sign-off,+22.7,0,+16.3,0,0,8346.3,"the same run, narrowed revision; SIGNOFF PASS with 29 passed; every recorded figure of signoff_11"
release_1_3,82102bd,release,+44.2,0,+15.2,,0,8567.4,"signoff run --release on both release 1.3 configurations after make signoff at 5880bab of the same clean clone; base SIGNOFF PASS with 29 passed, narrowed SIGNOFF PASS with 30 passed; record check 20 items each; narrowed +50.0 / +15.4, 94.3 mW"
signoff_25,8362820,sign-off,+44.2,0,+15.2,,0,8567.4,"make signoff from a clean checkout, release 1.3.1 base outline (release 1.3's layouts, corrected benches); SIGNOFF PASS with 28 passed; final.def byte for byte that of a rebuild at 82102bd; runs/signoff.csv unchanged; every own check passes, payload fault bench 55 of 55"
signoff_26,8362820,sign-off,+50.0,0,+15.4,,0,8504.6,"the same run, narrowed outline; SIGNOFF PASS with 29 passed; final.def byte for byte that of a rebuild at 82102bd; 94.3 mW"
release_1_3_1,a88b18b,release,+44.2,0,+15.2,,0,8567.4,"signoff run --release on both release 1.3 configurations after make signoff at 8362820 of the same clean clone; base SIGNOFF PASS with 29 passed, narrowed SIGNOFF PASS with 30 passed; record check 20 items each; narrowed +50.0 / +15.4, 94.3 mW"
fix_1,388d15e,simulation,,,,,,,"release 1.4's register cases and unit test on release 1.3's RTL (make fix-registers-test): both faults fail (address 13 micro-op issued twice with a kill and a rollback; FAULT 0 after a kill at count 255), unit test 36 of 40; on release 1.4's RTL every run passes, random seeds 1 to 200 pass"
signoff_27,388d15e,sign-off,+43.2,0,+10.8,,0,8536.1,"make signoff from a clean checkout, release 1.4 base outline (fixed RTL synthesized and laid out again); SIGNOFF PASS with 29 passed; frozen ports, pins, pin order and outline unchanged against release 1.3; 94.8 mW; every own check passes"
signoff_28,388d15e,sign-off,+46.6,0,+12.8,,0,8445.4,"the same run, narrowed outline; SIGNOFF PASS with 29 passed; 94.3 mW; pins unchanged against release 1.3's narrowed layout"
release_1_4,7a8c9b0,release,+43.2,0,+10.8,,0,8536.1,"signoff run --release on both release 1.4 configurations after make signoff at 388d15e of the same clean clone; base SIGNOFF PASS with 30 passed, narrowed SIGNOFF PASS with 30 passed; record check 20 items each; narrowed +46.6 / +12.8, 94.3 mW"
