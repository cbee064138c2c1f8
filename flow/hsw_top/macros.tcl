# Top macros

# Size of a master in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Bounding box of an instance in database units
proc box_of_instance {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Round a coordinate down to the M4 track pitch. A register file whose
# origin lies on a multiple of it has every pin on an M4 track.
proc on_pin_grid {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Partitions in the four quadrants, mirrored so that every copy shows its
# pins, drawn on the master's west and south edges, to the centre
set partition_places [dict create \
  ne [list $arm_east $arm_north R0] \
  nw [list $mirror_offset_x $arm_north MY] \
  sw [list $mirror_offset_x $mirror_offset_y R180] \
  se [list $arm_east $mirror_offset_y MX]]
set partitions [instances_of hsw_partition]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partitions, not 4"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $partitions {
  if {![regexp {_(ne|nw|sw|se)$} $name -> quadrant]} {
    error "partition $name names no quadrant"
  }
  lassign [dict get $partition_places $quadrant] x y orientation
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation

  # Stop if place_macro moved a copy to reach the tracks, since the arms are sized to these places
  set box [[[ord::get_db_block] findInst $name] getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error [format "place_macro moved %s from (%.3f, %.3f) to (%.3f, %.3f)" $name $x $y \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
progress "placed 4 partitions around the spine"

# Block M1 to M5 over each partition, so that the top crosses it on M6 and M7 only
# The partition's abstract obstructs those layers only up to its outermost
# shape. The top obstructs the rest of the outline too, except a strip along
# each pin edge where the pins lie, which the abstract covers.
set pin_edge_strip 1.000
set pin_edges {ne {west south} nw {east south} sw {east north} se {west north}}
set strip [expr {round($pin_edge_strip * $dbu)}]
set block_levels {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer [lindex $partition_crossing_layers 0]] getRoutingLevel]} {
    lappend block_levels $layer
  }
}
foreach name $partitions {
  regexp {_(ne|nw|sw|se)$} $name -> quadrant
  set inst [[ord::get_db_block] findInst $name]
  lassign [box_of_instance $name] x1 y1 x2 y2
  set boxes {}

  # Outline less the two pin-edge strips
  set main [list $x1 $y1 $x2 $y2]
  foreach edge [dict get $pin_edges $quadrant] {
    switch $edge {
      west {lset main 0 [expr {$x1 + $strip}]}
      east {lset main 2 [expr {$x2 - $strip}]}
      south {lset main 1 [expr {$y1 + $strip}]}
      north {lset main 3 [expr {$y2 - $strip}]}
    }
  }
  lappend boxes $main

  # Each strip beyond the stretch its pins take, with a strip's width to spare
  foreach edge [dict get $pin_edges $quadrant] {
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set touches [dict get [dict create west [expr {[$pin xMin] <= $x1}] east [expr {[$pin xMax] >= $x2}] \
        south [expr {[$pin yMin] <= $y1}] north [expr {[$pin yMax] >= $y2}]] $edge]
      if {!$touches} {
        continue
      }
      set along [expr {$edge in {west east} ? [list [$pin yMin] [$pin yMax]] : [list [$pin xMin] [$pin xMax]]}]
      set low [expr {$low eq "" ? [lindex $along 0] : min($low, [lindex $along 0])}]
      set high [expr {$high eq "" ? [lindex $along 1] : max($high, [lindex $along 1])}]
    }
    switch $edge {
      west {set across [list $x1 [expr {$x1 + $strip}]]}
      east {set across [list [expr {$x2 - $strip}] $x2]}
      south {set across [list $y1 [expr {$y1 + $strip}]]}
      north {set across [list [expr {$y2 - $strip}] $y2]}
    }
    # The corner square, where the two pin edges meet, stays open: the
    # strip of one edge must not cover the pins of the other
    set span [expr {$edge in {west east} ? [list $y1 $y2] : [list $x1 $x2]}]
    set near_edges [expr {$edge in {west east} ? {south north} : {west east}}]
    if {[lindex $near_edges 0] in [dict get $pin_edges $quadrant]} {
      lset span 0 [expr {[lindex $span 0] + $strip}]
    }
    if {[lindex $near_edges 1] in [dict get $pin_edges $quadrant]} {
      lset span 1 [expr {[lindex $span 1] - $strip}]
    }
    if {$low eq ""} {
      set pieces [list $span]
    } else {
      set pieces [list [list [lindex $span 0] [expr {$low - $strip}]] [list [expr {$high + $strip}] [lindex $span 1]]]
    }
    foreach piece $pieces {
      lassign $piece from to
      if {$to <= $from} {
        continue
      }
      if {$edge in {west east}} {
        lappend boxes [list [lindex $across 0] $from [lindex $across 1] $to]
      } else {
        lappend boxes [list $from [lindex $across 0] $to [lindex $across 1]]
      }
    }
  }
  foreach box $boxes {
    foreach layer $block_levels {
      odb::dbObstruction_create [ord::get_db_block] $layer {*}$box
    }
  }
}
progress "blocked [llength $block_levels] layers over the partitions, less their pin strips"

# Keep the top's M5 wires a band away from each partition's pin edges
# The partitions' M5 straps reach their outline, and top wires that came
# down to a pin there ended within spacing of a strap's end, which the
# detailed router could not mend. The pins are reached on M3 and M4 across
# the band.
set band [expr {round(0.3 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach name $partitions {
  regexp {_(ne|nw|sw|se)$} $name -> quadrant
  lassign [box_of_instance $name] x1 y1 x2 y2
  foreach edge [dict get $pin_edges $quadrant] {
    switch $edge {
      west {set box [list [expr {$x1 - $band}] $y1 $x1 $y2]}
      east {set box [list $x2 $y1 [expr {$x2 + $band}] $y2]}
      south {set box [list $x1 [expr {$y1 - $band}] $x2 $y1]}
      north {set box [list $x1 $y2 $x2 [expr {$y2 + $band}]]}
    }
    odb::dbObstruction_create [ord::get_db_block] $m5 {*}$box
  }
}
progress "M5 kept 0.3 um from the partitions' pin edges"

# Register-file columns across the vertical arm, west to east
# Pairs face each other across a channel (MY pins east, R0 pins west), and
# the two pairs stand back to back in the middle of the arm.
set register_file_channel 10.800
set back_to_back_gap 1.080
lassign [master_size fakeregfile_64x64] register_file_width warp_macro_height
set columns_width [expr {4 * $register_file_width + 2 * $register_file_channel + $back_to_back_gap}]
set column_a [expr {$arm_west + ($vertical_arm_width - $columns_width) / 2}]
set column_b [expr {$column_a + $register_file_width + $register_file_channel}]
set column_c [expr {$column_b + $register_file_width + $back_to_back_gap}]
set column_d [expr {$column_c + $register_file_width + $register_file_channel}]
set column_places [dict create a [list $column_a MY] b [list $column_b R0] c [list $column_c MY] d [list $column_d R0]]

# Place a register file in a column at a height
proc place_register_file {name column y} {
  global column_places
  lassign [dict get $column_places $column] x orientation
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f [on_pin_grid $y]]] -orientation $orientation
}

# Intake FIFO in the south arm, in two rows
# The lower row of three leaves a strip along the south edge for the intake
# registers. The upper row of two stands back to back in the middle, which
# leaves room beside both partitions' pin corners for their port registers.
set fifo_macros [instances_of fakeregfile_128x64]
if {[llength $fifo_macros] != 5} {
  error "found [llength $fifo_macros] intake FIFO macros, not 5"
}
lassign [master_size fakeregfile_128x64] width fifo_macro_height
set intake_strip 5.400
set row_gap 1.080
set fifo_lower_row $intake_strip
set fifo_upper_row [expr {ceil(($fifo_lower_row + $fifo_macro_height + $row_gap) / 0.048) * 0.048}]
foreach name $fifo_macros {
  if {![regexp {g_macro\\?\[(\d)} $name -> index]} {
    error "intake FIFO macro $name has no index"
  }
  lassign [lindex {{a lower} {b lower} {c lower} {b upper} {c upper}} $index] column row
  place_register_file $name $column [set fifo_${row}_row]
}
progress "placed 5 intake FIFO macros in the south arm"

# Warp buffer in the north arm, one lane a pair, in two rows of two lanes
# The gather sits below the rows, next to the centre, and the output
# registers in a strip along the north edge.
set warp_macros [instances_of fakeregfile_64x64]
if {[llength $warp_macros] != 8} {
  error "found [llength $warp_macros] warp buffer macros, not 8"
}
set output_strip 7.020
set warp_upper_row [expr {$die_height - $output_strip - $warp_macro_height}]
set warp_lower_row [expr {$warp_upper_row - $row_gap - $warp_macro_height}]
foreach name $warp_macros {
  if {![regexp {g_lane\\?\[(\d).*g_macro\\?\[(\d)} $name -> lane half]} {
    error "warp buffer macro $name has no lane and half"
  }
  set row [lindex {lower lower upper upper} $lane]
  set column [lindex {a b c d a b c d} [expr {2 * $lane + $half}]]
  place_register_file $name $column [set warp_${row}_row]
}
progress "placed 8 warp buffer macros in the north arm"

# Keep the east part of the horizontal arm for repeaters
# Global placement leaves a soft blockage empty; the legalizer may still put
# buffers there, which keeps the arm a plain channel.
create_blockage -soft -region [list $arm_east $arm_south $die_width $arm_north]

# Keep the west arm's last 15 um before the junction free during global
# placement. The western partitions' pins meet there, with the register
# block's logic around them. Filled as densely as the rest of the spine,
# that stretch left the detailed router about 20 shorts on M1 and M2 after
# ten passes. A partial blockage of 40% there made the legalizer take the
# taps under it as outside the rows.
set junction_room 15.0
create_blockage -soft -region [list [expr {$arm_west - $junction_room}] $arm_south $arm_west $arm_north]

# Keep a strip in front of each register-file pin edge free during global
# placement, for the hold buffers that its inputs need after the clock tree
set hold_buffer_room 2.160
foreach name [concat $fifo_macros $warp_macros] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {[[[ord::get_db_block] findInst $name] getOrient] eq "MY"} {
    set edge [expr {double([$box xMax]) / $dbu + $macro_row_halo}]
    create_blockage -soft -region [list $edge $low [expr {$edge + $hold_buffer_room}] $high]
  } else {
    set edge [expr {double([$box xMin]) / $dbu - $macro_row_halo}]
    create_blockage -soft -region [list [expr {$edge - $hold_buffer_room}] $low $edge $high]
  }
}
