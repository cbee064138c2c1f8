# Engineering change plan

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the detailed route with the typical corner too, at which sign-off
# judges the clock pins' slew. Extraction rewrites the wires it measures,
# which the detailed router then reads as hundreds of thousands of faults,
# so this session only plans the change and eco.tcl makes it on a fresh
# copy of the database.
# The first round plans from the detailed route, the second from the
# first round's routed result, which is timed again since the change
# stage may have routed every net again
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
set eco_input [dict get {1 5_2_route 2 5_3_eco} $eco_round]
set eco_before [dict get {1 5_3_eco_before 2 5_3_eco_round2} $eco_round]
set plan_file [dict get [list 1 $build_dir/5_3_eco_plan.txt 2 $build_dir/5_3_eco_plan_2.txt] $eco_round]
progress "engineering change plan of $top, round $eco_round, from $eco_input.odb"
set eco_corners [concat $timing_corners typical]
read_kit $eco_corners
read_db $build_dir/$eco_input.odb
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)

# Extract the routed wires, as the final stage does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$eco_before.spef
proc read_parasitics {} {
  global build_dir eco_corners eco_before
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/$eco_before.spef
  }
}
read_flow_constraints 1 read_parasitics
read_parasitics
report_stage $eco_before

# Limits of the change: clock pins over this slew at the typical corner,
# and signal pins over this one at the slow corner, each a few percent
# below sign-off's limits of 60 and 320 ps. Their drivers take the next
# larger drive in these families, or else a buffer beside the driver.
set eco_clock_slew_ps 57.0
set eco_signal_slew_ps 300.0
set eco_clock_buffer BUFx12f_ASAP7_75t_L
set eco_split_buffer BUFx4f_ASAP7_75t_L
set eco_upsizing {
  BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f
  ICGx5 ICGx6p67DC ICGx6p67DC ICGx8DC
}

# Next larger drive of a cell, or nothing
proc larger_cell {master} {
  global eco_upsizing
  foreach {from to} $eco_upsizing {
    if {[string match ${from}_* $master]} {
      return [string map [list $from $to] $master]
    }
  }
  return ""
}

# Late slew of a pin at the typical corner, in ps
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew in '$text'"
  }
  return [expr {max($rise, $fall)}]
}

# Database instance driving the net of a pin
proc pin_driver {pin} {
  set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [sta::sta_to_db_inst [get_cells -of_objects $output]]
}

set plan [open $plan_file w]

# Clock drivers whose sinks' slew at the typical corner leaves too little
# margin, each given the next larger drive
set clock_drivers [dict create]
set register_over [dict create]
set slow_registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [typical_slew $pin]
  if {$slew <= $eco_clock_slew_ps} {
    continue
  }
  set driver [pin_driver $pin]
  dict set clock_drivers [$driver getName] $driver
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    dict set register_over [$driver getName] 1
    dict lappend slow_registers [$driver getName] $pin
  }
  progress [format "clock pin %s at %.1f ps, driven by %s" [get_full_name $pin] $slew [$driver getName]]
}
dict for {name driver} $clock_drivers {

  # A leaf whose registers are slow and which also clocks macros gives the
  # macros a buffer of their own beside them. At the top, a leaf with two
  # register files hung on it carried 111.5 fF and gave its registers
  # 124.9 ps at TT even after the next larger drive.
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set macro_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      incr macro_loads
    }
  }
  if {$macro_loads && [dict exists $register_over $name]} {
    puts $plan [list isolate [$net getName] $eco_clock_buffer]
    progress "plan: $macro_loads macro clock pins on [$net getName] moved to a $eco_clock_buffer of their own"
    continue
  }
  set master [[$driver getMaster] getName]
  set larger [larger_cell $master]
  if {$larger ne ""} {
    puts $plan [list resize $name $larger]
    progress "plan: clock driver $name from $master to $larger"
    continue
  }

  # A leaf whose driver has no larger drive gives its slow registers a
  # buffer of their own, halfway along the wire to them. At the top, a
  # reset synchronizer by the west edge hung 81 um from its leaf buffer,
  # and its clock pin read 86.8 ps at TT on the strongest buffer.
  set pins {}
  if {[dict exists $slow_registers $name]} {
    foreach pin [dict get $slow_registers $name] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {![llength $pins]} {
    error "no larger cell than $master for clock driver $name, and no register of its own over the limit"
  }
  puts $plan [list split [$net getName] $eco_split_buffer $pins]
  progress "plan: [llength $pins] slow clock pins of [$net getName] moved to a $eco_split_buffer halfway to them"
}

# Signal nets whose slew at the slow corner comes within the margin of the
# limit. A larger drive where the family has one, else a buffer beside the
# driver; a delay cell keeps its cell that way, which its hold path needs.
set_max_transition $eco_signal_slew_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set text [sta::redirect_string_end]
set signal_nets [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  set driver [pin_driver $pin]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set signal_nets [$net getName] $driver
  progress "signal pin $name over $eco_signal_slew_ps ps, driven by [$driver getName]"
}
dict for {net_name driver} $signal_nets {
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  set larger [larger_cell $master]
  if {$larger ne ""} {
    puts $plan [list resize $name $larger]
    progress "plan: driver $name from $master to $larger"
  } else {
    puts $plan [list buffer $net_name]
    progress "plan: buffer on $net_name beside its driver, $name kept as $master"
  }
}

# Hold at the fast corner within the level's margin of failing, where the
# endpoint's setup has room: a delay cell ahead of the endpoint's pin.
# Timing repair at global route leaves a few such endpoints, such as the
# warp port's clock gate enables, whose gates the clock stage delays.
set eco_setup_room_ps 60.0

# A delay cell ahead of a macro pin drives some 10 fF, which at the top
# made it 156 ps slow at the slow corner where the plan had counted on
# less than the 60 ps of room above
set eco_macro_setup_room_ps 200.0
set eco_delay_cell HB1xp67_ASAP7_75t_R
# Read every path before asking for setup slack, which times again and
# frees the paths (reading one afterwards crashed the timer)
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin_ps \
  -group_path_count 2000 -endpoint_path_count 1] {
  lappend hold_ends [list [get_property $path endpoint] [get_property $path slack]]
}
foreach entry $hold_ends {
  lassign $entry pin slack
  if {[get_property $pin is_port]} {
    error [format "hold slack %.1f ps at the port %s, which a delay cell cannot mend here" $slack [get_full_name $pin]]
  }
  set setup [get_property $pin slack_max]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set room $eco_setup_room_ps
  if {[[$inst getMaster] isBlock]} {
    set room $eco_macro_setup_room_ps
  }

  # Leave a pin without room if its hold is met, and stop on one that misses
  if {$setup < $room} {
    if {$slack < 0} {
      error [format "hold slack %.1f ps at %s, whose setup slack of %.1f ps leaves no room" $slack [get_full_name $pin] $setup]
    }
    progress [format "plan: %s left at hold slack %.1f ps, since its setup slack of %.1f ps is below %.0f ps" \
      [get_full_name $pin] $slack $setup $room]
    continue
  }
  set pin_name [get_property $pin lib_pin_name]
  puts $plan [list delay [$inst getName] $pin_name $eco_delay_cell]
  progress [format "plan: %s ahead of %s/%s, hold slack %.1f ps, setup slack %.1f ps" $eco_delay_cell \
    [$inst getName] $pin_name $slack $setup]
}

close $plan
