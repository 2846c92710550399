run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
r01,dsv_slice,synthesis,-7,-,-,-,-,4024.2,14338,r01_first_synthesis.rst
r02,dsv_top,synthesis,1,-,-,-,-,4990.4,21759,r01_first_synthesis.rst
r03,dsv_slice,synthesis OUTSTANDING_MISSES=12,-8,-,-,-,-,4314.0,15615,r03_sizing_parameter.rst
r03,dsv_top,synthesis OUTSTANDING_MISSES=12,4,-,-,-,-,5421.4,25154,r03_sizing_parameter.rst
r04,dsv_slice,global placement,36.3,0,18.4,-,-,4578,15465,r05_top_first_placement.rst
r04,dsv_slice,detailed placement,40.6,0,18.2,-,-,4578,15465,r05_top_first_placement.rst
r05,dsv_top,global placement,-57.3,-337.5,39.8,-,-,41239,-,r05_top_first_placement.rst
r05,dsv_top,detailed placement,-45.9,-136.0,40.1,-,-,41239,-,r05_top_first_placement.rst
r06,dsv_top,global placement,44.8,0,39.9,-,-,41360,-,r07_scan_enable.rst
r06,dsv_top,detailed placement,38.6,0,40.1,-,-,41363,32395,r07_scan_enable.rst
r07,dsv_top,global placement,-24.3,-24.3,40.3,-,-,-,-,r07_scan_enable.rst
r07,dsv_top,detailed placement,-218.2,-363.9,40.0,-,-,-,-,r07_scan_enable.rst
r08,dsv_top,detailed placement without timing-driven placement,-660.8,-298441.8,40.1,-,-,40962,29928,r08_top_without_timing_driven_placement.rst
r09,dsv_slice,synthesis,0,-,-,-,-,4020.8,14148,r09_placement.rst
r09,dsv_slice,global placement,69.1,0,17.7,-,-,4582,15606,r09_placement.rst
r09,dsv_slice,placement with timing repair,45.0,0,17.7,-,-,4581,15517,r09_placement.rst
r10,dsv_top,synthesis,1,-,-,-,-,5052.9,22834,r09_placement.rst
r10,dsv_top,global placement,10.9,0,40.1,-,-,41388,32727,r09_placement.rst
r10,dsv_top,placement with timing repair,45.2,0,40.3,-,-,41638,33137,r09_placement.rst
r11,dsv_slice,equivalence of global placement,-,-,-,-,-,-,15606,r09_placement.rst
r12,dsv_slice,placement checks on bad inputs,-,-,-,-,-,-,-,r12_placement_checks.rst
r13,dsv_slice,early sign-off of global placement,-,-,-,-,-,-,15606,r13_early_signoff.rst
r13,dsv_top,early sign-off of global placement,-,-,-,-,-,-,32727,r13_early_signoff.rst
r13,dsv_slice,early sign-off of global placement (r14),-,-,-,-,-,-,17481,r13_early_signoff.rst
r13,dsv_top,early sign-off of global placement (r15),-,-,-,-,-,-,33816,r13_early_signoff.rst
r14,dsv_slice,synthesis OUTSTANDING_MISSES=12,1,-,-,-,-,4323.5,15934,r14_placement_outstanding_12.rst
r14,dsv_slice,global placement,71.9,0,19.6,-,-,4950,17481,r14_placement_outstanding_12.rst
r14,dsv_slice,placement with timing repair,62.3,0,19.4,-,-,4950,17349,r14_placement_outstanding_12.rst
r15,dsv_top,synthesis OUTSTANDING_MISSES=12,1,-,-,-,-,5379.9,24344,r14_placement_outstanding_12.rst
r15,dsv_top,global placement,37.4,0,18.4,-,-,44296,33816,r14_placement_outstanding_12.rst
r15,dsv_top,placement with timing repair,71.8,0,18.5,-,-,44475,33881,r14_placement_outstanding_12.rst
r16,dsv_slice,clock tree to routed GDS,19.7,0,3.4,3,0,5169,19166,r16_slice_clock_tree_and_routing.rst
r17,dsv_slice,routed with repair on extracted wires,19.7,0,15.0,3,0,5160,19172,r16_slice_clock_tree_and_routing.rst
r18,dsv_slice,clock tree (M5 straps at 2.7 um),11.9,0,15.0,-,-,5126,18787,r16_slice_clock_tree_and_routing.rst
r18,dsv_slice,global route,18.9,0,15.0,1,-,5162,18912,r16_slice_clock_tree_and_routing.rst
r18,dsv_slice,routed GDS,25.1,0,15.1,1,0,5162,18912,r16_slice_clock_tree_and_routing.rst
r21,dsv_top,four-state reset simulation,-,-,-,-,-,-,-,r21_reset_x.rst
r19,dsv_slice,whole sign-off (partial parasitics),36.7,-,3.9,-,0,5162,18912,r19_slice_signoff.rst
r20,dsv_slice,whole sign-off,34.8,-,11.8,-,0,5162,18912,r19_slice_signoff.rst
r23,dsv_top,global route (failed GRT-0232),-,-,-,16826,-,-,-,r23_top_clock_tree_and_routing.rst
r24,dsv_top,placement with timing repair,91.2,0,18.4,-,-,44375,34485,r23_top_clock_tree_and_routing.rst
r24,dsv_top,clock tree,2.2,0,15.0,-,-,44482,35337,r23_top_clock_tree_and_routing.rst
r24,dsv_top,global route without repair,2.2,0,15.0,2910,-,44482,35337,r23_top_clock_tree_and_routing.rst
r24,dsv_top,routed GDS,37.7,0,12.7,2910,0,44488,35546,r23_top_clock_tree_and_routing.rst
r25,dsv_top,sign-off slack and electrical,39.7,-,12.0,-,-,44488,35546,r23_top_clock_tree_and_routing.rst
r26,dsv_top,whole sign-off,39.7,-,12.0,-,0,44488,35546,r23_top_clock_tree_and_routing.rst
r27,dsv_slice,whole sign-off (RTL assertions mended),34.8,-,11.8,-,0,5162,18912,r19_slice_signoff.rst
r28,dsv_slice,routed GDS with scan chains,40.0,0,14.7,-,0,-,22604,r28_scan_chains_and_closure.rst
r29,dsv_slice,whole sign-off of r28,-,-,-,-,-,-,22604,r28_scan_chains_and_closure.rst
r30,dsv_top,routed GDS with scan chains,-7.5,-9.2,10.7,-,0,-,-,r28_scan_chains_and_closure.rst
r31,dsv_top,routed GDS with dont-use in the routed repair,21.0,0,14.2,-,0,-,41348,r28_scan_chains_and_closure.rst
r32,dsv_slice,routed GDS with chains reordered by clock leaf,22.7,0,11.8,10,0,5207,19560,r28_scan_chains_and_closure.rst
r33,dsv_top,routed GDS at RTL freeze,26.0,0,13.4,653,0,45042,42347,r28_scan_chains_and_closure.rst
r34,dsv_slice,whole sign-off (open: record),30.9,-,11.0,-,0,-,19560,r34_first_full_signoff.rst
r35,dsv_top,whole sign-off of r33 (stopped),-,-,-,-,-,-,42347,r34_first_full_signoff.rst
r36,dsv_top,routed GDS with chains through the slices and the denser grid,52.6,0,12.2,-,0,-,42051,r34_first_full_signoff.rst
r37,dsv_top,routed GDS with the reset pins false in functional mode,56.7,0,13.2,2225,0,44803,38599,r34_first_full_signoff.rst
r38,dsv_slice,whole sign-off with --record,30.9,-,11.0,-,0,-,19560,r34_first_full_signoff.rst
r39,dsv_slice,whole sign-off (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r34_first_full_signoff.rst
r40,dsv_top,whole sign-off of r37 (stopped),-,-,-,-,-,-,38599,r34_first_full_signoff.rst
r41,dsv_top,routed GDS with reset bounds at the synchronizers and sink slew held,6.4,0,13.8,2401,0,44783,38743,r34_first_full_signoff.rst
r42,dsv_top,whole sign-off of r41 with --record (stopped),6.4,-,13.8,-,-,-,38743,r34_first_full_signoff.rst
r43,dsv_top,routed GDS with the routed clock tree repair (undone),2.3,0,12.7,-,0,-,-,r34_first_full_signoff.rst
r44,dsv_top,routed GDS with clock leaves of 24 registers,0.7,0,12.7,2259,0,44686,37816,r34_first_full_signoff.rst
r45,dsv_top,whole sign-off of r44 with --record (stopped),0.2,-,11.9,-,-,-,37816,r34_first_full_signoff.rst
r46,dsv_slice,whole sign-off on the undated GDS (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r34_first_full_signoff.rst
r47,dsv_top,whole sign-off of r44 with --record (SIGNOFF PASS),0.2,-,11.9,-,0,-,37816,r34_first_full_signoff.rst
r48,dsv_slice,whole sign-off by make signoff from a clean checkout of 0b9a4f8 (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r48_release_and_kit_update_eco.rst
r49,dsv_top,whole sign-off by make signoff from a clean checkout of 0b9a4f8 (SIGNOFF PASS),0.2,-,11.9,-,0,-,37816,r48_release_and_kit_update_eco.rst
r50,dsv_slice,kit update ECO session (no cell changed),14.4,0,12.4,-,0,-,19560,r48_release_and_kit_update_eco.rst
r51,dsv_top,kit update ECO session,11.7,0,14.1,-,0,-,38006,r48_release_and_kit_update_eco.rst
r52,dsv_slice,whole sign-off of the ECO with --record (SIGNOFF PASS),23.6,-,11.8,-,0,-,19560,r48_release_and_kit_update_eco.rst
r53,dsv_top,whole sign-off of the ECO with --record (SIGNOFF PASS),11.8,-,13.4,-,0,-,38006,r48_release_and_kit_update_eco.rst
r54,dsv_slice,whole sign-off by make signoff from a clean checkout of a3133f9 (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r48_release_and_kit_update_eco.rst
r55,dsv_top,whole sign-off by make signoff from a clean checkout of a3133f9 (SIGNOFF PASS),0.2,-,11.9,-,0,-,37816,r48_release_and_kit_update_eco.rst
r56,dsv_slice,ECO and its whole sign-off in the same make signoff (SIGNOFF PASS),23.6,-,11.8,-,0,-,19560,r48_release_and_kit_update_eco.rst
r57,dsv_top,ECO and its whole sign-off in the same make signoff (SIGNOFF PASS),11.8,-,13.4,-,0,-,38006,r48_release_and_kit_update_eco.rst
r58,dsv_slice,release 1.0: whole sign-off by make signoff from a clean checkout of cae059a (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r58_release_1_0.rst
r59,dsv_top,release 1.0: whole sign-off by make signoff from a clean checkout of cae059a (SIGNOFF PASS),0.2,-,11.9,-,0,-,37816,r58_release_1_0.rst
r60,dsv_slice,release 1.0: ECO and its whole sign-off in the same make signoff (SIGNOFF PASS),23.6,-,11.8,-,0,-,19560,r58_release_1_0.rst
r61,dsv_top,release 1.0: ECO and its whole sign-off in the same make signoff (SIGNOFF PASS),11.8,-,13.4,-,0,-,38006,r58_release_1_0.rst
r62,dsv_top,global route with no cell in the channels,8.1,0,12.3,14,-,-,-,r62_global_route_without_overflow.rst
r63,dsv_top,global route with the M7 straps clear of the clock pins and a 5.4 um strip,20.3,0,15.0,56,-,-,-,r62_global_route_without_overflow.rst
r64,dsv_top,global route with the south pair's beat bus unbuffered in the row channel,3.3,0,12.3,102,-,-,-,r62_global_route_without_overflow.rst
r65,dsv_top,global route of r64 with a 5.4 um strip,18.5,0,15.0,29,-,-,-,r62_global_route_without_overflow.rst
r66,dsv_top,global route with a 10.8 um strip,46.3,0,14.9,6,-,-,-,r62_global_route_without_overflow.rst
r67,dsv_top,global route with placement density 0.50,36.5,0,14.9,5,-,-,-,r62_global_route_without_overflow.rst
r68,dsv_top,global route with a 16.2 um strip at density 0.62,4.2,0,15.0,3,-,-,-,r62_global_route_without_overflow.rst
r69,dsv_top,global route with the band's M6 straps at 10.8 um (dropped),6.1,0,15.0,4,-,-,-,r62_global_route_without_overflow.rst
r70,dsv_top,global route with M7's reserve at 10%,2.0,0,15.0,3,-,-,-,r62_global_route_without_overflow.rst
r71,dsv_top,routed GDS with a 16.2 um strip at density 0.50 (14 pins at or over the slew limit),15.5,0,13.9,0,0,44249,32927,r62_global_route_without_overflow.rst
r72,dsv_top,global route of r71 with the beat bus buffered through the band,3.7,0,10.5,22,-,-,-,r62_global_route_without_overflow.rst
r73,dsv_top,global route with repeaters where the channels cross (dropped),-6.9,-19.1,15.0,37,-,-,-,r62_global_route_without_overflow.rst
r74,dsv_top,routed GDS of r71 rebuilt from the commits,15.5,0,13.9,0,0,44249,32927,r62_global_route_without_overflow.rst
r75,dsv_top,global route with the beat bus from repeaters in the row channel,2.4,0,15.0,3,-,-,-,r62_global_route_without_overflow.rst
r76,dsv_top,global route with the band's M5 pairs split,42.5,0,14.2,2,-,-,-,r62_global_route_without_overflow.rst
r77,dsv_top,routed GDS with the band's M5 straps at 10.8 um,18.8,0,4.2,0,0,44228,33792,r62_global_route_without_overflow.rst
r78,dsv_top,routed GDS of r77 rebuilt from the commits,18.8,0,4.2,0,0,44228,33792,r62_global_route_without_overflow.rst
r79,dsv_top,routed trial: new request path on release 1.0's floorplan (flow's report),4.1,-,-,-,0,-,-,r79_release_1_1.rst
r80,dsv_top,routed trial: setup repaired to 40 and 30 ps (sign-off slack check),55.3,-,13.6,1148,0,-,-,r79_release_1_1.rst
r81,dsv_top,kit-update ECO on r80 (ECO's own timing),36.0,-,-,-,-,-,-,r79_release_1_1.rst
r82,dsv_top,routed with the reset bypass cells (sign-off slack check),34.7,-,13.4,2125,0,-,-,r79_release_1_1.rst
r83,dsv_top,routed on the floorplan of r71 (sign-off slack and electrical; electrical fails),84.8,-,11.2,0,0,-,-,r79_release_1_1.rst
r84,dsv_top,routed on the floorplan of r77 (whole sign-off; electrical fails at one pin),78.7,-,8.1,8,0,-,-,r79_release_1_1.rst
r85,dsv_top,kit-update ECO on r84 (ECO's own timing),8.9,-,-,-,-,-,-,r79_release_1_1.rst
r86,dsv_top,r84 with design repair 15% under the slew limit (flow's report),-41.2,-,14.0,1,-,-,-,r79_release_1_1.rst
r87,dsv_top,kit-update ECO on r82 (ECO's own timing),28.5,-,14.5,-,-,-,-,r79_release_1_1.rst
r88,dsv_slice,first release 1.1 run from e5992f2 (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r79_release_1_1.rst
r89,dsv_top,first release 1.1 run from e5992f2 (clocks fail at TT; run stopped),-,-,-,2125,-,-,-,r79_release_1_1.rst
r90,dsv_slice,release 1.1: whole sign-off by make signoff from a clean checkout of 0b21a54 (SIGNOFF PASS),30.9,-,11.0,-,0,-,19560,r79_release_1_1.rst
r91,dsv_top,release 1.1: whole sign-off by make signoff from a clean checkout of 0b21a54 (SIGNOFF PASS),52.6,-,13.3,2222,0,-,37371,r79_release_1_1.rst
r92,dsv_slice,release 1.1: ECO and its whole sign-off in the same make signoff (SIGNOFF PASS),23.6,-,11.8,-,0,-,19560,r79_release_1_1.rst
r93,dsv_top,release 1.1: ECO and its whole sign-off in the same make signoff (SIGNOFF PASS),46.1,-,13.7,-,0,-,37465,r79_release_1_1.rst
r94,dsv_top,global route: repeaters above the far slices' pins and no cells in the column channel,50.5,0,14.8,9,-,-,-,r94_far_slice_repeaters.rst
r95,dsv_top,global route: r94 with band M5 at 10.8 um and the M7 pairs moved and reserve 10%,50.8,0,14.6,84,-,-,-,r94_far_slice_repeaters.rst
r96,dsv_top,global route: r94 with the M7 pairs moved and reserve 10%,-13.0,-34.3,15.0,299,-,-,-,r94_far_slice_repeaters.rst
r97,dsv_top,global route: r94 with band M5 at 10.8 um,52.8,0,15.0,3,-,-,-,r94_far_slice_repeaters.rst
r98,dsv_top,global route: r97 with the M7 pairs moved,49.7,0,14.4,208,-,-,-,r94_far_slice_repeaters.rst
r99,dsv_top,global route: r97 with 100 router rounds,52.8,0,15.0,2,-,-,-,r94_far_slice_repeaters.rst
r99,dsv_top,routed: flow's final report (sign-off's slack check +42.2 / +3.9; flat timing fails),29.4,0,2.8,2,0,44900,41460,r94_far_slice_repeaters.rst
r100,dsv_top,global route: r99 at density 0.56,53.9,0,15.0,7,-,-,-,r94_far_slice_repeaters.rst
r101,dsv_top,global route: r99 at density 0.50,24.9,0,15.0,5,-,-,-,r94_far_slice_repeaters.rst
r102,dsv_top,global route: r99 with the repeaters 3 um higher,70.6,0,14.5,5,-,-,-,r94_far_slice_repeaters.rst
r103,dsv_top,global route: r99 with repeaters only on shared inputs,-9.3,-9.3,15.0,6,-,-,-,r94_far_slice_repeaters.rst
r104,dsv_top,global route: r99 with the band's lowest 4 um for buffers only,38.6,0,15.0,4,-,-,-,r94_far_slice_repeaters.rst
r105,dsv_top,global route: r104 with the clock rule on half the levels,38.6,0,15.0,155,-,-,-,r94_far_slice_repeaters.rst
r106,dsv_top,global route: r99 with clock routing from M3,70.1,0,13.6,3,-,-,-,r94_far_slice_repeaters.rst
r107,dsv_top,global route: r104 with clock routing from M3,28.7,0,13.8,5,-,-,-,r94_far_slice_repeaters.rst
r108,dsv_top,global route: r106 without a rule on the clock nets into the slices,70.1,0,13.6,67,-,-,-,r94_far_slice_repeaters.rst
r109,dsv_top,global route: r99 without a rule on the clock nets into the slices,52.8,0,15.0,108,-,-,-,r94_far_slice_repeaters.rst
r110,dsv_top,global route: r107 without a rule on the clock nets into the slices,28.7,0,13.8,137,-,-,-,r94_far_slice_repeaters.rst
r111,dsv_top,global route: r99 with the strap vias' M4 pads on grid,92.5,0,13.7,8,-,-,-,r94_far_slice_repeaters.rst
r112,dsv_top,global route: r99 with the M7 strap cut at the east slices' clock pins,25.5,0,14.9,3,-,-,-,r94_far_slice_repeaters.rst
r113,dsv_top,global route: r112 with the cut strap's vias removed,6.9,0,15.0,202,-,-,-,r94_far_slice_repeaters.rst
r114,dsv_top,route: rebuild of release 1.1 from b4beb48 (equal to r91 byte for byte),52.6,0,13.3,2222,0,5934.2,37371,r114_area_power_recovery.rst
r115,dsv_top,global route: clock gates; chains by leaf; no placement buffers; margins 30/25 and 5/5,-,-,-,stopped,-,-,30220,r114_area_power_recovery.rst
r116,dsv_top,route: r115 with the placement's second pass kept,22.3,0,11.0,286,-,5669.0,32552,r114_area_power_recovery.rst
r117,dsv_top,route: r116 with scan_en given the whole period,-,-,-,478,-,-,32861,r114_area_power_recovery.rst
r118,dsv_top,route: r117 with delay cells for hold behind the tree,27.0,0,11.0,455,-,5519.0,32992,r114_area_power_recovery.rst
r119,dsv_top,route: r118 without placement buffers,-,-,-,1398,-,5562.3,32041,r114_area_power_recovery.rst
r120,dsv_top,route: r119 with delay cells after routing and margins 35/30,40.2,0,6.9,996,-,5528.6,31634,r114_area_power_recovery.rst
r121,dsv_top,route: r120 without timing-driven placement,-,-,-,718,-,5554.7,32370,r114_area_power_recovery.rst
r122,dsv_top,route: r120 at placement density 0.70,-,-,-,1861,-,5494.4,31612,r114_area_power_recovery.rst
r123,dsv_top,route: r120 at eight threads (4012f3d),41.4,0,6.7,996,-,5528.6,31634,r114_area_power_recovery.rst
r124,dsv_slice,release 1.2 sign-off from a clean clone of d74ca58,30.9,0,11.0,-,0,3358.2,19560,r114_area_power_recovery.rst
r125,dsv_top,release 1.2 sign-off from a clean clone of d74ca58,41.9,0,5.9,1011,0,5528.6,31634,r114_area_power_recovery.rst
r126,dsv_slice_eco,release 1.2 kit-update ECO sign-off,23.6,0,11.8,-,0,3358.2,19560,r114_area_power_recovery.rst
r127,dsv_top_eco,release 1.2 kit-update ECO sign-off,34.0,0,8.9,-,0,5541.0,31841,r114_area_power_recovery.rst
r128,dsv_top,global route: spare clusters at every 24 um grid point,29.2,-,-,3128,-,-,-,r128_spare_cells_and_metal_eco.rst
r129,dsv_top,global route: spare clusters at every second grid point in the channels,39.1,-,-,3171,-,-,-,r128_spare_cells_and_metal_eco.rst
r130,dsv_top,global route: no spare cluster where four macros lie within 24 um,59.5,-,-,739,-,-,-,r128_spare_cells_and_metal_eco.rst
r131,dsv_top_metal_eco,sign-off timing: freeze gates the event registers' outputs through OR2 spares,-136,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r132,dsv_top_metal_eco,sign-off timing: AO22x1 to a buffer for each 24 um square of event registers (flat setup at the top -18.2),-2.2,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r133,dsv_top_metal_eco,flat timing: AO22x1 to a buffer for each 48 um square of event gates (flat setup at the top -67.2; sign-off not run),-,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r134,dsv_top_metal_eco,sign-off timing: event gates taken first; root buffer; a buffer a 48 um square (flat setup at the top +11.2 and hold +10.4),28.5,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r135,dsv_slice,release 1.3 sign-off from 9a24ea5,36.3,-,11.5,-,-,-,19555,r128_spare_cells_and_metal_eco.rst
r136,dsv_top,release 1.3 sign-off from 9a24ea5 (spare reach 44.7 um against 40 um),36.9,-,8.9,850,-,5695.0,33651,r128_spare_cells_and_metal_eco.rst
r137,dsv_slice_eco,release 1.3 kit-update ECO sign-off,-,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r138,dsv_top_eco,release 1.3 kit-update ECO sign-off,-,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r139,dsv_top_metal_eco,release 1.3 metal ECO sign-off,-,-,-,-,-,-,-,r128_spare_cells_and_metal_eco.rst
r140,dsv_top,global route: spare gates placed firm (spare reach 36.5 um),-,-,-,2476,-,-,-,r128_spare_cells_and_metal_eco.rst
r141,dsv_top,global placement: crossing radius 30 um (spare reach 43.1 um; stopped),-,-,-,-,-,-,-,r141_refill_ids_and_shift_reset_hold.rst
r142,dsv_slice,sign-off from 9b6fadb (arbiter mend in the bench),41.4,-,13.4,-,-,3389.4,19748,r141_refill_ids_and_shift_reset_hold.rst
r143,dsv_top,sign-off from 9b6fadb (FAIL: shift hold -182.6 from apb_rst_n; spare flop clock slew),44.4,-,-182.6,2809,0,5605.0,32064,r141_refill_ids_and_shift_reset_hold.rst
r144,dsv_slice_eco,kit-update ECO sign-off from 9b6fadb,36.6,-,13.8,-,-,3389.4,19748,r141_refill_ids_and_shift_reset_hold.rst
r145,dsv_top_eco,kit-update ECO sign-off from 9b6fadb (FAIL: shift hold -193.1; spare flop clock slew),31.0,-,-193.1,-,0,5616.7,32283,r141_refill_ids_and_shift_reset_hold.rst
r146,dsv_top_metal_eco,metal ECO sign-off from 9b6fadb (FAIL: shift hold -193.0; spare flop clock slew),28.7,-,-193.0,-,0,5616.7,32283,r141_refill_ids_and_shift_reset_hold.rst
r147,dsv_top,route from d0bb278 and 9e1ce5d (reset paths seen by the repair; SRAM clock leaves),34.2,-,9.5,3285,-,-,-,r147_reset_hold_repair_and_macro_leaves.rst
r148,dsv_top,route as r147 with crossing radius 36 um (rejected),32.9,0,8.4,3607,-,-,-,r147_reset_hold_repair_and_macro_leaves.rst
r149,dsv_top,sign-off from 4bd9877 (SIGNOFF PASS; targets fail: own power 26.64 mW with no clock gate; stopped),34.2,-,9.5,3285,0,5827.96,36649,r147_reset_hold_repair_and_macro_leaves.rst
r150,dsv_top,route from be6dbe3 (clock gates back),42.6,-,7.3,3483,-,-,32384,r147_reset_hold_repair_and_macro_leaves.rst
r151,dsv_slice,sign-off from cd36a05,41.4,-,13.4,-,0,3389.4,19748,r147_reset_hold_repair_and_macro_leaves.rst
r152,dsv_top,sign-off from cd36a05,42.6,-,7.3,3483,0,5601.1,32384,r147_reset_hold_repair_and_macro_leaves.rst
r153,dsv_slice_eco,kit-update ECO sign-off from cd36a05,36.6,-,13.8,-,0,3389.4,19748,r147_reset_hold_repair_and_macro_leaves.rst
r154,dsv_top_eco,kit-update ECO sign-off from cd36a05,32.3,-,9.4,-,0,5613.2,32612,r147_reset_hold_repair_and_macro_leaves.rst
r155,dsv_top_metal_eco,metal ECO from cd36a05 (stopped: u_registers.write not in the layout),-,-,-,-,-,-,-,r147_reset_hold_repair_and_macro_leaves.rst
r156,dsv_top,route from 6ccefb7 (kept nets) with its ECO levels; metal ECO setup -36.3 then -5.1 with 8 gates a buffer,62.2,-,7.1,270,-,-,33798,r147_reset_hold_repair_and_macro_leaves.rst
r157,dsv_slice,sign-off from acb68f0,41.4,-,13.4,-,0,3389.4,19748,r147_reset_hold_repair_and_macro_leaves.rst
r158,dsv_top,sign-off from acb68f0,62.2,-,7.1,270,0,5718.8,33798,r147_reset_hold_repair_and_macro_leaves.rst
r159,dsv_slice_eco,kit-update ECO sign-off from acb68f0,36.6,-,13.8,-,0,3389.4,19748,r147_reset_hold_repair_and_macro_leaves.rst
r160,dsv_top_eco,kit-update ECO sign-off from acb68f0,38.2,-,9.2,-,0,5731.2,34056,r147_reset_hold_repair_and_macro_leaves.rst
r161,dsv_top_metal_eco,metal ECO sign-off from bda4c6e (FAIL: setup -5.1 on the freeze path; flat -43.6),-5.1,-,9.2,-,0,5731.2,34056,r147_reset_hold_repair_and_macro_leaves.rst
r162,dsv_top_metal_eco,metal ECO trial: strobe into the final select; buffers kept (slack check only),14.3,-,9.2,-,-,-,-,r162_freeze_selects_at_the_event_gates.rst
r163,dsv_top_metal_eco,metal ECO trial: a select at each eight event gates on the strobe itself (slack check only; clock gate enables -113.2),-113.2,-,9.2,-,-,-,-,r162_freeze_selects_at_the_event_gates.rst
r164,dsv_top_metal_eco,metal ECO trial from a0ae29d: strobe through two inverters; selects' spares first (slack check only),38.2,-,9.2,-,-,-,-,r162_freeze_selects_at_the_event_gates.rst
r165,dsv_slice,sign-off from a0ae29d,41.4,-,13.4,-,0,3389.4,19748,r162_freeze_selects_at_the_event_gates.rst
r166,dsv_top,sign-off from a0ae29d,62.2,-,7.1,270,0,5718.8,33798,r162_freeze_selects_at_the_event_gates.rst
r167,dsv_slice_eco,kit-update ECO sign-off from a0ae29d,36.6,-,13.8,-,0,3389.4,19748,r162_freeze_selects_at_the_event_gates.rst
r168,dsv_top_eco,kit-update ECO sign-off from a0ae29d,38.2,-,9.2,-,0,5731.2,34056,r162_freeze_selects_at_the_event_gates.rst
r169,dsv_top_metal_eco,metal ECO sign-off from a0ae29d (FAIL: slew 380 ps on two freeze nets),38.2,-,9.2,-,0,5731.2,34056,r162_freeze_selects_at_the_event_gates.rst
r170,dsv_top_metal_eco,metal ECO trial from 762a649 (slack and electrical checks only),38.3,-,9.2,-,-,-,-,r162_freeze_selects_at_the_event_gates.rst
r171,dsv_top_metal_eco,metal ECO sign-off from 762a649,38.3,-,9.2,-,0,5731.2,34056,r162_freeze_selects_at_the_event_gates.rst
r172,dsv_slice,sign-off from 109e6a0 (figures recorded),41.4,-,13.4,-,0,3389.4,19748,r172_recorded_sign_off_figures.rst
r173,dsv_top,sign-off from 109e6a0 (figures recorded),62.2,-,7.1,270,0,5718.8,33798,r172_recorded_sign_off_figures.rst
r174,dsv_slice_eco,kit-update ECO sign-off from 109e6a0 (figures recorded),36.6,-,13.8,-,0,3389.4,19748,r172_recorded_sign_off_figures.rst
r175,dsv_top_eco,kit-update ECO sign-off from 109e6a0 (figures recorded),38.2,-,9.2,-,0,5731.2,34056,r172_recorded_sign_off_figures.rst
r176,dsv_top_metal_eco,metal ECO sign-off from 109e6a0 (figures recorded),38.3,-,9.2,-,0,5731.2,34056,r172_recorded_sign_off_figures.rst
r177,dsv_slice,sign-off from 159b8f6 (record checked),41.4,-,13.4,-,0,3389.4,19748,r172_recorded_sign_off_figures.rst
r178,dsv_top,sign-off from 159b8f6 (record checked),62.2,-,7.1,270,0,5718.8,33798,r172_recorded_sign_off_figures.rst
r179,dsv_slice_eco,kit-update ECO sign-off from 159b8f6 (record checked),36.6,-,13.8,-,0,3389.4,19748,r172_recorded_sign_off_figures.rst
r180,dsv_top_eco,kit-update ECO sign-off from 159b8f6 (record checked),38.2,-,9.2,-,0,5731.2,34056,r172_recorded_sign_off_figures.rst
r181,dsv_top_metal_eco,metal ECO sign-off from 159b8f6 (record checked),38.3,-,9.2,-,0,5731.2,34056,r172_recorded_sign_off_figures.rst
