run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
bank-s1,bank,synthesis depth 1,35343,-17 (estimate),,,,,4959.9,,bank_first_synthesis.rst
bank-s1,bank,synthesis depth 2,35506,-179 (estimate),,,,,5136.6,,bank_first_synthesis.rst
bank-s1,bank,synthesis depth 3,35876,-147 (estimate),,,,,5284.2,,bank_first_synthesis.rst
slice-s1,slice,synthesis (top's own cells),9826,,,,,,1605.5,,bank_first_synthesis.rst
bank-p1,bank,legal placement,43743,42.7,0.0,not run,,,6290.1,61.38,bank_first_placement.rst
bank-g1,bank,trial global route,43743,-19.5,-207.9,not run,4771,,6290.1,61.38,bank_first_placement.rst
bank-c1,bank,trial global route (10.8 um port channel),,-10.9,-56.4,not run,9108,,,,bank_first_placement.rst
slice-p1,slice,legal placement,18198,-139.8,-10103.8,not run,,,2693.1,56.18,slice_first_global_route.rst
slice-g1,slice,global route,18198,-551.6,-449174.3,not run,434667,,2693.1,56.18,slice_first_global_route.rst
bank-s2,bank,synthesis depth 1,34573,-224 (estimate),,,,,4770.8,,bank_first_synthesis.rst
bank-s2,bank,synthesis depth 2,34668,-261 (estimate),,,,,4935.6,,bank_first_synthesis.rst
bank-s2,bank,synthesis depth 3,35999,-245 (estimate),,,,,5140.2,,bank_first_synthesis.rst
bank-p2,bank,legal placement,43188,2.3,0.0,not run,,,6093.8,61.97,bank_first_placement.rst
bank-g2,bank,trial global route,43188,-10.3,-78.6,not run,9598,,6093.8,61.97,bank_first_placement.rst
slice-p2,slice,legal placement,18102,-110.3,-4861.6,not run,,,2687.1,57.24,slice_first_global_route.rst
slice-g2,slice,global route,18102,-423.0,-407892.2,not run,433412,,2687.1,57.24,slice_first_global_route.rst
bank-c2,bank,trial global route (no rows in the port channel before the macros),,-40.4,-650.1,not run,57623,,,,bank_first_placement.rst
bank-s3,bank,synthesis depth 1,34573,-268 (estimate),,,,,4770.8,,bank_scan_and_routability.rst
bank-p3,bank,legal placement with scan (83.70 um outline),42834,-10.4,-15.9,not run,,,5857.6,61.88,bank_scan_and_routability.rst
bank-g3,bank,trial global route,42834,-47.2,-467.9,not run,15143,,5857.6,61.88,bank_scan_and_routability.rst
bank-c3,bank,trial global route (outline for 56% placed: 88.02 um),42870,-35.6,,not run,2952,,5833.7,55.86,bank_scan_and_routability.rst
bank-c4,bank,trial global route (byte lanes in front of the macros only),42990,-13.2,,not run,3475,,5850.1,56.02,bank_scan_and_routability.rst
bank-c5,bank,trial global route (tag and map both flipped),43133,-11.8,,not run,4448,,5858.5,56.10,bank_scan_and_routability.rst
bank-c6,bank,trial global route (neck 26 um and c4's pins),42760,-71.3,,not run,908,,5835.7,50.88,bank_scan_and_routability.rst
bank-c7,bank,trial global route (neck at most 30% full),43161,-64.3,,not run,11866,,5863.2,56.14,bank_scan_and_routability.rst
bank-c8,bank,trial global route (neck 26 um),42755,-24.3,,not run,630,,5835.8,50.88,bank_scan_and_routability.rst
bank-c9,bank,trial global route (map flipped),42913,-52.8,,not run,1464,,5847.4,55.99,bank_scan_and_routability.rst
bank-c10,bank,trial global route (map flipped and neck 24 um),42784,-36.9,,not run,1550,,5831.5,52.99,bank_scan_and_routability.rst
bank-c11,bank,trial global route (map flipped and neck 26 um),,-86.5,,not run,691,,,50.80,bank_scan_and_routability.rst
bank-c12,bank,trial global route (map flipped and neck 28 um),,-58.7,,not run,202,,,48.93,bank_scan_and_routability.rst
bank-p5,bank,legal placement with scan (map flipped, hold strips at inputs),42793,-14.0,-25.2,not run,,,5830.7,55.83,bank_scan_and_routability.rst
bank-g5,bank,trial global route,42793,-23.1,-48.5,not run,1193,,5830.7,55.83,bank_scan_and_routability.rst
slice-s3,slice,synthesis (response merge chain),11581,,,,,,1938.9,,slice_second_global_route.rst
slice-p3,slice,legal placement with scan (M6 to M8 vias over the banks),21289,-338.5,-8310.6,not run,,,2803.9,57.93,slice_second_global_route.rst
slice-g3,slice,global route,21289,-544.9,-271323.6,not run,188339,,2803.9,57.93,slice_second_global_route.rst
slice-p4,slice,legal placement with scan (M7 straps over the banks),21197,-331.4,-7818.8,not run,,,2808.1,58.01,slice_second_global_route.rst
slice-g4,slice,global route,21197,-578.3,,not run,111891,,2808.1,58.01,slice_second_global_route.rst
slice-c3,slice,global route (spine 25.38 um),21691,-396.3,-112475.2,not run,8727,,2872.4,32.97,slice_second_global_route.rst
slice-c4,slice,global route (spine 30.78 um),,,,not run,302,,,26.47,slice_second_global_route.rst
bank-p6,bank,legal placement with scan (constraints of every mode),42048,-1.7,-2.9,not run,,,5771.1,54.87,bank_scan_and_routability.rst
slice-p5,slice,legal placement with scan (bank-p6 views),21080,-333.0,-7637.6,not run,,,2797.5,57.58,slice_second_global_route.rst
slice-g5,slice,global route,21080,-529.4,-283979.4,not run,112924,,2797.5,57.58,slice_second_global_route.rst
bank-p7,bank,legal placement with scan (clean CI build),41968,-10.0,-17.7,not run,,,5754.1,55.36,bank_scan_and_routability.rst
bank-g7,bank,trial global route,41968,-51.2,-554.8,not run,1548,,5754.1,55.36,bank_scan_and_routability.rst
slice-p6,slice,legal placement with scan (bank-p7 views),21408,-337.7,-8264.4,not run,,,2808.9,58.17,slice_second_global_route.rst
slice-g6,slice,global route,21408,-704.6,-296128.2,not run,118711,,2808.9,58.17,slice_second_global_route.rst
slice-c5,slice,global route (spine 30.78 um),22725,-200.0,-33490.0,not run,140,,3088.9,29.08,slice_spine.rst
slice-c6,slice,global route (slice-c5 with 100 rounds),22725,-191.0,-35902.8,not run,26,,3088.9,29.08,slice_spine.rst
slice-c7,slice,global route (spine 25.38 um),22797,-320.5,-87490.7,not run,11556,,3082.2,35.46,slice_spine.rst
slice-c8,slice,global route (spine 30.78 um; M7 straps stop at the bands),22695,-137.2,-5665.2,not run,76,,3060.4,28.81,slice_spine.rst
slice-c9,slice,global route (spine 36.18 um),23368,-74.9,-2653.8,not run,831,,3167.6,25.23,slice_spine.rst
slice-c10,slice,global route (spine 41.58 um),23730,-95.8,-1815.3,not run,22,,3151.5,21.75,slice_spine.rst
slice-c11,slice,global route (slice-c8 with 100 rounds),22695,-137.1,-5663.5,not run,28,,3060.4,28.81,slice_spine.rst
slice-c18,slice,global route (slice-c11 with pins 0.6 um clear of the M7 straps),22689,-120.2,-4670.3,not run,197,,3061.5,28.82,slice_spine.rst
slice-s4,slice,synthesis (rsp_ready registered; three-entry skid),12875,,,,,,1940.0,,slice_spine.rst
slice-c12,slice,global route (spine 30.78 um; density 0.66),22312,-322.6,-188083.9,not run,1001,,3066.3,28.86,slice_spine.rst
slice-c13,slice,global route (spine 36.18 um; density 0.66),22681,-69.3,-1132.1,not run,765,,3073.5,24.48,slice_spine.rst
slice-c14,slice,global route (spine 41.58 um; density 0.66),23282,-74.6,-480.7,not run,68,,3105.0,21.43,slice_spine.rst
slice-c15,slice,global route (spine 46.98 um; density 0.66),23535,-126.4,-1274.2,not run,82,,3158.3,19.24,slice_spine.rst
slice-p7,slice,legal placement with scan (spine 30.78 um; uniform density),22723,-66.2,-190.8,not run,,,3051.7,28.73,slice_spine.rst
slice-g7,slice,global route,22723,-154.2,-11174.5,not run,28,,3051.7,28.73,slice_spine.rst
slice-c16,slice,global route (spine 36.18 um; uniform density),23086,-58.9,-568.3,not run,18,,3071.0,24.46,slice_spine.rst
slice-c17,slice,global route (slice-g7 with a 15% reserve on M7),22723,-170.2,-10785.4,not run,12,,3051.7,28.73,slice_spine.rst
bank-s4,bank,synthesis depth 1 (shortened long paths),35082,+1 (estimate),,,,,4807.3,,bank_long_paths.rst
bank-p8,bank,legal placement with scan (bank-s4),42349,71.7,0.0,not run,,,5806.2,55.86,bank_long_paths.rst
bank-g8,bank,trial global route (neck 28 um),41857,-17.9,-53.3,not run,528,,5774.6,48.49,bank_route.rst
bank-t1,bank,clock tree and hold repair (SS and FF),44262,47.4,0.0,9.4,,,6010.4,50.48,bank_route.rst
bank-g9,bank,global route after the tree,45507,-4.6,-4.6,7.8,166,,6127.6,51.46,bank_route.rst
bank-r1,bank,detailed route and repair on extracted wires,45512,39.3,0.0,8.2,,0,6127.9,51.46,bank_route.rst
bank-r2,bank,release: synthesis to GDS from commit 388e665,46184,38.1,0.0,8.0,665,0,6178.6,51.89,bank_route.rst
slice-g8,slice,global route after the tree (spine 30.78 um; gate copies),29696,-82.1,-3678.0,6.5,4700,,3794.6,33.22,slice_route.rst
slice-t2,slice,clock tree (spine 36.18 um),26842,-101.9,-549.9,4.4,,,3407.1,23.78,slice_route.rst
slice-g9,slice,global route after the tree and repair,30496,-36.4,-148.1,3.1,1433,,3784.1,26.41,slice_route.rst
slice-r1,slice,detailed route of slice-g9,,,,,,30,,,slice_route.rst
slice-r2,slice,release: synthesis to GDS from commit 388e665,31997,-12.1,-14.5,11.2,606,0,3941.8,27.51,slice_route.rst
slice-r3,slice,release: clock tree to GDS from commit 8d41176 on bank-r2,31676,0.9,0.0,11.5,1606,0,3951.6,27.58,slice_route.rst
main1,slice,release flow of commit 27a08ed (scan order: banks first),31447,13.4,0.0,11.0,,,3901.7,27.23,slice_scan_order.rst
bank-p9,bank,legal placement with scan (frozen RTL of 001c58a),42187,41.5,0.0,not run,,,5783.6,48.57,scan_memories.rst
bank-p10,bank,legal placement with scan (SRAM enables off in shift),41930,54.4,0.0,not run,,,5775.3,48.50,scan_memories.rst
slice-s5,slice,synthesis (SLICE_ID held in force; on bank-p10),12838,,,,,,,,slice_id_presetn.rst
bank-r3,bank,synthesis to GDS from commit 001c58a (grid of bank-r2),46244,34.2,0.0,8.1,,0,6172.9,51.84,bank_ir.rst
bank-r4,bank,synthesis to GDS (band M6; M5 0.312 and 0.216 um),45501,32.3,0.0,8.1,682,0,6123.5,51.43,bank_ir.rst
bank-g10,bank,trial global route (bank-r4 placement; 94.50 um),41317,-18.1,-18.1,not run,267,,5732.9,48.15,bank_outline.rst
bank-c13,bank,trial global route (stacks packed; 92.34 x 221.94 um),41412,-12.1,-12.1,not run,695,,5742.4,51.39,bank_outline.rst
bank-c14,bank,trial global route (bank-c13 and band M6 to the bank),41513,-11.7,-11.7,not run,253,,5736.9,51.35,bank_outline.rst
bank-c15,bank,trial global route (band M6 to the bank; neck 24.1 um),41898,-8.6,-8.6,not run,308,,5859.4,53.13,bank_outline.rst
bank-r5,bank,clock tree to GDS of bank-c14 (20494 um2),46287,30.1,0.0,8.2,221,0,6186.0,55.36,bank_outline.rst
bank-r6,bank,synthesis to GDS (band M6; M5 0.312 um),46448,58.6,0.0,8.2,1498,0,6180.1,51.90,bank_ir.rst
bank-g11,bank,trial global route (bank-r6 placement; 94.50 um),41619,23.7,0.0,not run,905,,5748.8,48.28,bank_outline.rst
bank-c16,bank,trial global route (bank-c14 with M5 0.312 um),42091,37.6,0.0,not run,213,,5874.6,52.58,bank_outline.rst
bank-r7,bank,clock tree to GDS of bank-c16 (20494 um2),46537,23.2,0.0,9.3,391,0,6241.0,55.86,bank_outline.rst
bank-d1,bank,synthesis to GDS with no supply via at the SRAMs' pin edge,45787,35.9,0.0,8.2,406,0,6129.4,51.48,slice_drc.rst
slice-b1,slice,floorplan to final: channel snapping with the old grid on bank-d1 (scratch copy),30721,-89.7,-262.3,10.9,1568,0,3813.1,26.59,slice_ir.rst
slice-p1,slice,synthesis to GDS with the new grid on bank-d1,30637,-65.9,-164.2,5.5,2145,0,3827.5,26.69,slice_ir.rst
slice-o1,slice,global route after the tree: spine 30.78 um and half the spine stacks (scratch copy),30678,-206.0,-2488.1,10.0,477,,3877.0,31.62,slice_outline.rst
bank-s2,bank,synthesis depth 1 before the write-rate change,35082,-42.9 (estimate),-1267 (estimate),,,,13345.9,,bank_write_rate.rst
bank-s3,bank,synthesis depth 1 with the write-rate change,42194,-110.6 (estimate),-28483 (estimate),,,,14594.3,,bank_write_rate.rst
bank-s4,bank,synthesis depth 1 with the write-rate change (549a767),42160,-202.5 (estimate),-30311 (estimate),,,,14583.8,,bank_write_rate.rst
bank-s5,bank,synthesis depth 1 with no read past an array's end (c197752),42658,-207.8 (estimate),-30115 (estimate),,,,14616.2,,bank_write_rate.rst
bank-p11,bank,legal placement of bank-s5 (equivalence: EQUIVALENT),50295,40.3,0.0,not run,,,7276.7,55.12,bank_write_rate.rst
port-p1,slice,legal placement (port stage in a region of the edge rows; attempt not adopted),,-595.3,-124537.6,not run,,,,,slice_port_crossing.rst
port-p2,slice,trial global route (port registers at their pins; blocked M7 tracks; attempt not adopted),,-157.1,-8288.4,not run,2138,,,,slice_port_crossing.rst
port-p3,slice,global route after the tree and repair (no clock gate; blocked M7 tracks; attempt not adopted),,-145.0,-1121.0,-97.0,20884,,,,slice_port_crossing.rst
port-p4,slice,detailed route (no clock gate; no blocked tracks; attempt not adopted),31617,-171.5,-1695.1,-52.5,28198,44828,4048.9,28.26,slice_port_crossing.rst
slice-e1,slice,detailed route and repair of main2's global route (bank M1 to M5 closed to the port edge; route only),30988,10.6,0.0,11.3,,0,3829.1,26.71,slice_pin_ends.rst
slice-e2,slice,floorplan to routed repair (bank M1 to M5 closed to the port edge),33017,-33.9,-216.5,12.7,2133,0,4057.9,28.30,slice_pin_ends.rst
slice-e3,slice,floorplan to routed repair (main2's bank LEF; control),30972,10.9,0.0,11.3,236,32,3827.7,26.70,slice_pin_ends.rst
slice-e4,slice,floorplan to routed repair (bank M3 closed to the port edge; adopted),30853,17.0,0.0,11.6,151,0,3939.2,27.47,slice_pin_ends.rst
main2,bank,final (commit e4539e4; without the write-rate change),47101,28.7,0.0,8.1,,0,6271.8,52.67,slice_shift_hold.rst
main2,slice,final (commit e4539e4),30972,10.9,0.0,11.3,236,32,3827.7,26.70,slice_shift_hold.rst
port-p5,slice,global route of main2's tree with double M7 spacing on 1194 port wires (attempt not adopted),,-150.3,-4463.5,-9.0,1903,343 (stopped),3746.3,26.13,slice_port_crossing.rst
slice-h1,slice,main2's routed slice through the shift hold step,31071,10.9,0.0,11.3,,,3835.8,26.75,slice_shift_hold.rst
slice-h2,slice,routed repair of main2's global route at a 25 ps setup margin,31071,18.5,0.0,11.3,,,3836.1,26.76,slice_port_crossing.rst
slice-h3,slice,routed repair of main2's global route with the request ports 80 ps tighter (attempt not adopted),,-64.9 (flow),-325.9 (flow),9.5,,,,,slice_port_crossing.rst
slice-h4,slice,routed repair of main2's global route with the port paths' hold buffers removed,31065,10.9,0.0,11.3,,,3835.3,26.75,slice_port_crossing.rst
int2,bank,final (write-rate change),58463,16.0,0.0,9.5,,0,8025.3,60.79,bank_write_rate.rst
int2,slice,final (write-rate change; 300 ps for req_valid),31506,-15.1,-39.3,10.6,,0,3923.0,25.85,bank_write_rate.rst
int3,bank,final (commit 1707841; req_valid 400 ps),56642,47.1,0.0,9.4,1568,0,7926.0,60.48,bank_write_rate.rst
int3,slice,final (commit 1707841),30762,5.3,0.0,11.7,2795,0,3834.8,25.37,bank_write_rate.rst
int4,bank,final (commit 6911d43; pins 0.12 um from the straps),57378,36.5,0.0,8.3,861,0,7971.0,60.83,bank_ir.rst
int4,slice,final (bank outputs at 360 ps),31774,-51.7,-6886.2,11.5,2795,0,3949.5,26.13,slice_port_crossing.rst
int4a,bank,final (commit 687ebaa; outputs at 560 ps),58073,34.6,0.0,8.2,688,0,8026.8,60.91,slice_port_crossing.rst
int4a,slice,final (commit 687ebaa; rsp_ready on a wide wire),31728,9.0,0.0,11.9,1883,0,4029.6,26.55,slice_port_crossing.rst
int4c,slice,final (SLVT port clock gates; 7 threads),33941,-19.8,-19.8,10.7,,0,4114.2,27.11,slice_port_crossing.rst
ndr-1,slice,final (SLVT port clock gates and wide rsp_ready; 7 threads),35335,-4.6,-4.6,10.5,,0,4268.4,28.13,slice_port_crossing.rst
split-1,slice,final (eight out gates; 5 threads),32304,-154.1,-1261.5,8.2,,0,3982.6,26.24,slice_port_crossing.rst
split-2,slice,final (eight out gates and held port drivers),33324,-202.2,-1033.7,8.2,,0,4036.2,26.60,slice_port_crossing.rst
int4d,slice,final (held port drivers),33471,-219.8,-7606.1,12.2,,0,3997.9,26.35,slice_port_crossing.rst
bank-o1,bank,final (94.50 um wide; 4 threads),57472,45.6,0.0,8.2,2005,0,7947.9,66.75,bank_outline.rst
bank-o2,bank,global route (90.61 um wide; 4 threads),57017,-2.3,-2.3,6.7,8177,79 (detailed route),7948.6,72.08,bank_outline.rst
int5,bank,final (94.50 um wide),58492,6.5,0.0,8.9,,0,8045.5,67.57,bank_outline.rst
int5,slice,final (on int5's bank),30419,10.2,0.0,11.9,,0,4051.0,28.25,slice_port_crossing.rst
rel2,bank,release build (commit d689e74; layouts of int4a and thin SRAM via pads),58073,34.6,0.0,8.2,688,0,8026.8,60.91,slice_drc.rst
rel2,slice,release build (commit d689e74; same DEF as int4a),31728,9.0,0.0,11.9,1883,0,4029.6,26.55,slice_drc.rst
cross-w1,slice,global route (0.16 um M7 rule on 1191 crossings; detailed route stopped),28993,-170.3,-2778.8,-1.0,3088,36306,3712.5,24.47,slice_port_crossing.rst
cross-t2,slice,final (M7 track plan over the south row),32048,-9.4,-9.4,8.2,2978,0,3966.2,26.14,slice_port_crossing.rst
cross-t3,slice,final (track plan; channels closed below M7; port nets held),31349,-70.9,-1185.7,8.3,3642,0,3936.1,25.94,slice_port_crossing.rst
cross-t3b,slice,final (track plan; channels closed below M7; port buffers kept),32112,-8.0,-8.0,8.8,1740,0,3967.8,26.15,slice_port_crossing.rst
slice-u1a,slice,global route after the tree (spine 36.18 um; rel2 flow),30689,-36.9,-234.5,9.3,1883,,3943.4,25.99,slice_top_utilization.rst
slice-u1b,slice,global route after the tree (spine 36.18 um; rel2 flow; placement seed 2),30168,-35.0,-189.9,7.8,887,,3805.8,25.08,slice_top_utilization.rst
slice-u1c,slice,global route after the tree (spine 36.18 um; rel2 flow; placement seed 3),30696,-29.5,-198.6,3.9,2154,,3780.4,24.91,slice_top_utilization.rst
slice-u2a,slice,global route after the tree (spine 30.78 um),33538,-130.8,-4207.6,-0.3,1374,,4062.6,31.31,slice_top_utilization.rst
slice-u2b,slice,global route after the tree (spine 30.78 um; placement seed 2),31939,-84.3,-1051.0,-33.7,5417,,4001.0,30.84,slice_top_utilization.rst
slice-u2c,slice,global route after the tree (spine 30.78 um; placement seed 3),32705,-219.3,-2352.2,-0.7,7000,,4052.5,31.23,slice_top_utilization.rst
slice-u3a,slice,global route after the tree (spine 25.38 um),36600,-313.0,-55459.8,-95.6,12256,,4355.3,40.42,slice_top_utilization.rst
slice-u4a,slice,global route after the tree (spine 36.18 um; spine nets of 60 um on M6-M7; attempt not adopted),31514,-103.8,-10090.2,6.3,1200,,3837.9,25.29,slice_top_utilization.rst
slice-u4b,slice,global route after the tree (spine 36.18 um; spine nets of 60 um on M6-M7; attempt not adopted; placement seed 2),31204,-114.5,-4293.0,-0.1,299,,3840.6,25.31,slice_top_utilization.rst
slice-u4c,slice,global route after the tree (spine 36.18 um; spine nets of 60 um on M6-M7; attempt not adopted; placement seed 3),31244,-49.8,-354.9,9.8,1581,,4007.3,26.41,slice_top_utilization.rst
slice-u5a,slice,global route after the tree (spine 30.78 um; spine nets of 60 um on M6-M7; attempt not adopted),33533,-157.8,-5547.5,3.6,1442,,4143.9,31.94,slice_top_utilization.rst
slice-u5b,slice,global route after the tree (spine 30.78 um; spine nets of 60 um on M6-M7; attempt not adopted; placement seed 2),33598,-163.2,-13276.8,-0.9,3626,,4046.4,31.19,slice_top_utilization.rst
slice-u5c,slice,global route after the tree (spine 30.78 um; spine nets of 60 um on M6-M7; attempt not adopted; placement seed 3),35877,-168.7,-26104.0,1.5,1528,,4217.4,32.50,slice_top_utilization.rst
slice-u6a,slice,global route after the tree (spine 36.18 um; stacks on every second M8 strap; attempt not adopted),30946,-94.4,-168.4,6.8,515,,4016.1,26.47,slice_top_utilization.rst
slice-u6b,slice,global route after the tree (spine 36.18 um; stacks on every second M8 strap; attempt not adopted; placement seed 2),30945,-66.1,-501.5,-5.0,1313,,3853.9,25.40,slice_top_utilization.rst
slice-u6c,slice,global route after the tree (spine 36.18 um; stacks on every second M8 strap; attempt not adopted; placement seed 3),31808,-38.4,-369.1,-3.4,244,,3887.3,25.62,slice_top_utilization.rst
slice-u7a,slice,global route after the tree (spine 30.78 um; stacks on every second M8 strap; attempt not adopted),31758,-117.5,-1433.1,2.6,4852,,3949.6,30.44,slice_top_utilization.rst
slice-u7b,slice,global route after the tree (spine 30.78 um; stacks on every second M8 strap; attempt not adopted; placement seed 2),32235,-109.7,-2178.8,4.1,5441,,3977.5,30.65,slice_top_utilization.rst
slice-u7c,slice,global route after the tree (spine 30.78 um; stacks on every second M8 strap; attempt not adopted; placement seed 3),33564,-50.8,-272.6,-1.3,4737,,4157.5,32.04,slice_top_utilization.rst
slice-u8a,slice,global route after the tree (spine 25.38 um; stacks on every second M8 strap; attempt not adopted),33054,-187.7,-11585.4,-4.3,10858,,4108.1,38.12,slice_top_utilization.rst
slice-u9a,slice,global route after the tree (spine 30.78 um; both attempts; not adopted),32771,-148.6,-15081.6,4.4,1499,,3984.9,30.71,slice_top_utilization.rst
slice-u9b,slice,global route after the tree (spine 30.78 um; both attempts; not adopted; placement seed 2),33585,-168.2,-18189.6,-14.3,3505,,4084.2,31.48,slice_top_utilization.rst
slice-u9c,slice,global route after the tree (spine 30.78 um; both attempts; not adopted; placement seed 3),33412,-74.1,-628.6,6.3,1144,,4315.1,33.26,slice_top_utilization.rst
slice-u6a,slice,detailed route and repair of slice-u6a,31662,-14.1,-14.1,12.2,,0,4074.2,26.85,slice_top_utilization.rst
slice-u2a,slice,detailed route and repair of slice-u2a,34002,-324.5,-1890.8,-9.1,,0,4102.9,31.62,slice_top_utilization.rst
slice-u4a,slice,detailed route of slice-u4a (failed; no repair),,,,,,101462,,,slice_top_utilization.rst
slice-u9c,slice,detailed route of slice-u9c (failed; no repair),,,,,,105422,,,slice_top_utilization.rst
outline3,bank,routed bank at 98.064 um,58348,+16.0,0.0,+8.4,,0,8089.4,63.63,bank_ir.rst
outline3,slice,routed slice at 400 x 500 um with the RTL of rel2,34064,-98.2,-238.2,+11.7,,0,4191.5,22.97,slice_ir.rst
int6e,slice,routed slice with the track plan and 0.288 um south straps,33066,+5.5,0.0,+8.2,,0,4033.3,22.10,slice_port_crossing.rst
int6v2,slice,routed slice with 45 ps before the out gate,32606,+4.0,0.0,+8.1,,0,4050.6,22.19,slice_port_crossing.rst
int6g,slice,routed slice with the east strip closed and 90 ps before the out gate,34910,-132.8,-14093.5,+8.0,,0,4199.9,23.01,slice_port_crossing.rst
int6v1a,slice,detailed route with the east strip closed below M7 (failed),,,,,,691,,,slice_port_crossing.rst
int6v1,slice,detailed route with the east strip closed on M3 and M5 (failed),,,,,,681,,,slice_port_crossing.rst
ports-s0,slice,synthesis of commit f26b634 (top's own cells),13028,,,,,,1959.8,,slice_port_inputs.rst
ports-s1,slice,synthesis with port inputs on leaf-clocked flops (top's own cells),12860,,,,,,1976.8,,slice_port_inputs.rst
bal1,slice,routed slice of rel3 without the out gate's delay,,,,,,,,,slice_clock_balance.rst
bal2,slice,routed slice with a delay cell at each bank's clock pin on global routes,,,,,,,,,slice_clock_balance.rst
bal4,slice,global route with the out entry held in the edge rows (dropped),,-145.4,,,134,,,,slice_clock_balance.rst
bal5,slice,routed slice with the chain-end lockups above the gates and the bank delays of bal2,,,,,,,,,slice_clock_balance.rst
bal6,slice,routed slice with those lockups and 20 ps of routed setup margin,,+0.3,0.0,,,,,,slice_clock_balance.rst
bal7,slice,bal6 and the first ECO step,,,,,,,,,slice_clock_balance.rst
bal8,slice,ECO routing crossing nets over 70% of the slew limit on M6 and M7,,+16.6,0.0,,,,,,slice_clock_balance.rst
bal10b,slice,ECO ahead of the shift step with the east strip closed,,,,,,,,,slice_clock_balance.rst
bal12,slice,ECO with hold margin 20 ps and BUFx16f drivers for the crossing nets still slow,33398,+16.9,0.0,+8.0,,0,4078.4,22.35,slice_clock_balance.rst
eco-d0,slice,ECO on rel5's routed slice; clear decode on a net that also held bits 5:3 (sign-off equiv failed),,,,,,,,,slice_counter_clear_eco.rst
eco-d1,slice,ECO with its own decode; BUFx4f and INVx2 counter resets; 147 nets rerouted; own slew check 3 pins over,33448,+16.9,0.0,+5.1,,0,4084.6,22.38,slice_counter_clear_eco.rst
eco-d2,slice,counter reset drivers BUFx6f and INVx4 in the middle of their loads on M4 to M7; 253 nets rerouted,33448,+16.9,0.0,+5.6,,0,4084.9,22.38,slice_counter_clear_eco.rst
eco-d3,slice,as eco-d2 without the layer range; 164 nets rerouted,33448,,,,,0,,,slice_counter_clear_eco.rst
eco-d4,slice,BUFx6f and INVx4 at the mean of their nets; 170 nets rerouted,33448,,,,,0,,,slice_counter_clear_eco.rst
eco-d5,slice,BUFx4f and INVx4 at the mean of their nets; 166 nets rerouted; release 1.3's ECO,33448,+16.9,0.0,+5.1,,0,4084.8,22.38,slice_counter_clear_eco.rst
rel9,slice,make signoff on f7f9a01: release 1.2 rebuilt and the ECO (equal to eco-d5); slice SIGNOFF PASS and ECO SIGNOFF OPEN,33448,+16.9,0.0,+5.1,,0,4084.8,22.38,slice_counter_clear_eco.rst
spare-d1,bank,spare stage on rel5's bank with two strip clusters; stopped at the spread check (21.2 um against 20),,,,,,,,,spare_cells.rst
spare-d2,bank,spare stage: 29 clusters and 667 spares in release 1.2's routed bank; 262 nets rerouted,59656,+14.0,0.0,+8.4,,0,8174.4,64.30,spare_cells.rst
spare-d3,slice,spare stage: 16 clusters and 368 spares in release 1.3's slice with the bank of spare-d2; 124 nets rerouted,33880,+16.9,0.0,+5.1,,0,4131.7,22.64,spare_cells.rst
metal-d1,slice,ERRORS saturation on 17 spares of spare-d3; 89 nets rerouted; sign-off slew 378 ps on the match,33880,+16.9,0.0,+5.1,,0,4131.7,22.64,slice_errors_metal_eco.rst
metal-d2,slice,as metal-d1 with a spare BUFx4f repeating the match; 93 nets rerouted; release 1.4's ECO,33880,+16.9,0.0,+5.1,,0,4131.7,22.64,slice_errors_metal_eco.rst
rel14,slice,make signoff on b7851ee: release 1.2 and 1.3 rebuilt to their digests; bank with spares, slice with spares and slice after the metal ECO SIGNOFF PASS,33880,+16.9,0.0,+5.1,,0,4131.7,22.64,slice_errors_metal_eco.rst
trial2,slice,release 1.2's flow on the folded RTL (d3c6d59) with no cell in the east strip; final,34333,-92.6,-9007.3,+8.2,,,4213.6,23.09,slice_relayout.rst
r1,slice,RTL of the five port mends; routed and repaired (out entry split into the edge rows),34161,-152.7,-19958.5,-46.5,,0,4149.0,22.73,slice_relayout.rst
r3,slice,edge rows closed during global placement; global route after the tree,,-156.4,-308.2,+4.5,,,,,slice_relayout.rst
r3,slice,edge rows closed during global placement; routed and repaired,29603,-164.8,-164.8,+8.6,,0,3808.1,20.87,slice_relayout.rst
r3e,slice,ECO without the strip closure; final before the spare stage,30251,-164.6,-164.6,+20.0,,0,3861.4,21.16,slice_relayout.rst
r3i,slice,sign-off slews step on fourteen loads; final before the spare stage,30250,-164.6,-164.6,+20.0,,0,3862.1,21.16,slice_relayout.rst
r3i,slice,spare stage: 16 clusters and 368 spares; final,30682,-164.6,-164.6,+19.9,,0,3909.0,21.42,slice_relayout.rst
hr-m0,slice,held-read step without the slow nets; final,30254,-164.6,-164.6,+20.0,,0,3862.7,21.16,slice_held_read.rst
hr-v1,slice,held-read step with the slow nets straight up M3 and M5; final before the spare stage,30254,-164.6,-164.6,+20.0,,0,3862.7,21.16,slice_held_read.rst
hr-dev,slice,spare stage on the held-read step (development build); final,30686,-164.6,-164.6,+19.9,,0,3909.6,21.42,slice_held_read.rst
