level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lde_strip,strip_synthesis_1 (stock SYNTH_ARGS),place,0.0163,0,,,,
lde_strip,strip_synthesis_1,place,0.0524,0,0.0106,,,4936
clackamas_lde,top_place_1,place,0.0201,0,-0.0143,,,
lde_strip,strip_signoff_1,signoff,0.0208,0,0.0048,0,0,4099.5
lde_strip,strip_signoff_1,cts,0.0212,0,0.0099,,,5244
lde_strip,strip_signoff_1,grt,0.0212,0,0.0098,0,,5255
lde_strip,strip_route_2,cts,0.0212,0,0.0148,,,5330
lde_strip,strip_route_2,grt,0.0211,0,0.0150,0,,5336
lde_strip,strip_route_2,signoff,0.0192,0,0.0106,0,0,4180.3
lde_strip,strip_route_2 (rebuilt from the tree stage),signoff,0.0192,0,0.0106,0,0,4180.3
lde_strip,strip_route_3,cts,0.0239,0,0.0146,,,5342
lde_strip,strip_route_3,grt,0.0255,0,0.0150,0,,
lde_strip,strip_route_3,signoff,0.0496,0,0.0108,0,0,4193.8
clackamas_lde,top_cts_1 (first tree),cts,,,,,,
clackamas_lde,top_cts_1,cts,0.0124,0,0.0133,,,41183
clackamas_lde,top_cts_1,grt,0.0076,0,-0.0238,0,,
lde_strip,strip_signoff_2,signoff,0.0496,0,0.0108,0,0,4193.8
clackamas_lde,top_route_1,route,0.0311,0,-0.0437,0,0,
clackamas_lde,top_route_1,eco,0.0295,0,0.0056,0,0,
clackamas_lde,top_route_1,signoff,0.0321,0,0.0056,0,43501,3471.6
clackamas_lde,top_route_2,eco,0.0320,0,0.0086,0,0,
lde_strip,strip_signoff_3,signoff,0.0426,0,0.0097,0,0,4214.6
clackamas_lde,top_route_3 (builder's tree),grt,-0.1236,-4.0054,0.0081,0,,
clackamas_lde,top_route_3,grt,-0.0022,-0.0049,0.0081,0,,
clackamas_lde,top_route_3,route,0.0374,0,-0.0009,0,0,
clackamas_lde,top_route_3 (hold margin 10),eco,0.0310,0,-0.0059,0,0,
clackamas_lde,top_route_3,eco,0.0331,0,0.0011,0,0,
clackamas_lde,top_route_3,signoff,0.0323,0,0.0011,0,980,3494.8
lde_strip,strip_signoff_5,signoff,0.0426,0,0.0097,0,0,4214.6
lde_strip,closing_1,signoff,0.0426,0,0.0097,0,0,4214.6
clackamas_lde,closing_1,grt,-0.1167,-2.8629,0.0123,0,,
clackamas_lde,closing_1,route,-0.0066,-0.0145,0.0029,0,0,
clackamas_lde,closing_1,eco,-0.0059,-0.0081,0.0045,0,0,
clackamas_lde,closing_1,signoff,-0.0059,-0.0081,0.0045,0,896,3450.5
clackamas_lde,top_route_4 (M6 and M7 at full capacity),grt,-0.0018,-0.0018,0.0105,0,,
clackamas_lde,top_route_4,route,0.0325,0,-0.0018,0,0,
clackamas_lde,top_route_4,eco,0.0341,0,0.0114,0,0,
clackamas_lde,top_route_4,signoff,0.0288,0,0.0114,0,980,3429.9
clackamas_lde,top_route_5 (long-net drivers sized in the ECO),eco,0.0354,0,0.0172,0,0,
clackamas_lde,top_route_6 (and 320 ps slew limit on the design),eco,0.0353,0,0.0166,0,0,
lde_strip,closing_2 (release 1.0),signoff,0.0426,0,0.0097,0,0,4214.6
clackamas_lde,closing_2 (release 1.0),route,0.0344,0,0.0044,0,0,
clackamas_lde,closing_2 (release 1.0),eco,0.0119,0,0.0031,0,0,
clackamas_lde,closing_2 (release 1.0),signoff,0.0119,0,0.0031,0,896,3395.5
lde_strip,validation_1 (release 1.1 changes; working build),signoff,0.0363,0,0.0094,0,0,4037.8
clackamas_lde,validation_1 (release 1.1 changes; working build),route,0.0394,0,0.0031,0,0,
clackamas_lde,validation_1 (release 1.1 changes; working build),eco,0.0371,0,0.0052,0,0,
lde_strip,release_1_1 (commit 2613ff5),signoff,0.0363,0,0.0094,0,0,4037.8
clackamas_lde,release_1_1 (commit 2613ff5),route,0.0373,0,0.0045,0,0,
clackamas_lde,release_1_1 (commit 2613ff5),eco,0.0366,0,0.0050,0,0,
clackamas_lde,release_1_1 (commit 2613ff5),signoff,0.0366,0,0.00498,0,980,2977.7
clackamas_lde,top_lead48 (trial; port registers' lead 48 ps),signoff,0.0360,0,0.0049,0,,
clackamas_lde,top_win (trial; class margins within 30 ps above the widest),eco,0.0327,0,0.0049,0,0,
clackamas_lde,top_win2 (trial; and a second hold repair on placed estimates),eco,0.0366,0,0.0070,0,0,
clackamas_lde,top_win2 (trial; and a second hold repair on placed estimates),signoff,0.0366,0,0.0092,0,,
clackamas_lde,rel_eco (trial; stage of 4f52b08 on release_1_1's routed top),eco,0.0367,0,0.0071,0,0,
clackamas_lde,rel_eco (trial; stage of 4f52b08 on release_1_1's routed top),signoff,0.0367,0,0.0087,0,,2978.1
lde_strip,release_1_2 (commit 4f52b08),signoff,0.0363,0,0.0094,0,0,4037.8
clackamas_lde,release_1_2 (commit 4f52b08),route,0.0373,0,0.0045,0,0,
clackamas_lde,release_1_2 (commit 4f52b08),eco,0.0367,0,0.0071,0,0,
clackamas_lde,release_1_2 (commit 4f52b08),signoff,0.0367,0,0.0087,0,980,2978.1
clackamas_lde_eco,eco_splice_1 (trial; changed nets routed with the rest held),route,,,,,10,
clackamas_lde_eco,eco_drive_limit_1 (trial; on release_1_2's routed top),eco,0.0357,0,-0.0132,,0,
clackamas_lde_eco,eco_drive_limit_2 (trial),eco,-0.0503,-0.0503,0.0091,,0,
clackamas_lde_eco,eco_drive_limit_3 (trial),eco,0.0372,0,0.0082,,0,
clackamas_lde_eco,eco_drive_limit_3 (trial),signoff,0.0372,0,0.0089,,,3015.3
lde_strip,host_repeat_1 build A (commit d9ed110),signoff,0.0349,0,0.0110,0,0,4037.8
clackamas_lde,host_repeat_1 build A (commit d9ed110),signoff,0.0316,0,0.0076,0,980,2978.7
lde_strip,release_1_3 (commit b22e18f),signoff,0.0349,0,0.0110,0,0,4037.8
clackamas_lde,release_1_3 (commit b22e18f),signoff,0.0316,0,0.0076,0,980,2978.7
clackamas_lde_eco,release_1_3 (commit b22e18f),eco,0.0373,0,0.0078,,0,
clackamas_lde_eco,release_1_3 (commit b22e18f),signoff,0.0373,0,0.0094,0,980,3015.6
lde_strip,spares_1 (folded RTL with spares),signoff,0.0473,0,0.0119,,0,4068.0
lde_strip,spares_2 (one round of clock net splits),signoff,0.0437,0,0.0117,,0,4063.9
clackamas_lde,top_spares_1 (trial over spares_1's views),final,0.0198,0,0.0106,,,
lde_strip,spares_3 (one clock buffer a macro clock pin),signoff,0.0418,0,0.0124,,0,4065.0
clackamas_lde_metal,metal_function (patched RTL and bench),function,,,,,,
lde_strip,spares_4 (tree stage again after clock_macros.tcl changed; same database as spares_3),signoff,0.0418,0,0.0124,,0,4065.0
clackamas_lde,top_spares_2 (corner taps with legs of 60 um; clock splits at global route),signoff,0.0232,0,0.0082,,914,3259.3
clackamas_lde_metal,metal_eco_1 (metal-only ECO on top_spares_2; DEF splice),signoff,0.0232,0,0.0078,,921,3259.3
clackamas_lde_metal,metal_eco_ndr (trial: changed nets at double spacing; not signed off),final,0.0232,0,0.0079,,,3259.3
lde_strip,frame_mark_1 (dec_first; from synthesis on a new host),signoff,0.0349,0,0.0113,,0,4053.0
clackamas_lde,frame_mark_1 (dec_first; top over the frame_mark_1 partition),signoff,0.0397,0,0.0137,,980,3241.2
clackamas_lde_metal,frame_mark_1 (metal-only ECO; long decode taps on M2),signoff,-0.1285,-1.035,0.0141,,987,3241.2
lde_strip,frame_mark_2 (clock nets split at global route; clean clone of 9d1680c),signoff,0.0359,0,0.0102,,0,4054.3
clackamas_lde,frame_mark_2 (MAP_STALLED in the RTL; return stations gathered),signoff,0.0145,0,0.0088,,980,3251.2
lde_strip,frame_mark_3 (clean clone of 48407be; as frame_mark_2),signoff,0.0359,0,0.0102,,0,4054.3
clackamas_lde,frame_mark_3 (return stations 8 rows below the partitions; port skew 57.7 ps fails),signoff,0.0179,0,0.0116,,896,3255.2
lde_strip,frame_mark_4 (clean clone; partition as frame_mark_2),signoff,0.0359,0,0.0102,,0,4054.3
clackamas_lde,frame_mark_4 (gathered groups in their regions; port lead held to the mean; one slew miss),signoff,0.0215,0,0.0103,,896,3257.2
