run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,sbu_slice,place,-33.2,-225.9,-10.5,,,,first full RTL; ECC encode into check-bit RF and poison path
01,sbu_slice,place,3.9,0,-10.2,,,15255,next RTL drop
02,sbu_top,place,-183.8,-1720.6,-6.3,,,,test pins over budget in the layout constraints
02,sbu_top,place,82.9,0,-8.5,,,,scan pins take the period; scan_en and test_mode bounded to 4 ns
04,sbu_slice,cts,12.0,0,6.1,,,15974,LVT tree; 7065 hold buffers
04,sbu_slice,global route,8.9,0,9.4,0,,16158,
04,sbu_slice,final,24.9,0,7.9,0,0,16158,not timed on the extraction (fixed since); GDS merged
05,sbu_top,route,,,,,,,DRT-0073: M6 pins of slices 1 and 3 off the top's tracks at a 108 um pitch
06,sbu_top,route,,,,0,203057,,11 um lane for the dispatch bus; stopped after 3 passes
06,sbu_top,final,31.3,0,6.9,0,0,116777,24 um lane; extracted; GDS merged with the slice's
07,sbu_slice,final,8.4,0,6.9,0,0,16246,95.04 um high slice
08,sbu_slice,final,28.8,0,6.6,0,0,15942,scan chains reordered by clock leaf after the tree
08,sbu_top,final,23.6,0,5.2,0,0,116093,scan chains reordered by clock leaf; 15532 hold buffers (about 22000 before)
