run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
01_first_synthesis,84141df-dirty,synthesis,0.200,,,,,914318,65728,runs/01_first_synthesis.rst
02_pdn_strap_channels,84141df-dirty,power grid (failed),,,,,,,,runs/02_pdn_strap_channels.rst
03_place_baseline,84141df-dirty,placement,0.960,0.000,-0.463,,,1064871,72529,runs/03_place_baseline.rst
04_platform_sram_views,84141df-dirty,placement,1.005,0.000,-0.468,,,1063462,72662,runs/04_platform_sram_views.rst
05_scan_order_and_repair,d668865-dirty,placement,1.296,0.000,-0.554,36,,988699,66510,runs/05_scan_order_and_repair.rst
06_place_area_reduced,5eac29b,placement,1.302,0.000,-0.448,,,965504,64633,runs/06_place_area_reduced.rst
07_clock_tree,5eac29b-dirty,clock tree,0.708,0.000,0.100,,,1004993,66930,runs/07_clock_tree.rst
07_clock_tree,3e7f2f1-dirty,routing (tree at 300 um),0.919,0.000,0.067,0,0,995162,66091,runs/07_clock_tree.rst
08_route_layer_adjustment,5eac29b-dirty,global route (0.65/0.5/0.15),0.258,0.000,,27,,1004559,67080,runs/08_route_layer_adjustment.rst
08_route_layer_adjustment,5eac29b-dirty,routing,0.859,0.000,0.060,0,0,1005003,66932,runs/08_route_layer_adjustment.rst
09_signoff_first,3e7f2f1-dirty,sign-off (whole; FAIL; drc clean with extra rules),0.859,0.000,-0.041,0,0,1005003,66932,runs/09_signoff_first.rst
10_signoff_whole,31352ed,sign-off (whole; SIGNOFF PASS),1.017,0.000,0.047,0,0,992540,65738,runs/10_signoff_whole.rst
11_rc_correlation,f005313,global route (estimate at the slow corner alone),0.872,0.000,,0,,983782,65074,runs/11_rc_correlation.rst
11_rc_correlation,f005313,routing (wire estimates from the kit's rules),1.055,0.000,0.046,0,0,983804,65078,runs/11_rc_correlation.rst
12_constant_nets,68469cc,placement (tie cells split),1.317,0.000,-0.547,,,966547,64822,runs/12_constant_nets.rst
12_constant_nets,68469cc,routing (final; tie cells split),1.094,0.000,0.044,0,0,996385,66456,runs/12_constant_nets.rst
13_closure_signoff,b2a7dfa,sign-off (whole; SIGNOFF PASS; rc_correlation pending),0.876,0.000,0.062,0,0,1006664,67816,runs/13_closure_signoff.rst
14_release,3feb379,sign-off (whole; --release; SIGNOFF PASS; rc_correlation pending),0.876,0.000,0.062,0,0,1006664,67816,runs/14_release.rst
14_release_extra_drc,6e8cd01,drc (kit's extra rules on the release layout; --only drc; PASS),,,,,0,,,runs/14_release.rst
15_eco_gate_schedule,ecee4bf,sign-off of functional ECO 1 (whole; --record; SIGNOFF PASS; rc_correlation pending),0.876,0.000,0.062,0,0,1006698,67819,runs/15_eco_gate_schedule.rst
16_release_1_1,6a50d0a,sign-off of releases 1.0 and 1.1 (whole; --release; SIGNOFF PASS twice; rc_correlation pending),0.876,0.000,0.062,0,0,1006698,67819,runs/16_release_1_1.rst
16_release_1_1_extra_drc,065e505,drc (kit's extra rules on the release 1.1 layout; --only drc; PASS),,,,,0,,,runs/16_release_1_1.rst
17_release_rebuild,681d002,final DEF of releases 1.0 and 1.1 from their tags (md5 equal to runs 14 and 16),,,,,,,,runs/17_release_rebuild.rst
18_area_recovery,6697bad,sign-off (whole; --record; SIGNOFF OPEN on synth_cells; rc_correlation pending),1.130,0.000,0.037,0,0,832478,51008,runs/18_area_recovery.rst
19_release_2_0,46885ac,sign-off (whole; --release; SIGNOFF FAIL on synth_cells alone; rc_correlation pending),1.130,0.000,0.037,0,0,832478,51008,runs/19_release_2_0.rst
20_synthesis_effort,751fe86,sign-off (whole; --record; SIGNOFF FAIL on the stale synth_cells pending row alone; rc_correlation pending),0.895,0.000,0.040,0,0,825908,49643,runs/20_synthesis_effort.rst
21_release_2_0,0a93bc5,sign-off (whole; --release; SIGNOFF PASS; rc_correlation pending),0.895,0.000,0.040,0,0,825908,49643,runs/21_release_2_0.rst
22_release_2_0_extra_drc,91a6c39,drc (kit's extra rules on the release 2.0 layout; --only drc; PASS),,,,,0,,,runs/22_release_2_0_extra_drc.rst
23_spare_cells,50e6d22,sign-off (whole; --record; SIGNOFF PASS; rc_correlation pending),0.944,0.000,0.050,0,0,846450,50898,runs/23_spare_cells.rst
24_release_2_1,f6125eb,sign-off (whole; --release; SIGNOFF PASS; rc_correlation pending),0.944,0.000,0.050,0,0,846450,50898,runs/24_release_2_1.rst
25_release_2_1_extra_drc,50e6d22,drc (kit's extra rules on the release 2.1 layout; --only drc; PASS),,,,,0,,,runs/25_release_2_1_extra_drc.rst
26_e4_metal_eco,e70cd7f,sign-off (release 2.2 on 2.1's final database; --record; SIGNOFF PASS; rc_correlation pending),0.943,0.000,0.050,0,0,846450,50898,runs/26_e4_metal_eco.rst
27_release_2_2,f3ab2de,sign-off (whole; --release; 2.1 base and 2.2; SIGNOFF PASS both; rc_correlation pending),0.943,0.000,0.050,0,0,846450,50898,runs/27_release_2_2.rst
28_release_2_2_extra_drc,ff22890,drc (kit's extra rules on the release 2.2 layout; --only drc; PASS),,,,,0,,,runs/28_release_2_2_extra_drc.rst
29_speed_grade_baseline,03fbe1b-dirty,route (release 2.2's RTL at 7.407 ns; --only slack electrical clocks PASS),0.166,0.000,0.064,0,,861379,52612,runs/29_speed_grade_baseline.rst
30_pins_moved,315da72,sign-off (stopped; frozen pins and pin_order FAIL; rebuilt FAIL),,,,,,,,runs/30_pins_moved.rst
31_release_3_0_signoff,4b5194f,sign-off (whole; --record; SIGNOFF PASS; rc_correlation pending),0.449,0.000,0.061,0,0,859743,52530,runs/31_release_3_0_signoff.rst
32_release_3_0,f15ec90,sign-off (whole; --release; SIGNOFF PASS; rc_correlation pending),0.449,0.000,0.061,0,0,859743,52530,runs/32_release_3_0.rst
33_release_3_0_extra_drc,4b5194f,drc (kit's extra rules on the release 3.0 layout; --only drc; PASS),,,,,0,,,runs/33_release_3_0_extra_drc.rst
34_release_3_1_first_signoff,41d03de,sign-off (whole; --record; SIGNOFF FAIL on rebuilt views; kept-write netlist probe FAIL; rc_correlation pending),0.376,0.000,0.060,0,0,848210,51105,runs/34_release_3_1_first_signoff.rst
35_release_3_1_signoff,06563a8,sign-off (whole; --record; SIGNOFF PASS; rc_correlation pending),0.376,0.000,0.060,0,0,848210,51105,runs/35_release_3_1_signoff.rst
36_release_3_1_extra_drc,41d03de,drc (kit's extra rules on the release 3.1 layout; --only drc; PASS),,,,,0,,,runs/36_release_3_1_extra_drc.rst
37_release_3_1,9738ec1,sign-off (whole; --release; SIGNOFF PASS; rc_correlation pending),0.376,0.000,0.060,0,0,848210,51105,runs/37_release_3_1.rst
38_release_3_2_first_signoff,de8d57b,sign-off (whole; --record; SIGNOFF PASS; stage-drift FAIL 0.754 of 0.741 ns; rc_correlation pending),0.433,0.000,0.064,0,0,855633,51654,runs/38_release_3_2_first_signoff.rst
39_release_3_2_signoff,e3174f9,sign-off (whole; --record; SIGNOFF PASS; rc_correlation pending),0.454,0.000,0.064,0,0,855631,51654,runs/39_release_3_2_signoff.rst
40_release_3_2,11b06d9,sign-off (whole; --release; SIGNOFF PASS; rc_correlation pending),0.454,0.000,0.064,0,0,855631,51654,runs/40_release_3_2.rst
41_release_3_2_extra_drc,e3174f9,drc (kit's extra rules on the release 3.2 layout; --only drc; PASS),,,,,0,,,runs/41_release_3_2_extra_drc.rst
