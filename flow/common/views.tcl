# Abstract and timing views

source flow/common/setup.tcl
source flow/$level/scan.tcl
source flow/scripts/clock_tree.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# One corner in this session, since with several loaded every view would
# get the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
progress "$corner timing view of $top"
read_kit $corner
read_db $build_dir/6_final.odb

# Constraints without the input drivers, which write_timing_model would
# otherwise count into every arc
set view_sdc $view_dir/$level.views.sdc
set channel [open constraints/$level.sdc r]
set text [read $channel]
close $channel
set channel [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

# Read the parasitics with ideal clocks first, so that the budgets'
# reference register is chosen on them, then the constraints with the tree
# built, then the parasitics again, since they must follow the loads. The
# scan enable is left free, so that the view holds the shift arcs as well
# as the functional ones.
read_constraints func $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints func $view_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
read_spef $build_dir/6_final.spef

# Liberty view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $top $view_dir/${level}_$corner.lib
progress "wrote $view_dir/${level}_$corner.lib"

# Abstract, written once, with the slow view, and beside it the mean
# insertion delay of the registers, which the top balances its tree to
if {$corner eq [lindex $timing_corners 0]} {
  set latency [mean_register_arrival]
  set channel [open $view_dir/${level}_clock.txt w]
  puts $channel [format "latency_mean_ps %.1f" $latency]
  close $channel
  progress [format "mean register clock arrival %.1f ps at the %s corner" $latency $corner]

  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  progress "wrote $view_dir/$level.lef"
}
