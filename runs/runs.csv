run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
narrow_place,luteq_eq_wide,3_place,-262.7,-1086.4,-8.0,,,6151,53.5 um short side; no setup repair before the tree; hold with ideal clocks
narrow_place,luteq_eq_tall,3_place,-275.2,-20594.6,-10.4,,,6211,53.5 um short side; placer repairs kept far from their nets
narrow_place,luteq_upd,3_place,-5.2,-16.2,-8.1,,,8688,125 um outline; netlist before the last RTL change
narrow_repair,luteq_eq_wide,3_place,0,0,-9.7,2070,,6179,setup repair after detailed placement; overflow from a trial global route of the placement
narrow_repair,luteq_eq_tall,3_place,-15.9,-102.2,-10.7,12485,,6241,overflow in the 3.7 um gaps between stacked SRAMs
narrow_repair,luteq_upd,3_place,0,0,-9.4,164,,8702,netlist before the last RTL change
arm_209_place,luteq_eq_wide,3_place,0,0,-8.6,23,,6184,76 x 209 outline; starting utilization 39.4%
arm_209_place,luteq_eq_tall,3_place,0,0,-10.8,0,,6200,76 x 209 outline; starting utilization 39.4%
arm_209_place,luteq_upd,3_place,0,0,-8.7,715,,8689,resynthesized netlist; starting utilization 55.9%
top_first,luteq,3_place,-462.6,-378781.7,5.5,,,81255,313 um die on placed abstracts; floorplan repair used barred cells
top_floorplan_list,luteq,3_place,-362.6,-233885.1,7.0,,,81268,barred cells kept out of the floorplan repair
top_on_abstracts,luteq,3_place,-325.4,-180668.1,7.0,,,81276,top flop ends each chain beside scan_out; worst paths start at scan_en
cts_memories,luteq_eq_wide,4_cts,0,0,-23.9,,,,memories on a 4x buffer each clocked 110 to 160 ps after the registers; earlier placement with macros off the tracks
grt_density20,luteq_eq_wide,5_1_grt,,,,46,,,first tree and global route; memories on a 16x buffer each
grt_density20,luteq_eq_tall,5_1_grt,,,,1,,,first tree and global route
grt_density20,luteq_upd,5_1_grt,,,,150,,,overflow in the middle band between the memory groups
grt_reserve,luteq_eq_wide,5_1_grt,,,,14,,,target density 0.10; layer reserve 15%
grt_reserve,luteq_eq_tall,5_1_grt,,,,1,,,target density 0.10; layer reserve 15%
grt_reserve,luteq_upd,5_1_grt,,,,4,,,target density 0.10; layer reserve 15%
route_pin_access,luteq_eq_wide,5_2_route,,,,10,35,,macros on the row grid with pins on tracks
route_pin_access,luteq_eq_tall,5_2_route,,,,1,1677,,vias 2 nm inside the inner column's pins reached its supply bars
route_pin_access,luteq_upd,5_2_route,,,,1,0,,
route_final,luteq_eq_tall,6_final,5.0,0,-27.0,1,0,6423,slow corner; fast setup 61.6 and hold -25.1 at the boundary registers only
route_final,luteq_upd,6_final,-0.0,-0.1,7.1,1,0,9091,hold at the fast corner; slow hold 18.1
top_placed_routed_views,luteq,3_place,-168.4,-4260.1,5.2,,,81244,scan_en at 0.2 of the period; routed views but the placed view of luteq_eq_wide
top_route_spread,luteq,3_place,-166.9,-7411.9,0.9,,,81258,routed views of all three partitions; ideal clocks
top_route,luteq,3_place,-113.8,-3331.3,4.9,,,81281,south pins gathered below the configuration engine; ideal clocks
route_halo,luteq_eq_wide,5_2_route,,,,6,58,,rows 2.16 um off the macros; taken back
route_final,luteq_eq_wide,6_final,-3.0,-15.6,-17.0,8,0,6460,vias at the pins' end; hold at the fast corner misses at the boundary registers only
signoff_eq_tall_first,luteq_eq_tall,signoff,0.045,0,-29.7,0,0,3490,"whole sign-off run; fails structure (bus bits, now allowed), hold at boundary inputs and record"
top_route_spread,luteq,6_final,-140.2,-4579.5,9.0,1,1,81781,stock tree on routed views; one short at an EQ2 edge pin under a channel strap
top_route_strap_removed,luteq,6_final,-126.0,-3355.1,7.3,1,0,81835,strap piece over an edge pin taken out; cut the EQ2-EQ3 channel rails off VDD; 6 threads
top_route,luteq,6_final,-145.6,-5931.6,5.8,2,0,81865,strap cut back 1 um from the edge pin; grid connected; 8 threads; 101 of 145 misses in the configuration engine
route_final_signoff,luteq_eq_wide,signoff_slack,-2.5,-6.7,-18.1,,,6460,sign-off slack and electrical only; electrical passes
route_final_signoff,luteq_eq_tall,signoff_slack,5.3,0,-29.7,,,6423,sign-off slack and electrical only; electrical passes
route_final_signoff,luteq_upd,signoff_slack,-1.2,-4.1,5.1,,,9091,sign-off slack and electrical only; electrical passes
boundary_budget,luteq_eq_wide,signoff_slack,19.5,0,10.4,,0,,"boundary min delay of 10% of the period in both partitions; sign-off slack and electrical pass"
boundary_budget,luteq_eq_tall,5_2_route,,,,,31,,"31 router violations at the outer SRAM column back edge; final report stops"
eco_hold_first_budget,luteq_eq_tall,eco,5.3,0,-14.5,,0,6424,boundary inputs at a 0 minimum; SLVT boundary flops; 7 delay cells and 4 slower input buffers; hold SS -2.9 and TT -10.7
eco_hold_first_budget,luteq_eq_wide,eco,4.5,0,-15.4,,0,6460,layout's own timing only; SLVT boundary flops and 8 slower input buffers; no delay cell fits under the slow setup
eco_hold,luteq_eq_tall,eco,5.3,0,5.4,,0,6425,boundary minimum 10%; 16 delay cells before the boundary output buffers; slack electrical and routing pass
eco_hold,luteq_eq_wide,eco,19.5,0,10.4,,0,6431,layout routed again with the new budget; no hold miss so unchanged; slack electrical and routing pass
signoff_eq_wide_pass,luteq_eq_wide,signoff,19.5,0,10.4,0,0,3529,"whole sign-off run in both modes at three corners; SIGNOFF PASS"
update_budget_5pct,luteq_eq_wide,signoff_slack,0.2,0,11.9,,0,,"update outputs guarantee 5% of the period; port buffers held through the routed repair"
update_budget_5pct,luteq_eq_tall,signoff_slack,9.1,0,6.2,,0,,"update outputs guarantee 5% of the period; outer column vias on the pins' ends"
update_budget_5pct,luteq_upd,signoff_slack,10.8,0,12.3,,0,,"update inputs count on 5% of the period"
top_port_range,luteq,6_final,-198.1,,-1.4,,0,82104,"port minimum delays at -80 ps; scan_en timed at the functional period"
top_scan_en,luteq,6_final,-5.4,-5.4,5.4,,0,82012,"port minimum delays at 0; false path for setup from scan_en; port buffer held at BUFx2"
port_buffer_resize,luteq_eq_wide,6_final,0.9,0,7.7,,0,,"port buffers resized in the routed repair, none removed"
port_buffer_resize,luteq_eq_tall,6_final,1.2,0,6.9,,0,,"port buffers resized in the routed repair, none removed"
port_buffer_resize,luteq_upd,6_final,10.0,0,12.8,,0,,"port buffers resized in the routed repair, none removed"
port_buffer_resize,luteq,6_final,0.0,0,11.0,,0,82044,"setup 0.0 at lockup latches, which borrow time"
layout_final,luteq_eq_wide,6_final,2.4,0,7.9,,0,6455,"routed repair against the routed tree's reference register; memory clock buffers under strap pairs"
layout_final,luteq_eq_tall,6_final,5.2,0,8.1,,0,6441,"routed repair against the routed tree's reference register; memory clock buffers under strap pairs"
layout_final,luteq_upd,6_final,14.6,0,12.1,,0,8958,"routed repair against the routed tree's reference register; memory clock buffers under strap pairs"
layout_final,luteq,6_final,0.0,0,12.8,,0,81989,"chain inputs false for setup as through points; setup 0.0 at lockup latches"
signoff_first_pass,luteq_eq_wide,signoff,7.7,0,10.5,0,0,3553,"whole sign-off, both modes at three corners; SIGNOFF PASS; drop 0.292%"
signoff_first_pass,luteq_eq_tall,signoff,6.9,0,12.3,0,0,3508,"whole sign-off; SIGNOFF PASS; drop 0.222%"
signoff_first_pass,luteq_upd,signoff,17.0,0,12.0,0,0,5052,"whole sign-off; SIGNOFF FAIL on ir alone, 0.983% against 0.5%"
signoff_first_pass,luteq,signoff,0.0,0,12.4,0,,,"whole sign-off on the partitions' views; fails ir (20.3% against 2.5%) and levels; drc and lvs pass"
own_checks_flow,luteq,own_checks,-2.3,-14.3,10.7,,,,"flat timing, clock tree, bank paths, SLVT, floorplan, reset and scan shift on layout_final; partition skew 74.1 ps"
grid_reinforced,luteq_eq_wide,signoff,11.9,0,9.7,0,0,3562,"whole sign-off after the grid change; SIGNOFF PASS; drop 0.189%"
grid_reinforced,luteq_eq_tall,signoff,1.7,0,8.7,0,0,3549,"whole sign-off after the grid change; SIGNOFF PASS; drop 0.189%"
grid_reinforced,luteq_upd,signoff,15.3,0,8.0,0,0,5007,"whole sign-off after the grid change; SIGNOFF PASS; drop 0.296%"
grid_reinforced,luteq,signoff,0.0,0,9.9,0,,,"second whole sign-off on the partitions' views; fails drc alone (806 markers of M4.W.3 and M4.S.2 in partition vias); ir 2.22%, lvs and levels pass"
own_checks_grid,luteq,own_checks,-12.8,-43.6,-3.2,,,,"flat timing, clock tree, bank paths, SLVT, IR sum 2.409%, floorplan, reset and scan shift on grid_reinforced; partition skew 80.2 ps"
grid_reinforced,luteq_eq_wide,6_final,,,,,,,"2265 hold buffers (hold<N> instances in the final DEF, make hold-buffers); the stage logs report 2265 inserted: 4_1_cts 1245, 5_1_grt 622, 5_2_route 398"
grid_reinforced,luteq_eq_tall,6_final,,,,,,,"2808 hold buffers (make hold-buffers); the stage logs report 2808 inserted: 3_5_place_dp 2, 4_1_cts 1392, 5_1_grt 1064, 5_2_route 350"
grid_reinforced,luteq_upd,6_final,,,,,,,"1824 hold buffers (make hold-buffers); the stage logs report 1829 inserted: 4_1_cts 651, 5_1_grt 1130, 5_2_route 48; the stage databases hold 651, 1776 and 1824, so 5 left in 5_1_grt, whose setup passes removed buffers after its hold pass"
grid_reinforced,luteq,6_final,,,,,,,"3326 hold buffers (make hold-buffers); the stage logs report 3354 inserted: 4_1_cts 1155, 5_1_grt 1941, 5_2_route 258; the stage databases hold 1155, 3089 and 3326, 7 fewer than inserted in 5_1_grt and 21 fewer in 5_2_route"
outer_columns,luteq_eq_tall,3_place,0,0,-13.7,5158,,6207,trial global route; 53.5 um; columns at the outer edge; B in groups of 2 1 2; 5.4 um pin strip; every port on the inner edge
lookup_region,luteq_eq_tall,3_place,0,0,-6.1,1245,,6189,trial global route; 53.5 um; exclusive region for the outer column's lookup stages
crossing_blockages,luteq_eq_tall,3_place,0,0,-9.7,674,,6206,trial global route; 53.5 um; write-mask ties in the region; M2 and M4 blocked over the 0.96 um gaps and core margins of B
narrow_strip,luteq_eq_tall,3_place,0,0,-6.5,21,,6205,trial global route; 53.5 um; pin strip 3.24 um
pin_keepout,luteq_eq_tall,3_place,0,0,-5.5,18,,6202,trial global route; 53.5 um; 1.08 um soft blockage before the inner column's pins; single-track overflow at pin edge and straps
pin_keepout_2,luteq_eq_tall,3_place,0,0,-9.6,25,,6209,trial global route; 53.5 um; 2.16 um soft blockage before the inner column's pins
single_gap,luteq_eq_tall,3_place,0,0,-5.9,382,,6206,trial global route; 53.5 um; B in groups of 3 2 with one 11.8 um gap
narrow_strip_58,luteq_eq_tall,3_place,0,0,-6.7,35,,6220,trial global route; 58 um short side; arm 191 um
narrow_strip_61,luteq_eq_tall,3_place,0,0,-10.4,100,,6198,trial global route; 61.5 um short side; arm 194.5 um
outer_pairs,luteq_eq_wide,3_place,0,0,-11.7,6566,,6173,trial global route; 53.5 um; pairs at the outer edge; every port on the inner edge
outer_samples,luteq_eq_wide,3_place,-13.7,-35.7,-7.6,10461,,6200,trial global route; 53.5 um; pairs at the outer edge; samples decisions and control on the outer edge
outer_singles,luteq_eq_wide,3_place,0,0,-10.7,23396,,6239,trial global route; 53.5 um; one copy a slice at the outer edge
inner_pairs,luteq_eq_wide,3_place,-17.3,-376.8,-11.6,3100,,6202,trial global route; 53.5 um; pairs at the inner edge; samples decisions and control on the outer edge
outer_pairs_58,luteq_eq_wide,3_place,0,0,-5.2,1052,,6185,trial global route; 58 um short side; arm 191 um
outer_pairs_61,luteq_eq_wide,3_place,0,0,-19.7,805,,6157,trial global route; 61.5 um short side; arm 194.5 um
inner_pairs_58,luteq_eq_wide,3_place,0,0,-11.5,1171,,6186,trial global route; 58 um short side; arm 191 um
inner_pairs_m6,luteq_eq_wide,3_place,0,0,-12.6,41,,6139,"trial global route; 53.5 um; routing up to M6, against the layer plan; one track over on M6"
pin_keepout_61,luteq_eq_tall,3_place,-0.3,-0.3,-8.6,12,,6192,trial global route; 61.5 um short side; arm 194.5 um
pin_keepout_66,luteq_eq_tall,3_place,0,0,-9.1,25,,6227,trial global route; 66 um short side; arm 199 um
inner_pairs_61,luteq_eq_wide,3_place,0,0,-9.6,725,,6177,trial global route; 61.5 um short side; arm 194.5 um
inner_pairs_66,luteq_eq_wide,3_place,0,0,-11.4,858,,6174,trial global route; 66 um short side; arm 199 um; overflow under pairs 1 to 3
half_straps,luteq_eq_tall,3_place,0,0,-5.1,8,,6203,"trial global route; 53.5 um; diagnostic only, M5 straps at twice the pitch from a copy of the grid script outside the repository"
half_straps,luteq_eq_wide,3_place,0,0,-13,3053,,6180,"trial global route; 53.5 um; diagnostic only, M5 straps at twice the pitch from a copy of the grid script outside the repository"
edge_straps,luteq_eq_wide,signoff,9.7,0,9.1,0,0,3536,"whole sign-off with strap pairs at the row ends beside the memories; drop 0.179% VDD and 0.189% VSS; failed only on the stale pending row and the recorded cell area"
top_eco_flow_budgets,luteq,6_final,-48.7,,6.1,,0,,"hold change against the flow's budgets (sample minimum widened by 50 ps), fast corner alone: 246 endpoints, 492 delay cells; setup at SS missed on the configuration and sample inputs; not taken"
top_eco_three_corners,luteq,6_final,0.0,0,1.9,,0,,"hold change against the flow's budgets at three corners: 248 flops swapped to SLVT, 9 delay cells; hold at SS fell from 28.9 to 15.9 ps; not taken"
top_eco_func,luteq,6_final,0.0,0,6.0,,0,,"hold change against the functional budgets at three corners: 2 SLVT flops and 2 delay cells on config_in_data[4] and [6]; sign-off slack alone: hold at FF +2.3 ps, setup at SS 0.0 ps (latch)"
signoff_every_level,luteq_eq_wide,signoff,9.7,0,9.1,0,0,3536,"make signoff at 044b071, whole sign-off with --record; SIGNOFF PASS; drop 0.179%; 2104 hold buffers (make hold-buffers)"
signoff_every_level,luteq_eq_tall,signoff,12.9,0,8.2,0,0,3506,"make signoff at 044b071, whole sign-off with --record; SIGNOFF PASS; drop 0.315%; 2126 hold buffers (make hold-buffers)"
signoff_every_level,luteq_upd,signoff,4.9,0,8.9,0,0,5102,"make signoff at 044b071, whole sign-off with --record; SIGNOFF PASS; drop 0.301%; 2357 hold buffers (make hold-buffers)"
signoff_every_level,luteq,signoff,0.0,0,2.3,0,0,2478,"make signoff at 044b071, whole sign-off with --record; SIGNOFF PASS; drop 2.102%; goals and levels pass; 4444 hold buffers (make hold-buffers)"
neighbour_ranges_routed,luteq,5_route,0.0,0,4.5,0,0,2498,"top laid out with the routed change against the neighbours' ranges (two passes, 70 delay cells, 354 gates sized); sign-off slack alone; flat timing passes at samples 43, decisions 80, configuration 2, scan 21 ps"
signoff_ranges_closed,luteq_eq_wide,signoff,9.7,0,9.1,0,0,3536,"make signoff at 2601e33, whole sign-off with --record; SIGNOFF PASS; drop 0.179%; 2104 hold buffers (make hold-buffers)"
signoff_ranges_closed,luteq_eq_tall,signoff,12.9,0,8.2,0,0,3506,"make signoff at 2601e33, whole sign-off with --record; SIGNOFF PASS; drop 0.315%; 2126 hold buffers (make hold-buffers)"
signoff_ranges_closed,luteq_upd,signoff,4.9,0,8.9,0,0,5102,"make signoff at 2601e33, whole sign-off with --record; SIGNOFF PASS; drop 0.301%; 2357 hold buffers (make hold-buffers)"
signoff_ranges_closed,luteq,signoff,0.0,0,4.5,0,0,2498,"make signoff at 2601e33, whole sign-off with --record; SIGNOFF PASS; drop 2.102%; goals and levels pass; 4444 hold buffers from repair and 70 delay cells of the routed change (make hold-buffers); all eight own checks pass"
