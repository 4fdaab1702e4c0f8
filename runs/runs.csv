run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
port-place-1,rtr_port,placement (repaired),13.5,0,3.0,,,,,port_place_1.rst
top-place-1,rtr_top,global route (stand-in partition view),-158.1,-24536.4,-197.5,492,,,23965,top_place_1.rst
top-place-2,rtr_top,placement (stand-in partition view),-132.7,-33704.7,,,,,,top_place_1.rst
port-route-1,rtr_port,sign-off run 1,-18.1,,-30.4,0,0,,,port_route.rst
port-route-2,rtr_port,sign-off run 2,4.3,0,3.9,0,0,5595.7,35974,port_route.rst
top-route-1,rtr_top,sign-off run 1,-123.9,-30430,-51.0,,,5733.9,,top_route.rst
ci-trial-1,both,CI from a clean clone (38 min),-118.8 (flat),,-46.2 (flat),,2,,,top_route.rst
ci-trial-2,both,"CI from a clean clone (40 min; 23 passed, 2 listed misses)",-118.8 (flat),,-46.2 (flat),,2,,,top_route.rst
top-route-2,rtr_top,final (rebuild of top-route-1),-116.5,,-49.7,,,5940.7,56910,top_route_2.rst
top-route-3,rtr_top,final (hint copies; allocator per output; request limit 430 ps),-57.0,-5429.9,-18.5,,,6174.5,58142,top_route_2.rst
top-route-4,rtr_top,final (divider scanned; phase reads buffered),-25.2,-641.8,-10.0,,,6210.5,58615,top_route_2.rst
top-route-5,rtr_top,final (AXI tree trimmed),-82.3,-27112.0,-17.1,,,5848.0,55851,top_route_2.rst
top-route-6,rtr_top,final (repair margin 40 ps),-13.3,-41.1,-16.2,,,6333.2,58238,top_route_2.rst
top-route-7,rtr_top,final (SLVT recovery above 120 ps),-8.6,-25.5,-16.0,,,6333.2,58238,top_route_2.rst
top-route-8,rtr_top,final (SLVT recovery to 29%),-1.5,-1.5,-16.9,,,6333.2,58238,top_route_2.rst
top-slack-1,rtr_top,sign-off slack on top-route-8,0.4,,-36.0,,,,,top_route_2.rst
port-margin-0,rtr_port,sign-off slack on the rebuilt partition,4.3,,3.9,,,5658.3,38122,port_route_3.rst
port-margin-4,rtr_port,sign-off slack (spine loads; repair after global route),8.2,,8.0,,,5920.7,40995,port_route_3.rst
top-route-9,rtr_top,final (link-gap rows and port buffers; partition inputs padded -80 ps),-89.0,-26954.3,10.4,,,6429.7,66747,top_route_2.rst
top-route-10,rtr_top,final (partition padding removed; hold margin 35 ps),-25.2,-1378.5,-1.8,,,7426.2,76960,top_route_2.rst
top-slack-2,rtr_top,sign-off slack on top-route-10,-39.0,,-28.8,,,,,top_route_2.rst
top-route-11,rtr_top,final (request limit 390 ps; port buffers kept; phase delay cells),-9.0,-30.2,7.3,,,7157.7,74767,top_route_2.rst
top-slack-3,rtr_top,sign-off slack on top-route-11,-11.3,,-8.5,,,,,top_route_2.rst
top-route-12,rtr_top,final (request limit 360 ps; eight phase delay cells; discarded),-17.8,-70.4,-25.0,,,7356.6,76688,top_route_2.rst
checks-1,both,project checks on top-route-11 (flat timing),-18.0 (flat),,-24.3 (flat),,,,,top_route_2.rst
top-ir-1,rtr_top,"sign-off electrical, parasitics, ir, grid, routing on the first layout with link-gap rows and bump pads (earlier partition views; hold margin 15 ps): VDD 1.84%, VSS 1.57%, VDDA 1.23%",,,,,0,,,top_route_2.rst
top-ir-2,rtr_top,"sign-off ir on top-route-11: VDD 1.78%, VSS 1.60%, VDDA 1.23%",,,,,,,,top_route_2.rst
port-route-4,rtr_port,sign-off run 3 (whole; SIGNOFF PASS; recorded),9.6,,10.4,0,0,5618.6,,port_route_3.rst
flat-diag-1,both,"timing of top-route-11 and port-route-4 flat and by views, per boundary pin",-18.0 (flat) / -11.3 (views),,-24.3 (flat) / -8.5 (views),,,,,flat_boundary.rst
top-cts-1,rtr_top,clock tree (designed partition branches; allocator region),-45.6,,,,,,,top_closure.rst
top-cts-2,rtr_top,clock tree (allocator free),-83.8,-26903.9,,,,,,top_closure.rst
top-cts-3,rtr_top,"clock tree (655/665 ps, region)",-46.6,-3846.0,,,,,,top_closure.rst
top-cts-4,rtr_top,"clock tree (655/665 ps, allocator free)",-63.2,-14262.8,,,,,,top_closure.rst
top-cts-5,rtr_top,"clock tree (660/660 ps, region)",-24.2,-1162.3,,,,,,top_closure.rst
top-cts-6,rtr_top,clock tree (branch count and drivers fixed; main build),-47.9,-481.2,,,,,,top_clock.rst
top-cts-7,rtr_top,clock tree (same inputs as top-cts-6 in a second checkout),-47.9,-481.2,,,,,,top_clock.rst
top-cts-8,rtr_top,clock tree (as top-cts-6 with PLACE_DENSITY 0.22),-49.6,-277.3,,,,,,top_clock.rst
top-route-13,rtr_top,final (allocator region held through routing),-136.5,-47291.6,9.2,,,,,top_closure.rst
top-route-14,rtr_top,final (region guides global placement only),-65.1,-7600.9,-2.7,,,,,top_closure.rst
top-route-15,rtr_top,final (allocator free),-86.8,-5278.2,8.9,,,,,top_closure.rst
top-route-16,rtr_top,final (allocator free; repair trades area for speed),-65.9,-6522.1,,,,,,top_closure.rst
top-route-17,rtr_top,final (region guide; repair settings; divider's scan input out of repair),-124.9,-52900.6,-0.2,,,,,top_closure.rst
top-route-18,rtr_top,final (as top-route-17 at high effort),-113.0,-7835.8,,,,,,top_closure.rst
top-route-19,rtr_top,global route (as top-route-17 with repair on global routes; stopped),,,,125651,,,,top_closure.rst
top-route-20,rtr_top,final (allocator free; phase register; cells joined to band regions),-50.4,-5939.8,10.1,,,,,top_closure.rst
top-route-21,rtr_top,final (as top-route-20 with cells left to legalization; rebuilt identically in the main build),-39.0,-1997.9,13.5,,,,,top_closure.rst
top-route-22,rtr_top,final (as top-route-20 with bare partition branches),-63.9,-6864.1,2.6,,,,,top_closure.rst
port-route-5,rtr_port,sign-off run 4 (whole; SIGNOFF PASS; recorded; clean build),6.3,,11.0,0,0,5600.0,26527,port_route_5.rst
top-slack-4,rtr_top,sign-off slack and electrical on top-route-21,-120.9,,-7.1,,,,,top_closure.rst
top-eco-1,rtr_top,ECO of top-route-21 with the path list of top-slack-4 (91 setup changes; 125 hold buffers; routing clean),,,,,0,,,top_closure.rst
top-slack-5,rtr_top,sign-off slack and electrical on top-eco-1,-68.9,,0.2,,,,,top_closure.rst
checks-2,both,"project checks on top-eco-1 and port-route-5: insertion 644.8 ps max, port skew 5.0 ps, flat timing",-83.2 (flat),,11.1 (flat),,,,,top_closure.rst
risk-clock-1,both,clock insertion by partition row on top-eco-1 and port-route-5,,,,,,,,risk_clock_rows.rst
risk-flat-1,both,flat timing of the spine crossing and the latency stages on top-eco-1 and port-route-5,,,,,,,,risk_spine_crossing.rst
risk-wires-1,rtr_top,routed wires crossing the spine on top-eco-1,,,,,,,,risk_spine_crossing.rst
checks-3,both,port-register skew with the ports' timed paths on top-eco-1 and port-route-5: 73.1 ps at SS and 35.0 ps at FF over 2879 port registers,,,,,,,,top_closure.rst
top-signoff-1,rtr_top,whole sign-off at -j 4 on top-eco-1 (stopped unfinished after 110 minutes; 10 checks passed),,,,,,,,top_closure.rst
top-route-23,rtr_top,"final from a clean clone of commit 40ebb9e (31,038 synthesized cells; not the layout of top-route-21)",-26.6,-454.3,,,,,,top_closure.rst
top-slack-7,rtr_top,sign-off slack and electrical on top-route-23,-75.6,,-32.4,,,,,top_closure.rst
top-eco-3,rtr_top,"ECO of top-route-23 with the path list of top-slack-7 (306 hold buffers; routing clean)",,,,,0,,,top_closure.rst
top-slack-8,rtr_top,sign-off slack and electrical on top-eco-3 (electrical passes),-26.7,,-13.4 (output hold in shift),,,,,top_closure.rst
top-route-24,rtr_top,"final with the divider's scan input fed from the light-load AXI flop nearest the divider's placed spot (u_regs.held_data[15], 75 um from the root)",-78.0,-7250.8,-1.3,,,,,top_closure.rst
top-slack-9,rtr_top,sign-off slack and electrical on top-route-24 (divider's scan input -82.6 ps; 310 setup ends; transition 2 pins),-82.6,,-27.0,,,,,top_closure.rst
top-route-25,rtr_top,final with the feeder moved beside the clock root (u_clkrst.u_sync_lock.stage[1]),-95.3,-11163.7,7.2,,,,,top_closure.rst
top-slack-10,rtr_top,"sign-off slack and electrical on top-route-25 (divider's scan input +38.3 ps; 431 setup ends, 366 from u_swalloc.body_taken_q[54]; transition 9 pins)",-92.4,,-18.1,,,,,top_closure.rst
top-route-26,rtr_top,"top-route-25 with scan flops sizeable by the repair after the tree and global routing (1253 flops at x2 to x4, SLVT 16.2%; a work copy, no sign-off run)",-61.7,-7181.2,12.6,,,,,top_closure.rst
top-route-27,rtr_top,"final with both changes and synchronizer stages kept out of the feeder choice (u_regs.clear_uncorr_q[7], moved 40.9 um); 1091 flops at x2 to x4",6.8,0.0,5.9,,,7272.1,75534,top_closure.rst
top-slack-11,rtr_top,sign-off slack and electrical on top-route-27 (slack passes; transition 6 pins on the test_mode net at 0.381 ns),9.4,,5.0,,,,,top_closure.rst
top-eco-4,rtr_top,"ECO of top-route-27 with the list of top-slack-11: two buffers on the test_mode net (sizing its driver gained nothing); routing clean; SLVT 29.0%",6.8,0.0,19.1,,0,7272.4,75536,top_closure.rst
top-slack-12,rtr_top,sign-off slack and electrical on top-eco-4 (both pass; setup +9.4 ps at SS func; hold +5.0 ps at FF shift),9.4,,5.0,,,,,top_closure.rst
checks-5,both,"make checks on top-eco-4 and port-route-5: all pass; insertion 643.4 ps max, 567.8 ps mean over 58498 sinks; port-register skew 91.4 ps SS, 19.9 ps FF; flat timing +6.8 ps setup (slow func), +11.1 ps hold (fast shift); SLVT 16.1% and 29.0%",6.8,,11.1,,,,,top_closure.rst
risk-figures-1,both,"make risk-figures on top-eco-4 and port-route-5: clock arrival and boundary hold by partition row, slack by pipeline cycle, the spine crossing taken apart, and the spine's track use",,,,,,,,risk_clock_rows.rst
handoff-1,both,"make handoff and make handoff-check on top-eco-4 and port-route-5: 37 files present, pins, GDS, merge, SPEF, SDC, budgets and Liberty-against-flat checks pass",,,,,,,,top_closure.rst
clean-build-1,both,"synthesis and layout of both levels from a clean clone of commit 7c48c4f (9 minutes): the final DEFs of port-route-5 and top-eco-4 again, equal to the line",6.8,0.0,19.1,,0,7272.4,75536,top_closure.rst
top-signoff-2,rtr_top,"whole sign-off at -j 4 with --record on top-eco-4 (2 h 12 min, alone): 27 checks pass; clocks fails (the AXI divider drives scan_out[17] from 0.571 ns before the test clock's mean, limit 0.5 ns) and levels fails (no partition run on this build's GDS)",9.4,,5.0,,0,6880.9,31038,top_closure.rst
port-signoff-6,rtr_port,"whole sign-off at -j 8 with --record on port-route-5 as rebuilt: 27 checks pass; coverage's compile killed for memory while top layout runs ran beside it",6.3,,11.0,,0,5600.0,26527,top_closure.rst
top-route-28,rtr_top,"final with the AXI divider left out of the scan chains (not adopted)",-46.6,-3891.2,-3.2,,,6734.5,70894,top_closure.rst
top-slack-13,rtr_top,"sign-off slack and electrical on top-route-28: 166 setup ends (crossbar NIC0 to X+), 382 hold ends at FF shift, 8 pins over transition",-41.1,,-11.5,,,,,top_closure.rst
top-eco-5,rtr_top,"ECO of top-route-28 with the list of top-slack-13 (286 setup changes, 683 hold buffers; routing clean); sign-off top-slack-14: setup -10.0 ps on 12 crossbar ends, hold and electrical pass",-10.0,,,,0,,,top_closure.rst
top-eco-6,rtr_top,"as top-eco-5 with the ECO aiming at 15 ps of setup (540 setup changes; SLVT 20.3%); sign-off top-slack-15: slack and electrical pass",5.6,,3.0,,0,6817.2,71578,top_closure.rst
checks-6,both,"make checks on top-eco-6: clock insertion 675.6 ps against 650 ps (u_regs.ring_core[15]), flat setup -4.7 ps (slow func); skew, scan shift, X after reset and Vt mix pass",-4.7,,11.1,,,,,top_closure.rst
port-signoff-7,rtr_port,"whole sign-off at -j 8 with --record on port-route-5 as rebuilt, alone on the machine (51 min): SIGNOFF PASS, 28 checks",6.3,,11.0,,0,5600.0,26527,top_closure.rst
top-eco-7,rtr_top,"ECO of top-route-27 with the list of top-slack-11 and the AXI divider taken out of scan chain 17 (scan_out[17] from its feeder, its scan input from its data net); 6 nets routed again, routing clean; SLVT 29.0%",6.8,0.0,19.1,,0,7272.4,75536,top_closure.rst
top-slack-16,rtr_top,"sign-off slack, electrical and clocks on top-eco-7: slack and electrical pass (setup +9.4 ps, hold +5.0 ps); clocks still 0.571 ns on the divider, a port register through scan_en at its scan enable",9.4,,5.0,,,,,top_closure.rst
checks-7,both,"make checks on top-eco-7: all pass but scan shift, which counted the divider outside the chains as a miss until it took such flops by name",6.8,,11.1,,,,,top_closure.rst
top-eco-8,rtr_top,"as top-eco-7 with the divider's scan enable tied low (one tie cell); 8 nets routed again, 3 cells placed, routing and layout check clean; SLVT 29.0%",6.8,0.0,19.1,,0,7272.5,75537,top_closure.rst
checks-8,both,"make checks on top-eco-8 and port-route-5: all pass; insertion 643.2 ps max, 567.7 ps mean; port-register skew 91.4 ps SS, 20.0 ps FF; flat +6.8 ps setup, +11.1 ps hold; scan shift 58397 flops in 18 chains, the divider left out by name",6.8,,11.1,,,,,top_closure.rst
risk-figures-2,both,"make risk-figures on top-eco-8 and port-route-5: every figure within 1 ps of risk-figures-1 but the flat timer's port paths, whose own reference moved (NIC1 input hold in shift +0.9 ps, nic1_tx_vc setup +13.7 ps); spine track use unchanged",,,,,,,,risk_clock_rows.rst
handoff-2,both,"make handoff and make handoff-check on top-eco-8 and port-route-5: every view present, pins, GDS, merge, SPEF, SDC, budgets and Liberty-against-flat checks pass",,,,,,,,top_closure.rst
top-slack-17,rtr_top,"sign-off slack, electrical and clocks on top-eco-8 at -j 4: all pass (setup +9.4 ps at SS func, hold +5.0 ps at FF shift; clocks 10 of 10, the divider no longer a port register)",9.4,,5.0,,,,,top_closure.rst
clean-signoff-1,both,"make signoff SIGNOFF_FLAGS=--record from a clean clone of commit 6938ce4: stopped after the partition's run (44 min), whose coverage compile the kernel killed for memory while the top's layout views and flat timing ran beside it in another tree; 26 checks passed; its figures were not carried over",,,,,,,,top_closure.rst
clean-signoff-2,both,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of commit 6938ce4, alone (3 h 2 min): same final DEFs; rtr_port SIGNOFF PASS (27 checks, 37 min at -j 8); rtr_top SIGNOFF FAIL, 27 checks pass, ir fails with the partitions' own power (VDD 10.0%, VSS 8.3%, limit 2%; VDDA 1.23%); the project's checks all pass",9.4,,5.0,,0,6881.0,31038,top_closure.rst
grid-try-1,rtr_top,"open drop solver on the placed layout with dense M8 and M9 and an M7 pair (0.544 um apart) over each partition's middle, powers of clean-signoff-2: VDD 1.95%, VSS 1.99%",,,,,,,,top_grid.rst
grid-try-2,rtr_top,"as grid-try-1 with the middle pair's straps 0.096 um apart: VDD 1.47%, VSS 1.59%",,,,,,,,top_grid.rst
grid-try-3,rtr_top,"as grid-try-2 with the second M9 set 5.36 um from the first: VDD 1.75%, VSS 1.98%",,,,,,,,top_grid.rst
grid-try-4,rtr_top,"as grid-try-2 with M8 pairs every 20 um: VDD 3.55%, VSS 3.48%",,,,,,,,top_grid.rst
top-route-29,rtr_top,"whole top flow with the grid of grid-try-2 drawn at the floorplan: crossbar NIC1 to X- at -57.1 ps in the flow's report",-57.1,-7737.5,,,,6837.4,71881,top_grid.rst
top-route-30,rtr_top,"as top-route-29 with M8 pairs every 20 um: -52.8 ps",-52.8,-5181.1,,,,6970.0,73871,top_grid.rst
top-eco-9,rtr_top,"ECO of top-route-27 as top-eco-8, with the supply grid drawn again with the grid of grid-try-2 (grid_eco.tcl); routing and layout check clean; open drop solver VDD 1.47%, VSS 1.59%",5.3,0.0,,,0,7272.4,75537,top_grid.rst
top-slack-18,rtr_top,"sign-off slack, electrical, grid and macros on top-eco-9 at -j 6: pass (setup +8.9 ps at SS func, hold +5.3 ps at FF shift); routing and antenna stopped unfinished",8.9,,5.3,,,,,top_grid.rst
clean-signoff-3,both,"make signoff SIGNOFF_FLAGS=--record from a clean clone of commit 94d95a8: same final DEFs; rtr_port ERROR (gatesim compile killed for memory beside the top's flow); rtr_top alone by hand (2 h 6 min): 27 pass, levels fails for want of the partition's run, ir passes with the partitions at 0 W (VDD 1.17%, VSS 1.45%)",8.9,,5.3,,,,,top_grid.rst
handoff-4,both,"make handoff and handoff-check on top-eco-9 and port-route-5: every view present and every check passes; flat timing in the hand-off +5.3 ps setup (slow func), +11.1 ps hold (fast func), boundary hold +0.8 ps (fast shift)",5.3,,11.1,,,,,top_grid.rst
top-signoff-3,rtr_top,"whole top run again in the clone of clean-signoff-3 with the partition's run of clean-signoff-2 copied in: the partition's GDS of the two clones differs in 1,452 bytes of header dates (same layout by KLayout's comparison), so sign-off did not take that run; power and ir again with the partitions at 0 W (VDD 1.17%, VSS 1.45%); stopped after 72 minutes with 20 checks passed",,,,,,,,top_grid.rst
ci-trial-3,both,"CI (.ci/run, empty HOME) from a clean clone of commit 7e80590, alone: 25 passed, 0 failed in 61 minutes; its checks on top-eco-9: insertion 645.3 ps max, 572.6 ps mean; port-register skew 88.3 ps SS, 22.6 ps FF; flat +5.3 ps setup, +11.1 ps hold; scan shift 58397 flops in 18 chains",5.3,,11.1,,,,,top_grid.rst
port-route-6,rtr_port,"hold queue and pass-over set, outline sized from the synthesized area: 115.776 um wide, 67.0%; the top's floorplan then fails (FLW-0913, 130 pins between 123.12 and 126.08 um on M5)",-14.5,-747.8,11.3,,,6617.9,44767,port_mends.rst
port-route-7,rtr_port,"as port-route-6 with the outline frozen at 103.68 x 111.24 um: 75.3%, routing clean; flow setup -11.4 ps on request outputs",-11.4,-826.7,11.2,,0,6650.5,45539,port_mends.rst
port-slack-1,rtr_port,"sign-off's timing group on port-route-7: slack, electrical, corners pass",,,,,,,,port_mends.rst
top-route-31,rtr_top,"the top on port-route-7; before its ECO setup -52.5 ps (slow), hold -52.6 ps (fast shift); stopped for the idle hint",-52.5,-7030.4,-52.6,,,,,port_mends.rst
port-route-8,rtr_port,"idle hint pins (hint_idle): 74.3%, routing clean",-32.1,-2759.6,11.2,,0,6547.8,43908,port_mends.rst
port-slack-2,rtr_port,"sign-off's slack on port-route-8: one end 3.2 ps short (req_age[0], func SS)",-3.2,,,,,,,port_mends.rst
port-eco-1,rtr_port,"ECO of port-route-8 with three request outputs within 5 ps; sign-off's slack passes (port-slack-3)",,,,,,,,port_mends.rst
top-route-32,rtr_top,"the top on port-eco-1; before its ECO setup -65.4 ps (slow), hold -25.2 ps (fast shift); stopped for the fallback selection",-65.4,-2614.0,-25.2,,,,,port_mends.rst
port-route-9,rtr_port,"fallback selection of passed-over VCs: 75.2%, routing clean; with port-eco-1's list three ends up to 1.3 ps short in sign-off's slack (port-slack-4)",-1.3,,,,0,6646.1,45124,port_mends.rst
port-eco-2,rtr_port,"ECO of port-route-9 with 20 ends within 5 ps of port-slack-4 and port-slack-2; sign-off's slack passes at every corner (port-slack-5)",,,,,0,6646.3,45124,port_mends.rst
top-route-33,rtr_top,"the top on port-eco-2; before its ECO setup -126.8 ps (slow), hold -29.9 ps (fast shift); ECO with no listed path (top-eco-10): flow setup -37.1 ps",-126.8,-16871.5,-29.9,,,,,port_mends.rst
top-slack-19,rtr_top,"sign-off's slack on top-eco-10: 36 of 10134 ends in func SS miss by 175 ps in all, worst -39.3 ps (hint_idle register to u_port_xp); 72 ends listed for the next ECO",-39.3,-175.0,,,,,,port_mends.rst
top-route-34,rtr_top,"the top with the idle hint taken from the allocator's requests, on port-eco-2; before its ECO setup -41.4 ps (slow), hold -51.6 ps in the ECO's own view of fast shift",-41.4,-2812.9,,,,,,port_mends.rst
top-eco-12,rtr_top,"ECO of top-route-34 with the list of top-slack-20; sign-off's slack: 3 setup ends miss by 12.6 ps in all (worst -6.1 ps), 15 output hold ends in fast shift by 103 ps (worst -10.0 ps, axi_rdata) (top-slack-21)",-6.1,-12.6,-10.0,,0,,,port_mends.rst
top-eco-13,rtr_top,"ECO of top-route-34 with the list of top-slack-21 (15 setup, 25 hold, 7 transition pins), hold buffers ahead of the port buffers; sign-off's timing group: 2 setup ends miss by 2.6 ps, electrical passes (top-slack-22)",-1.6,-2.6,,,0,,,port_mends.rst
top-eco-14,rtr_top,"ECO of top-route-34 with the lists of top-slack-22 and top-slack-21 (164 ends); 783 hold buffers; sign-off's timing group passes: setup +0.1 ps (func SS), hold +1.1 ps (shift FF) (top-slack-23)",0.1,0.0,1.1,,0,,60299,port_mends.rst
port-signoff-8,rtr_port,"whole sign-off of port-eco-2 at -j 4 with --record (96 min): SIGNOFF PASS, 28 checks; setup +2.8 ps, hold +7.3 ps, IR 0.59% at 68.7 mW; three mutant survivors within the bars",2.8,,7.3,,0,6583.7,32097,port_mends.rst
port-signoff-5-7,rtr_port,"whole sign-off attempts before port-signoff-8 on the mended RTL: the bench's countdown loop not accepted by the sign-off simulator, compiles killed for memory beside the top's ECO, and the ready-fall cases sampling between edges, which the mutants' simulator read a cycle apart; each fixed before the next",,,,,,,,port_mends.rst
top-ir-1,rtr_top,"sign-off's power and drop checks on top-eco-14 with each partition at the 68.67 mW of port-signoff-8: 606 mW; VDD 1.54% (10.8 mV at u_port_xn), VSS 1.59% (11.2 mV at u_port_xp), VDDA 1.23%, all within 2%; the pending drop rows had nothing to fail and go",,,,,,,,port_mends.rst
checks-9,both,"make -k checks on top-eco-14 and port-eco-2 (15 min): insertion 641.9 ps max, 597.9 ps mean over 67,522 sinks; port-register skew 38.5 ps SS, 56.4 ps FF; flat timing FAILS setup -19.6 ps (slow func, crossbar into u_port_xn's input register, -792.8 ps in all), hold +7.6 ps; scan shift of all chains, X-propagation and feed points pass",-19.6,-792.8,7.6,,,,,port_mends.rst
top-eco-15,rtr_top,"ECO of top-route-34 with the list of top-eco-14 and the flat ends of checks-9's layout (228 setup, 131 hold, 7 transition); 451 sizes, 786 hold buffers, routing clean; flat timing setup -15.5 ps, 215.7 ps negative in all; sign-off's slack: setup -1.0 ps at 2 ends (top-slack-24, stopped after its slack group)",-1.0,,,,0,,60302,top_flat_eco.rst
top-eco-16,rtr_top,"ECO with the flat ends of top-eco-15 and the ends of top-slack-24 added (253 setup, 147 hold); flat setup -13.3 ps, 208.9 ps in all; sign-off's slack passes (top-slack-25, stopped after its slack group)",,,,,0,,60304,top_flat_eco.rst
top-eco-17,rtr_top,"ECO with the flat ends of top-route-34 itself added, so that aim and reading refer to one layout (476 setup, 538 hold); flat setup -10.1 ps, 131.3 ps in all; sign-off's slack: setup -0.5 ps, hold -0.9 ps at 21 NIC0 inputs in shift FF (top-slack-26)",-0.5,,-0.9,,0,,60319,top_flat_eco.rst
top-eco-18,rtr_top,"ECO with the list of top-eco-17 corrected by the shortfalls of its flat timing and top-slack-26 (497 setup, 593 hold); 582 sizes, 1,006 hold buffers; flat setup -11.3 ps, 65.6 ps in all; sign-off's slack passes: setup +3.2 ps, hold +2.0 ps (top-slack-27)",3.2,,2.0,,0,,60522,top_flat_eco.rst
top-eco-19,rtr_top,"ECO with the list corrected by top-eco-18's flat timing and top-slack-27 (502 setup, 593 hold); flat setup -7.6 ps, 20.4 ps in all; sign-off's slack: setup +1.0 ps, hold -1.3 ps at u_regs.count_uncorr[0] (top-slack-28)",1.0,,-1.3,,0,,60526,top_flat_eco.rst
top-eco-20,rtr_top,"ECO with the list corrected by top-eco-19's flat timing and top-slack-28 (510 setup, 599 hold); flat setup -5.1 ps, 18.6 ps in all; sign-off's slack: setup +0.3 ps, hold -4.0 ps at u_regs.count_uncorr[0] (top-slack-29)",0.3,,-4.0,,0,,60532,top_flat_eco.rst
top-eco-21,rtr_top,"ECO with the list corrected by top-eco-20's flat timing and top-slack-29 (512 setup, 613 hold); 629 sizes, 1,060 hold buffers, SLVT 25.92%, routing clean; flat setup -10.2 ps at u_port_xp's crossbar input, 13.8 ps negative in all over 4 ends; sign-off's slack passes: setup +3.9 ps, hold +1.6 ps (top-slack-30)",3.9,,1.6,,0,,60576,top_flat_eco.rst
top-signoff-4,rtr_top,"whole sign-off of top-eco-21 at -j 4 with --record, alone (133 min): SIGNOFF OPEN, 28 checks pass (DRC, LVS, slack, ir, bench, coverage, mutants, gatesim among them); levels open, because the top's make of top-eco-15 had merged the partition's GDS again with new header dates after port-signoff-8",3.9,,1.6,,0,6733.4,30931,top_flat_eco.rst
checks-10,both,"make -k checks on top-eco-21 and port-eco-2 (2 min): insertion 646.9 ps max, 601.1 ps mean over 67,522 sinks; port-register skew 37.1 ps SS, 58.9 ps FF; flat timing FAILS setup -10.2 ps (slow func, four crossbar ends into u_port_xp and u_port_xn, 13.8 ps in all), hold +7.6 ps; scan shift of every chain, X-propagation and feed points pass",-10.2,-13.8,7.6,,,,,top_flat_eco.rst
port-signoff-9,rtr_port,"whole sign-off of port-eco-2 at -j 4 with --record (74 min, beside the top's ECO runs), on the partition's GDS as merged in the tree of top-eco-24: SIGNOFF PASS, 28 checks; setup +2.8 ps, hold +7.3 ps, 68.7 mW, the figures of port-signoff-8",2.8,,7.3,,0,6583.7,32097,top_flat_eco.rst
top-eco-22,rtr_top,"ECO with the list corrected by top-eco-21's flat timing (2,000 paths) and top-slack-30, and transition rows for the loads of every top cell over 70 ps on the setup paths under the margin (40 pins): buffers beside 19 drivers that no size brought under the aim; flat setup -24.3 ps",,,,,0,,,top_flat_eco.rst
top-eco-23,rtr_top,"as top-eco-22 with transition rows only on the failing paths (11 pins); 632 sizes, 14 transition changes, 1,085 hold buffers; flat setup -2.0 ps over 4 ends; sign-off's slack: setup +0.7 ps, hold -0.2 ps at u_regs.count_corr[0] (top-slack-31)",0.7,,-0.2,,0,,60603,top_flat_eco.rst
top-eco-24,rtr_top,"ECO with the list corrected by top-eco-23's flat timing and top-slack-31, transition rows on its failing paths (513 setup, 654 hold, 27 pins); 636 sizes, 22 transition changes, 1,134 hold buffers, SLVT 26.01%, routing clean; flat setup -1.7 ps at u_port_xn/xi_flit[79]; sign-off's slack passes: setup +2.4 ps, hold +3.5 ps (top-slack-32)",2.4,,3.5,,0,,60652,top_flat_eco.rst
top-eco-25,rtr_top,"ECO with the list corrected by top-eco-24's flat timing and top-slack-32, a partition's pin listed for transition too (516, 654, 28 pins); flat setup -2.5 ps, 4.8 ps negative over 4 ends; sign-off's slack passes: setup +2.0 ps, hold +2.3 ps (top-slack-33); not taken, top-eco-24 made again from its list",2.0,,2.3,,0,,60652,top_flat_eco.rst
checks-11,both,"make -k checks on top-eco-24 and port-eco-2 (2 min): insertion 647.3 ps max, 602.8 ps mean over 67,522 sinks; port-register skew 34.2 ps SS, 59.8 ps FF; flat timing FAILS setup -1.7 ps (slow func, u_port_xn/xi_flit[79], the only end), hold +7.6 ps; scan shift of every chain, X-propagation, Vt mix and feed points pass",-1.7,-1.7,7.6,,,,,top_flat_eco.rst
top-signoff-5,rtr_top,"whole sign-off of top-eco-24 at -j 4 with --record, alone, after port-signoff-9 in the same tree (140 min): SIGNOFF PASS, 29 checks, levels among them; setup +2.4 ps, hold +3.5 ps; drop VDD 1.54%, VSS 1.59%, VDDA 1.23% at 606.8 mW; mutants 28 of 30, control 16 of 20 (2 equivalent), six survivors",2.4,,3.5,,0,6741.2,30931,top_flat_eco.rst
handoff-5,both,"make handoff (with the hand-off check) on top-eco-24 and port-eco-2, its flat timing at 300 paths a group: every view present and every check passes; ten boundary paths through the partition's views agree with flat timing within 2 ps; flat timing in the hand-off -1.7 ps setup (slow func), +7.6 ps hold (fast func); the damaged copy fails as planted. handoff-4's flat reports of 20 paths a group held no path from a spine register into a partition on this layout, so the check had none to compare",-1.7,,7.6,,,,,top_flat_eco.rst
port-route-10,rtr_port,first form of the turn order (order of refusals decoded from a matrix of output pairs through each VC's output): setup -121.8 ps before its ECO against -28.4 ps for the netlist before the change; stopped,-121.8,-57682.2,,,,,,pass_turns.rst
port-route-11,rtr_port,the turn arbiter on registers; setup -22.7 ps before its ECO in the ECO's own timing,-22.7,-3390.8,17.2,,,,,pass_turns.rst
port-eco-3,rtr_port,"ECO of port-route-11 with the kept list of port-eco-2; 45,840 cells, 76.5%, SLVT 16.8%, routing clean; sign-off's slack passes (port-slack-6)",,,,,0,6787.5,45840,pass_turns.rst
port-slack-6,rtr_port,"sign-off's slack of port-eco-3: setup +1.3 ps, hold +7.3 ps at every corner",1.3,,7.3,,,,,pass_turns.rst
port-signoff-10,rtr_port,"whole sign-off of port-eco-3 at -j 4 with --record (90 min, beside the top's ECO runs): SIGNOFF FAIL, bench, coverage, mutants and gatesim on the passover run alone, whose intermittent_refused cases judged every older head a cycle off in sign-off's simulator; the other 24 checks pass",1.3,,7.3,,0,6724.9,32910,pass_turns.rst
model-1,both,"make model on commit 22321f4 (about 16 min on two threads): all 18 configurations give their expected result; alloc_three 322,234 states, alloc_three_all 1,266,796 states (bound 5) in 524 s",,,,,,,,pass_turns.rst
top-route-35,rtr_top,"the top on port-eco-3 from the netlist synthesized against port-eco-2's views; before its ECO setup -28.4 ps (slow), hold -32.0 ps (fast shift, the ECO's own view)",-28.4,-201.5,,,,,,pass_turns.rst
top-eco-26,rtr_top,"ECO of top-route-35 with no listed end: 51 setup changes, 341 hold buffers; flat setup -0.9 ps; sign-off's slack setup -0.4 ps at nic0_rx_flit[5], hold +1.3 ps (top-slack-33)",-0.4,,1.3,,0,,,pass_turns.rst
top-eco-27,rtr_top,"ECO with the ends of top-slack-33 and the flat func ends under 3 ps (3 setup, 102 hold): 53 setup changes, 402 hold buffers; flat +3.3 ps setup, +5.9 ps hold; sign-off's slack the same -0.4 ps (top-slack-34)",-0.4,,,,0,,,pass_turns.rst
top-eco-28,rtr_top,list corrected by top-slack-34 with a transition row on u_port_nic0/rx_flit[5] (aim 16 ps under the limit): its buffer sized and a second one beside it; the ECO's reading -5.6 ps; not judged further,,,,,0,,,pass_turns.rst
top-eco-29,rtr_top,"the same list with a transition room of 6 ps: the input buffer becomes BUFx6f (SLVT); sign-off's slack +2.9 ps setup, +1.4 ps hold (top-slack-35); flat +3.3 ps, +5.9 ps; superseded, since a clean build synthesizes the top against port-eco-3's views",2.9,,1.4,,0,7171.5,,pass_turns.rst
top-route-36,rtr_top,"the top synthesized again against port-eco-3's views (30,930 cells), as a clean build makes it; before its ECO setup -51.7 ps (slow), hold -49.1 ps (fast shift, the ECO's own view)",-51.7,-4413.1,-49.1,,,,,pass_turns.rst
top-eco-30,rtr_top,"ECO of top-route-36 with no listed end: 328 setup changes, 1,344 hold buffers; flat setup -14.8 ps; sign-off's slack setup -5.1 ps at 4 crossbar ends, hold -1.2 ps, 15 AXI read data outputs short of hold in shift (top-slack-36)",-5.1,-8.3,-8.2,,0,,,pass_turns.rst
top-eco-31,rtr_top,"ECO with the ends of top-slack-36 and the flat func ends of top-eco-30 (199 setup, 23 hold): flat -13.5 ps; sign-off's slack setup -2.5 ps at two crossbar ends, hold passes (top-slack-37)",-2.5,-3.1,1.1,,0,,,pass_turns.rst
top-eco-32,rtr_top,"list corrected by top-slack-37 and flat timing (229, 48): flat -8.5 ps; sign-off's slack setup -1.1 ps at nic0_tx_credit[6], where an ECO hold buffer drives the wire to the partition (top-slack-38)",-1.1,-1.1,,,0,,,pass_turns.rst
top-eco-33,rtr_top,"list corrected again (236, 48): flat -9.3 ps; sign-off's slack setup -0.9 ps at nic0_tx_credit[6] (top-slack-39)",-0.9,-0.9,,,0,,,pass_turns.rst
top-eco-34,rtr_top,"list corrected again (240, 48), ECO setup margin 7 ps so that a hold buffer leaving less goes: NIC0's goes; flat -6.2 ps; sign-off's slack setup -0.3 ps at nic1_tx_credit[6], hold +3.0 ps (top-slack-40)",-0.3,-0.3,3.0,,0,,,pass_turns.rst
top-eco-35,rtr_top,"list corrected again (249, 48), ECO setup margin 9 ps: 589 setup changes, 1,482 hold buffers, SLVT 22.3%, routing clean; flat setup -5.5 ps; sign-off's slack passes, +0.2 ps setup, +1.2 ps hold (top-slack-41)",0.2,,1.2,,0,,,pass_turns.rst
proof-3,rtr_port,"make proof on commit 8b15b6a with the miter's idle hint and old-record bits connected: the prove task fails in induction (unknown), its helpers not holding the pass-over set, hold counter, loss flag and turn ranks; reach and any_write give their expected verdicts; the same task failed at commit 4296d5c with those inputs left unconnected",,,,,,,,pass_turns.rst
port-signoff-11,rtr_port,"whole sign-off of port-eco-3 at -j 4 with --record on commit 92ea5f2: the passover run passes, 26 checks pass, but the gate-level compile of the synthesized netlist was killed for memory beside the top's whole run (top-signoff-6), and the run was stopped",1.3,,7.3,,0,,32910,pass_turns.rst
top-signoff-6,rtr_top,"whole sign-off of top-eco-35 at -j 4 with --record, started beside port-signoff-11: its coverage compile was killed for memory at 723 s, and the run was stopped",,,,,,,,pass_turns.rst
checks-12,both,"make -k checks on top-eco-35 and port-eco-3 (4 min): clock insertion FAILS, 664.8 ps max at u_regs.node_core[11] against 650 ps, 610.7 ps mean over 67,722 sinks; port-register skew 47.4 ps SS, 63.3 ps FF; flat timing FAILS setup -5.5 ps (slow func), hold +7.2 ps (fast func); scan shift of every chain, X-propagation, Vt mix (17.6% and 22.3% SLVT) and feed points pass",-5.5,-17.0,7.2,,,,,pass_turns.rst
handoff-6,both,"make handoff on top-eco-35 and port-eco-3 at 2,000 paths a group: every view present and every check passes; 12 boundary paths through the partition's views agree with flat timing within 10 ps; at 300 and 1,000 paths the setup paths into the partitions held no path from a spine register to compare",-5.5,,7.2,,,,,pass_turns.rst
top-signoff-7,rtr_top,"whole sign-off of top-eco-35 at -j 4 with --record, started 46 minutes after port-signoff-12: its switching-activity compile was killed for memory beside the partition's gate-level compile at 14 min, and the run was stopped",,,,,,,,pass_turns.rst
port-signoff-12,rtr_port,"whole sign-off of port-eco-3 at -j 4 with --record on commit 92ea5f2 (87 min): SIGNOFF FAIL, 26 checks pass; mutants 25 of 30 (at least 85%), three survivors in the turn logic; gatesim's compile of the synthesized netlist killed for memory beside top-signoff-7; setup +1.3 ps, hold +7.3 ps, 69.0 mW, drop 0.56%",1.3,,7.3,,0,6724.9,32910,pass_turns.rst
top-signoff-8,rtr_top,"whole sign-off of top-eco-35 at -j 4 with --record, started after the partition's compiles: stopped before its end, since its levels check needs a passing run of the partition; lock, placement, size, structure, design, grid and equivalence had passed",,,,,,,,pass_turns.rst
port-gatesim-1,rtr_port,"sign-off's gate-level check alone on port-eco-3 at -j 4, commit 3781086 (33 min): the final netlist passes every run from all four starts; the compile of the synthesized netlist was killed for memory (22 GB) beside top-layout-1 and the bench compiles of the new cases",,,,,,,,mutants.rst
top-layout-1,rtr_top,"sign-off's logic, layout and timing checks of top-eco-35 without the bench's checks, power and levels, at -j 3 on commit 3781086: size, structure, placement, equiv, grid, crossings, macros, slack, parasitics, electrical, corners, lvs, rtl and routing pass; stopped in drc, clocks, sdc, constrained and exceptions to free memory for the partition's run",,,,,,,,mutants.rst
port-signoff-13,rtr_port,"whole sign-off of port-eco-3 at -j 5 with --record on commit d18d522: its coverage compile (30 GB) was killed for memory beside a gate-level compile and top-layout-1, and the run was stopped",,,,,,,,mutants.rst
port-signoff-14,rtr_port,"whole sign-off of port-eco-3 at -j 5 with --record on commit d18d522 (86 min), the large compiles taken one at a time while free memory was below 12 GB: SIGNOFF PASS, 28 checks pass; mutants 27 of 30 (survivors 16, 19, 23), control 20 of 20; bench 12 runs with the age run; setup +1.3 ps, hold +7.3 ps, 69.0 mW, drop 0.56%",1.3,,7.3,,0,6724.9,32910,mutants.rst
port-mutants-5,rtr_port,"sign-off's design, bench and mutant checks alone on commit 30b4f36 (the turn_age cases over eleven VC pairs), -j 3, 26 min beside top-signoff-9: bench 12 runs pass; mutants 28 of 30 (survivors 16 and 23), control 20 of 20",,,,,,,,mutants.rst
top-signoff-9,rtr_top,"whole sign-off of top-eco-35 at -j 8 with --record on commit d18d522 (88 min), started as port-signoff-14 ended, the large compiles taken one at a time while free memory was below 12 GB and 16 GB of swap added: SIGNOFF PASS, 29 checks pass, levels reading port-signoff-14; mutants 27 of 30, control 15 of 20 (2 proved equivalent); setup +0.2 ps, hold +1.2 ps, 609.8 mW, drop VDD 1.55%, VSS 1.60%, VDDA 1.23%",0.2,,1.2,,0,,30930,mutants.rst
port-signoff-15,rtr_port,"whole sign-off of port-eco-3 at -j 5 with --record on commit c879e7b (80 min), the bench with the turn_age cases over eleven VC pairs, the large compiles taken one at a time while free memory was below 12 GB and 16 GB of swap added: SIGNOFF PASS, 28 checks pass; mutants 28 of 30 (survivors 16 and 23), control 20 of 20 (2 proved equivalent); bench 15 items, enter_crossing 3,198 Gb/s; setup +1.3 ps, hold +7.3 ps, 69.0 mW",1.3,,7.3,,0,6724.9,32910,mutants.rst
top-eco-36,rtr_top,"first form of the clock stage (NIC and Z delay cells BUFx4f SLVT, the register block's branch buffer sized to BUFx6f SLVT, row 0's tap wire routed again) and the timing ECO with the list of top-eco-35: 613 setup changes, 953 hold buffers, routing clean; not judged further",,,,,0,,,top_insertion.rst
checks-13,rtr_top,"make clock-insertion on top-eco-36 and port-eco-3: FAILS, 658.4 ps at u_regs.node_core[13], 608.4 ps mean; the 18 loads of row 0's rerouted tap wire 12 ps later than on top-eco-35; partitions at most 647.5 ps",,,,,,,,top_insertion.rst
top-eco-37,rtr_top,"the clock stage with Vt twins on the register block's branch (its tap wire kept) and the timing ECO with the list of top-eco-35: 610 setup changes, 990 hold buffers, SLVT 21.7%, routing clean",,,,,0,,,top_insertion.rst
checks-14,rtr_top,"make clock-insertion flat-timing on top-eco-37 and port-eco-3 (CHECK_PATH_COUNT=2000): clock insertion passes, 646.8 ps at NIC1's SRAM clocks, 608.8 ps mean; flat timing FAILS setup -14.6 ps (X- to NIC1, slow func), hold +7.2 ps",-14.6,,7.2,,,,,top_insertion.rst
top-eco-38,rtr_top,"timing ECO with the list corrected by the flat timing of top-eco-37 and top-slack-41 (272 setup, 50 hold ends): 624 setup changes, 990 hold buffers, routing clean",,,,,0,,,top_insertion.rst
checks-15,rtr_top,"make clock-insertion flat-timing on top-eco-38 and port-eco-3: clock insertion passes, 647.2 ps, 608.1 ps mean; flat timing FAILS setup -2.4 ps (X- to NIC1), hold +7.2 ps",-2.4,,7.2,,,,,top_insertion.rst
top-slack-42,rtr_top,"sign-off's slack of top-eco-38: setup +5.1 ps, hold +2.6 ps",5.1,,2.6,,,,,top_insertion.rst
top-eco-39,rtr_top,"timing ECO with the list corrected by top-slack-42 and the flat timing of top-eco-38 (274 setup, 61 hold ends): 626 setup changes, 996 hold buffers, SLVT 21.75%, routing clean",,,,,0,,,top_insertion.rst
checks-16,rtr_top,"make clock-insertion flat-timing on top-eco-39 and port-eco-3: clock insertion passes, 646.3 ps, 607.6 ps mean; flat timing FAILS setup -5.7 ps (X- to NIC1, whose rebuffer6511 the ECO sized from BUFx2 to BUFx10 in each of top-eco-37 to 39 for 37 ps in its own estimate before routing, while its own timing after routing read the end at 7.5 ps on top-eco-38 and 5.1 ps on top-eco-39, against 6.5 ps before), hold +7.2 ps",-5.7,,7.2,,,,,top_insertion.rst
top-slack-43,rtr_top,"sign-off's slack of top-eco-39: setup +3.3 ps, hold +3.3 ps",3.3,,3.3,,,,,top_insertion.rst
top-eco-40,rtr_top,"timing ECO with the list corrected by top-slack-43 and the flat timing of top-eco-39, setup margin 6 ps, hold 3 ps, 16 loads of slow drivers on failing flat paths for transition (293 setup, 61 hold ends): 646 setup changes, 13 transition changes, 996 hold buffers, SLVT 21.8%, routing and layout check clean",3.8,,3.5,,0,,60724,top_insertion.rst
checks-17,both,"make -k checks on top-eco-40 and port-eco-3: every check passes; clock insertion 648.8 ps at NIC1's SRAM clocks, 610.4 ps mean over 67,722 sinks; port-register skew 42.1 ps SS, 60.9 ps FF; flat timing setup +1.2 ps (slow func), hold +7.2 ps (fast func); scan shift, X-propagation, Vt mix (17.6% and 21.8% SLVT), feed points",1.2,,7.2,,,,,top_insertion.rst
top-slack-44,rtr_top,"sign-off's slack of top-eco-40: setup +3.8 ps, hold +3.5 ps",3.8,,3.5,,,,,top_insertion.rst
handoff-7,both,"make handoff on top-eco-40 and port-eco-3 at 2,000 paths a group: every view present and every check passes; 12 boundary paths through the partition's views agree with flat timing within 10 ps; flat timing in the hand-off +1.2 ps setup (slow func), +7.2 ps hold (fast func)",1.2,,7.2,,,,,top_insertion.rst
top-signoff-10,rtr_top,"whole sign-off of top-eco-40 at -j 8 with --record on commit 82f5487 (130 min), started as port-signoff-15 had ended and the top's ECO was closed, the large compiles taken one at a time while free memory was below 12 GB and 16 GB of swap added: SIGNOFF PASS, 29 checks pass, levels reading port-signoff-15; mutants 27 of 30, control 15 of 20 (2 proved equivalent), the survivors of top-signoff-9; setup +3.8 ps, hold +3.5 ps, 609.7 mW, drop VDD 1.55%, VSS 1.60%, VDDA 1.23%",3.8,,3.5,,0,6700.9,30930,top_insertion.rst
