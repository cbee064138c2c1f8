# Functional change of the top on the updated kit

source flow/common/setup.tcl
source flow/scripts/clock_tree.tcl
source flow/$level/scan.tcl

# Read the start database with the updated kit
set input $::env(ECO_INPUT)
set edits $::env(ECO_EDITS)
set start_chains $::env(ECO_START_CHAINS)
set output $::env(ECO_OUTPUT)
progress "functional change of $top on the updated kit, from $input"
set eco_corners [concat $timing_corners typical]
read_kit $eco_corners
read_db $input
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "$input holds no global route"
}

# Take out the fill, which the final stage places again
remove_fillers

# Keep the global route in step with the edits
global_route -start_incremental

# Read the edit list
set removed {}
set registers {}
set cells {}
set connections {}
set reconnections {}
set channel [open $edits r]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    remove_cell { lappend removed [lindex $words 1] }
    add_register { lappend registers [lrange $words 1 2] }
    add_cell { lappend cells [lrange $words 1 2] }
    connect { lappend connections [lrange $words 1 3] }
    reconnect { lappend reconnections [lrange $words 1 3] }
    default { error "unknown edit '$line' in $edits" }
  }
}
close $channel
progress "[llength $removed] cells to remove, [llength $registers] registers and [llength $cells] cells to add"

# Find a net by name, creating a new one of the change
proc change_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match warp_stall_net_* $name]} {
      error "net $name is not in the start database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Find a cell by name or stop
proc change_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  return $inst
}

# Remove the cells that only the old cones read, and then the nets left
# with nothing on them
set old_nets [dict create]
foreach name $removed {
  set inst [change_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set old_nets [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
}
progress "[llength $removed] cells removed"

# Add the new registers as scan flops and the new cone cells
set scan_master [dict create DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]
set new_insts {}
set new_registers {}
foreach entry $registers {
  lassign $entry name master
  if {![dict exists $scan_master $master]} {
    error "no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_master $master]] $name]
  lappend new_insts $inst
  lappend new_registers $inst
}
foreach entry $cells {
  lassign $entry name master
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  lappend new_insts [odb::dbInst_create $block $cell_master $name]
}

# Connect the new cells and move the changed endpoints to the new cones
foreach entry $connections {
  lassign $entry name pin net_name
  set iterm [[change_inst $name] findITerm $pin]
  $iterm connect [change_net $net_name]
}
foreach entry $reconnections {
  lassign $entry name pin net_name
  set iterm [[change_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] $old
  }
  $iterm disconnect
  $iterm connect [change_net $net_name]
}
set dead 0
dict for {name net} $old_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dead
  }
}
progress "[llength $connections] pins connected, [llength $reconnections] endpoints moved, $dead dead nets removed"

# Place each new cell at the mean of the cells it connects to, repeated so
# that cells reached only through other new cells settle between them.
# Nets of more than 24 pins, such as the reset and scan enable trees' roots,
# span the die and are left out.
proc settle_positions {} {
  global new_insts position
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $position $other_name]} {
            set xy [dict get $position $other_name]
            if {$xy eq ""} {
              continue
            }
          } else {
            set xy [$other_inst getLocation]
          }
          set sum_x [expr {$sum_x + [lindex $xy 0]}]
          set sum_y [expr {$sum_y + [lindex $xy 1]}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + [$box xMin]}]
          set sum_y [expr {$sum_y + [$box yMin]}]
          incr count
        }
      }
      if {$count} {
        dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
}
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] {}
}
settle_positions

# Nets that carry a net's value through non-inverting buffers of the start
# database, the net itself first
proc buffer_copies {net} {
  global position
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $position [$inst getName]] ||
          ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $copies $out] < 0} {
        lappend copies $out
        lappend queue $out
      }
    }
  }
  return $copies
}

# Place of a net's driver, a cell or a port
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Hang each input of a new cell on the copy of its value that lies nearest
# the cell's other connections. The flow's repair carries many register
# outputs across the die through buffers, and the old cones read the copy
# beside them. Read at the register itself, an inverter reading a flop of
# the south channel settled half-way to the west arm, and its wire crossed
# the centre junction where the full route then left a violation. A port's
# own net is never chosen, since every port meets logic through its buffer
# (seven reg_addr inputs of the decode of 0x002C read their ports directly
# otherwise).
set moved_inputs 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
        [string match warp_stall_* [$net getName]]} {
      continue
    }
    set copies [buffer_copies $net]
    if {[llength $copies] < 2} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other_iterm [$inst getITerms] {
      set other_net [$other_iterm getNet]
      if {$other_iterm eq $iterm || $other_net eq "NULL" || [$other_net isSpecial] ||
          [$other_net getSigType] eq "CLOCK" || [llength [$other_net getITerms]] > 24} {
        continue
      }
      foreach other [$other_net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq [$inst getName]} {
          continue
        }
        if {[dict exists $position $other_name]} {
          set xy [dict get $position $other_name]
        } else {
          set xy [[$other getInst] getLocation]
        }
        if {$xy ne ""} {
          set sum_x [expr {$sum_x + [lindex $xy 0]}]
          set sum_y [expr {$sum_y + [lindex $xy 1]}]
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set best ""
    set best_distance 0
    foreach copy $copies {
      if {[llength [$copy getBTerms]]} {
        continue
      }
      set xy [driver_place $copy]
      if {$xy eq ""} {
        continue
      }
      set distance [expr {abs([lindex $xy 0] - $target_x) + abs([lindex $xy 1] - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
settle_positions
progress "$moved_inputs inputs of new cells moved to a nearer buffered copy of their value"
foreach inst $new_insts {
  set xy [dict get $position [$inst getName]]
  if {$xy eq ""} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}
progress "[llength $new_insts] new cells placed beside the cells they connect to"

# Find the core_clk chain flop nearest the new registers, and insert the
# new registers after it, nearest first
set sum_x 0.0
set sum_y 0.0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $new_registers]}]
set centre_y [expr {$sum_y / [llength $new_registers]}]
set chain_lines {}
set channel [open $start_chains r]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    lappend chain_lines $line
  }
}
close $channel
set anchor ""
set best 0
foreach line $chain_lines {
  lassign [split $line "\t"] port clock name
  if {$clock ne "core_clk"} {
    continue
  }
  lassign [[change_inst $name] getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$anchor eq "" || $distance < $best} {
    set anchor $name
    set best $distance
  }
}
if {$anchor eq ""} {
  error "no core_clk scan chain in $start_chains"
}
set anchor_inst [change_inst $anchor]
set next_si ""
set anchor_out [[$anchor_inst findITerm QN] getNet]
foreach iterm [$anchor_out getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    set next_si $iterm
  }
}
set next_port ""
if {$next_si eq ""} {
  if {![llength [$anchor_out getBTerms]]} {
    error "scan flop $anchor drives no scan input and no scan output"
  }
  set next_port [lindex [$anchor_out getBTerms] 0]
}
set order {}
set remaining $new_registers
lassign [$anchor_inst getLocation] x y
while {[llength $remaining]} {
  set nearest ""
  foreach inst $remaining {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  lassign [$nearest getLocation] x y
}

# Stitch them in
set previous $anchor_out
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    [$inst findITerm QN] connect $previous
  }
}
if {$next_si ne ""} {
  $next_si disconnect
  $next_si connect $previous
} else {
  $next_port disconnect
  $next_port connect $previous
}
progress "[llength $order] new scan flops stitched after $anchor"

# Write the change's chain report, the start's with the new flops after the anchor
set channel [open $report_dir/scan_chains.txt w]
foreach line $chain_lines {
  puts $channel $line
  lassign [split $line "\t"] port clock name
  if {$name eq $anchor} {
    foreach inst $order {
      puts $channel "$port\t$clock\t[$inst getName]"
    }
  }
}
close $channel
progress "wrote $report_dir/scan_chains.txt"

# Find the anchor's scan enable buffer. Hung on the anchor's own enable
# net, the new flops' enable pins broke the slew limit there (505 ps
# against 320), so each clock leaf's flops get a copy of that buffer on
# the same parent net.
set enable_net [[$anchor_inst findITerm SE] getNet]
set enable_driver [net_driver $enable_net]
if {$enable_driver eq "" || ![string match BUF* [[[$enable_driver getInst] getMaster] getName]]} {
  error "the anchor's scan enable net [$enable_net getName] is not driven by a buffer"
}
set enable_inst [$enable_driver getInst]
set enable_parent [[$enable_inst findITerm A] getNet]

# Clock the new flops from ungated core_clk leaves of their own, each a copy
# of the anchor's leaf buffer on the same parent net, at most 16 sinks a leaf
set leaf_net [[$anchor_inst findITerm CLK] getNet]
set leaf_buffer [ungated_buffer $leaf_net]
if {$leaf_buffer eq ""} {
  error "the anchor's clock leaf [$leaf_net getName] is gated or not buffered"
}
set leaf_inst [$leaf_buffer getInst]
set parent [[$leaf_inst findITerm A] getNet]
set root_net $parent
while {![llength [$root_net getBTerms]]} {
  set root_net [[[net_driver $root_net] getInst] findITerm A]
  set root_net [$root_net getNet]
}
if {[[lindex [$root_net getBTerms] 0] getName] ne "core_clk"} {
  error "the anchor's clock leaf is not on core_clk"
}
set leaf_sinks 16
set leaves [expr {([llength $order] + $leaf_sinks - 1) / $leaf_sinks}]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $order]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set first [expr {$leaf * [llength $by_x] / $leaves}]
  set last [expr {($leaf + 1) * [llength $by_x] / $leaves - 1}]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] warp_stall_clock_buffer_$leaf]
  set net [odb::dbNet_create $block warp_stall_clock_net_$leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [lrange $by_x $first $last] {
    [$inst findITerm CLK] connect $net
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {$last - $first + 1}]
  $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  progress "clock leaf warp_stall_clock_net_$leaf: $count flops, a [[$leaf_inst getMaster] getName] on [$parent getName]"

  # Enable buffer of this leaf's flops
  set enable_buffer [odb::dbInst_create $block [$enable_inst getMaster] warp_stall_scan_enable_buffer_$leaf]
  set enable_leaf [odb::dbNet_create $block warp_stall_scan_enable_net_$leaf]
  [$enable_buffer findITerm A] connect $enable_parent
  [$enable_buffer findITerm Y] connect $enable_leaf
  foreach inst [lrange $by_x $first $last] {
    [$inst findITerm SE] connect $enable_leaf
  }
  $enable_buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $enable_buffer setPlacementStatus PLACED
  lappend new_insts $enable_buffer
  progress "scan enable warp_stall_scan_enable_net_$leaf: $count flops, a [[$enable_inst getMaster] getName] on [$enable_parent getName]"
}
global_connect

# Legalize the new cells alone, every other cell locked meanwhile
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    continue
  }
  lassign [dict get $position [$inst getName]] x y
  if {$x ne ""} {
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
progress [format "new cells legalized, the farthest %.2f um from its first place" [expr {double($moved) / $dbu}]]

# Route every signal net again in this first round, as the kit change's
# first round does at the top: the channels between the partitions kept
# violations when changed nets alone were routed
global_route -end_incremental
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
progress "$routed signal wires destroyed, to be routed again on the global route's guides"

# Stop the full route after 30 passes. It came down to one violation by
# its 16th pass and kept it through the 25th, and each later pass costs
# over a minute, so the mend below takes over from there.
set full_route_iterations 30
detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed $route_seed \
  -droute_end_iter $full_route_iterations -verbose 1
set markers [drt::detailed_route_num_drvs]
progress "every signal net routed again, $markers violations"

# Signal nets whose global route passes within 2 um of a violation in the
# router's report. Clock nets keep their wires, so that the clock tree's
# delays stay as they were.
proc violation_nets {report} {
  global block dbu
  set boxes {}
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      set margin [expr {2.0 * $dbu}]
      lappend boxes [list [expr {$x1 * $dbu - $margin}] [expr {$y1 * $dbu - $margin}] \
        [expr {$x2 * $dbu + $margin}] [expr {$y2 * $dbu + $margin}]]
    }
  }
  close $channel
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match clk* [$net getName]] ||
        [string match clock_* [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Mend what the full route left, at most three times. On its old guides
# alone, a west-edge scan input that the full route left 12 nm too close to
# a VSS strap at the south-west partition's corner came back to the same
# place twice. So every net whose global route passes the violation loses
# its wires and its global route, which the incremental global route makes
# again once a pin of the net is disconnected and connected, and each
# attempt routes with a seed of its own.
for {set attempt 1} {$markers > 0 && $attempt <= 3} {incr attempt} {
  set nets [violation_nets $report_dir/${output}_drc.rpt]
  if {![dict size $nets]} {
    break
  }
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  progress "attempt $attempt: the [dict size $nets] nets near $markers violations routed again"
  detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed [expr {$route_seed + $attempt}] \
    -droute_end_iter $route_iterations -verbose 1
  set markers [drt::detailed_route_num_drvs]
  progress "attempt $attempt: $markers violations"
}

# Route again above M1 each net whose M1 wire runs across one of its own
# cell pins. Such a jumper crossed the horizontal bar of an OR2x2 pin right
# at the pin's V0, which breaks the kit's V0.M1.AUX.3 rule that the router
# does not know. With M2 as the lowest layer, the pins are reached by vias.
proc crosses_own_pin {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      foreach box $boxes {
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
            [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [crosses_own_pin $net]} {
    lappend crossing $net
  }
}
if {[llength $crossing]} {
  foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  progress "[llength $crossing] nets with an M1 wire across one of their own pins routed again above M1"
  set_routing_layers -signal M2-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1
  set markers [drt::detailed_route_num_drvs]
  set left 0
  foreach net $crossing {
    if {[crosses_own_pin $net]} {
      incr left
    }
  }
  progress "$markers violations, $left of those nets still across a pin on M1"
}

# Write the round's figures
set channel [open $report_dir/$output.changes.txt w]
puts $channel "cells_removed [llength $removed]"
puts $channel "registers_added [llength $registers]"
puts $channel "cells_added [expr {[llength $cells] + 2 * $leaves}]"
puts $channel "clock_leaves_added $leaves"
puts $channel "scan_enable_buffers_added $leaves"
puts $channel "endpoints_moved [llength $reconnections]"
puts $channel "nets_rerouted $routed"
puts $channel "nets_rerouted_above_m1 [llength $crossing]"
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
