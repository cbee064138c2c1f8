# Change timing on the updated kit

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the round's database with the updated kit's Liberty. The typical
# corner is read as well, since sign-off judges clock slew there.
set input $::env(ECO_INPUT)
set name $::env(ECO_NAME)
progress "timing of $top on the updated kit, $input"
set eco_corners [concat $timing_corners typical]
read_kit $eco_corners
read_db $input
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)

# Extract with the updated rules in this session alone, since extraction
# rewrites the wires that a later detailed route would read
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$name.spef
progress "extracted parasitics into $build_dir/$name.spef"

proc read_parasitics {} {
  global build_dir eco_corners name
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Count the banned cells that the database still holds
set banned [dict create]
set channel [open $kit_dir/banned_cells.txt r]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set banned $line 1
  }
}
close $channel
set banned_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr banned_count
  }
}
progress "$banned_count banned cells in $input"

# Time the flow's view, functional with the scan enable free, which the
# repair reads, with every report of the flow's stages
read_flow_constraints 1 read_parasitics
read_parasitics
report_stage $name

# Time each mode of sign-off at the slow and fast corners, with the
# register budgets chosen on ideal clocks first as the flow does
set channel [open $report_dir/$name.figures.txt a]
puts $channel "banned_cells $banned_count"
foreach mode {func shift} {
  set ::clock_tree_built 0
  read_constraints $mode
  set_propagated_clock [all_clocks]
  read_parasitics
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  read_parasitics
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      puts $channel [format "%s_%s_%s_wns_ps %.1f" $mode $check $corner $worst]
      puts $channel [format "%s_%s_%s_tns_ps %.1f" $mode $check $corner $total]
      progress [format "%s: %s mode, %s at the %s corner, worst %.1f ps, total negative %.1f ps" \
        $name $mode $check $corner $worst $total]
    }
  }
  report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $report_dir/$name.$mode.timing.txt

  # List the functional endpoints that end below the setup reserve at the
  # slow corner
  if {$mode eq "func"} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set reserve_channel [open $report_dir/$name.below_reserve.txt w]
    puts $reserve_channel [format "# functional endpoints below the %.0f ps setup reserve at the slow corner" $setup_margin]
    foreach path $paths {
      puts $reserve_channel [format "%8.1f %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    close $reserve_channel
    puts $channel "func_setup_slow_below_reserve [llength $paths]"
    progress [format "%s: %d functional endpoints below the %.0f ps setup reserve at the slow corner" \
      $name [llength $paths] $setup_margin]
  }
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report_dir/$name.$mode.timing.txt
}

# Clock pins' slew at the typical corner, the worst of them
set worst_clock_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew in '$text'"
  }
  set worst_clock_slew [expr {max($worst_clock_slew, $rise, $fall)}]
}
puts $channel [format "clock_slew_typical_ps %.1f" $worst_clock_slew]
close $channel
progress [format "%s: worst clock pin slew %.1f ps at the typical corner" $name $worst_clock_slew]
