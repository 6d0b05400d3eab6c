run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,cells,note
S1,2026-12-25,b7f9e29,synthesis,,,,,,9014,71087,first synthesis of the whole RTL at one blend channel; record "First synthesis"
P1,2026-12-25,da47a87,placement,-33.4,-219.3,10.4,,,,,SS with OCV and ideal clocks; scan_en left unbuffered; record "First placement"
P2,2026-12-25,eb9e727,placement,-25.1,-269.4,11.3,0 (estimate),,9829,69954,scan_en buffered; global route estimate -93 ps; record "First placement"
C1,2026-12-25,1d5896f,clock tree before repair,-188.8,-14217.4,-134.4,,,,,SS figures; FF hold -137.5 ps; record "First clock tree"
C2,2026-12-25,49f7bd1,clock tree after repair,-3.8,-12.2,17.5,,,,,SS; FF setup +152.8 hold +9.5; port registers within 42 ps of the mean; 701 hold buffers; record "First clock tree"
G1,2026-12-25,c7826ad,global route,-362.7,-35721.7,-50.3,0,,,,"SS; FF setup -174.6 hold -72.5; worst at enables of register-level clock gates; repair was running when the session ended; record ""First global route"""
G2,2026-12-25,118fb0b,global route after repair,-199.1,-3397.0,16.9,0,,,77913,"SS; FF setup +54.9 hold +4.8; 89 failing endpoints; detailed routing unfinished; record ""First global route"""
R1,2026-12-26,7697056,detailed route,-105.1,-727.4,-5.9,0,0,10801,77913,"SS after extraction; FF setup +120.1 hold -5.9; 0 router violations after 9,445 s at 10 threads (last 9 violations took 40 minutes of late iterations); record ""First full pass"""
E1,2026-12-26,92876c5,timing ECO (stopped),-2.0,-2.0,5.0,,,,,"repair on the extracted wires of R1 (estimate before rerouting; the same repair at 3d5375f); its first route stopped on DRT-1231, and the second's detailed route was stopped in its first iteration to free memory for the whole sign-off run; record ""First full pass"""
F1,2026-12-26,92876c5,final (from R1 without the ECO),-105.1,-727.4,-5.9,0,0,10801,77913,"final stage on the detailed route (FINAL_SOURCE=5_route, now the default); 33 pins over the slew limit at SS; clock skew 177.4 ps at SS; sign-off run SO1 on this database; record ""First full pass"""
SO1,2026-12-26,92876c5,whole sign-off run on F1,-105.1,-991.8,-128.5,0,0,10801,77913,"signoff run signoff/yardang_lsc.toml -j 4, 40 minutes; SIGNOFF FAIL: real misses in slack, electrical, clocks, ir and rtl, and stale pending rows; power 95.658 mW at full load; record ""First full pass"""
SO2,2026-12-26,d50803a,whole sign-off run on F1 with --record,-105.1,-991.8,-128.5,0,0,10801,77913,"signoff run signoff/yardang_lsc.toml -j 4 --record, 40 minutes; SIGNOFF OPEN: 23 passed, open rtl, ir, slack, clocks and electrical, each a pending row; wrote runs/signoff.csv; record ""First full pass"""
GT1,2026-12-26,4903cee,global route trial on C2 (even 25% adjustment),-362.7,-35721.7,-50.3,0,,,,"scratch global route of 4_cts at the old settings, before repair: reproduces G1; repair_design then -252.9 ps; M7 carries 1.2% of its tracks; record ""Closure"""
GT2,2026-12-26,4903cee,global route trial on C2 (M2 50% M3 40% rest 15%; critical nets; resistance-aware),-61.0,-1430.4,-22.0,0,,,,"same database, before repair; FF hold -16.2 ps; M7 at 6.1%; adopted in afcc68d; record ""Closure"""
E2,2026-12-26,afcc68d,timing ECO on R1 (stopped),-1.8,-1.8,5.0,,,,,"flow constraints (shift hold timed): before it SS hold -146.8 ps from the scan inputs; 446 cells changed, 1,191 nets rerouted; DRT-1231 at word[53]_reg/SE in the first attempt, padding or not; stopped in the retry's first iteration to give the new route memory; record ""Closure"""
C3,2026-12-26,afcc68d,clock tree (gates among their registers; leaf split at 35 um; clock RC on M4),-2.4,-6.0,18.6,,,,,"flow constraints; FF setup +150.8 hold +10.0; 223 gates moved, 149 leaves split, 2,042 hold buffers (scan inputs and shift paths now repaired); func SS -36.9 ps, shift hold +34.0/+10.8 ps; port registers within 48.7 ps at SS (2 over 47.2); record ""Closure"""
G3,2026-12-26,afcc68d,global route of C3 before repair,-59.3,-1809.4,7.6,0,,,,"FF hold -6.2 ps; record ""Closure"""
G4,2026-12-26,afcc68d,global route of C3 after repair,-22.7,-133.9,21.2,0,,,,"FF setup +162.2 hold +5.3; shift hold +35.9/+12.1 ps; no slew, capacitance or fanout violation; repair 721 s; record ""Closure"""
R2,2026-12-26,afcc68d,detailed route of G4,,,,0,0,,,"7,948 s at 10 threads (R1: 9,445 s), peak 33.9 GB; violations 26,263 / 4,629 / 3,761 / 214 / 5 / 0 after iterations 0 to 5, most in the west half of the blend spine (x 20 to 80 um, y 60 to 100 um); wire 519,955 um (M7 20,839 against 4,036 in R1); record ""Closure"""
E3,2026-12-26,7d599c9,timing ECO on R2 (stopped),10.3,0.0,5.1,,,,,"repair on R2's extracted wires, before rerouting: 5 slow leaves split, 2 port registers hung back, 69 cells resized, 1 cloned, 28 hold buffers; 95 cells and 264 nets changed; DRT-1231 at u_lens_tracker.weight[9]_reg/SE after 11 minutes; the retry left 2,478 violations after 24.6 minutes and 1,647 after its second iteration; peak 34.3 GB; stopped to leave time for the sign-off run; record ""Closure"""
F2,2026-12-26,7d599c9,final (from R2 without the ECO),-23.4,-140.5,-3.0,0,0,10772,77648,"FINAL_SOURCE=5_route; flow constraints at SS and FF; shift mode +33.4/+11.4 ps hold; no slew, capacitance or fanout violation; port registers 65.4 ps after the mean at SS; utilization 58.7%; record ""Closure"""
SO3,2026-12-26,029f4f6,whole sign-off run on F2 with --record,-23.4,-140.5,-10.4,0,0,10772,77648,"signoff run signoff/yardang_lsc.toml -j 6 --record, 28 minutes; SIGNOFF OPEN: 25 passed, open slack, clocks and ir, each a row of signoff/pending (committed with it); power 95.521 mW; a first start was stopped after 15 minutes when its slack check showed shift-mode hold at the port register, which the pending list did not yet name; record ""Closure"""
GT3,2026-12-26,79c5d72,global route trial on C3 (repair rounds until setup is met),6.7,,5.3,0,,,,"scratch run at 4 threads on C3's tree: round 1 reproduced G4 (+10.1 ps after repair, -22.7 ps after legalizing and rerouting); round 2 repaired 13 endpoints and ended at +6.7 ps setup at SS and +5.3 ps hold; 571 s of repair; adopted in 79c5d72; record ""Closure"""
CT1,2026-12-26,79c5d72,clock tree trial on P2 (far sinks grouped within 35 um),-5.4,-9.0,-22.6,,,,,"scratch run at 4 threads: 149 leaves split onto 159 buffers (one each before), 4 port registers hung back; hold repair stopped with RSZ-0064 at -22.6 ps (SS) on u_pixel_stream.position1[11]_reg/SI, a shift path between two gated branches each behind a chain of 13 delay buffers; FF hold -17.0 ps; record ""Closure"""
PT1,2026-12-26,9f7669f,placement trial on P2's scan netlist (output buffers beside their pins),-25.1,-269.4,9.9,,,,69979,"scratch run: 141 output-port buffers moved to the core edge beside their pins, max displacement 16.1 um; output ports 58.6 ps slack at SS; adopted in 5c68085"
E4,2026-12-26,9f7669f,timing ECO trial on R2 (stopped before routing),,,,,,,,"extracted route -23.4 ps setup and -3.0 ps hold under the flow constraints; 5 slow leaves split onto 11 buffers (one each in E3); 94 cells and 244 nets changed; stopped before the detailed route to keep memory for the clean build"
S2,2026-12-26,5c68085,synthesis (clean build),,,,,,9014,71087,"first stage of make signoff from a clean checkout with build/ empty; same netlist size as S1; 3 minutes; record ""Closure"""
P3,2026-12-26,5c68085,placement (clean build),11.0,0.0,9.8,,,,69871,"new grid halo, output buffers beside their pins (141 moved); lane multiplies +16.4 ps, output ports +78.0 ps; global placement 594 s; record ""Closure"""
C4,2026-12-26,5c68085,clock tree (clean build),-19.8,-46.7,13.5,,,,,"flow constraints; FF setup +169.0 hold +9.5; func SS -34.1 ps at a gate enable from pix_in_valid; shift hold +32.5/+11.3 ps; 160 leaves split onto 178 buffers, 34 port registers hung back ahead of their splits, within +36.4 ps of the mean at SS; 840 s; record ""Closure"""
G5,2026-12-26,fbc9151,global route of C4 after repair (clean build),9.9,0.0,20.3,0,,,77774,"before repair -47.1 ps and FF hold -9.8 ps; repair round 1 +3.2 ps, round 2 +9.9 ps; FF hold +5.0 ps; func the same; shift hold +24.2/+8.2 ps; no limit violation; M7 at 6.3%; 663 s; the same stage at 5c68085 stopped after round 1 at +3.2 ps; record ""Closure"""
R3,2026-12-26,fbc9151,detailed route of G5 (clean build; not ended),,,,0,77,,,"10 threads; violations after iterations 0 to 7: 26,349, 4,699, 3,869, 488, 258, 129, 82, 77 (R2: 26,263, 4,629, 3,761, 214, 5, 0); iterations 0 and 1 took 28.5 and 46 minutes, 4 to 7 took 12 to 28 each; 326 of iteration 3's 488 at x 160-180 um, y 60-100 um (row setup, cell density 0.75); peak 33.3 GB; still routing when committed; record ""Closure"""
CT2,2026-12-26,1461c5f,clock tree trial on P3 (clock cells padded six sites each side),-36.2,-134.3,15.5,,,,,"same inputs and 8 threads as the clean build; 2,429 clock cells padded; densest 6 x 6 um window 0.91 (C4: 1.01), clock cells in the busiest window 42 (C4: 76); FF setup +167.5 ps, hold +8.7 ps; func SS -38.6 ps; shift hold +29.7/+10.5 ps; worst flow path scan_in[0] to u_lane0.s1_pixel[8]_reg/SI through two hold cells; 937 s; record ""Closure"""
GT4,2026-12-26,1461c5f,global route trial on CT2 after repair,8.5,0.0,20.5,0,,,,"before repair -67.9 ps and FF hold -9.1 ps; repair round 1 -11.6 ps and -6.1 ps, round 2 +8.5 ps and +5.0 ps; func the same; shift hold +27.2/+9.7 ps; no limit violation; the pile at x 174-180 um, y 78-90 um at density 0.79-0.84 with hold cells (G5: 1.03 over 7 x 8 um); 928 s; record ""Closure"""
CT3,2026-12-26,1461c5f,clock tree trial on P3 (split buffers beside their leaf's driver),-29.0,-225.1,10.8,,,,,"scratch run at 4 threads, not adopted: each far group's buffer driven from the net ahead of the leaf's driver, so the split adds no stage; clk skew at SS on placement estimates 127.0 ps (CT2: 161.7 ps); free-running 70.8, row 70.5, blend 89.7, lane 111.1, tracker 77.4, prefetch 63.9 ps against 60 ps; lane0's s1_pixel registers, at x = 14 um, 120 um from their driver, set the late end; record ""Closure"""
CT4,2026-12-26,1461c5f,clock tree trial on P3 (CT3 with -balance_levels; before repair),,,,,,,,"scratch run at 2 threads, not adopted: skew by group identical to CT3 before repair (every clk pin 126.2 ps at SS); record ""Closure"""
CT5,2026-12-26,1461c5f,clock tree trial on P3 (CT3 with clusters of 25 um; before repair),,,,,,,,"scratch run at 2 threads, not adopted: every clk pin 128.2 ps at SS, blend 93.6 ps against CT3's 86.4 ps before repair; record ""Closure"""
CT6,2026-12-26,1461c5f,clock tree trial on P3 (far groups hung on a chosen net of their domain; before repair),,,,,,,,"scratch run at 2 threads, not adopted: a linear wire model (30 ps + 0.6 ps/um) chose the taps; lane 62.1 ps, but every clk pin 232.5 ps at SS, since the trimming of the tree builder's delay chains then cut 9 buffers instead of 14 and left u_pixel_stream.beat_pixel0 behind ten; record ""Closure"""
CT7,2026-12-26,1461c5f,clock tree trial on P3 (register-level gates each on its own 5 um slot; before repair),,,,,,,,"scratch run at 2 threads, not adopted: the busiest 6 x 6 um window still holds 40 clock cells (CT2: 42), since the tree builder places a gate's root and branch buffers by its registers, not by the gate; every clk pin 151.0 ps at SS before repair; record ""Closure"""
CT8,2026-12-26,1461c5f,clock tree trial on P3 (CT7 with each gate's tree root moved beside its gate; before repair),,,,,,,,"scratch run at 2 threads, not adopted: 223 roots moved, the busiest window unchanged (40 clock cells), row-setup skew 128.6 ps against CT7's 97.3 ps before repair; record ""Closure"""
C5,2026-12-26,1461c5f,clock tree (fourth clean build),-36.2,-134.3,15.5,,,,,"the same as CT2 to the last figure; synthesis and placement redone from an empty folder at 0705b0f, byte-identical to S2 and P3; 1,001 s; record ""Closure"""
G6,2026-12-26,1461c5f,global route of C5 after repair (fourth clean build),8.5,0.0,20.5,0,,,,"the same as GT4; FF hold +5.0 ps; shift hold +27.2/+9.7 ps; 955 s; record ""Closure"""
R4,2026-12-26,1461c5f,detailed route of G6 (fourth clean build; not ended),,,,0,,,,"10 threads; violations after iterations 0 to 8: 27,361, 5,271, 4,314, 419, 180, 110, 90, 49, 48; iterations 0 to 4 in 34, 48, 36, 30, 20 minutes, 5 to 8 in about 15 each; 212 of iteration 3's 419 within x 171.5-178.0 um, y 79.7-91.8 um, and all 48 of iteration 8's within x 175.6-177.3 um, y 86.4-89.9 um, on the row-setup word trees' nets; peak 34.0 GB; stopped by the end of the session after 4 h 10 min; record ""Closure"""
G7,2026-12-26,41ebae2,global route of C5 after repair (fifth clean build: trees below register-level gates on the default rule),9.3,0.0,21.5,0,,,,"450 nets cleared of the tree's double-spacing rule, 105 trunk nets keep it; setup -13.4 ps after round 1 and +9.3 ps after round 2 at SS; FF hold +5.1 ps; shift hold +27.2/+9.7 ps; no limit violations; 683 s; record ""Closure"""
R5,2026-12-27,d555d7d,detailed route of G7 (fifth clean build),,,,0,0,,,"10 threads; violations after iterations 0 to 7: 23,381, 4,426, 3,240, 147, 11, 1, 1, 0; iterations 0 to 3 in 15.7, 19.3, 10.9 and 5.5 minutes; 3,435 s in all against R4's 4 h 10 min without an end; peak 31.4 GB; the cap at iteration 8 not reached; record ""Closure"""
E4,2026-12-27,d555d7d,timing ECO of R5 (fifth clean build; not used),-21.9,-114.9,-4.1,,1183,,,"extracted R5 before repair: setup -21.9 ps at SS (beat_row_sel to lane 1's diff13), hold -4.1 ps at FF; no clock pin over 75 ps at SS, no port register moved; 122 cells changed, 379 nets touched; hold repair left u_apb_regs.cfg_iris_bp[65]_reg/SI short (RSZ-0064); first route attempt stopped on DRT-1231 at u_row_setup.row_a[260]_reg/SE beside a resized cell whose padding had been skipped; the retry's violations after iterations 0 to 8: 3,387, 1,571, 1,484, 1,187, then 1,183 five times with nothing ripped up; 3,295 s; peak 33.0 GB; record ""Closure"""
CT9,2026-12-27,d3a37a8,clock tree trial on P3 (split groups balanced against their leaf by tap choice and repeaters; after repair),-32.9,-148.7,19.6,,,,,"scratch run at 2 threads, not adopted: skew at SS on placement estimates 123.2 ps over every clk pin (C5 161.6), lane 53.3, free-running 57.5, blend 65.2, tracker 66.2, row setup 75.3, prefetch 68.6 ps; port register +62.0 ps against 47.2; record ""Closure"""
CT10,2026-12-27,d3a37a8,clock tree trial on P3 (CT9 with groups measured at the registers through their gates; after repair),-35.6,-188.4,15.1,,,,,"scratch run at 2 threads, not adopted: 100.1 ps over every clk pin; lane 53.3, free-running 53.0, prefetch 45.5 ps within 60; blend 65.2, tracker 66.2, row setup 75.3 ps over; port register +39.0 ps; densest window unchanged; record ""Closure"""
CT11,2026-12-27,d3a37a8,clock tree trial on P3 (CT10 with copies of branch buffers among far leaf buffers; after repair),-35.6,-216.7,16.8,,,,,"scratch run at 2 threads, not adopted: 10 branch copies; group skews as CT10; 28 ps more TNS; record ""Closure"""
F3,2026-12-27,d555d7d,final (from R5 without the ECO; a copy of the fifth clean build),-21.9,-114.9,-4.1,0,0,10685,77739,"FINAL_SOURCE=5_route in a copy of the build folder, run while the ECO was redone; record ""Closure"""
SO4,2026-12-27,d3a37a8,whole sign-off run on F3,-21.9,-114.9,-4.1,0,0,10685,77739,"signoff run -j 8 (make signoff without --record), 41 minutes; SIGNOFF FAIL: 25 passed; real misses: setup -21.9 ps at SS (14 endpoints), hold -4.1 ps at FF (u_row_setup.row_a[122]_reg/SI; 3 endpoints in func, 5 in shift), 17 pins over the 320 ps slew limit at SS (worst output388/A 341.1 ps); the clocks and ir checks failed only on pending rows that no longer fail: port registers and clock-pin slew within limits (clock-pin slew 38.0 ps), IR drop VDD 1.34% and VSS 1.83% against 2.4%; DRC 0, LVS and routing pass; record ""Closure"""
E5,2026-12-27,d3a37a8,timing ECO of R5 with the whole block rerouted (fifth clean build),-44.0,-796.8,-10.7,,0,,,"repair as E4 (setup +10.1 ps on R5's extracted wires), then two delay cells mended u_apb_regs.cfg_iris_bp[65]_reg/SI (hold +5.2 ps on the session's wires); 124 cells changed, 381 nets touched, every signal net rerouted along its guides; violations after iterations 0 to 7: 23,568, 4,257, 3,017, 108, 5, 1, 1, 0; 3,815 s in all; peak 33.6 GB; the final stage's extraction then read setup -44.0 ps at SS (TNS -796.8 ps) and hold -10.7 ps at FF, worse than R5 without the ECO; not used; record ""Closure"""
SO5,2026-12-27,15a7168,whole sign-off run on F3 with --record,-21.9,-114.9,-4.1,0,0,10685,77739,"signoff run -j 8 --record, started by make signoff FINAL_SOURCE=5_route SIGNOFF_ARGS=--record in the copy of the fifth clean build (the make itself was stopped by a kill aimed at another build, so its hand-off and project checks ran only after SO4), 28 minutes; SIGNOFF OPEN: 26 passed, open slack (setup -21.9 ps at SS, hold -4.1 ps at FF) and electrical (17 pins over 320 ps at SS), each a pending row; runs/signoff.csv written by it; record ""Closure"""
V1,2026-12-27,d8e6e0b,threshold-voltage ECO of R5 (first run of the stage; not used),3.2,0.0,2.0,,,,,"43 LVT/SLVT swaps (2 slew, 33 setup, 8 hold), 584 s at 8 threads, no wire changed; its shift sessions read the kit's sequential Liberty and timed no gated register (shift hold +7.7 ps at FF in its own session); sign-off probe --only slack,electrical on its final database: setup +3.2 ps and slew pass, hold -1.2 ps in shift at FF from scan_in[8]; record ""Closure"""
V2,2026-12-27,5c125dd,threshold-voltage ECO of R5 with unconditional clock-gate arcs,3.2,0.0,2.0,,,,,"47 LVT/SLVT swaps (2 slew, 33 setup, 12 hold), 560 s at 8 threads, no wire changed; hold +2.0 ps at FF in both modes in its own sessions; record ""Closure"""
F4,2026-12-27,5c125dd,final (from V2),3.2,0.0,2.0,0,0,10685,77739,"sign-off probe --only slack,electrical: both pass (setup +3.2 ps at SS, hold +2.0 ps at FF); record ""Closure"""
SO6,2026-12-27,9362510,whole sign-off run on F4 with --record,3.2,0.0,2.0,0,0,10685,77739,"make signoff SIGNOFF_ARGS=--record in a clean checkout whose build folder held the fifth clean build (extract, Vt ECO, final, GDS, hand-off redone); SIGNOFF PASS: 28 passed; hold +7.6 ps at TT, +12.2 ps at SS; power 95.57 mW; IR 1.83%; project checks pass except clock-check (lane 96.1, row setup 93.2, blend 79.3, tracker 66.6, free-running 63.1 ps at SS); runs/signoff.csv from this run; record ""Closure"""
REL1,2026-12-27,9362510,release 1.0: whole sign-off run with --release on F4 built from an empty build folder,3.2,0.0,2.0,0,0,10685,77739,"make signoff from a clone at 9362510 with an empty build folder (its sign-off step stopped with SIGNOFF ERROR, since --release and --record can't share a run), then signoff run --release at 79f58a7, which adds SO6's record and changes no stage input; SIGNOFF PASS: 29 passed, record 21 of 21; 1,678 s; netlist, DEF and routed database byte for byte those of SO6's build; project checks pass except clock-check; record ""Release 1.0"""
CT12,2026-12-27,e6cac20,clock tree trial on P3 (CT10 with every tree pin's slew repaired to 60 ps at SS after the macro-group gates are hung and each group balanced to 45 ps; before repair),-159.7,-4941.2,-91.2,,,,,"scratch run at 4 threads, not adopted: flow estimate within 45 ps in every group after 84 balance buffers; clock check's estimate at SS blend 61.1, row setup 60.2 ps, the rest within 53.2 ps; the corner macros at 509.5 to 525.3 ps, late behind the slew repeaters added after their gate was hung; record ""Closure"""
CT13,2026-12-27,e6cac20,clock tree trial on P3 (CT12 with the slew repair ahead of the chain trimming and the macro-group gates; before repair),-174.5,-5476.7,-90.5,,,,,"scratch run at 4 threads: 84 balance buffers; clock check's estimate at SS 105.0 ps over every clk pin, blend 61.1, row setup 60.2, prefetch 53.2, free-running 50.2, tracker 48.7, lane 33.0 ps, macros 455.1 to 461.6 ps; 37 tree pins over 60 ps at TT on that estimate; record ""Closure"""
CT14,2026-12-27,e6cac20,clock tree trial on P3 (slew limit 50 ps and windows of 40 ps; after repair),-64.3,-704.3,19.5,,,,,"scratch run at 4 threads, not adopted: 59 drivers sized up, 32 nets split, 276 balance buffers; clock check's estimate at SS within budget in every group (worst free-running 57.8 ps), 11 tree pins over 60 ps at TT; before repair -202.9 ps; worst path u_row_setup.row_l0_1[307]_reg to u_lane1.diff10[16]_reg; 84 hold buffers; FF hold +8.4 ps; record ""Closure"""
CT15,2026-12-27,e6cac20,clock tree trial on P3 (CT14 with a common window of 50 ps over every group; before repair),-211.3,-6727.8,-95.6,,,,,"scratch run at 4 threads, not adopted: 257 balance buffers; 75.4 ps over every clk pin on the check's estimate (CT14 101.8), blend 60.6 ps; a run with repair read -64.1 ps at _071673_/ENA after its setup repair and was stopped in its hold repair; record ""Closure"""
CT16,2026-12-27,e6cac20,clock tree trial on P3 (CT15 with register-level gates of 200 registers or more cloned at their fourth-widest tree level; before repair),-235.8,-10329.3,-74.2,,,,,"scratch run at 4 threads, stopped: _071673_ cloned into 4 gates at level 1 and _087335_ into 12 at level 2; worst _071673__clone_3/ENA, whose enable now drives four gates across 114 um; record ""Closure"""
C6,2026-12-27,45f73ff,clock tree (sixth build: slew repair to 55 ps and group balance to 45 ps in the tree stage),-50.9,-300.4,15.4,,,,,"8 threads, 1,438 s: 41 drivers sized up and 18 nets split, 16 delay buffers trimmed, 113 balance buffers in four rounds, 454 hold buffers; func mode -64.7 ps at SS, hold +9.6 ps at FF; clock check's estimate at SS free-running 69.1, row setup 56.0, blend 53.2 ps; record ""Closure"""
G8,2026-12-27,45f73ff,global route of C6 after repair (sixth build),10.0,0.0,5.1,0,,,,"func mode after repair: setup +10.0 ps at SS, hold +5.1 ps at FF; shift +687.3/+9.7 ps; before repair -62.0 ps (flow constraints); 1,318 s; record ""Closure"""
R6,2026-12-27,45f73ff,detailed route of G8 (sixth build),-31.0,,-13.7,0,0,,,"10 threads; violations after iterations 0 to 7: 24,046, 4,448, 3,212, 118, 15, 6, 6, 0; 3,407 s; peak 31.6 GB; setup and FF hold from the threshold-voltage ECO's first sessions on its extracted wires (shift FF hold -8.9 ps); clock check at SS: blend 72.3, row setup 62.0, prefetch 57.0, free-running 56.8, lane 50.3, tracker 32.3 ps; figures on extracted wires not valid: 143 clock nets named like their buffers took no wires from the SPEF; record ""Closure"""
V3,2026-12-27,45f73ff,threshold-voltage ECO of R6 (sixth build),3.6,0.0,-7.7,,,,,"184 swaps in 742 s at 8 threads; FF hold left at -7.7 ps in both modes (blend_gate_on_reg/SI behind a 17-buffer delay chain); figures on extracted wires not valid: 143 clock nets named like their buffers took no wires from the SPEF; record ""Closure"""
F5,2026-12-27,45f73ff,final (from V3; sixth build; not signed off),3.6,0.0,-7.7,0,0,,,"limit violations 0; clock check at SS blend 68.7, row setup 65.2, free-running 61.4 ps over 60, TT and FF within budget, no tree pin over 60 ps at TT (worst 53.6 ps); make signoff stopped before sign-off when the hand-off power simulation (Verilator) rejected nets named like their driving buffers; figures on extracted wires not valid: 143 clock nets named like their buffers took no wires from the SPEF; record ""Closure"""
V4,2026-12-27,45f73ff,threshold-voltage ECO of R6 with capture clock cells swapped up to the first shared cell (scratch),3.3,0.0,-1.0,,,,,"scratch run at 4 threads, 208 swaps in 938 s; FF hold -1.0 ps at three write-data inputs of u_corner_bank[5] (TNS -2.5 ps), SS hold -0.4 ps; the rule is not in the flow; figures on extracted wires not valid: 143 clock nets named like their buffers took no wires from the SPEF; record ""Closure"""
C7,2026-12-27,13c12df,clock tree with the group balance and nets named apart (seventh build),-64.7,-739.5,9.6,,,,,"make final CLOCK_BALANCE=1 on the sixth build's placement; the same edits and timing as C6 (113 balance buffers, 454 hold buffers; func at SS, hold at FF); no clock net named like an instance; about 23 minutes; record ""Closure"""
G9,2026-12-27,13c12df,global route of C7 after repair (seventh build),-2.9,-2.9,5.1,0,,,,"before repair -60.8 ps (flow constraints, _087335_/ENA); three repair rounds -29.8, -6.2, -2.9 ps, short of the stage's +8 ps goal, last at _071673_/ENA; shift +687.2/+9.8 ps; 1,225 s; record ""Closure"""
R7,2026-12-27,13c12df,detailed route of G9 (seventh build),-49.3,,-5.9,0,0,,,"10 threads; violations after iterations 0 to 6: 23,908, 4,108, 3,296, 161, 2, 2, 0; 2,483 s; peak 31.5 GB; setup and FF hold from the threshold-voltage ECO's first sessions on its extracted wires (func TNS -73.0 ps, shift FF hold -5.3 ps); record ""Closure"""
V5,2026-12-27,13c12df,threshold-voltage ECO of R7 as in release 1.0,-10.8,-10.8,-2.6,,,,,"96 swaps in 402 s at 8 threads; record ""Closure"""
F6,2026-12-27,13c12df,final from V5 (seventh build),-10.8,-10.8,-2.6,0,0,,,"clock check passes in both modes at SS, TT and FF (row setup 59.7, blend 51.5, free-running 51.9 ps at SS); record ""Closure"""
SO7,2026-12-27,13c12df,sign-off --only timing on F6,-10.8,-10.8,-2.6,,,,,"SIGNOFF PARTIAL; slack fails: setup -0.010753 ns at SS (shadow_zoom_bp[396] to _071673_/ENA, 1 endpoint), hold -0.002576 ns at FF in func and shift (cb_wdata[4] to u_corner_bank[5] wd_in[4], 8 endpoints); electrical, parasitics, corners pass; record ""Closure"""
V6,2026-12-27,13c12df,threshold-voltage ECO of R7 with a branch's clock cells up to the first shared cell,1.4,0.0,-2.6,,,,,"107 swaps in 761 s; the ECO script carried only this first of the three changes of 98637ee (uncommitted); the macros' clock pin (clk) not yet found; the final stage after it was stopped; record ""Closure"""
V7,2026-12-27,13c12df,threshold-voltage ECO of R7 with the macros' clock pin found,1.4,0.0,2.0,,,,,"85 swaps in 790 s; the ECO script carried the first two of the three changes of 98637ee (uncommitted); figures from the ECO's own sessions; record ""Closure"""
F7,2026-12-27,13c12df,final from V7,-1.1,-1.1,-3.4,0,0,,,"the flow's multi-corner mode report; record ""Closure"""
SO8,2026-12-27,13c12df,sign-off --only timing on F7,-1.1,-1.1,,,,,,"SIGNOFF PARTIAL; setup -0.001126 ns at SS (shadow_zoom_bp[170] to _071673_/ENA) after a hold session's swap of delaybuf_155_clk; hold passes; record ""Closure"""
V8,2026-12-27,98637ee,threshold-voltage ECO of R7 with hold sessions kept off setup-critical clock cells,1.4,0.0,1.7,,,,,"85 swaps in 657 s (37 setup at SS, 41 hold at FF in func, 7 in shift); 236 clock cells kept from the last hold sessions; record ""Closure"""
F8,2026-12-27,98637ee,final from V8 (seventh build),1.4,0.0,1.7,0,0,,,"clock check passes in both modes at SS, TT and FF: row setup 59.7, blend 51.5, lane 47.3, free-running 44.4, tracker 43.1, prefetch 43.1 ps at SS; 0 tree pins over 60 ps at TT (worst 52.3 ps); the flow's multi-corner mode report reads hold -3.4 ps at FF on a port path, which sign-off, one corner a session, reads as met; record ""Closure"""
SO9,2026-12-27,98637ee,sign-off --only timing on F8,1.4,0.0,1.7,,,,,"SIGNOFF PARTIAL, 8 groups passed: setup 0.001394 ns at SS, hold 0.001722 ns at FF; record ""Closure"""
SO10,2026-12-27,98637ee,whole sign-off run on F8 with --record,1.4,0.0,1.7,0,0,10714,77838,"the steps of make signoff on the seventh build's folder: views and hand-off power (gds, views, power 13 min), signoff run -j 6 --record (1,276 s), then make -k handoff checks (728 s), every one passing; SIGNOFF PASS: 28 passed; hold +6.6 ps at TT, +6.0 ps at SS (shift); power 95.82 mW; IR VSS 1.71%, VDD 1.34%; clock-pin slew 42.0 ps at TT; project checks pass, clock-check among them (row setup 59.7 ps at SS); wrote runs/signoff.csv; record ""Closure"""
REL2,2026-12-27,98637ee,release 1.1: whole sign-off run with --release on F8 built from an empty build folder,1.4,0.0,1.7,0,0,10714,77838,"make gds build/yardang_lsc/handoff/.views handoff-power from a clone at 98637ee with an empty build folder (1 h 48 min; 1_synth.v, 3_place.odb, 4_cts.odb, 5_1_global_route.odb, 5_route.odb, 5_3_vt.odb, 6_final.odb, .v and .def byte for byte those of SO10's build), then signoff run -j 8 --release at 9ffad4a, which adds SO10's record and changes no stage input (1,162 s), beside make -k handoff checks (749 s, every check passing, clock-check among them); SIGNOFF PASS: 29 passed, record 21 of 21; record ""Release 1.1"""
V9,2026-12-28,f58a153,threshold-voltage ECO of R7 at margins of 11 ps (setup) and 6 ps (hold) with each pass judged at every check (stopped),-8.3,,2.5,,,,,"first setup session 53 swaps (-49.3 to -8.3 ps at SS); hold at FF 156 swaps to +2.5 ps; the judgement at FF took back 20 swaps of the tree's delay chain ahead of gate _071673_'s launching registers, which also launch scan inputs 0.6 ps short of the hold margin; after 23 swaps were taken back setup read -32.3 ps and hold at SS -12.5 ps, so the taking back was dropped; record ""Closure"""
V10,2026-12-28,8300dc2,threshold-voltage ECO of R7 with guard lists of every check instead,-49.3,,-2.6,,,,,"129 swaps in three passes, 2,278 s; no session traded another check's margin away; gate _071673_'s enable stays at -49.3 ps at SS since the delay-chain cells that would mend it are guarded by hold at FF; hold -2.6 ps at FF, +4.7 ps at TT, +9.4 ps at SS (func); record ""Closure"""
GT5,2026-12-28,c83af4e,global route from C7 with the kit's M2 to M7 resistance and capacitance raised by 15% (stopped),-31.7,,4.3,congestion,,,,"before repair -88.5 ps at SS; repair rounds -109.7 and -31.7 ps, the third round's incremental reroute stopped on GRT-0116 (congestion); 37 min 40 s at 3 threads; the raise was fitted on R7's 20 worst endpoints (15 of 20 within 10 ps, in-sample) and is not in the flow; record ""Closure"""
GT6,2026-12-28,1f8fcf7,global route from C7 with the constraints read again on the routes and hold repaired to 15 ps,6.4,0.0,15.0,0,,,,"before repair -60.8 ps at SS; repair rounds -3.9, +0.3 and +6.4 ps (G9: -29.8, -6.2, -2.9); hold +15.0 ps at FF, +23.5 ps at SS; 67 hold buffers; 2,571 s of repair at 3 threads on a loaded machine; record ""Closure"""
CT17,2026-12-28,04b36e2,tree trial: the tree builder's delay chains rebuilt of BUFx4 (stopped),,,,,,,,"the chains grew slower, the mean register arrival rose from 454 to 494 ps and the free-running group spread to 226 ps; stopped after the third balance round; record ""Closure"""
CT18,2026-12-28,1f487d2,tree trial: register-level gates of over 128 registers split into copies of about 100 and balance windows of 38 ps,-16.0,,,,,,,"six gates into 22 copies (_071673_ into 10), their clock pins moved from 302.7 to 428-457 ps at SS; setup repair ended at -16.0 ps at u_lane1.diff21[15]_reg/D against -49.6 ps at _071673_/ENA on C7; the free-running group moved from 450-494 to 516-550 ps and u_pixel_stream.beat_row_sel landed 65 ps after the mean arrival against the 47.2 ps port budget, so the split was not adopted; 2,031 clock buffers against 1,818; record ""Closure"""
CT19,2026-12-28,8a24b4f,tree trial: balance windows of 38 ps (macros 10 ps) on C7's tree,-50.6,,,,,,,"every group within 37.9 ps at SS on placement estimates (C7: 45.5 ps), 183 balance buffers (C7: 113); setup after repair -50.6 ps at _071673_/ENA; adopted; record ""Closure"""
E6,2026-12-28,04b36e2,routing ECO of V8: five cells sized and one buffer over fill; the touched nets routed again at 4 threads (stopped),1.4,0.0,1.7,,,,,"sizing session at SS on R7's extracted wires in 109 s, 2.4 GB; the incremental global route opened only the 15 nets of the changed cells; pin access 10:07; the detailed route's first iteration visited every tile and was stopped at 19.7 GB at 10% of the block; figures are V8's; record ""Closure"""
E7,2026-12-28,04b36e2,E6's route again with the allocator's arenas and mmap threshold limited (stopped),,,,,,,,"iteration 0 at 10% with 10.8 GB, stopped at 19.75 GB; the allocator was not the cause; record ""Closure"""
E8,2026-12-28,04b36e2,E6's route at 8 threads with the whole machine's memory,3.1,0.0,1.6,,0,,,"violations after iterations 0 to 5: 295, 217, 201, 2, 2, 0 in 2,707 s, peak 29.5 GB, as much as a full detailed route; extracted: setup +3.14 ps at SS (V8 +1.39), hold +1.61 ps at FF (V8 +1.72), +6.24 ps at SS in shift (V8 +6.00); 146 nets' wires changed, 130 of them nets that the ECO did not touch, clock nets among them; the stage was taken out of the flow; record ""Closure"""
C8,2026-12-28,4296c01,clock tree with balance windows of 38 ps (candidate build from an empty folder),-51.9,-785.3,9.4,,,,,"synthesis and placement byte for byte F8's; 183 balance buffers, every group within 37.9 ps at SS on placement estimates; 1,603 s; port registers within 23.5 ps of the mean at SS; record ""Closure"""
G10,2026-12-28,4296c01,global route from C8 (stopped),,,,congestion,,,,"the first repair round's incremental reroute, after 70 buffers, 9 clones and 2 hold buffers, stopped on GRT-0116; record ""Closure"""
G11,2026-12-28,bdce5af,global route from C8 with a full reroute wherever an incremental reroute leaves overflow,0.1,0.0,15.0,0,,,,"rounds 1 and 2 both fell back to a full reroute (-36.9 and -43.1 ps after it), round 3 reached +0.1 ps at SS; hold +15.0 ps at FF, +23.5 ps at SS; 2,536 s; the mode reports read +0.1 ps at SS and +15.0 ps at FF in both modes; record ""Closure"""
R8,2026-12-28,bdce5af,detailed route of G11 (candidate build),-16.2,,,,0,,,"violations after iterations 0 to 5: 24,298, 4,332, 3,160, 161, 8, 0; 2,900 s at 10 threads; extracted setup -16.2 ps at SS at u_lane1.diff13[15]_reg/D, _071673_/ENA +8.0 ps; the estimate check reads 8 of the 20 worst endpoints within 10 ps of G11, worst 29.4 ps; record ""Closure"""
V11,2026-12-28,bdce5af,threshold-voltage ECO of R8 with guard lists,11.6,0.0,6.1,,,,,"51 swaps (44 for setup at SS, 7 for hold at FF) in two passes, 1,013 s; the guard lists held 25 setup endpoints within 16 ps and 31 hold endpoints at FF within 9 ps; hold +13.3 ps at TT, +20.4 ps at SS; record ""Closure"""
F9,2026-12-28,bdce5af,final from V11 (release 1.2 candidate),11.6,0.0,6.1,0,0,10861,79196,"mode reports +11.6 ps at SS, +6.1 ps at FF in both modes; 30 pins over the 320 ps data slew limit (3 at SS, 27 at FF); clock check fails: row setup 57.7 ps at SS against 55 ps, one tree pin at 60.1 ps at TT; SLVT 16.0%; utilization 59.0%; power ratios 30.0% and 12.6%; record ""Release 1.2 candidate"""
SO11,2026-12-28,8cdf0e5,whole sign-off run with --record on F9 built from an empty build folder,11.6,0.0,6.1,0,0,10861,79196,"SIGNOFF OPEN: 27 passed, open: electrical (slew at SS and FF in both modes); goals pass (setup 0.011567 ns, hold 0.006124 ns); power 95.88 mW; IR VSS 1.73%, VDD 1.34%; clock-pin slew 41.9 ps at TT; 1,350 s at 8 threads; wrote runs/signoff.csv; record ""Release 1.2 candidate"""
V12,2026-12-28,5ceedc3,threshold-voltage ECO of R8 with the skew guard (trial),11.6,0.0,6.1,,,,,"50 swaps in two passes, 1,420 s at 4 threads; three SLVT clock swaps refused by the guard (clock_pad_3, clkbuf_1_0__f_row_clk, clkbuf_0_row_clk, each past the 2.5 ps allowance of u_row_setup.fetch_col[0]_reg); extracted row-setup group 53.3 ps at SS (V11: 57.7 ps); hold +13.3 ps at TT; record ""Closure"""
C9,2026-12-28,4bf291a,clock tree with tree-pin slew repaired to 50 ps (candidate build F10 from an empty folder),-63.8,-789.5,8.2,,,,,"clock slew: 59 drivers sized up, 32 nets split, then 6 sized after the balance; 304 balance buffers; every group within 37.9 ps at SS on placement estimates; 1,703 s; record ""Closure"""
G12,2026-12-28,4bf291a,global route from C9 with slew repaired to 75% of its limit,5.0,0.0,15.0,0,,,,"repair rounds +0.5, +0.7 and +5.0 ps at SS, no fallback to a full reroute; no pin over a slew or capacitance limit; 2,115 s; record ""Closure"""
R9,2026-12-28,4bf291a,detailed route of G12,-64.6,,-0.6,,0,,,"hold -0.6 ps at FF, +4.5 ps at SS; violations after iterations 0 to 5: 24,710, 4,469, 3,356, 137, 9, 0; 3,720 s at 10 threads; extracted setup -64.6 ps at SS at u_lane1.diff13[15]_reg/D against +14.9 ps on G12; the estimate check reads 20 of 20 endpoints beyond 10 ps, worst 80.2 ps; record ""Closure"""
V13,2026-12-28,5ceedc3,threshold-voltage ECO of R9 with the skew guard,-9.6,-11.0,6.2,,,,,"116 swaps (100 for setup at SS, 16 for hold at FF) in three passes, 4,091 s; setup stopped at -9.6 ps: the guard kept delaybuf_183_clk to delaybuf_186_clk, ahead of the launching u_pixel_stream registers, at LVT (2.7 ps earlier against the free-running group's 2.3 ps allowance); record ""Closure"""
F10,2026-12-28,5ceedc3,final from V13,-9.6,-11.0,6.2,0,0,,79253,"no pin over a slew limit; clock check passes at SS, TT and FF (row setup 52.7 ps, free-running 53.9 ps at SS; worst tree pin 57.7 ps at TT); SLVT 16.0%; utilization 59.1%; power ratios 30.1% and 12.6%; record ""Closure"""
SO12,2026-12-28,5ceedc3,whole sign-off run with --record on F10 built from an empty build folder,-9.6,-11.0,6.2,0,0,,79253,"SIGNOFF FAIL: 25 passed; failed: slack (setup -9.63 ps at SS, 3 endpoints), goals (setup), electrical (the data slew row of signoff/pending no longer fails); power 96.036 mW; IR VSS 1.74%, VDD 1.34%; 1,305 s at 8 threads; record ""Closure"""
G13t,2026-12-28,0f63295,global route from a copy of F10's tree C9 with nets held to 32 loads (trial at 6 threads),7.9,0.0,15.0,0,,,,"502 fanout violations, 819 buffers in 513 nets in round 1; rounds -6.3, +1.9 and +7.9 ps at SS; no pin over a limit; 1,855 s of repair; the worst broadcast path now reaches the lane registers over nets of at most 32 loads; record ""Closure"""
C10,2026-12-28,7bb984e,clock tree (candidate build F11 from an empty folder),-63.8,-789.5,8.2,,,,,"4_cts.odb byte for byte C9's, as are 1_synth.v and 3_place.odb; 1,053 s; record ""Release 1.2 candidate"""
G13,2026-12-28,7bb984e,global route from C10 with nets held to 32 loads,7.9,0.0,15.0,0,,,,"the same rounds as the trial G13t (-6.3, +1.9, +7.9 ps at SS) at 8 threads; 819 then 6 fanout buffers; no pin over a limit; 2,353 s; record ""Closure"""
R10,2026-12-28,7bb984e,detailed route of G13,-48.3,,-0.2,,0,,,"violations after iterations 0 to 7: 24,306, 4,122, 3,077, 144, 10, 1, 1, 0; 2,904 s at 10 threads; 539,793 um of wire; extracted setup -48.3 ps at SS at u_lane1.diff13[15]_reg/D against +11.0 ps on G13; the estimate check reads 20 of 20 endpoints beyond 10 ps, worst 66.8 ps; record ""Closure"""
V14,2026-12-28,7bb984e,threshold-voltage ECO of R10 with the skew guard,6.1,0.0,6.0,,,,,"112 swaps (96 for setup at SS, 16 for hold at FF) in three passes, 2,198 s; setup +2.5, +6.2 and +6.1 ps after the passes; the guard refused the SLVT swaps of delaybuf_172_clk to delaybuf_186_clk and clkbuf_0_row_clk, which would clock part of the free-running or row-setup group beyond its allowance; hold +12.2 ps at TT, +16.2 ps at SS; record ""Closure"""
F11,2026-12-28,7bb984e,final from V14 (release 1.2 candidate),6.1,0.0,6.0,0,0,10955,80073,"no pin over a slew limit; clock check passes at SS, TT and FF (row setup 52.4 ps, free-running 53.6 ps at SS; worst tree pin 54.6 ps at TT); SLVT 16.0%; utilization 59.3%; power ratios 30.1% and 12.6%; estimate check fails; record ""Release 1.2 candidate"""
SO13,2026-12-28,7bb984e,whole sign-off run with --release on F11 (make signoff from an empty build folder),6.1,0.0,6.0,0,0,10955,80073,"SIGNOFF FAIL: 27 passed; failed: goals (setup 0.006115 ns against 0.010), record (wire length 539,790 um against F9's 527,300 um, 2.4% apart); power 96.107 mW; IR VSS 1.74%, VDD 1.34%; 1,419 s at 8 threads; record ""Release 1.2 candidate"""
SO14,2026-12-28,ba404c1,whole sign-off run with --record on F11 (the same build as SO13),6.1,0.0,6.0,0,0,10955,80073,"SIGNOFF OPEN: 27 passed; open: goals (setup 0.006115 ns against 0.010, a row of signoff/pending); power 96.107 mW; 3,050 s at 3 threads beside SO13 and the checks; wrote runs/signoff.csv; record ""Release 1.2 candidate"""
C11t,2026-12-28,eb52683,clock tree trial on F11's placement with the lane group shifted by BUFx8 buffers until 18 ps,-63.5,-789.2,8.4,,,,,"two BUFx8 on u_cg_lane.u_icg's output moved the lane group 35.3 ps at SS (one 10.1 ps); pixel output port registers +40.9 ps from the mean at the tree, about +48 ps against 47.2 ps by F11's final arrivals, so the shift was bounded to 15 to 22 ps; record ""Closure"""
C11,2026-12-28,1841df6,clock tree (build F12 from an empty folder) with the lane group clocked later,-61.4,-694.7,8.4,,,,,"one BUFx4, lane group +16.4 ps at SS; port registers up to +25.2 ps from the mean; byte for byte the trial of the same commit in a copy of F11's folder; 1,115 s; record ""Closure"""
G14,2026-12-28,1841df6,global route from C11 with nets held to 32 loads,2.9,0.0,15.0,0,,,,"repair rounds -11.8, -0.7 and +2.9 ps at SS; two nets left at 33 loads against the session's limit of 32; lane endpoints +11.5 to +17.9 ps, _071673_/ENA +5.2 ps from the port pix_in_sof; 2,300 s; record ""Closure"""
R11,2026-12-28,1841df6,detailed route of G14,-25.1,,0.3,,0,,,"violations after iterations 0 to 4: 24,298, 4,424, 3,370, 161, 0; 2,858 s at 10 threads; 539,222 um of wire; extracted setup -25.1 ps at SS at u_lane1.diff10[15]_reg/D (R10 -48.3 ps); estimate check 19 of 20 beyond 10 ps, worst 51.9 ps; record ""Closure"""
V15,2026-12-28,1841df6,threshold-voltage ECO of R11 with the skew guard,5.0,0.0,6.1,,,,,"56 swaps in 969 s: the first setup session reached +9.7 ps with 47 swaps, nine hold swaps at FF followed, and the second pass's setup session read +5.0 ps at _071673_/ENA and found no swap; record ""Closure"""
F12,2026-12-28,1841df6,final from V15,5.0,0.0,6.1,0,0,10956,80086,"worst endpoint _071673_/ENA from the port pix_in_sof, lane endpoints +11.0 ps and more; hold +13.5 ps at TT, +17.6 ps at SS; clock check passes (row setup 51.1 ps, free-running 45.6 ps at SS; worst tree pin 50.4 ps at TT); SLVT 16.2%; utilization 59.3%; power ratios 30.1% and 12.5%; estimate check fails; record ""Closure"""
SO15,2026-12-28,1841df6,whole sign-off run with --release on F12 (make signoff from an empty build folder),5.0,0.0,6.1,0,0,10956,80086,"SIGNOFF FAIL: 28 passed; failed: goals (setup 0.005016 ns against 0.010); the record check passed against F11's runs/signoff.csv; power 96.079 mW; IR VSS 1.74%, VDD 1.34%; record ""Closure"""
C12t,2026-12-28,025e074,clock tree trial from F11's placement stage input with input buffers at their pins,-48.2,-630.6,8.4,,,,,"305 input buffers moved, largest legalization move 17.1 um; placement's own report read the input ports at -12.1 ps (+11.0 before); _071673_/ENA -44.0 ps against -59.9 ps on C11; 1,290 s beside other runs; record ""Closure"""
G15t,2026-12-28,025e074,global route trial from C12t,5.1,0.0,15.0,0,,,,"repair rounds -9.9, -3.3 and +5.1 ps at SS; no pin over a limit; _071673_/ENA +5.1 ps now from u_apb_regs.shadow_zoom_bp[165]_reg rather than the port; lane endpoints +10.5 ps and more; 1,911 s of repair; record ""Closure"""
R12t,2026-12-28,025e074,detailed route trial of G15t,-50.9,,0.6,,0,,,"violations after iterations 0 to 5: 23,761, 3,814, 3,133, 163, 1, 0; 539,635 um; lane endpoints -37.8 to -50.9 ps from u_pixel_stream.s0_first_reg, _071673_/ENA -33.8 ps; not shown to help setup; record ""Closure"""
V16t,2026-12-28,025e074,threshold-voltage ECO trial of R12t (first pass only),-6.7,,6.2,,,,,"71 setup swaps then 16 hold swaps at FF; stopped by hand before the second pass for the session's time; record ""Closure"""
V17t,2026-12-29,dccdf59,threshold-voltage ECO trial of R12t with the reference guard (all passes),-2.2,,6.2,,,,,"107 swaps in 1,644 s; passes end at -6.7, -2.4 and -2.2 ps; first session's 71 swaps as V16t's; worst _071673_/ENA from u_apb_regs.shadow_zoom_bp[186]_reg, then u_lane1.diff21[13]_reg/D +3.4 ps, the rest +11.2 ps or more; record ""Closure"""
S2t,2026-12-29,abe3062,synthesis of the commit check on the next values of all breakpoint bits (clean build stopped as placement began),,,,,,9442,75631,"the shadow registers lost their load enables to the check's selects (register file's clock gates 66 to 9); the floorplan sized a 232.848 x 155.520 um core against the outline of RTL freeze; not kept; record ""Closure"""
S3t,2026-12-29,cfb210e,synthesis of the commit check from order flags of the breakpoint pairs,,,,,,9105,72257,"65 of the register file's 66 clock gates kept (the breakpoint counts' 15 registers lost theirs); outline of RTL freeze kept at 56.2% starting utilization; bench, coverage and mutants pass; record ""Closure"""
C13,2026-12-29,cfb210e,clock tree (build F13 from an empty folder) with the commit check as a register,-77.6,-508.6,8.9,,,,,"worst _120518_/ENA from the port m_axi_rvalid; 21 port registers over sign-off's 47.2 ps at SS (+69.2 ps at u_pixel_stream.position0[9]_reg), four BUFx8 of the slew repair after the balance ahead of them; lane group +19.9 ps (BUFx4); 1,718 s; record ""Closure"""
G16,2026-12-29,cfb210e,global route of C13 (stopped during repair),-61.9,-2907.2,-6.0,,,,,"before repair at SS; repair's first iteration worst u_apb_regs.shadow_ok_reg/D; build F13 stopped here for the check's register path and the port registers; record ""Closure"""
C13t,2026-12-29,cfb210e,clock tree trial on F13's placement with the split climb of 67c8375 applied uncommitted (4 threads),,,,,,,,"clock_slew_33's four port registers to +37.5 ps, clock_slew_34 to 36 at +52.8 to +54.0 ps on their gate's first net; stopped in repair; the gate lift was run after it on C13's tree outside the flow (every gated port register within, clk_regs registers up to +47.7 ps); record ""Closure"""
S4t,2026-12-29,7dd2285,synthesis of the commit check from the order flags and the count registers,,,,,,9056,71776,"all 66 clock gates of the register file kept; bench, coverage and mutants pass; record ""Closure"""
C14,2026-12-29,67c8375,clock tree (build F14 from an empty folder) with the commit check from order flags and the port-register fixes,-46.8,-254.4,9.2,,,,,"no clock-gate enable among the worst paths; the five endpoints under zero are lane captures of u_pixel_stream.beat_row_sel[0]_reg; one gate of 15 registers lifted two chain buffers; 318 port registers beyond sign-off's 47.2 ps at SS (148 late in the free-running group up to +79.7 ps, 170 early in the prefetcher down to -66.6 ps), so F14 was stopped here; record ""Closure"""
G17,2026-12-29,67c8375,global route of C14 (F14's tree) alone,8.6,0.0,15.0,0,,,,"repair rounds -14.4, +2.2 and +8.9 ps at SS (G14: +2.9 ps); worst endpoints lane captures (u_lane1.diff21[15]_reg/D); no clock-gate enable among them; 3,141 s; not routed further; record ""Closure"""
S5,2026-12-30,39f9c94,synthesis of the three port mends (build F15 from an empty folder),,,,,,9071,71977,"line-0 job first and start-of-frame withdrawal, saturating line count, STATUS.7 cleared at a run's start; outline of RTL freeze kept at 56.1% starting utilization; record ""Closure"", thirteenth pass"
C15,2026-12-30,39f9c94,clock tree (build F15),-38.5,-265.3,5.7,,,,,"157 port registers over sign-off's 47.2 ps at SS in the flow's report (+76.3 ps at u_pixel_stream.active_reg); clock check on the estimate: free-running group 73.9 ps against 60 ps, port registers up to +68.8 ps; every other group within budget; 1,876 s"
CT20,2026-12-30,39f9c94,clock-tree trial on C15: late leaves climb one level (script outside the flow; 4 threads),,,,,,,,"36 climbs; 80 port registers over at SS, worst +64.6 ps; not committed"
CT21,2026-12-30,39f9c94,clock-tree trial on C15: CT20 with the register-level gates' nets,,,,,,,,"45 climbs; 32 over, worst +58.9 ps; not committed"
CT22,2026-12-30,39f9c94,clock-tree trial on C15: the free-running group's late leaves from 40 ps above its earliest,-75.1,-1436.7,-30.2,,,,,"183 climbs; 0 over in the flow's report (worst +37.4 ps); the clock check reads +48.5 ps, the free-running group at 59.5 ps and 73 tree pins over 60 ps of slew at SS (125.7 ps); not committed"
CT23,2026-12-30,39f9c94,clock-tree trial on C15: CT22 with a 3.5% port aim and no climb over 50 ps of slew,,,,,,,,"25 climbs; 158 over, worst +78.9 ps; not committed"
CT24,2026-12-30,39f9c94,clock-tree trial on C15: climbs up to 80 ps of slew then the tree's slew repair (3.5% aim),,,,,,,,"56 climbs, 4 drivers sized and 4 nets split; 107 over, worst +64.9 ps; not committed"
CT25,2026-12-30,39f9c94,clock-tree trial on C15: CT24 at the 4% aim,-54.5,-1672.3,-26.0,,,,,"57 climbs; 107 over, worst +65.0 ps; not committed"
CT26,2026-12-30,39f9c94,clock-tree trial on C15: CT22 followed by the tree's slew repair,-43.6,-893.4,-31.8,,,,,"183 climbs, 2 drivers sized and 5 nets split; 111 over, worst +73.8 ps: the splits undo the climbs; not committed"
G18,2026-12-30,39f9c94,global route (build F15),-1.5,-3.2,15.0,0,,,,"repair rounds -9.1, -1.5 and +7.6 ps at SS on the flow constraints; func SS mode report -1.5 ps; 2,898 s"
R13,2026-12-30,39f9c94,detailed route (build F15),-26.2,,-1.9,,0,,,"extracted; worst u_lane0.diff10[16]_reg/D; 0 violations; 3,000 s at 10 threads"
V18,2026-12-30,39f9c94,threshold-voltage ECO (build F15),11.1,0.0,6.1,,,,,"51 swaps (36 setup at SS, 15 hold) in 1,260 s; flow's mode reports"
F15,2026-12-30,39f9c94,final database (clean-checkout make signoff SIGNOFF_ARGS=--release from an empty folder),11.1,0.0,6.1,,0,11044,,"the three port mends with the flow of 67c8375; 02:18 to 06:08 UTC; 59.5% placed utilization, SLVT 15.6%; record ""Closure"", thirteenth pass"
SO16,2026-12-30,39f9c94,sign-off of F15 (inside make signoff),11.1,,6.1,,0,,,"SIGNOFF FAIL: 27 passed; failed clocks (port skew +86.7 ps at SS, 193 of 406 over; +66.4 TT, +54.0 FF) and goals (the setup-margin pending row, met at +11.06 ps, to be removed); 95.956 mW; IR VSS 1.54%, VDD 1.34%; project checks: clock-check (free-running 85.7 ps at SS) and estimate-check (43.8 ps) fail, xcheck did not compile the RTL (mended after)"
