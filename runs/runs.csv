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
