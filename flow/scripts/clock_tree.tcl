# Clock tree helpers

# Give every clock gate the same strong drive, and split each gate whose
# gated net holds more registers than one gate drives well into copies
# that each clock a compact group of them. Every gated net can then be
# driven by its gate alone, one level below the tree like a leaf buffer,
# where a tree of its own under a gate would add two levels of buffers.
proc split_clock_gates {gate_cell fanout} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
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
    set groups [expr {($count + $fanout - 1) / $fanout}]

    # Order the registers by x, then by y within a column, and cut the
    # order into groups of equal size; the first group stays on the gate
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
  progress "clock gates set to $gate_cell, $gate_copies copies added"
}

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffer driving a clock net, if the net reaches a clock port through
# buffers alone and so is not gated
proc ungated_buffer {net} {
  set driver [net_driver $net]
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
    set driver [net_driver $net]
  }
  return ""
}

# Hang each macro clock pin on the ungated leaf net, of registers or of
# clock gates, whose buffer lies nearest the pin and which clocks no other
# macro yet. At the top, two register files on one leaf gave its 28
# registers 124.9 ps of clock slew at the typical corner, where sign-off
# allows 60 ps.
proc hang_on_nearest_leaves {pins} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Ungated leaf nets, each with its buffer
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

  # Nearest free leaf buffer of each pin
  set taken [dict create]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_net ""
    set best_distance 0
    dict for {name driver} $leaf_drivers {
      if {[dict exists $taken $name]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_net eq "" || $distance < $best_distance} {
        set best_net $name
        set best_distance $distance
      }
    }
    if {$best_net eq ""} {
      error "no free ungated leaf net for [[$iterm getInst] getName]"
    }
    dict set taken $best_net 1
    $iterm connect [$block findNet $best_net]
    progress [format "%s %s on %s, whose buffer is %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $best_net [expr {double($best_distance) / $dbu}]]
  }
}

# Mean late clock arrival at the registers' clock pins, in ps at the slow corner
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(DFF|SDF)} $cell]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
