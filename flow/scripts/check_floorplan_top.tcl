# Top floorplan check

set ::env(LEVEL) hsw_top
source flow/common/setup.tcl
source flow/hsw_top/scan.tcl
set odb_file $build_dir/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set failures 0

# Record a result
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check> pass: $text"
  } else {
    puts "check> FAIL: $text"
    incr failures
  }
}

# Rectangle helpers in database units
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Read the views and the placed database
puts "check> reading $odb_file"
if {![file exists $odb_file]} {
  verdict 0 "$odb_file exists"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs]] {
  read_lef $lef
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [box_of [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# Outline as planned
verdict [expr {[um $die_x2] == [format %.3f $die_width] && [um $die_y2] == [format %.3f $die_height]}] \
  "die [um $die_x2] x [um $die_y2] um, planned [format %.3f $die_width] x [format %.3f $die_height] um"

# Partitions: four copies in the quadrants, mirrored to face the centre
set partitions [dict create]
set register_files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $block_names} {
    if {[regexp {_(ne|nw|sw|se)$} [$inst getName] -> quadrant]} {
      dict set partitions $quadrant $inst
    } else {
      verdict 0 "partition [$inst getName] names no quadrant"
    }
  } elseif {$master in $register_file_names} {
    lappend register_files $inst
  }
}
verdict [expr {[dict size $partitions] == 4}] "[dict size $partitions] partitions, 4 planned"
set orientations {ne R0 nw MY sw R180 se MX}
# A copy may stand off an edge by less than a row, where the die is rounded up to whole rows
set near [expr {round(0.3 * $dbu)}]
foreach quadrant [dict keys $partitions] {
  set inst [dict get $partitions $quadrant]
  set name [$inst getName]
  set orientation [$inst getOrient]
  verdict [expr {$orientation eq [dict get $orientations $quadrant]}] \
    "$name is $orientation, planned [dict get $orientations $quadrant]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set west [expr {$x1 - $die_x1 <= $near}]
  set east [expr {$die_x2 - $x2 <= $near}]
  set south [expr {$y1 - $die_y1 <= $near}]
  set north [expr {$die_y2 - $y2 <= $near}]
  set corner [expr {[string index $quadrant 0] eq "n" ? $north : $south}]
  set corner [expr {$corner && ([string index $quadrant 1] eq "e" ? $east : $west)}]
  verdict $corner "$name sits in the $quadrant corner of the die"
}

# Channels between partitions: the horizontal arm is plain and at most 12 um
set max_channel [expr {round(12.0 * $dbu)}]
if {[dict size $partitions] == 4} {
  foreach {lower upper} {sw nw se ne} {
    set gap [expr {[[[dict get $partitions $upper] getBBox] yMin] - [[[dict get $partitions $lower] getBBox] yMax]}]
    verdict [expr {$gap > 0 && $gap <= $max_channel}] "channel between u_partition_$lower and u_partition_$upper is [um $gap] um (at most 12)"
  }
  foreach {left right} {sw se nw ne} {
    set gap [expr {[[[dict get $partitions $right] getBBox] xMin] - [[[dict get $partitions $left] getBBox] xMax]}]
    verdict [expr {abs($gap - round($vertical_arm_width * $dbu)) <= 1}] \
      "vertical arm between u_partition_$left and u_partition_$right is [um $gap] um, planned [format %.3f $vertical_arm_width]"
  }

  # Only repeaters, taps and fill in the east part of the horizontal arm
  set east_arm [list [[[dict get $partitions se] getBBox] xMin] [[[dict get $partitions se] getBBox] yMax] \
    $die_x2 [[[dict get $partitions ne] getBBox] yMin]]
  set logic {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {($x1 + $x2) / 2 + 1}] [expr {($y1 + $y2) / 2 + 1}]]
    if {[inside $centre $east_arm] && ![regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} $master]} {
      lappend logic [$inst getName]
    }
  }
  verdict [expr {[llength $logic] == 0}] "east part of the horizontal arm holds repeaters only ([llength $logic] other cells)"
  set kept 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [inside $east_arm [box_of [$blockage getBBox]]]} {
      set kept 1
    }
  }
  verdict $kept "a soft blockage keeps logic out of the east part of the horizontal arm"
}

# Register files: every one in the vertical arm, facing its pins onto a channel
set arm [list [expr {round(($mirror_offset_x + $partition_width) * $dbu)}] $die_y1 \
  [expr {round(($mirror_offset_x + $partition_width + $vertical_arm_width) * $dbu)}] $die_y2]
set arm_middle [expr {round(($mirror_offset_y + $partition_height + $horizontal_arm_height / 2) * $dbu)}]
set fifo_count 0
set warp_count 0
set channel [expr {round(8.0 * $dbu)}]
set macros [concat $register_files [dict values $partitions]]
foreach inst $register_files {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    verdict [expr {$y2 < $arm_middle}] "$name of the intake FIFO lies in the south arm"
    incr fifo_count
  } else {
    verdict [expr {$y1 > $arm_middle}] "$name of the warp buffer lies in the north arm"
    incr warp_count
  }
  verdict [inside $box $arm] "$name lies inside the vertical arm"
  set orientation [$inst getOrient]
  if {$orientation eq "R0"} {
    set front [list [expr {$x1 - $channel}] $y1 $x1 $y2]
  } elseif {$orientation eq "MY"} {
    set front [list $x2 $y1 [expr {$x2 + $channel}] $y2]
  } else {
    verdict 0 "$name is $orientation, not R0 or MY"
    continue
  }
  set free 1
  foreach other $macros {
    if {[overlaps $front [box_of [$other getBBox]]]} {
      set free 0
    }
  }
  verdict $free "$name ($orientation) faces its pins onto a channel 8 um wide or more"
}
verdict [expr {$fifo_count == 5}] "$fifo_count intake FIFO macros, 5 planned"
verdict [expr {$warp_count == 8}] "$warp_count warp buffer macros, 8 planned"

# Keep-outs: no row within the halo of any macro
set halo [expr {round($macro_row_halo * $dbu) - 1}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set keep_out [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  set clear 1
  foreach row [$block getRows] {
    if {[overlaps $keep_out [box_of [$row getBBox]]]} {
      set clear 0
    }
  }
  verdict $clear "[$inst getName] has no row within its $macro_row_halo um halo"
}

# Utilization of the spine's rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x1 y1 x2 y2
  set row_area [expr {$row_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {$utilization <= 100.0 * $target_utilization}] \
  [format "spine utilization %.1f%% of %.0f um2 of rows, at most %.0f%% planned" $utilization [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $target_utilization}]]

# Pins by side
set arm_x1 [lindex $arm 0]
set arm_x2 [lindex $arm 2]
set horizontal_y1 [expr {round(($mirror_offset_y + $partition_height) * $dbu)}]
set horizontal_y2 [expr {$horizontal_y1 + round($horizontal_arm_height * $dbu)}]
set clock_corner [expr {round(2.0 * $dbu)}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match hit_in_* $name]} {
    set side south
  } elseif {[string match warp_out_* $name]} {
    set side north
  } elseif {$name eq "core_clk"} {
    set side corner
  } else {
    set side west
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr counted
      lassign [box_of $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getRoutingLevel]
      switch $side {
        south {set ok [expr {$y1 == $die_y1 && $x1 >= $arm_x1 && $x2 <= $arm_x2}]}
        north {set ok [expr {$y2 == $die_y2 && $x1 >= $arm_x1 && $x2 <= $arm_x2}]}
        west {set ok [expr {$x1 == $die_x1 && $y1 >= $horizontal_y1 && $y2 <= $horizontal_y2}]}
        corner {set ok [expr {$y1 == $die_y1 && $x2 - $die_x1 <= $clock_corner}]}
      }
      if {!$ok || $layer > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
        lappend misplaced "$name ($side)"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0 && $counted > 0}] \
  "$counted pin shapes: intake south, warp port north, register port, resets, reg_clk and test west, core_clk at the south-west corner, none above $max_routing_layer ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# Routing layers: the flow's settings and the specification's top layers
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
verdict [expr {$max_routing_layer eq $top_layer}] "signals route up to $max_routing_layer, the specification's top layer is $top_layer"
set block_top [$block getMaxRoutingLayer]
verdict [expr {$block_top == [[$tech findLayer $top_layer] getRoutingLevel]}] "the database routes signals up to level $block_top"
verdict [expr {$supply_pin_layer eq $top_supply_layer}] "supply pins on $supply_pin_layer, the specification's top supply layer is $top_supply_layer"

# Partitions are crossed on M6 and M7 only
# Sample each partition's outline every 0.5 um: every point must lie under
# an obstruction of the partition's abstract or of the top on M1 to M5.
set crossing_level [[$tech findLayer [lindex $partition_crossing_layers 0]] getRoutingLevel]
set step [expr {round(0.5 * $dbu)}]
foreach quadrant [dict keys $partitions] {
  set inst [dict get $partitions $quadrant]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [box_of [$inst getBBox]] origin_x origin_y
  set orientation [$inst getOrient]
  set covers [dict create]
  foreach obstruction [$master getObstructions] {
    set x1 [$obstruction xMin]
    set y1 [$obstruction yMin]
    set x2 [$obstruction xMax]
    set y2 [$obstruction yMax]
    if {$orientation in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orientation in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    dict lappend covers [[$obstruction getTechLayer] getRoutingLevel] \
      [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend covers [[$box getTechLayer] getRoutingLevel] [box_of $box]
  }
  for {set level_number 1} {$level_number < $crossing_level} {incr level_number} {
    set rects [expr {[dict exists $covers $level_number] ? [dict get $covers $level_number] : {}}]
    set open 0
    for {set x [expr {$origin_x + $step / 2}]} {$x < $origin_x + $width} {incr x $step} {
      for {set y [expr {$origin_y + $step / 2}]} {$y < $origin_y + $height} {incr y $step} {
        set hit 0
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          incr open
        }
      }
    }
    verdict [expr {$open == 0}] "[$inst getName] is closed to the top on routing level $level_number ($open open points)"
  }
}

# Supply: mesh on M8 and M9 for both nets, nothing above the top supply layer
set supply_top [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set levels {}
  set high 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set level_number [[$wire getTechLayer] getRoutingLevel]
        lappend levels $level_number
        if {$level_number > $supply_top} {
          incr high
        }
      }
    }
  }
  foreach layer $supply_layers {
    verdict [expr {[[$tech findLayer $layer] getRoutingLevel] in $levels}] "$net_name has straps on $layer"
  }
  verdict [expr {$high == 0}] "$net_name has $high shapes above $top_supply_layer"
}

# Scan chains keep to one clock each
# Follow a clock pin back through buffers and inverters to its port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return ""
}

# Follow a net to the next scan input, through buffers and inverters
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_flop [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Whether a net reaches a port, directly or through buffers and inverters
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# Whether a name matches one of a list of patterns
proc excluded_by_name {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Port that drives a net, directly or through buffers and inverters
proc net_source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Follow each chain from its scan input, and judge its clock, its end and its members
set chained [dict create]
set wrong_members {}
foreach {clock ports} $scan_clock_chains {
  foreach {in_port out_port} $ports {
    set bterm [$block findBTerm $in_port]
    set clocks {}
    set length 0
    set last ""
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL" && $length < 100000} {
      set flop [next_scan_flop $net]
      if {$flop eq "" || [dict exists $chained [$flop getName]]} {
        break
      }
      incr length
      set last $flop
      dict set chained [$flop getName] $in_port
      if {[excluded_by_name [$flop getName] $scan_excluded]} {
        lappend wrong_members [$flop getName]
      }
      set source [clock_source [$flop findITerm CLK]]
      if {$source ni $clocks} {
        lappend clocks $source
      }
      set net [[$flop findITerm QN] getNet]
    }
    verdict [expr {$length > 0 && $clocks eq [list $clock]}] \
      "chain from $in_port holds $length flops on [join $clocks {, }], planned on $clock"
    set ends [expr {$last ne "" && [[$last findITerm QN] getNet] ne "NULL" && [reaches_port [[$last findITerm QN] getNet] $out_port]}]
    set end_name [expr {$last eq "" ? "nothing" : [$last getName]}]
    verdict [expr {$ends && ![string match *stage1* $end_name]}] "chain from $in_port ends on $out_port at $end_name"
  }
}
verdict [expr {[llength $wrong_members] == 0}] \
  "no chain holds a reset synchronizer or a synchronizer's first stage ([llength $wrong_members] do: [lrange $wrong_members 0 4])"

# Every scan flop on one chain with its enable from scan_en, and every plain flop left out by name or for want of a twin
set unchained {}
set plain {}
set free_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
    if {[net_source_port [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
      lappend free_enable [$inst getName]
    }
  } elseif {[string match DFF* $master] && ![excluded_by_name [$inst getName] $scan_excluded] && ![string match DFFASR* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $unchained] == 0 && [dict size $chained] > 0}] \
  "[dict size $chained] scan flops on the top's chains, [llength $unchained] on none ([lrange $unchained 0 4])"
verdict [expr {[llength $free_enable] == 0}] "every scan flop's enable comes from $scan_enable_port ([llength $free_enable] do not)"
verdict [expr {[llength $plain] == 0}] "no plain flop outside the synchronizers ([llength $plain]: [lrange $plain 0 4])"

# Broadcast and reset registers: each partition's pins have registers of their own
# Follow a partition input pin back through buffers and inverters to its flop.
proc driving_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set shared {}
set broadcast_pins 0
set owner [dict create]
foreach quadrant [dict keys $partitions] {
  set inst [dict get $partitions $quadrant]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(win_valid|win_key|win_warp|win_base|core_rst_n)} $pin]} {
      continue
    }
    incr broadcast_pins
    set flop [driving_flop $iterm]
    if {$flop eq ""} {
      lappend shared "[$inst getName]/$pin (no register)"
      continue
    }
    set name [$flop getName]
    if {[dict exists $owner $name] && [dict get $owner $name] ne $quadrant} {
      lappend shared "[$inst getName]/$pin ($name)"
    }
    dict set owner $name $quadrant
  }
}
verdict [expr {$broadcast_pins == 4 * 24 && [llength $shared] == 0}] \
  "$broadcast_pins broadcast and reset pins, each partition's from registers of its own ([llength $shared] shared: [lrange $shared 0 3])"

# Signal pins clear of the supply shapes on their own layer
# A pin within the layer's spacing of a strap is a fault that the detailed
# router cannot mend, since neither shape moves.
set pin_block [ord::get_db_block]
set supply_shapes {}
foreach net {VDD VSS} {
  foreach swire [[$pin_block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_shapes [list [$shape getTechLayer] [box_of $shape]]
      }
    }
  }
}
set crowded {}
set checked 0
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      lassign [box_of $box] x1 y1 x2 y2
      set grown [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      foreach entry $supply_shapes {
        lassign $entry shape_layer shape_box
        if {$shape_layer eq $layer && [overlaps $grown $shape_box]} {
          lappend crowded "[$bterm getName] on [$layer getName]"
          break
        }
      }
    }
  }
}
verdict [expr {$checked > 0 && [llength $crowded] == 0}] \
  "$checked signal pin shapes clear of the supply shapes on their layers ([llength $crowded] within spacing: [lrange $crowded 0 3])"

if {$failures} {
  puts "check> $failures checks failed"
  exit 1
}
puts "check> all checks passed"
