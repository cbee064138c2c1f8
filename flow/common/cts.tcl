# Clock tree stage

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the placement
progress "clock tree of $top"
open_stage $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net, so that the tree builder
# gives them no tree of their own. A separate macro tree is balanced apart
# from the registers and clocks the macros well before them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clock_pins $iterm
  $iterm disconnect
}
progress "[llength $macro_clock_pins] macro clock pins taken off the clock net"

# Give every clock gate the same strong drive, and split each gate whose
# gated net holds more registers than one gate drives well into copies
# that each clock a compact group of them. Every gated net can then be
# driven by its gate alone, one level below the tree like a leaf buffer,
# where a tree of its own under a gate would add two levels of buffers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set count [llength $sinks]
  set groups [expr {($count + $clock_gate_fanout - 1) / $clock_gate_fanout}]

  # Order the registers by x, then by y within a column, and cut the order
  # into groups of equal size; the first group stays on the gate itself
  set sinks [lsort -integer -index 1 $sinks]
  set sinks [lsort -integer -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    if {$group == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$group"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$group"]
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }

    # Move the group's registers to the copy, and the copy to their centre
    set sum_x 0
    set sum_y 0
    for {set index $first} {$index <= $last} {incr index} {
      lassign [lindex $sinks $index] x y iterm
      if {$group > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    set size [expr {$last - $first + 1}]
    $copy setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $copy setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
progress "clock gates set to $clock_gate_cell, $gate_copies copies added"

# Build the tree on the root net alone, so that the gated nets get none
set root_net [[[$block findBTerm $clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $root_net -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
progress "clock tree built"

# Buffer driving a clock net, if the net reaches the clock port through
# buffers alone and so is not gated
proc ungated_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer $driver
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return $buffer
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  return ""
}

# Ungated leaf nets of the tree, those of registers and those of clock
# gates, each with its buffer
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_drivers [$net getName]]} {
    continue
  }
  set buffer [ungated_buffer $net]
  if {$buffer ne ""} {
    dict set leaf_drivers [$net getName] $buffer
  }
}

# Hang each macro clock pin on the leaf net whose buffer is nearest
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net ""
  set best_distance 0
  dict for {name driver} $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net $name
      set best_distance $distance
    }
  }
  if {$best_net eq ""} {
    error "no ungated leaf net for [[$iterm getInst] getName]"
  }
  $iterm connect [$block findNet $best_net]
  progress [format "%s clock on %s, whose buffer is %.1f um away" [[$iterm getInst] getName] $best_net \
    [expr {double($best_distance) / $dbu}]]
}

# Read the constraints again with the tree built
read_flow_constraints 1
report_clock_tree 4_cts_tree

# Electrical repair of the nets that the gate copies joined
repair_design

# Setup and hold at both corners, legalized
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization_pct
repair_hold
detailed_placement
progress "setup and hold repair done"

# Setup once more, since legalizing the hold buffers moves cells on setup paths
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization_pct
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
