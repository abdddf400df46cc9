run,commit,stage,design,wns_ps,tns_ps,hold_ps,overflow_gcells,drc,cell_area_um2,cells,slvt_share,note
first_placement_a,f374716,detail_place,olkhon_rat,-269.2,-3697.9,13.2,,,5750.6,41081,0.000,repair_design only; scan_en held by case analysis and left unbuffered
flush_accounting,8c3cdaa,detail_place,olkhon_rat,0.0,0.0,10.3,,,5589.3,39414,0.000,occupancy as allocation less retirement count; worst slack +14.5
first_placement_b,185e48c,detail_place,olkhon_rat,0.0,0.0,10.9,365,,5549.8,39148,0.000,repair_timing added; one TIEHI drives 1209 SRAM mask pins; worst slack +5.2
first_placement_c,914fa3f,detail_place,olkhon_rat,0.0,0.0,10.0,261,,5608.1,40478,0.000,a tie cell for each constant input; sensor derated 10%; worst slack +70.4
first_placement_d,2c1bfe7,detail_place,olkhon_rat,0.0,0.0,18.8,0,,5540.7,39781,0.000,soft blockages over the edge strips and the rows between the bank columns; worst slack +27.9
clock_tree_a,f09e23d,cts,olkhon_rat,0.0,0.0,10.0,,,,,,SRAM clock pins wired straight onto tree buffers one level above the leaves; 8716 hold buffers
clock_tree_b,f09e23d,cts,olkhon_rat,0.0,0.0,10.0,,,,,,a clock buffer of its own for each SRAM; 5832 hold buffers
clock_tree_c,73f4e5f,cts,olkhon_rat,0.0,0.0,10.0,,,,,,chains keep each clock gate's flops together; 2359 hold buffers; setup +0.6 and hold estimated
global_route_c,73f4e5f,global_route,olkhon_rat,0.0,0.0,9.8,0,,,44114,,no wide rule on the tree; setup +0.2; the first try with the rule was stopped after 20 minutes of congestion passes
first_full_pass,2d57070,signoff,olkhon_rat,-67.7,-1469.0,3.8,0,193,6130.7,,0.002,router stopped after 15 passes; signoff FAIL on routing drc lvs slack electrical ir; 22 checks pass
views_readback,2d57070,views,olkhon_rat,,,,,,,,,views of first_full_pass read back by OpenROAD OpenSTA and KLayout; 4 failed (no supply labels; M2 markers at the block edge without keep-out; outputs on long wires 17.8 ps early in the model)
rc_fit,e5d2dee,global_route,olkhon_rat,-85.0,-3239.0,,,,,,,first_full_pass global-route database re-estimated with the fitted RC: 20 worst paths within 4.3 ps of extraction (kit RC 62.8 ps optimistic)
scan_balance,7edbe6e,cts,olkhon_rat,0.6,0.0,10.0,,,,,,first_full_pass placement restitched: core chains 765 to 784 flops (626 to 922 before); 2359 hold buffers as before
grid_ir,e03664d,pdn,olkhon_rat,,,,,,,,,new grid on the first_full_pass placement: ir VDD 1.74% VSS 2.07% (3.54% and 4.11% before); grid alone 0 judged drc markers on 44 of 216 windows
routability_probe,3aaf3f4,cts,olkhon_rat,0.4,0.0,10.0,,,,,,first_full_pass netlist placed routability-driven (flow of 3aaf3f4 with that one change); 597 hold buffers; 0.35 congestion probe 1932 overflowed gcells (2232 before); per-layer adjustments M2 0.4 M3 0.3 others 0.2 route without overflow
views_readback_closing,1a18bd0,views,olkhon_rat,,,,,,,,,views of the closing run's first sign-off read back; supply labels on 29 M9 pins a rail; model clock-to-output up to 33.3 ps below the block on long output wires (dsp_uop_valid)
closure_full,474f6b8,signoff,olkhon_rat,40.1,0.0,0.1,0,2,6355.8,46121,0.006,make signoff in a clean clone at 12 threads; SIGNOFF OPEN with 26 checks passing; open: 2 M4 end-of-line markers at a log SRAM and clock slew 93.5 ps at TT on 2 trunk-hung registers; IR 1.75% and 2.09%
closure_tree_move,0b0304c,eco,olkhon_rat,-60.3,,-1.2,,125,,,,trunk registers moved at the clock tree (clock slew 159.8 to 35.2 ps on estimates); routed to 2 markers; ECO extraction before repair; ECO rebuffered wide nets and its router stayed at 125 markers; stopped
views_timed_outputs,99306e1,views,olkhon_rat,,,,,,,,,models of closure_full's final database with output tables timed at each load; views-check 0 failed; late clock-to-output within 0.2 ps of the block at SS and FF
closure_second,84334b3,signoff,olkhon_rat,40.1,0.0,0.0,0,0,6355.9,46123,0.006,closure_full's stages to detailed routing (equal by content hash) then ECO with trunk registers moved and M4 gaps blocked at SRAM pins; SIGNOFF PASS with 28 checks; FF hold +0.014 ps; clock slew 47.7 ps at TT; views-check 0 failed
release_clean,70aad7b,signoff,olkhon_rat,40.1,0.0,0.0,0,0,6355.9,46123,0.006,make signoff from an empty build folder with FLOW_THREADS=12 in 2 h 1 min; every figure equal to closure_second's; signoff FAIL on lock alone (the ECO level's locked limits were not yet in that checkout)
eco_balance_trial,0472b1a,detail_place,olkhon_rat_balance,0.0,0.0,15.6,0,,5830.0,42471,0.000,patched RTL (before the restore rule) through the frozen flow to placement in its own folder; worst setup +33.8 ps; admission endpoints ready_state +40.9 ps against +53.0 ps in release 1.1
eco_balance_b,393e17c,eco_detail_route,olkhon_rat_balance,10.2,,3.9,3693,30902,,,,changed nets alone routed again among the release's wires on whole-design guides at 6 threads; 3693 overflowed gcells north of the sensor; 59873 to 30902 router violations in 3 passes; stopped
eco_balance_c,1e260c1,eco_detail_route,olkhon_rat_balance,-38.6,,-7.0,2086,3800,,,,new cells spread by incremental global placement; 3143 cells added; about 3800 router violations after pass 7 when the machine was replaced
release_rebuild,9ac6ce8,signoff,olkhon_rat,40.1,0.0,0.0,0,0,6355.9,46123,0.006,release flow from an empty build folder on a new machine at 12 threads; signoff run (not make signoff) SIGNOFF PASS with 29 checks; own scripts pass; figures equal to closure_second
eco_balance_d_spread,79bf503,eco_global_route,olkhon_rat_balance,-38.6,,-7.0,609,,,,,new cells spread; nearly every net routed again with clock port macro input-cone and FF hold nets kept; 1168 repair and 389 hold buffers at estimates; stopped at global route (worse than eco_balance_d on all counts)
eco_balance_d,79bf503,eco_global_route,olkhon_rat_balance,10.2,,3.9,524,,,,,cells at the centre of their pins; nearly every net routed again; 524 gcells at the release's adjustments and 7 single-track at M4 to M7 halved; stage stopped by its no-overflow rule
eco_balance_e,64ea85f,eco_detail_route,olkhon_rat_balance,10.2,,3.9,7,6826,,,,cells at the centre of their pins; 33082 nets routed again with 15962 kept; M4 to M7 at half the release's hold-back; router 68553 to 6826 violations in 8 passes of 8 to 9 minutes at 12 threads; stopped as not converging
eco_balance_probes,ad0631a,eco_global_route,olkhon_rat_balance,-94.1,,5.2,331,18166,,,,scratch probes on run eco_balance_e's placed database: every signal net routed again at the release's adjustments 331 gcells (release's own database 0); router 62079 to 18166 in 4 passes; second repair after legalization -94.1 to +9.0 ps with 14 cells; M4 to M7 halved 0 gcells
eco_balance_f,ad0631a,eco_detail_route,olkhon_rat_balance,30.2,,5.2,0,11844,,,,split stage with a second repair after legalization; 2389 cells added; every signal net but the clock network routed again (47364) at M4 to M7 halved; router 60598 to 11844 in 4 passes at 12 threads with the markers in the new cells' region; stopped
eco_balance_g,eb0a5e5,eco_detail_route,olkhon_rat_balance,-293.8,,-82.9,3,153,,,,new cells spread by global placement with release cells locked; 3234 cells added; 48213 nets routed again with the clock network kept; router 56092 to 153 in 14 passes (5613 s at 12 threads); extracted setup -293.8 ps on release map read paths and hold -82.9 ps; first release ECO round repaired setup to -110.6 ps by its own figure but its router went 11267 to 3880 in 12 of 20 passes; stopped
eco_balance_keep_probes,0d4b5df,eco_global_route,olkhon_rat_balance,31.3,,5.2,952,4771,,,,scratch probes: run eco_balance_g's placement with release wires kept overflowed 1956 gcells and routed 49846 to 4771 in 6 passes (12 threads); global placement from the pins' centres with release cells locked diverged at overflow 0.10 and stopped at 0.15 with +31.3/+5.2 ps and 2388 cells; 952 gcells among kept wires at density 0.70; 1091 at 0.62; 1502 at 0.55
eco_balance_h,0d4b5df,eco_detail_route,olkhon_rat_balance,-20.0,,-6.9,1943,9154,,,,run eco_balance_g's placement; only the 4627 changed nets routed with every other release wire kept; router 50953 to 9154 in 4 passes at 12 threads; stopped to try the placement from the pins
eco_balance_i,0d4b5df,eco_detail_route,olkhon_rat_balance,31.3,,5.2,977,6822,,,,new cells spread by global placement from the centres of their pins (density 0.70; overflow 0.15); 2388 cells added; 30 moved; 3702 changed nets routed with release wires kept; router 32980 to 6822 in 6 passes at 7 to 10 minutes with 5476 of the markers in three squares at x = 100 um; stopped as not converging
eco_balance_j,0d4b5df,eco_detail_route,olkhon_rat_balance,-20.0,,-6.9,1943,1381,,,,run eco_balance_h again to the end: run g's placement; 4627 changed nets routed with every other release wire kept; router 50953 to 1381 in 15 of 20 passes at 12 threads with passes growing from 4 to 23 minutes; 1300 of the last markers between release nets in the map read squares; stopped at the session's end; extracted timing of its 12-pass copy in the run record
eco_balance_k_probes,9baa159,eco_global_route,olkhon_rat_balance,13.4,,5.2,2557,,,,,scratch probes on the reshaped patch (1526 cone gates): cells at their pins' centres and legalized 1743 added with +13.4/+5.2 ps and 2557 gcells over among kept wires; nearest square with room (pin limit 1850; fill 62%) 1876 added with -1.2/+5.2 ps and 1227 over; spread with the 19 squares of 1850 release pins or more closed 2379 added with -76.0/+4.6 ps and 122 over
eco_balance_k,9baa159,eco_detail_route,olkhon_rat_balance,-15.5,,0.8,610,635,,,,reshaped patch; new cells spread over the die; 2380 cells added; 15 moved; 2840 changed nets routed with release wires kept; router 31426 to 635 in 14 of 20 passes at 12 threads with passes growing from 3 to 15 minutes; markers in the map read squares; stopped
eco_balance_l,9339b83,eco_detail_route,olkhon_rat_balance,-689.2,,-125.3,124,0,,,,reshaped patch; new cells spread with the 19 squares of 1850 release pins or more closed; 2379 cells added; 14 moved; 2875 changed nets routed among kept release wires to 0 markers in 10 passes (981 s at 12 threads); extracted setup -689.2 ps on the E logic into the quota copy flops and hold -125.3 ps on new counter flops' scan inputs; release map read path +10.8 ps; first release ECO round repaired setup only to -651.6 ps with 372 hold buffers and its router stalled at 3967 markers; stopped
eco_balance_m,dc43788,eco_detail_route,olkhon_rat_balance,-562.2,,-152.3,263,0,,,,run eco_balance_l with new flops and cells whose pins centre on a closed square kept at their pins' centres and chain neighbours on the new flop's own clock leaf; 2142 cells added; 22 moved; 2572 changed nets routed among kept wires to 0 markers in 10 passes; extracted setup -562.2 ps on E logic and hold -152.3 ps on new counter flops' D inputs; 299 slew violators; first release ECO round repaired setup to -454.2 ps with 350 hold buffers; its router stopped three times on pins without access and its fourth start went 25975 to 16789 markers in 9 passes; stopped
eco_balance_m_probe,5872315,eco_detail_route,olkhon_rat_balance,-698.2,,-39.9,253,0,,,,scratch probe on run eco_balance_m: the 37 new flops on existing clock gates stood beside their gate's nearest release flop before the spread; new counter flops 13.5 um from their clock leaf instead of 58 to 88 um; 2105 cells added; 14 moved; routed with the committed route stage in scratch to 0 markers in 9 passes; extracted setup -698.2 ps on E logic; hold -39.9 ps; 213 slew violators with no clock pin among them; release map read path -26.8 ps
views_early,dadfe0d,views,olkhon_rat,,,,,,,,,"release 1.1's final database rebuilt from an empty build folder with 12 threads (eco_second +4.3 ps setup and +4.0 ps hold as closure_second); early models written beside the SS and FF models; views-check 0 failed; late and early clock-to-output within 0.2 ps of the block at SS and FF; the late model given as the early model fails on 16 output groups, worst dsp_valid +113.3 ps and dec_ready +98.3 ps at FF"
