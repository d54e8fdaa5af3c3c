run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,2026-12-25,vrf_partition,8_detail_place,3.0,0.0,-13.5,554,,2271.8,first placement; ideal clocks; hold before the tree
01,2026-12-25,vrf_top,8_detail_place,127.9,0.0,-2.7,13339,,2167.4,first placement from placed partition views; 9972 of the overflow on M3
