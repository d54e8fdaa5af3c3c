run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,2026-12-25,vrf_partition,8_detail_place,3.0,0.0,-13.5,554,,2271.8,first placement; ideal clocks; hold before the tree
01,2026-12-25,vrf_top,8_detail_place,127.9,0.0,-2.7,13339,,2167.4,first placement from placed partition views; 9972 of the overflow on M3
02,2026-12-25,vrf_partition,9_cts,-21.1,,-72.7,,,,SRAM clock buffers at the macro pins; far end of the leaf net gave a 244 ps edge
02,2026-12-25,vrf_partition,9_cts,-4.4,-42.6,-13.6,,,,SRAM clock buffers beside the nearest leaf buffer
02,2026-12-25,vrf_partition,9_cts,-1.1,-4.7,-42.7,,,,pattern macros moved south; SRAM clock buffers halfway to the pin; one hold pass
03,2026-12-25,vrf_partition,10_grt,,,,43,,,channel above the pattern macros widened to 7.8 um; 50 iterations; GRT-0116
03,2026-12-25,vrf_partition,10_grt,,,,285,,,lower layer reserve; 50 iterations in 24 min; residue in the north-west corner; GRT-0116
03,2026-12-25,vrf_partition,10_grt,-60.0,,-173.2,1516,,,20 iterations with congestion allowed; legalization after repair failed under the displacement cap (DPL-0036)
04,2026-12-25,vrf_top,9_report,141.2,0.0,-2.7,0,,2166.6,tie cells of the outer partitions' tied inputs placed beside their pins; 4 um edge margin; on placed partition views
05,2026-12-25,vrf_partition,10_grt,-60.0,,-173.2,1516,,,repair_design at global routing: 564 slew buffers; DPL-0036 on two cells in the north-west corner; routing not reached
05,2026-12-25,vrf_partition,10_grt,-23.9,,-31.1,,,,scratch global route with 3 iterations (overflow not printed): hold at the pattern macros and setup at the bank write data as after the tree
06,2026-12-25,vrf_partition,10_grt,-76.0,-1715.9,,180,,2261.4,inner column 14 -> 8 um so the bank row starts 7.8 um from the outer edge; legalization after repair passed; slack before the repair at global route; 6 threads
06,2026-12-25,vrf_partition,8_detail_place,2.7,0.0,-13.5,,,2261.4,inner column 8 um; ideal clocks
06,2026-12-25,vrf_partition,10_grt repair,-63.1,-189.7,-138.6,180,,,after setup repair at global routing: 10 feedthrough endpoints left; hold before its repair
07,2026-12-25,vrf_partition,9_cts,-6.1,-32.5,8.7,,,,SRAM clocks on the gate-feeding tree level; 2853 hold buffers (6363 before)
07,2026-12-25,vrf_partition,10_grt,-13.8,-56.2,10.0,34,,,critical nets first in the congestion iterations; after setup repair
07,2026-12-25,vrf_partition,10_grt final,-68.0,-582.5,9.7,34,,,after the hold pass and reroute
07,2026-12-25,vrf_partition,final,-58.3,-992.8,-0.045,,0,2653.1,routed and extracted; sign-off tool figures; flow report said +26.8 without read_spef per corner
08,2026-12-26,vrf_partition,9_cts,1.9,0.0,8.9,,,,feedthrough port buffers at their pins and one repeater halfway; 2773 hold buffers
08,2026-12-26,vrf_partition,10_grt,-86.6,-688.7,6.9,26,,,after the hold pass and reroute
08,2026-12-26,vrf_partition,final,-96.3,-732.7,1.9,,0,2677.8,routed and extracted; signoff FAIL: slack clocks electrical ir
09,2026-12-26,vrf_top,9_cts,7.2,,6.3,,,,clock trunk balanced against the partitions' 274.2 ps insertion delay; 2380 hold buffers
09,2026-12-26,vrf_top,10_grt,6.3,0.0,9.5,0,,,routing to M7
09,2026-12-26,vrf_top,final,24.8,0.0,3.8,,0,,routed and extracted; partitions by their views
09,2026-12-26,flat,final,6.4,0.0,1.8,,,,flat OpenSTA timing of both levels; worst of the four contexts
08,2026-12-26,vrf_partition,signoff,-96.3,-702.3,1.9,,0,2677.8,SIGNOFF OPEN: 23 passed; open: ir slack clocks electrical
09,2026-12-26,vrf_top,signoff,,,,,0,,SIGNOFF OPEN: 26 passed; open: ir electrical levels
10,2026-12-26,vrf_partition,9_cts,-9.2,-28.0,8.7,,,,outer feedthrough buffers 1 to 3.4 um in; leaf buffers for 13 far register groups
10,2026-12-26,vrf_partition,10_grt,-1.7,-4.2,8.9,0,,,M6 reserve 5%; wire length 309922 um
10,2026-12-26,vrf_partition,final,0.9,0.0,2.1,,0,2628.4,routed and extracted; flow report; ECO not in the chain
10,2026-12-26,vrf_partition,13_eco,5.2,0.0,-12.3,,0,,ECO tried: one port net left unrouted and a scan path short of hold; not used
10,2026-12-26,vrf_partition,signoff,0.9,0.0,2.1,,0,2628.4,SIGNOFF OPEN: 25 passed; open: clocks electrical
11,2026-12-26,vrf_top,9_cts,28.0,0.0,9.0,,,,side columns on the inner partitions' branches; chained trunk pads; 1792 hold buffers
11,2026-12-26,vrf_top,10_grt,7.5,0.0,9.9,0,,,new grid: M7 from the partitions' pin centre line; M8 at 5.4 um; M9 at 10.8 um
11,2026-12-26,vrf_top,final,19.9,0.0,-1.1,,0,,routed and extracted; partitions by their views
11,2026-12-26,flat,final,-15.8,-15.8,1.9,,,,flat OpenSTA timing; worst of the four contexts; 12 segment budgets missed
11,2026-12-26,vrf_top,signoff,19.9,0.0,-0.75,,0,2323.5,SIGNOFF OPEN: 25 passed; open: slack clocks electrical levels
15,2026-12-26,vrf_partition,9_cts,3.2,0.0,8.6,,,,clean clone of e8c063e; port registers off the far-leaf level; 13 far leaf buffers
15,2026-12-26,vrf_partition,10_grt,-28.8,-372.0,6.0,0,,,last slew repair before the final legalization left 276.6 ps; feedthrough input BUFx2 at 131.7 ps slew; stopped in detailed routing
16,2026-12-26,vrf_partition,9_cts,3.2,0.0,8.8,,,,clean clone of 5e21e98; feedthrough input buffers BUFx4; 2272 hold buffers
16,2026-12-26,vrf_partition,10_grt,-5.2,-10.8,4.3,0,,,last slew repair on the final routes: 100 buffers in 54 nets; no slew violation left on the estimates
16,2026-12-26,vrf_partition,final,-7.2,-92.8,3.6,,0,,routed and extracted (flow report); forward register to pin 167 ps of 160
16,2026-12-26,vrf_top,9_cts,23.2,0.0,13.5,,,,trunk repeaters 40 um apart; one target: side columns 466.3/456.0 ps; partitions 461.3/459.7 ps; port registers 463.7 ps; all 461.1 ps (placement estimates)
16,2026-12-26,vrf_top,10_grt,14.4,0.0,12.0,0,,,93 hold buffers at global routing (500 in run 11); no slew violation left on the estimates
16,2026-12-26,vrf_top,final,63.0,0.0,9.4,,0,,routed and extracted (flow report); partitions by their views
16,2026-12-26,vrf_partition,signoff,-7.2,-92.8,3.6,,0,2608.7,SIGNOFF FAIL: 24 passed; open: slack (33 forward ports) clocks (slew 103.2 ps at TT) record; port skew and slew met
16,2026-12-26,vrf_top,signoff,63.2,0.0,9.4,,0,2319.9,SIGNOFF FAIL: 23 passed; open: crossings (scan inputs) levels record; port skew 15.0 ps; hold and slew met
16,2026-12-26,flat,final,21.9,0.0,3.6,,,,flat OpenSTA timing; worst of the four contexts; 8 segment budgets missed (return data 197.7 of 170)
17,2026-12-26,vrf_partition,9_cts,4.7,0.0,8.5,,,,clean clone of fd02c1c; leaf reach 20 um: 37 far leaf buffers
17,2026-12-26,vrf_partition,10_grt,-1.9,-6.9,2.2,0,,,setup repair after the last slew repair (+3.0 ps before its legalization)
17,2026-12-26,vrf_partition,12_extract,-5.9,-58.4,-2.4,,0,,routed and extracted before the ECO round; 2 slew violations
17,2026-12-26,vrf_partition,14_eco_extract,1.8,0.0,9.9,,0,,after the ECO round: 403 nets rerouted; no open net; no slew violation
17,2026-12-26,vrf_partition,signoff,2.7,0.0,9.7,,0,2629.8,SIGNOFF PASS: 27 passed
17,2026-12-26,vrf_top,final,69.0,0.0,6.2,,0,,routed and extracted (flow report); 1025 repeaters moved beside their side registers
17,2026-12-26,vrf_top,signoff,69.0,0.0,6.2,,0,2323.5,SIGNOFF FAIL: 26 passed; failed: clocks (slew 66.3 ps at TT at 3 pins) electrical (1 pin at 203.6 ps)
17,2026-12-26,flat,final,8.2,0.0,5.8,,,,flat OpenSTA timing; worst of the four contexts; 5 segment budgets missed (lane output strip 41.9 to 43.1 of 40; command 453.2 of 450)
18,2026-12-26,vrf_top,9_cts,,,12.9,,,,clean clone of 6c9a829 on run 17's partition build; 12 far leaf buffers beyond the cluster diameter
18,2026-12-26,vrf_top,10_grt,35.3,0.0,4.8,0,,,174 hold buffers; one slew violation left on the estimates (ICG SE at 220.6 ps)
18,2026-12-26,vrf_top,12_extract,44.1,0.0,6.4,,0,,routed and extracted before the ECO round; 1 slew violation
18,2026-12-26,vrf_top,14_eco_extract,35.9,0.0,14.9,,0,,after the ECO round: 180 nets rerouted; no open net; no slew violation
18,2026-12-26,vrf_top,signoff,35.9,0.0,14.8,,0,2342.8,SIGNOFF FAIL: 27 passed; failed: clocks (port skew 48.2 ps at one of 32 port registers); with the row in pending SIGNOFF OPEN with 28 passed; --release SIGNOFF FAIL
18,2026-12-26,flat,final,8.2,0.0,8.6,,,,flat OpenSTA timing; worst of the four contexts; 7 segment budgets missed
19,2026-12-26,vrf_top,9_cts,66.9,0.0,12.7,,,,clean clone of a48f1d3 with the new top tree stage on run 17's partition build; 3072 bus segment drivers upsized; flush_q and ring_core_rst_q centred; 12 far leaf buffers
19,2026-12-26,vrf_top,10_grt,50.7,0.0,0.1,0,,,after the last slew and setup repair on the final routes
19,2026-12-26,vrf_top,12_extract,100.9,0.0,3.5,,0,,routed and extracted before the ECO round; 1 slew violation
19,2026-12-26,vrf_top,14_eco_extract,95.4,0.0,12.1,,0,,after the ECO round: 132 nets rerouted; no open net; no slew violation
19,2026-12-26,vrf_top,signoff,95.4,0.0,12.1,,0,2431.9,SIGNOFF PASS: 28 passed (record written); port skew 11.6 ps; clock slew 36.4 ps at TT
19,2026-12-26,flat,final,8.2,0.0,6.3,,,,flat OpenSTA timing; worst of the four contexts; 0 segment budgets missed
20,2026-12-26,vrf_partition,signoff,2.7,0.0,9.7,,0,2629.8,release 1.0: one make signoff in a clean clone of 5df41b6 (8951 s); every partition database equal to run 17's; SIGNOFF PASS: 28 passed with the record compared; --release SIGNOFF PASS
20,2026-12-26,vrf_top,signoff,95.4,0.0,12.1,,0,2431.9,release 1.0: routed top equal to run 19's (DEF); SIGNOFF PASS: 29 passed with the record compared; --release SIGNOFF PASS
20,2026-12-26,flat,final,8.2,0.0,6.3,,,,release 1.0 own checks: flat timing with 0 segment budgets missed; scan shift; scan enable proof; target checks; four-state all pass
21,2026-12-26,vrf_partition,signoff,2.7,0.0,9.7,,0,2629.8,sign-off on the run 20 layout with the sustained-rate power window (2040 cycles of read and permute): 89.18 mW; IR 0.956% VDD 0.938% VSS; SIGNOFF PASS (27 passed) with --record
21,2026-12-26,vrf_top,signoff,95.4,0.0,12.1,,0,2431.9,sign-off on the run 20 layout with the sustained-rate power window: 374.31 mW; IR 1.091% VDD 1.495% VSS; sum 2.047% VDD 2.433% VSS; SIGNOFF PASS (28 passed) with --record
22,2026-12-27,vrf_partition,signoff,2.7,0.0,9.7,,0,2629.8,release 1.1: one make signoff in a clean clone of 1e5cd68 (8973 s) with the lock beside it; DEF equal to run 20's; SIGNOFF PASS: 29 passed with the lock and record compared; --release SIGNOFF PASS
22,2026-12-27,vrf_top,signoff,95.4,0.0,12.1,,0,2431.9,release 1.1: routed top equal to run 20's (DEF); 374.31 mW; SIGNOFF PASS: 30 passed with the lock and record compared; --release SIGNOFF PASS
22,2026-12-27,flat,final,8.2,0.0,6.3,,,,release 1.1 own checks: flat timing 0 misses; scan shift; scan enable proof; target checks with IR sum 2.047% VDD 2.433% VSS; four-state; power density maps all pass
24,2026-12-27,vrf_partition,7_resize,6.7,0.0,,,,,attempt A: global placement without the kept timing-driven repair; repair_design then put 1725 buffers on 530 nets; power estimate 20.176 mW against 19.993 for release 1.1 at placement; not taken
24,2026-12-27,vrf_partition,9_cts,-9.5,,8.8,,,,attempt B2: BUFx4 LVT clock leaves; skew 250 ps; power estimate 19.105 mW against 19.148 (tree -0.25 hold buffers +0.17); not taken (B1 with the wider buffer list: +4.7 ps and 19.074 mW; B3 in RVT: -57.6 ps and 19.097 mW)
24,2026-12-27,vrf_partition,10_grt,-8.5,-19.3,-2.2,,,,attempt E with C: feedthrough without its repeater; power estimate 19.251 mW against 19.662 with C alone; thru_ret_data at +2.0 ps; ECO round left hold at +0.3 ps before routing; not taken
25,2026-12-27,vrf_partition,10_grt,-6.3,-23.4,-3.7,,,,hold repair with the kit's hold cells (C); power estimate 19.662 mW against 20.259 for release 1.1 at global route
25,2026-12-27,vrf_partition,signoff,3.8,0.0,10.0,,0,2599.6,hold cells and power recovery (commit ceacaba): 88.16 mW with standard cells 19.45; 6566 cells swapped to RVT and 96 to LVT; 1726 HB4xp67; SIGNOFF OPEN (27 passed; power goals open) with --record
25,2026-12-27,vrf_top,15_recover,36.3,0.0,11.8,,,,hold cells and power recovery at the top: 3837 cells to RVT; own cells 17.10 mW by estimate (17.36 without the recovery); flat timing missed 7 segment budgets (return data to 183.4 of 170; command 459.3 of 450; lane inputs strip 137.1 of 130) and 2 without the recovery; not released
26,2026-12-27,vrf_partition,signoff,2.7,0.0,9.7,,0,2629.8,release 1.2 (2d6a804) on run 22's build: release 1.1's layout with the power goals; SIGNOFF OPEN (27 passed; goals open: cell_power_mw 20.466 of 18.4 and power_mw 89.178 of 87.2) with --record
26,2026-12-27,vrf_top,signoff,95.4,0.0,12.1,,0,2431.9,release 1.2: SIGNOFF OPEN (27 passed; goals open: cell_power_mw 17.599 of 15.8 and power_mw 374.31 of 364.6; levels reads the partition's OPEN)
26,2026-12-27,flat,final,8.2,0.0,6.3,,,,release 1.2 own checks: flat timing 0 misses; scan shift; scan enable proof; target checks with IR sum 2.047% VDD 2.433% VSS; four-state; power density maps with the font named all pass
27,2026-12-27,vrf_partition,final,1.8,0.0,9.9,,,,rebuild of release 1.2's partition from the checkout on a new machine (flow's final report); 21034 cells as release 1.2
27,2026-12-27,vrf_top,final,95.7,0.0,12.1,,,,rebuild of release 1.2's top (flow's final report); 19146 cells where runs 20 and 22 counted 19156
28,2026-12-28,vrf_partition,signoff,2.3,0.0,9.6,,0,2632.2,ECO round 1: the ring node's patched cones on run 27's partition (65 cells added and 31 removed; 2871 registers proved equivalent); SIGNOFF OPEN (28 passed; power goals open) with --record
28,2026-12-28,vrf_top,signoff,95.4,0.0,12.0,,0,2431.2,ECO round 1: the sensor path on run 27's top (89 cells moved; 132 nets rerouted) with the new partition views; SIGNOFF OPEN (28 passed; levels and power goals open) with --record
28,2026-12-28,flat,final,9.2,0.0,5.6,,,,ECO round 1 own checks: flat timing 0 misses; scan shift (partition chain 1 295); scan enable proof; target checks with the sensor path, IR sum 2.047% VDD 2.431% VSS; four-state on the patched RTL; hand-off check 46 items 0 failed
