# Detailed route stage

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the global route
progress "detailed route of $top on $::env(THREADS) threads"
open_stage $build_dir/5_1_global_route.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "$build_dir/5_1_global_route.odb holds no global route"
}

# Route. The seed is fixed, and results repeat exactly only at the same
# thread count, which the Makefile pins.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -or_seed $route_seed \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
set markers [drt::detailed_route_num_drvs]
progress "detailed route done, $markers violations"

# Antennas on the routed wires
if {[check_antennas -report_file $report_dir/5_2_antennas.txt]} {
  error "antenna violations after detailed route, see $report_dir/5_2_antennas.txt"
}
if {$markers > 0} {
  save_stage 5_2_route_failed
  error "detailed route left $markers violations, see $report_dir/5_2_route_drc.rpt"
}

estimate_parasitics -placement
report_stage 5_2_route
save_stage 5_2_route
