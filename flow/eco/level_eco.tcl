# Change round on the updated kit

source flow/common/setup.tcl
source flow/scripts/clock_tree.tcl
source flow/$level/scan.tcl

# Read the round's routed database with the updated kit, whose Liberty
# marks the banned cells dont_use
set input $::env(ECO_INPUT)
set spef $::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)
progress "change round of $top on the updated kit, from $input"
set eco_corners [concat $timing_corners typical]
read_kit $eco_corners
read_db $input
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$input holds no global route"
}

# Bar the banned cells by name too, so that no repair can choose one
set banned [dict create]
set channel [open $kit_dir/banned_cells.txt r]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set banned $line 1
  }
}
close $channel
set_dont_use [get_lib_cells [dict keys $banned]]

# Take out the fill, which the final stage places again
remove_fillers

# Time on the parasitics that the round's own session extracted with the
# updated rules
proc read_parasitics {} {
  global spef eco_corners
  foreach corner $eco_corners {
    read_spef -corner $corner $spef
  }
}
read_flow_constraints 1 read_parasitics
read_parasitics

# Record every cell and its master, to find the changed ones afterwards
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Keep the global route in step with the edits
global_route -start_incremental

# Output functions of a master, pin by pin
proc output_functions {master} {
  set functions {}
  foreach pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend functions [get_property $pin name] [string map {" " ""} [$pin function]]
    }
  }
  return [lsort -stride 2 $functions]
}

# Drive strength in a cell name, xp33 being 0.33
proc drive_strength {drive} {
  if {[string index $drive 0] eq "p"} {
    set drive 0$drive
  }
  return [string map {p .} $drive]
}

# Nearest allowed equivalent of a banned master. An SLVT flop, latch or
# clock gate becomes the same cell in LVT, whose footprint is the same. An
# xp33 drive becomes the weakest stronger drive of the same function and
# flavour, of the same width where one exists.
proc replacement {master} {
  global banned
  if {[regexp {^(\w+)_ASAP7_75t_SL$} $master -> cell]} {
    set candidate ${cell}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $candidate] ne "NULL" && ![dict exists $banned $candidate]} {
      return $candidate
    }
  }
  if {![regexp {^(\w+?)xp33_ASAP7_75t_(\w+)$} $master -> base flavour]} {
    error "no rule to replace the banned cell $master"
  }
  set functions [output_functions $master]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set best ""
  set best_key {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[dict exists $banned $name] || ![regexp "^${base}x(p?\\d+(?:p\\d+)?)_ASAP7_75t_$flavour\$" $name -> drive]} {
      continue
    }
    set strength [drive_strength $drive]
    if {$strength <= 0.33 || [output_functions $name] ne $functions} {
      continue
    }
    set other_width [expr {[[[ord::get_db] findMaster $name] getWidth] != $width}]
    if {$best eq "" || $other_width < [lindex $best_key 0] ||
        ($other_width == [lindex $best_key 0] && $strength < [lindex $best_key 1])} {
      set best $name
      set best_key [list $other_width $strength]
    }
  }
  if {$best eq ""} {
    error "no allowed cell of the function of $master"
  }
  return $best
}

# Swap every banned cell in place
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  set allowed [replacement $master]
  if {![$inst swapMaster [[ord::get_db] findMaster $allowed]]} {
    error "cannot swap [$inst getName] from $master to $allowed"
  }
  incr swapped
  progress "swapped [$inst getName] from $master to $allowed"
}
progress "$swapped banned cells swapped"

# Clock drivers whose registers' clock pins come within a few percent of
# sign-off's 60 ps at the typical corner, which the repair below leaves
# alone. Each takes the weakest drive of its own function and flavour
# that is at least a third stronger, or else the strongest, as the flow's
# change plan does. The kit's bar on clock gates is for synthesis and does
# not hold here.
set eco_clock_slew_ps 57.0
set clock_drivers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew in '$text'"
  }
  if {max($rise, $fall) > $eco_clock_slew_ps} {
    set driver_pin [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    if {$driver_pin eq ""} {
      error "clock pin [get_full_name $pin] has no driving cell"
    }
    set driver [$driver_pin getInst]
    dict set clock_drivers [$driver getName] $driver
    progress [format "clock pin %s at %.1f ps, driven by %s" [get_full_name $pin] [expr {max($rise, $fall)}] \
      [$driver getName]]
  }
}
dict for {name driver} $clock_drivers {
  set master [[$driver getMaster] getName]
  if {![regexp {^(\w+?)x(p?\d+(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_(\w+)$} $master -> base drive variant flavour]} {
    error "cannot read the drive of clock driver $name, a $master"
  }
  set strength [drive_strength $drive]
  set functions [output_functions $master]
  set candidates {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set other [get_name $cell]
    if {[dict exists $banned $other] ||
        ![regexp "^${base}x(p?\\d+(?:p\\d+)?)\[A-Za-z\]*_ASAP7_75t_$flavour\$" $other -> other_drive]} {
      continue
    }
    set other_strength [drive_strength $other_drive]
    if {$other_strength > $strength && [output_functions $other] eq $functions} {
      lappend candidates [list $other_strength $other]
    }
  }
  set candidates [lsort -unique -real -index 0 $candidates]
  while {[llength $candidates] > 1 && [lindex $candidates 0 0] < 4.0 / 3.0 * $strength} {
    set candidates [lrange $candidates 1 end]
  }
  set larger ""
  foreach candidate $candidates {
    if {[$driver swapMaster [[ord::get_db] findMaster [lindex $candidate 1]]]} {
      set larger [lindex $candidate 1]
      break
    }
  }
  if {$larger eq ""} {
    error "no stronger cell than $master for clock driver $name"
  }
  progress "clock driver $name from $master to $larger"
}

# Repair slew, capacitance and fanout, then setup and hold, with allowed
# cells only. Pin swaps, clones and buffer removal are left out, since each
# rewires a cell that keeps its master, and its nets would keep their old
# wires. The setup margin is the flow's reserve, kept where the repair
# can keep it.
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization_pct \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_hold

# Find the new and resized cells
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    incr added
    dict set changed $name $inst
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
    dict set changed $name $inst
  }
}
set resized [expr {$resized - $swapped - [dict size $clock_drivers]}]
progress "[dict size $clock_drivers] clock drivers resized, $added cells added and $resized resized by the repair"

# Legalize the changed cells alone, every other cell locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the nets of the changed cells again
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Destroy every signal wire, to be routed again on the guides
proc destroy_signal_wires {} {
  global block touched
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
    }
  }
  progress "every signal wire destroyed, to be routed again on the global route's guides"
}

# At a level that holds hardened partitions, route the whole level again in
# the first round, as the flow's change stage does there. Routed again
# alone, new buffers' long wires in the 12 um channels between the
# partitions kept hundreds of shorts.
set round $::env(ECO_ROUND)
set holds_blocks [expr {[info exists block_names] && [llength $block_names] > 0}]
set full_route [expr {$holds_blocks && $round == 1}]
if {$full_route} {
  destroy_signal_wires
}

# Route them in detail. A pin of an untouched net that has lost its access
# point (DRT-1231) stops the router, so that net is routed again too, at
# most three times.
set markers 0
for {set attempt 1} {[dict size $touched]} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed $route_seed \
      -droute_end_iter $route_iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    set markers [drt::detailed_route_num_drvs]
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt == 3} {
    error $message
  }
  global_route -start_incremental
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    progress "$pin has no access point, so [$net getName] is routed again too"
  }
  global_route -end_incremental
}

# Route a later round's level with partitions again in full, once, when its
# changed nets alone did not route clean
if {$markers > 0 && $holds_blocks && !$full_route} {
  progress "$markers violations on the changed nets alone, so the whole level is routed again"
  destroy_signal_wires
  detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1
  set markers [drt::detailed_route_num_drvs]
}
progress "[dict size $touched] nets routed again, $markers violations"

# Write the round's figures
set channel [open $report_dir/$output.changes.txt w]
puts $channel "banned_cells_swapped $swapped"
puts $channel "clock_drivers_resized [dict size $clock_drivers]"
puts $channel "cells_added $added"
puts $channel "cells_resized $resized"
puts $channel "nets_rerouted [dict size $touched]"
puts $channel "routing_violations $markers"
close $channel

if {[check_antennas -report_file $report_dir/${output}_antennas.txt]} {
  error "antenna violations after the change, see $report_dir/${output}_antennas.txt"
}
if {$markers > 0} {
  save_stage ${output}_failed
  error "the change left $markers routing violations, see $report_dir/${output}_drc.rpt"
}
save_stage $output
