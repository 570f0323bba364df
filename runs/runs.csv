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
09,sbu_slice,final,,,,,,,old database traced: 3 of 6 SRAM clock pins behind dispatch-queue clock gates; 789 ports unbuffered
09,sbu_top,final,,,,,,,old database traced: 2 of 8 bias-table SRAM clock pins behind clock gates
10,sbu_slice,route,-133.3,-704.0,,,4502,,12-line queue and 44 chains on the old macro places; router stopped; routing gate failed (30 opens)
11,sbu_slice,place,18.5,0,-2.6,,,16709,register file under the east end of the write buffer; 1387 port buffers
11,sbu_slice,cts,27.8,0,6.5,,,17258,SRAM clocks on ungated leaves only
11,sbu_slice,global route,-5.4,-5.4,10.7,0,,17429,3831 tracks over 115% (9624 before)
11,sbu_slice,final,15.5,0,9.4,0,0,17429,extracted; routing gate passed; GDS merged
11,sbu_top,place,63.8,0,1.7,,,123129,on the run-11 slice views; 1705 port buffers
11,sbu_top,cts,-115.1,-115.1,5.5,,,123637,scan_in[228] to the APB bridge under its 833 ps bound; mended at global route
11,sbu_top,global route,2.7,0,5.5,0,,124472,
11,sbu_top,final,42.6,0,1.8,0,0,124472,extracted; routing gate passed; GDS merged
12,sbu_slice,signoff,,,,,0,15942,first full sign-off on run 08's layout; ten checks pass; macro clocks on gated leaves; ended by the memory limit
13,sbu_top,flat timing,31.8,0,-2.85,,,,func SS met; FF hold -2.85 on scan_in to SI; shift setup -3913.6 on the APB scan chain
14,sbu_slice,route,-8.5,-8.5,,,34 items,,outside budget 0.60; router rested with 22992 violations
14,sbu_slice,route,-0.5,-0.5,,,35 items,,core at 59% as well; did not route
14,sbu_slice,final,8.2,0,8.8,0,0,17428,budget back at 0.45; routing gate passed; 67.6% utilization
14,sbu_top,final,19.0,0,5.4,0,0,124946,on the run-14 slice views; routing gate passed
15,sbu_slice,signoff,12.1,0,8.1,0,0,17325,full sign-off on the run-14 slice; FAIL on gatesim (bench's fault path) ir (1.20%) clocks (slew 99 ps); 22 GB 39 min
15,sbu_slice,signoff,-126.4,-4078,,,,,slack alone at the budgets derived from flat timing; snp_valid to the snoop payload enables
15,sbu_top,signoff,,,,0,,,full sign-off on the run-14 top; slack 54 of 54; FAIL on structure lvs crossings electrical ir (15.1%) clocks
15,both,flat timing,22.4,0,5.1,,,,every mode at SS and FF passes; budgets derived from it
16,sbu_slice,final,24.2,0,6.5,0,0,17432,trial: core sized for 62% after routing (305.9 um wide); 61.8%; routing gate passed
16,sbu_top,route,-111.3,-53074,-52.7,,,,trial top around the wider slice; 11416 hold buffers after global routing
16,sbu_top,global route,9.0,0,5.2,,,,second trial top; ended by the memory limit in detailed routing
17a,both,final,,,,,,,run 14 rebuilt on a new machine; same figures as run 14
17,sbu_slice,route,-77.8,-78.0,9.6,440,123 items,,group shares at disp_valid; M6 at 5.4 um did not route
17,sbu_slice,route,-2.3,-2.3,,,0,,grid at the register file; cpl_valid short by 2 ps at the routing gate
17,sbu_slice,final,17.9,0,8.1,0,0,17455,own budgets for the valid inputs; 61.9%; routing gate passed
17,sbu_top,global route,6.8,0,5.4,,,135181,design repair after global routing buffered 21225 nets over the slices; stopped
17,sbu_top,final,24.1,0,3.5,0,0,134009,on the run-17 slice; 8578 hold buffers; routing gate passed
17,both,flat timing,31.8,0,5.0,,,,every mode at SS and FF passes; cpl_credit 0.35 outside against 0.30
18,sbu_slice,final,20.0,0,8.6,0,0,17516,leaves within fanout 24; kept collar terms; 4823 hold buffers; 62.1%
18a,sbu_top,route gate,-19.7,-2798.8,,0,0,,hold margin 0: 7947 padding buffers at global route; input-pin paths missed setup; stopped
18b,sbu_top,route gate,-14.5,-1426.1,,0,0,,hold margin 5 ps: 6545 padding buffers; same paths; stopped
18c,sbu_top,route gate,-16.6,-90.3,-4.3,0,0,,only missed hold ends repaired; 16 ends left for the ECO stage
18,sbu_top,final,3.8,0,2.1,0,0,134172,after the ECO stage (sizing, 11 hold buffers, slew drivers, 73 nets rerouted); 6487 hold buffers; 69.4%
19,sbu_top,route gate,-3.0,-3.0,2.1,0,0,,regions at slice-3 input registers and kept bias collars; test_mode met two buffers; stopped
19b,sbu_slice,final,17.1,0,8.0,0,0,17509,port nets kept from repair; slice rebuilt (62.1%)
19b,sbu_top,route gate,47.0,0,2.1,0,0,,ECO in rounds; test_mode still met two buffers (input under case analysis); stopped
19c,sbu_top,final,8.2,0,2.1,0,0,134095,test_mode buffered; collar 592 of 592; flat timing: disp_credit of slice 3 over (0.439 of 0.40)
20,sbu_top,final,64.6,0,2.1,0,0,134085,disp_credit register region; all 84 port budgets met; flat hold -3.1 ps at top input-port registers
21,sbu_top,final,64.6,0,6.1,0,0,134097,ECO pads hold ends under 6 ps (260 buffers); 62379 cells; 5.2% SLVT; 69.3%
22,sbu_top,route,31.8,0,6.1,0,2,133923,clean build at 332c1a0: first top netlist synthesized against the current slice views (38571 cells); ECO left two M7 shorts at slice 0's north-west corner; gate failed as in CI
23,sbu_top,final,31.9,0,6.0,0,0,133923,ECO routes the nets of its own markers again (4 nets; 0 left); fakerams streamed as black boxes; 60881 cells; 7.1% SLVT; 69.3%
23,sbu_slice,final,17.1,0,8.0,0,0,17509,same layout as runs 19b to 22; GDS streamed with black-box fakerams
24,sbu_top,cts,15.4,0,5.0,,,,egress queues held beside each slice's egr_flit pins at half density; 7928 hold buffers at the tree; after global-route repair 545 hold ends at up to -33.6 ps; 24668 router violations after 46 passes; stopped
25,sbu_top,cts,-21.7,-50.3,5.0,,,,egress queues held to each slice's band of the east strip; 5671 hold buffers at the tree; global routing failed with congestion up to 290% at the regions' west edge (x 389.9 um)
26,sbu_top,final,31.9,0,6.0,0,0,133923,run 23 with the ECO stage judging slice outputs: 25 buffers R to L on egr_flit paths; egr_flit 0.4371 by the stage; 60881 cells; 7.1% SLVT; 69.3%; same databases from an empty build at 274a123
27a,sbu_slice,final,10.1,0,4.9,0,0,17435,RTL with the five repairs; the collar select's keep attribute dropped: synthesis merged one collar into an AO32 and the collar check failed; sign-off stopped
27a,sbu_top,final,53.5,0,6.0,0,0,133986,RTL with the five repairs on the slice of 27a; laid out again with run 27's slice
27,sbu_slice,final,13.0,0,8.9,0,0,17430,RTL with the five repairs and the collar select kept; 66126 cells; 8.9% SLVT; 61.8%; SIGNOFF PASS (setup +12.0 ps, hold +8.8 ps)
27,sbu_top,final,19.7,0,6.0,0,0,133845,RTL with the five repairs; sign-off's electrical group failed one slew pin (201.8 ps) until the ECO stage buffered loads near the slew limit (one BUFx4); 61702 cells; 7.6% SLVT; 69.2%
28,sbu_slice,final,11.4,0,9.9,0,0,17418,SRAM clock pins on a buffer of their own; ECO stage at both levels (one slew buffer); 66433 cells; 8.4% SLVT; 61.7%; clock-pin slew at TT 44.3 ps (own check); SIGNOFF PASS (setup +11.0 ps, hold +9.1 ps)
28,sbu_top,final,21.7,0,6.1,0,0,134476,SRAM clock pins on a buffer of their own; ECO judges slice inputs against their shares (cpl_payload and egr_credit into slice 3 repaired); 68075 cells; 6.7% SLVT; 69.5%; clock-pin slew at TT 31.8 ps (own check)
