run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
top_placement,hsw_top,3_place,101.9,0.0,-10.9,n/a (no global route),n/a (not routed),3923,"SS setup with ideal clocks on pre-route partition views (placed partition of 18:52); hold at FF before the clock tree; area is the top's standard cells without taps; die 230.256 x 181.710 um; early sign-off PARTIAL"
trial_netlist,hsw_partition,4_cts,45.6,0.0,8.1,n/a (not routed),n/a (not routed),3726,"SS setup after the clock tree and repair; hold at FF; area is standard cells after placement; utilization 56.4%"
partition_route_dense_corner,hsw_partition,5_2_route (stopped),0.9,0.0,7.8,0,446,3877,"SS setup and FF hold at global route; detailed route stopped after 25 passes with all violations within 12 um of the pin corner; area is standard cells (design area less macros)"
partition_first_pass_1,hsw_partition,signoff,56.7,0.0,5.7,0,0,3845,"extracted, SS setup and FF hold; SIGNOFF FAIL on ir (1.049%), clock slew (63.6 ps at TT), slew (5 pins) and gatesim (top RTL assertion); see partition_first_pass.rst"
partition_first_pass,hsw_partition,signoff,49.1,0.0,8.2,0,0,3833,"make signoff from stale stamps, 47 min; extracted, SS setup and FF hold; latency 170.6 ps, skew 52.9 ps, IR 0.53%, SLVT 0.04%, utilization 60.9%; SIGNOFF FAIL on gatesim (top RTL assertion, pending) and record"
first_full_pass_partition,hsw_partition,signoff,32.9,0.0,6.8,0,0,3863,"make gds-hsw_partition views-hsw_partition on eight threads, engineering change of 2 clock drivers and 5 buffers; extracted, SS setup and FF hold; latency 172.2 ps, skew 55.5 ps, clock slew 54.4 ps at TT, IR 0.53%, SLVT 0.1%, utilization 61.4%; SIGNOFF PASS; see first_full_pass.rst"
first_full_pass_top,hsw_top,signoff,22.1,0.0,0.2,0,0,4236,"make gds-hsw_top on the partition's routed views, change of 11 clock leaves, 2 input buffers, 4 buffers and 1 delay cell; extracted, SS setup and FF hold; IR 1.40% VDD and 1.73% VSS, SLVT 10.7%; SIGNOFF FAIL on clocks (124.9 ps at TT), gatesim (synthesized netlist) and structure (unread inputs, since allowed); see first_full_pass.rst"
rebuild_partition,hsw_partition,signoff,32.7,0.0,8.3,0,0,3861,"extracted, SS setup and FF hold; SIGNOFF PASS; skew 62.8 ps; see rebuild_pass.rst"
rebuild_top,hsw_top,signoff,43.5,0.0,7.7,0,0,4217,"extracted on the partition's routed views, SS setup and FF hold; SIGNOFF PASS; flat timing skew 77.9 ps and insertion 390.5 ps at SS; see rebuild_pass.rst"
outline_partition,hsw_partition,signoff,33.9,0.0,6.7,0,0,3857,"make signoff from a clean clone of 0d01a1e (build A); extracted, SS setup and FF hold; SIGNOFF PASS once the record was renewed from build B, equal by DEF digest at every stage; die 86.886 x 86.400 um, 54.0% at the start of placement; see outline_pass.rst"
outline_top,hsw_top,5_2_route (stopped),29.7,0.0,4.7,0,10,n/a (not routed),"make signoff from a clean clone of 0d01a1e (build A); SS setup and FF hold at global route; detailed route stopped after about 20 passes with 10 violations, 7 of them M5 spacing between north-edge pins and register-file straps; die 234.252 x 184.950 um; see outline_pass.rst"
outline_top_pins,hsw_top,5_2_route,33.2,0.0,6.5,0,0,n/a (not extracted),"top rebuilt from its floorplan with south and north M5 pins moved off the straps, on build A's partition; SS setup and FF hold after detailed route with estimated parasitics; 0 violations after 5 passes, 3,045 s; change stage and sign-off not run; see outline_pass.rst"
clean_c_partition,hsw_partition,signoff,33.9,0.0,6.7,0,0,3857,"make signoff from a clean clone of df89551 (build C); final database equal by SHA-256 to build A's; extracted, SS setup and FF hold; SIGNOFF PASS and release bars passed; see eco_pass.rst"
trial_d_top,hsw_top,signoff,31.4,0.0,6.1,0,n/a (no GDS written),4228,"trial build D on build A's partition, scripts of b51bcbb, second change round and final stage by hand; SIGNOFF FAIL on static IR drop (2.06% on VDD), drc and lvs not run for want of a GDS; flat timing setup +27.1 ps, hold +7.4 ps, insertion 397.7 ps, skew 81.1 ps; see eco_pass.rst"
eco_partition,hsw_partition_eco,signoff,24.4,0.0,9.9,0,0,3861,"change on the updated kit in trial build D: 0 banned cells, 37 added, 10 resized, 94 nets routed again; SIGNOFF PASS, release bars passed; see eco_pass.rst"
eco_top,hsw_top_eco,signoff,18.9,0.0,8.6,0,0,4228,"change on the updated kit in trial build D: nothing missed, no cell changed, 3 endpoints below the 20 ps reserve; SIGNOFF FAIL on static IR drop (2.07% on VDD); flat timing setup +14.9 ps, hold +9.9 ps, insertion 410.7 ps, skew 83.6 ps; see eco_pass.rst"
clean_f_partition,hsw_partition,signoff,33.9,0.0,6.7,0,0,3857,"make signoff from a clean clone of fa35814 (build F); final database equal by SHA-256 to builds A and C; SIGNOFF PASS and release bars passed; see release_pass.rst"
release_top,hsw_top,signoff,35.3,0.0,10.5,0,0,4230,"trial build E, equal byte for byte to build F's top; BUFx4f register-file clock buffers; static IR drop 1.89% on VDD; SIGNOFF PASS and release bars passed (30 checks); flat timing setup +31.2 ps, hold +7.4 ps, insertion 400.7 ps, skew 83.4 ps; see release_pass.rst"
clean_f_partition_eco,hsw_partition_eco,signoff,24.4,0.0,9.9,0,0,3861,"change on the updated kit in build F: 0 banned cells, 37 added, 10 resized, 94 nets routed again; SIGNOFF PASS, release bars passed; see release_pass.rst"
clean_f_top_eco,hsw_top_eco,signoff,29.0,0.0,8.6,0,0,4230,"change on the updated kit in build F: 0 banned cells, 9 added, 1 resized, every signal net routed again; IR 1.90% on VDD; SIGNOFF PASS, release bars passed (31 checks); flat timing setup +22.9 ps, hold +8.6 ps, insertion 412.8 ps, skew 84.7 ps; make signoff wall time 19201 s; see release_pass.rst"
clean_f_top,hsw_top,signoff,35.3,0.0,10.5,0,0,4230,"make signoff from a clean clone of fa35814 (build F), equal byte for byte to trial build E's top; signed off again after the release with --record, which renewed the top's rows of signoff.csv (SIGNOFF PASS, 29 checks with the record written); the change's rows were renewed the same way from the database of clean_f_top_eco (SIGNOFF PASS, 30 checks); static IR drop 1.89% on VDD; see release_pass.rst"
warp_stall_trial,hsw_top_warp_stall,5_3_eco (first round),n/a (not timed),n/a (not timed),n/a (not timed),n/a (incremental global route reports none),1 (router: M3 spacing to a VSS via pad),n/a,"release 1.1 change on build F's updated-kit top before the nearest-copy step: 69 endpoints changed, 34 registers and 777 cells added, 501 removed, every signal net routed again; one violation left after three kinds of mend; see warp_stall_trial.rst"
warp_stall_copies,hsw_top_warp_stall,5_3_eco (first timing round),26.5,0.0,10.9,n/a (incremental global route reports none),0,n/a,"release 1.1 change at commit 2d2960b with new cells' inputs on the nearest buffered copy: full route 0 violations, 30611 nets routed again; first round timed in the flow's view after extraction with the updated rules, 59 slew violations sent to a repair round; not signed off; see warp_stall_trial.rst"
warp_stall_enable,hsw_top_warp_stall,signoff,22.2,0.0,11.9,0,1 (V0.M1.AUX.3 in a drawn window),4266,release 1.1 change at commit 76c91da with scan enable buffers of its own: first timing round clean; SIGNOFF FAIL on electrical (seven reg_addr ports met new logic without their input buffer) and drc (an M1 wire across an OR2x2 pin at its V0); the same marker alone in a second draw of windows; see warp_stall_change.rst
warp_stall_change,hsw_top_warp_stall,signoff,26.9,0.0,11.8,0,0,4266,"release 1.1 change at commit cefb8a9 on build F's updated-kit top: 817 cells added, 501 removed, 0 resized or moved, 20072 nets routed again (sign-off's frozen figures); first timing round clean, no repair round; SIGNOFF PASS 30 checks with --record, release run PASS 31; flat timing setup +20.5 ps SS, hold +9.9 ps FF, insertion 418.0 ps, skew 86.6 ps; static IR drop 1.90% on VDD; see warp_stall_change.rst"
clean_signoff_g,hsw_top_warp_stall,signoff (make signoff),26.9,0.0,11.8,0,0,4266,"make signoff of commit 877710d from a clean clone, eight threads: four-state simulations of both releases, then both closures and release 1.1; every level and check passed in 23832 s (bound 25200 s); every sign-off figure equal to build F's; release 1.1 change stage 5173 s bounds it; see clean_signoff_build_g.rst"
kit_rules_build_h,hsw_top,signoff (make signoff),37.2,0.0,10.3,0,0,4229,"build H in the project folder with the core_clk pin one M7 track wide and the final stage lengthening M3 via pads beside signal wires (commit d59d72c): partition SIGNOFF PASS 29 (+33.9/+6.7 ps, as build G), its change PASS 30 (+24.4/+9.9), frozen top PASS 30 with the kit rules deck over the whole die, 0 markers at each; pads lengthened 1390, 2 and 1167; the first partition sign-off failed routing on 38 keepout markers of an earlier pad patch; see kit_rules_build_h.rst"
kit_rules_build_h_eco,hsw_top_eco,signoff,14.5,0.0,6.8,0,0,4230,"build H, top change on the updated kit from build H's frozen top (commit d59d72c): 9 cells added, every signal net routed again, 319 more M3 via pads lengthened; SIGNOFF PASS 31 with the kit rules deck, 0 markers; setup under the 20 ps reserve at SS at buffer_read_address[5] and [3] from warp_out_ready, 21.2 ps before the change's full route (build G +29.0 ps); flat timing setup +9.5 ps SS, hold +6.8 ps FF; IR 1.90% on VDD; see kit_rules_build_h.rst"
kit_rules_build_h_warp_stall,hsw_top_warp_stall,signoff,21.9,0.0,10.7,0,0,4266,"build H, release 1.1 change from build H's updated-kit top (commit d59d72c): 817 cells added, 501 removed, 0 resized or moved, 20275 nets routed again, 178 more M3 via pads lengthened; first timing round clean; SIGNOFF PASS 31 with the kit rules deck, 0 markers; drc --seed 6 PASS 4/4; flat timing setup +16.0 ps SS, hold +9.9 ps FF; IR 1.90% on VDD; see kit_rules_build_h.rst"
m1_via_in_pin_probe,hsw_partition,5_2_route (scratch),n/a (not extracted),n/a,n/a,0,0 router violations,n/a,"scratch detailed route of build H's partition from its global route with -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1: 12 min 3 s against 19 min 9 s, wire +0.2%; kit rules deck M1 gaps 148 (all M1.S.2) against 8221; not adopted in the flow; see kit_rules_build_h.rst"
