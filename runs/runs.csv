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
