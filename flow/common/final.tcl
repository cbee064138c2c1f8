# Final stage

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the routed database after its engineering change
progress "final database of $top"
read_kit
read_db $build_dir/5_3_eco.odb
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Database, netlist without physical cells, and DEF, all before extraction
set physical_cells {}
foreach pattern [concat $fill_cells $tap_cell] {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend physical_cells [get_name $cell]
  }
}
write_db $build_dir/6_final.odb
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/6_final.v
write_def $build_dir/6_final.def
progress "saved $build_dir/6_final.odb, .v and .def"

# Views that the GDS stream reads beside the DEF, with the layouts of the
# hardened blocks that the level holds
set layouts $cell_gds
if {[info exists block_gds]} {
  set layouts [concat $layouts $block_gds]
}
set channel [open $build_dir/6_final.layout_views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs [macro_lefs]] {
  puts $channel "lef $lef"
}
foreach gds $layouts {
  puts $channel "gds $gds"
}
close $channel

# Extract parasitics with the kit's rules, which give one set for every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
progress "extracted parasitics into $build_dir/6_final.spef"

# Time both corners on the extracted parasitics. The parasitics are read
# again after the constraints, whose loads they would otherwise miss.
proc read_parasitics {} {
  global build_dir timing_corners
  foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/6_final.spef
  }
}
read_flow_constraints 1 read_parasitics
read_parasitics
report_clock_tree 6_final
report_stage 6_final
