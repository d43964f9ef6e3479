run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
bucket-01,hagg_bucket,route,106.0,0,8.8,0,12,8944,143fe0e,macros abutting: M4 obstruction spacing between neighbours
bucket-02,hagg_bucket,final,135.9,0,8.2,0,0,8988,143fe0e,macro_gap 0.24 um; sign-off slack pass; electrical fails port_buffers on 5 inputs
bucket-03,hagg_bucket,final,138.8,0,8.5,0,0,8988,143fe0e,buffer_ports; sign-off slack and electrical pass; full run passes every layout and timing check
top-01,hagg,groute,,,,158325,,74473,143fe0e,crosstalk cures added 43289 buffers; GRT-0232
top-02,hagg,route,,,,,217478,74473,143fe0e,noise_cures 0; strip 48 um; GRT-9012 13% of die over capacity
top-03,hagg,route,-64.7,-315.4,5.4,,1945,88576,143fe0e,strip 72 um; critical_nets_percentage 0; markers at spill banks and M8/M9 straps
top-04,hagg,route,11.8,0,6.9,0,87773,88576,143fe0e,banks off the M5 grid; M8/M9 spacing 1.0; cells crowd the top of the strip
top-05,hagg,groute,-284.0,-829.1,7.4,24726,,88576,143fe0e,layer adjustment 0.3 and density 0.35; rejected at global route
top-06,hagg,final,83.4,0,-40.2,0,0,88576,143fe0e,routability-driven placement at density 0.30; sign-off removal/shift misses on cfg_rst_n
top-07,hagg,final,67.5,0,10.2,0,0,88576,d6b6a91,reset ports keep their hold check in the flow; sign-off slack electrical clocks pass
bucket-04,hagg_bucket,final,138.8,0,8.5,0,0,8988,ad06e9d,committed sign-off configuration; every check passes and the figures are recorded
top-08,hagg,route,,,,0,172,88576,24bedb5,new top RTL; markers beside the M5 strap vias after one start; one round of rip-up and reroute of 170 nets leaves 0
top-09,hagg,final,60.4,0,6.1,0,0,88576,ad06e9d,ECO mends 3 slew misses; func passes; shift fails on core_rst_n into the cfg domain (tester delay 2000 ps against the 943 ps crossing bound)
gather-01,hagg,groute,66.0,0,8.5,0,,,ad06e9d+gather,sweep buses ORed eastward in kept stages; strip 72 um; no congestion report (top-07 had 3305 tracks over 115%)
gather-02,hagg,groute,21.3,0,8.7,0,,,ad06e9d+gather,strip 48 um; no congestion
gather-03,hagg,groute,,,,GRT-0116,,,ad06e9d+gather,strip 40 um; global route ends congested; rejected
gather-04,hagg,final,59.9,0,5.5,0,0,,ad06e9d+gather,strip 48 um; routed with 0 markers; flow's own extracted timing
top-10,hagg,final,88.5,0,,0,0,88576,ad06e9d,M8 and M9 straps at 12.5 um; sign-off drop 2.65% (limit 2%)
top-11,hagg,final,76.2,0,5.1,0,0,88576,ad06e9d,M7 straps at 4.32 um and M8 and M9 at 8.0 um; sign-off drop 1.31%
top-12,hagg,final,65.5,0,6.3,0,0,74473,33ef711,sweep gather RTL and 48 um strip with the M7 4.32 um and M8/M9 8.0 um grid; sign-off drop 1.31%; shift fails on core_rst_n into cfg_clk (constraints)
top-13,hagg,final,17.8,0,6.5,0,0,74473,a69e114,M8/M9 straps 2.0 um at 6.0 um pitch; bump-array feed (16 um pads 50 um apart); sign-off drop 1.90% (limit 2%); shift constraints fixed
signoff-clean,both,signoff,25.9,0,5.0,0,0,88465,8e49bda,make signoff from a clean checkout: SIGNOFF PASS at both levels with the recorded figures reproduced; own scripts pass; 20 min 44 s
bucket-05,hagg_bucket,groute,144.6,0,8.8,0,,8988,c7a0c77,landing queue of 3 places; old outline with 8 um channels; placed utilization 0.469
bucket-06,hagg_bucket,groute,71.5,0,8.7,0,,8656,c7a0c77,all three channels 6.77 um; utilization 0.530; 7.6% of the die above 100% of tracks
bucket-07,hagg_bucket,groute,187.0,0,9.1,0,,8661,c7a0c77,way channels 8 um and valid channel 4.32 um; utilization 0.530; 7.9% above 100%; taken
bucket-08,hagg_bucket,groute,118.5,0,8.5,0,,8665,c7a0c77,way channels 6 um and valid channel 8.39 um; utilization 0.529; 5.9% above 100%
bucket-07,hagg_bucket,final,207.2,0,7.0,0,0,8661,e049ad8,sign-off on the 53% outline: SIGNOFF PASS with the figures recorded; 64.2 mW
top-14,hagg,final,52.6,0,6.2,0,0,86405,e049ad8,top on the 53% partition; sign-off: IR drop on VSS 2.09% (limit 2%) at u_bucket3
top-15,hagg,final,28.8,0,6.6,0,0,86405,f28e0a6,M9 straps at 6.25 um under the bump pads; VSS drop 2.08%; one port register 53 ps from the mean (limit 47); flow's slack
top-16,hagg,final,69.9,0,4.8,0,2,82735,86e6a70,partitions 100.656 um apart; drop 1.71% VDD and 1.48% VSS; DRC M4.S.2 at the valid macro's pin edge (2 markers)
bucket-09,hagg_bucket,final,207.7,0,4.7,0,0,8661,759ae01,valid macro 0.5 um from the M5 straps; no M4.S.2 along its edge; SIGNOFF PASS
top-17,hagg,final,84.1,0,4.5,0,0,82735,759ae01,top on bucket-09; SIGNOFF PASS at both levels; recorded
release-1.0,both,signoff,84.1,0,4.5,0,0,82735,3d6dc4a,clean checkout: make signoff PASS at both levels (13 min 39 s); signoff run --release PASS at both; DRC draws --seed 2 and 3 clean; make handoff
eco1-01,hagg_eco1,final,-77.4,-1632.9,4.9,0,0,82735,6e4b4f2,ECO 1 on top-17: OUT_STALLS placed at the die corner by a misread list of held cells; new flops on partition clock leaves; 875 cells added
eco1-02,hagg_eco1,final,15.1,0,2.1,0,0,82735,6e4b4f2,held cells fixed and leaves of plain flops only; 643 cells added against 550: cone gates and read patch between the two counters
eco1-03,hagg_eco1,final,4.0,0,2.1,0,0,82735,6e4b4f2,cones copied apart and read patch beside the holding register; 530 cells added; sign-off setup +35.3 ps hold +1.8 ps; clock slew 70.5 ps over 60; a cell and a net of one name
eco1-04,hagg_eco1,final,10.6,0,-2.1,0,0,82735,6e4b4f2,nets renamed; each counter on two new leaves of 16; hold -2.1 ps on a start scan link under a loaded parent
eco1-05,hagg_eco1,final,10.6,0,4.9,0,0,82735,e66628c,hold buffers allowed on start nets; 512 cells added; no start cell moved or resized; nets_rerouted 1751 against 1200
release-1.1,all,signoff,51.6,0,4.5,0,0,82735,fa254a7,clean checkout: make signoff PASS hagg_bucket and hagg and OPEN hagg_eco1 (nets_rerouted); at e55cb6e the manifest refused OPEN (36 min 33 s); at fa254a7 the same and the hand-off (39 min 30 s); --release PASS hagg_bucket and hagg and FAIL hagg_eco1; 46 partition and 7 top DRC draws clean
eco1-06,hagg_eco1,final,13.6,0,3.2,0,0,82735,3f12297,working tree on 3f12297: route with start wires held as special nets after 376 nets over new cells gave up theirs; nets_rerouted 936; sign-off electrical failed on a reset term from scan_mode (337.5 ps against 320)
eco1-07,hagg_eco1,final,13.6,0,3.2,0,0,82735,3f12297,working tree on 3f12297: slew repair with scan_mode free; SIGNOFF PASS with setup 32.2 ps and hold 1.05 ps but the core clock tree 20 ps slower at SS: held clock wires lost their spacing rule
eco1-08,hagg_eco1,route,,,,0,9730,82735,3f12297,working tree on 3f12297: held clock shapes grown by the rule's spacing; 9730 markers against start neighbours; stopped
eco1-09,hagg_eco1,final,12.6,0,4.9,0,0,82735,2893a9d,clock-rule nets left to the router; SIGNOFF PASS; 513 cells added; 0 moved or resized; nets_rerouted 940 against 1200; sign-off setup 30.4 ps hold 4.4 ps; recorded
release-1.2,all,signoff,30.4,0,4.4,0,0,82735,4db1578,clean checkout: make signoff PASS hagg_bucket hagg and hagg_eco1 with every own check and the hand-off (57 min 24 s on a shared machine); GDS equal to the recorded runs; --release PASS for all three; 7 top DRC draws of the eco1-09 GDS clean
bucket1200-a,hagg_bucket_1200,signoff,97.7,0,4.7,0,0,8661,8f8b176,working tree on 8f8b176: release 1.0's partition (bucket-09) copied and judged at 833 ps; every check passed but record (no row yet)
bucket1200-b,hagg_bucket_1200,signoff,97.7,0,4.7,0,0,8661,43deca4,the same layout with --record: SIGNOFF PASS; port skew 41.33 ps against 41.65; IR 0.62%; 72.4 mW
top1200-01,hagg_1200,final,30.2,0,5.8,0,0,82735,43deca4,synthesis at 833 ps; release 1.0 floorplan and pins; place -103.7 ps on three chain ends; groute -1.3 ps with 6859 tracks over 115% and no overflow; route 0 markers; sign-off setup 39.6 ps hold 5.8 ps IR 1.93%; electrical port_buffers failed on in_valid[0]
top1200-02,hagg_1200,final,30.2,0,5.8,0,0,82735,2f3d474,eco stage puts a buffer back on in_valid[0]; SIGNOFF PASS; flat timing failed hold by 3.4 ps on scan_in[24] and out_ready inputs (flat mean arrival 18 to 28 ps early)
top1200-03,hagg_1200,final,11.5,0,5.8,0,0,82735,e21055c,eco hold repair with 20 ps more margin at core_clk inputs (8 hold buffers); SIGNOFF PASS recorded; setup 22.0 ps hold 5.8 ps; flat 18.6 ps and 4.8 ps; IR 1.93%; every own check passed
bucket1200-c,hagg_bucket_1200,signoff,97.7,0,4.7,0,0,8661,e21055c,re-recorded with --record alongside top1200-03; the same figures as bucket1200-b
release-2.0,all,signoff,22.0,0,4.4,0,0,82735,b468d88,clean checkout: make signoff PASS for all five configurations with every own check on the three tops and the hand-off of both grades (2 h 55 min on a shared machine); GDS equal to the recorded runs; --release PASS for all five
bucket1200-d,hagg_bucket_1200,final,39.1,0,8.3,0,0,8661,c25e2d8,working tree: 16 spare clusters with a sampler that skipped the middle pin channel; spare report failed at 31.6 um from a cluster
bucket1200-e,hagg_bucket_1200,signoff,76.6,0,6.9,0,0,8661,c25e2d8,18 clusters (324 spares; 3.24% of logic cells; farthest row 15.0 um); skew bound 15 ps; SIGNOFF PASS recorded; port skew 15.4 ps; drop 0.58%; DRC draws 97.8% of windows
top1200-04,hagg_1200,route,-33.3,-33.3,7.7,0,20,82735,c25e2d8,working tree: 40 spare clusters and skew bound 40 ps; latest register 401.9 ps after the tree; 2685 tracks over 115% at global route; route restarted 70 times at 19 to 70 markers near the first spill bank; stopped
top1200-05,hagg_1200,route,-3.3,-3.3,7.7,0,331,82735,c25e2d8,working tree: global-route adjustments of 0.3 on M2-M6 at x 436-462 um; still 139% there; first start at 331 markers after 12 passes; stopped
top1200-06,hagg_1200,route,,,,0,149,82735,c25e2d8,working tree: top1200-04's global route with clusters c06 and c33 removed; first start at 149 markers after 14 passes in the same windows; stopped
top1200-07,hagg_1200,route,-43.8,-43.8,8.9,0,6,82735,c25e2d8,working tree: skew bound 30 ps (latest register 440.3 ps); route 20 markers then 9 and 6 in mend rounds; ended by the one-hour step time-out
top1200-08,hagg_1200,groute,-36.4,-66.1,9.0,0,,82735,c25e2d8,working tree: SRAM clocks fed two levels above their leaf; 5167 hold buffers; 21115 tracks over 115% after repair; stopped
top1200-09,hagg_1200,groute,-20.1,-30.9,8.5,0,,82735,c25e2d8,working tree: placement density held to 30% at x 425-462 um; 23753 tracks over 115% after repair; stopped
top1200-10,hagg_1200,route,-33.3,-33.3,7.7,0,22,82735,05e2309,working tree: top1200-04 with six mend rounds: 18 then 13 then 22 markers after three rounds; stopped
top1200-11,hagg_1200,eco,6.5,0,7.3,0,0,82735,fc23573,working tree: release 2.0's top netlist on the spared flow (timing-driven placement; 40 clusters; skew bound 40 ps); u_merge and u_output west of the first spill bank; 3717 tracks over 115%; route 0 markers in 4.6 min; not kept (netlist timed against a partition view no longer handed off)
top1200-12,hagg_1200,eco,20.6,0,7.1,0,0,82735,fc23573,working tree: the flow's netlist placed by wire length (place_timing_driven 0); 4797 hold buffers; 2681 tracks over 115%; route 0 markers in 5.5 min; 37344 cells; 7.5% SLVT; the make run gave the same final DEF
eco2-01,hagg_eco2,eco,20.6,0,7.1,0,0,82735,1ac5fdf,working tree: mapping stopped on _26273_ (write_hit_ctrl decode; up to M5; no copy); with nets that only gain pins kept: route 0 markers but M5-M7 changed on two nets re-routed by the global router
eco2-02,hagg_eco2,eco,20.6,0,7.1,0,0,82735,1ac5fdf,working tree: wires of the six nets that only gain pins kept aside from the global router; 0 markers; one new M5 patch on the reset copy net4737 (up to M7)
eco2-03,hagg_eco2,eco,20.6,0,7.1,0,0,82735,1ac5fdf,working tree: mapping prefers copies on M1-M4 (reset net4704); 13 spares from c09 c35 c16; 30 nets touched; 0 markers; M1-M4 and V1-V3 changed only
top1200-13,hagg_1200,final,8.6,0,4.4,0,0,82735,472ed11,working tree: top1200-12 with M5 straps at 2.16 um in the top's grid after its sign-off read VSS drop 2.0856% (limit 2) at the SRAM clock buffers beside the fourth spill bank; route 0 markers; drop now VDD 1.93% and VSS 1.67% at the middle of u_bucket1 (sign-off power and ir checks)
eco2-04,hagg_eco2,final,8.6,0,4.4,0,0,82735,277a0f4,sign-off failed slew 0.3201 ns at spare_c16_nand2_1/A; 13 spares from c09 c35 c16 (0.3 to 21.2 um); 30 nets touched; 0 markers; M1-M4 and V1-V3 changed only; on top1200-13
eco2-05,hagg_eco2,final,8.6,0,4.4,0,0,82735,277a0f4,working tree: eco2-04's sign-off failed slew at spare_c16_nand2_1/A (0.3201 ns against 0.32; 172 um branch of _14968_); mapping now picks the decode pair nearest the holding register and prefers copies on M1-M4 only within 120 um; decode net5061 and _15393_; reset net3161; 30 nets; 0 markers; M1-M4 and V1-V3 changed only
top1200-13,hagg_1200,signoff,20.6,0,1.0,0,0,82735,277a0f4,SIGNOFF PASS recorded (--record); port skew 23.7 ps; mean core_clk arrival 396.7 ps at SS (plan target 390); drop VDD 1.93%; flat +31.2/+1.0 ps; SLVT 5.4%; spares 1.91% and 20.73 um; every own check passed
eco2-05,hagg_eco2,signoff,20.6,0,1.0,0,0,82735,6227feb,SIGNOFF PASS recorded (--record); cells_added 0; nets_rerouted 30 (at most 60); frozen V4-M9 base_layers pins pin_order outline held; every own check passed
treeprobe-1,hagg_1200,clock,-3.4,-3.4,4.0,,,82735,761fe43,"working tree: make tree-probe on top1200-13's placement; clock stage again with the spared partition's views (repeats top1200-13's, same DEF; mean core_clk arrival 393.5 ps at SS) and with release 1.0's views (367.4 ps; wns -6.2 ps, hold 5.3 ps); 26.1 ps of the spared partition's 31 ps longer insertion reach the top's registers"
release-2.1-a,all,signoff,,,,,,82735,693f090,clean checkout: stopped; hagg_eco2's sign-off failed its size check since ECO 2's synthesized reference (files.synth) was no prerequisite of any target
release-2.1-b,all,signoff,,,,,,82735,3d8989c,clean checkout: stopped; hagg_bucket hagg_bucket_1200 hagg hagg_eco1 and hagg_eco2 passed; hagg_1200 waited on the spared partition's spare picture which read a partition LEF not yet written in a GUI that stayed open after the error
release-2.1,all,signoff,20.6,0,1.0,0,0,82735,fcb8c0b,clean checkout: make -j4 signoff SIGNOFF_FLAGS=--release PASS for all six configurations with every own check and the hand-off of both grades (1 h 50 min 21 s); every GDS equal to the recorded runs'
clockprobe-1,hagg_1200,clock,,,,,,82735,0d0a8bd,"working tree, scratch script not kept: top1200-13's placement with the partitions' clock pins off the tree build; registers alone 264.4 ps mean at SS; partitions fed by hand from the clock port at 75.8 to 126.6 ps so their insides spread 306.8 to 370.6 ps; one root pad gave 333.5 ps; not taken"
top1200-14,hagg_1200,final,3.2,0,7.1,0,0,82735,05a36f0,"clock tree in SLVT (root BUFx16f, tree BUFx4/8/12, SRAM BUFx12): clock stage mean 336.2 ps at SS, partitions' pins 93 to 106 ps, 652 tree buffers; route 0 markers in 3 min; sign-off --only timing,power,ir failed slew _27379_/A 0.3606 ns (at most 0.32) on a repair branch led round the first spill bank; setup +31.9 ps, hold +6.4 ps"
treeprobe-2,hagg_1200,clock,-9.4,-9.4,6.4,,,82735,05a36f0,make tree-probe with the SLVT tree: 336.2 ps with the spared partition's views and 337.4 ps with release 1.0's
top1200-15,hagg_1200,final,3.2,0,7.1,0,0,82735,6bd81c6,top1200-14 with flow/hagg_1200/mend.tcl after the eco stage: 1 slew miss repaired and routed with no marker; none left
top1200-15,hagg_1200,signoff,31.4,0,6.4,0,0,82735,6bd81c6,SIGNOFF PASS recorded (--record); mean core_clk arrival 352.2 ps at SS (plan target 390); port skew 7.2 ps; drop VDD 1.93%; flat +35.3/+6.4 ps; SLVT 6.4%; spares 1.94% and 20.73 um; every own check passed
eco2-06,hagg_eco2,final,3.2,0,7.1,0,0,82735,6bd81c6,"on top1200-15: the same 13 spares; write_hit_ctrl _26273_ and CTRL decode net4134 have no copy below M6; V4 to M6 changed (new VIA45 and VIA56 on both nets); sign-off frozen failed; stopped"
eco2-07,hagg_eco2,final,3.2,0,7.1,0,0,82735,7cd399b,on top1200-15: new pins of the two nets above M4 routed to a pin over their nearest M2-M4 wire with the nets held and joined after; 30 nets touched; 0 markers; M1-M4 and V1-V3 changed only
eco2-07,hagg_eco2,signoff,32.1,0,6.4,0,0,82735,7cd399b,SIGNOFF PASS recorded (--record); cells_added 0; nets_rerouted 30 (at most 60); frozen V4-M9 base_layers pins pin_order outline held; mean core_clk arrival 352.2 ps; flat +35.2/+6.4 ps; every own check passed
release-2.2-a,all,signoff,,,,,,82735,55e7f49,clean checkout: stopped by hand after 2 minutes; the commit (amended before landing) lacked ECO 2's recorded figures that the release's record check compares
release-2.2-b,all,signoff,,,,,,82735,b516b61,clean checkout: hagg_bucket and hagg_bucket_1200 SIGNOFF PASS with --release; stopped unfinished after 2 h 5 min at the end of this work while the four tops were signing off
eco3-01,hagg_eco3,final,12.7,0,4.9,0,0,82735,ef2fdfa,"ECO 3 on eco1-09 from the work tree before this commit: 14 new cells; 0 markers; sign-off's netlist reader stopped: new cell and new net both named eco3_armed"
eco3-02,hagg_eco3,final,6.1,0,4.9,0,0,82735,ef2fdfa,"work tree: nets renamed eco3_net_*; reset copies by the nearest driver, roots left out; cells placed at the mean of every pin, out_valid[0] gate drawn to its reset's loads: out_valid[0] +6.1 ps (was +157.9 on eco1-09)"
eco3-03,hagg_eco3,final,12.6,0,4.9,0,0,82735,2e3f8f1,"start nets count by their drivers in placement: out_valid[0] +78.0 ps; early sign-off: frozen equiv rtl slack crossings pass; exceptions fail (bounds from the reset pins match no path)"
eco3-04,hagg_eco3,final,12.6,0,4.9,0,0,82735,c428b0d,"the same patch; constraints bound the core reset synchronizer's stages to in_ready and out_valid (608 to 645 ps at SS against 943); pin to in_ready 886.9 ps, out_valid 856.5, reg_ack 404.3 with the clear followed; sign-off PASS but the own scan shift check failed chain 29 (172 of 727 bits): a hold buffer on the request synchronizer's scan link was moved to the armed AND"
eco3g-01,hagg_eco3_1200,eco,,,,,,82735,ef2fdfa,"ECO 3 on eco2-07 from the work tree, M2-M4 as ECO 2: edit stopped, ODB-0373 connecting request_intact's loads to the dont_touch tie net spare_c13_low_1"
eco3g-02,hagg_eco3_1200,final,-402.1,-949.0,7.1,0,0,82735,ef2fdfa,"work tree: tie net released around its connections; M2-M4 forced the gates onto nets that also reach the logic behind in_ready and out_valid: equiv 307 registers differ; the clocked release to the ports missed by 402.1 ps under the constraints of that time"
eco3g-03,hagg_eco3_1200,eco,,,,,,82735,ef2fdfa,"work tree: gates ahead of the port buffers alone, route on M2-M7: DRT-0073, no access point for spare_c33_and2_0/Y among the held wires"
eco3g-04,hagg_eco3_1200,final,1.5,0,7.1,0,0,82735,ef2fdfa,"work tree: spare_c33_and2_0 left out; 0 markers; in_ready gate and armed reset on the root of the core reset tree: u_bucket3/rst_n +1.5 ps (+3.2 on eco2-07)"
eco3g-05,hagg_eco3_1200,final,-6.1,-6.1,7.1,0,0,82735,ef2fdfa,"work tree: roots left out, nearest driver: every gate on one trunk net (INVx8, 115 fF): u_bucket3/rst_n -6.1 ps"
eco3g-06,hagg_eco3_1200,final,3.2,0,7.1,0,0,82735,2e3f8f1,"leaf copies of either polarity with an inverter spare: worst +3.2 as eco2-07; early sign-off frozen equiv rtl slack crossings pass; under the stage bounds out_valid[0] -16.0 and out_valid[1] -27.6 ps (weak leaf and inverter spare)"
eco3g-07,hagg_eco3_1200,final,3.2,0,7.1,0,0,82735,c428b0d,"copies through the whole tree, a true copy within 60 um: 13 spares, 0 cells added, 0 markers; stages to ports 479 to 560 ps at SS against 833; pin to in_ready 617.9 ps, out_valid 697.9, reg_ack 460.5; M1-M7 V1-V6 changed"
eco3-05,hagg_eco3,final,12.6,0,4.9,0,0,82735,6b9ba6c,"buffers that reach only scan inputs stay on the request synchronizer's output: 48 connections; pins to in_ready 886.9 ps, out_valid 856.5, reg_ack 403.5"
eco3-05,hagg_eco3,signoff,30.4,0,4.4,0,0,82735,2aec90c,"SIGNOFF PASS recorded (--record), with the bench's reg_rdata check; cells_added 14, moved 0, resized 0; nets_rerouted 40 (at most 100); frozen pins pin_order outline placement held; mutants 29 of 30 and 19 of 20 (survivors: a dispatch FIFO entry clock inverted, the spill empty test stuck at 1); own checks pass: scan shift 32 chains, flat +30.4/+4.4 ps, pin drop 1.37%, SLVT 2.5%"
eco3g-07,hagg_eco3_1200,signoff,31.2,0,6.4,0,0,82735,c428b0d,"SIGNOFF PASS recorded (--record) with the bench before its reg_rdata check, whose mutants left survivor 22 (rdata enable inverted); design bench coverage mutants gatesim faults again at 2aec90c: PASS, mutants 28 of 30 and 19 of 20; cells_added 0, nets_rerouted 37 (at most 60); V7-M9 base_layers pins pin_order outline held; mean core_clk arrival 352.2 ps; flat +35.1/+6.4 ps; every own check passed"
release-2.2-c,all,signoff,,,,,,82735,2c380c9,"clean checkout, make -j4 release RUN=release-2.2 SIGNOFF_FLAGS=--release: hagg_bucket, hagg_bucket_1200, hagg_eco3 and hagg_eco3_1200 SIGNOFF PASS with --release; every own check passed; every GDS equal to the recorded runs; 49 min 9 s"
