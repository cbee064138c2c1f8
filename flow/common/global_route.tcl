# Global route stage

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the clock tree
progress "global route of $top"
open_stage $build_dir/4_cts.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, with a congestion report for the viewer
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

# Electrical repair on the routed wires, with a margin for the extracted
# parasitics, which load a net more than the estimate
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt

# Setup and hold at both corners on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization_pct
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt
progress "setup and hold repair done"

# Slew of the hold cells, whose drive is weak, then hold once more
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_slew.rpt

# Antennas, by the technology's rules. The kit has no diode cell, so the
# repair moves wires up a layer instead.
if {[check_antennas -report_file $report_dir/5_1_antennas.txt]} {
  repair_antennas -jumper_only
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  if {[check_antennas -report_file $report_dir/5_1_antennas_repaired.txt]} {
    error "antenna violations remain after repair, see $report_dir/5_1_antennas_repaired.txt"
  }
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree 5_1_global_route
report_stage 5_1_global_route
save_stage 5_1_global_route
