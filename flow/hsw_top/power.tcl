# Top power grid

# Supply nets of every instance
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid over the whole die, its M9 straps being the supply pins
# Rails on M1 and M2 and straps on M5 serve the spine's rows and register
# files; the partitions block M5, so over them the M6 straps come down onto
# the partitions' own M5 straps instead. M8 and M9 form the mesh that the
# supply points feed, and the settings give the pitches' reasons.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Vias between the layers
# The kit's deck wants V6 and V7 cuts 45 nm apart and V8 cuts 57 nm apart,
# wider than pdngen's default arrays, so those connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, whose M5 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_names
add_pdn_connect -grid partitions -layers {M5 M6}

# Register files, whose M4 supply pins get M5 straps of their own
# The core's M5 pitch would cross an 8.36 um macro once or twice, and each
# macro draws its 2 to 3 mW through those few vias.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $register_file_names \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $register_file_strap_pitch -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# Move pins off the supply straps of their own layer
# The pin placer does not see the grid, which is built after it. It put
# scan_in[1] on the M6 strap at y = 85.14 um on the west edge, and on the
# 86.886 um partition outline twelve warp port pins on the north edge
# within 12 nm of the register files' M5 straps, shorts and spacing faults
# that the detailed router cannot mend. Each such pin moves to the nearest
# free track of its layer within its stretch of the edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The straps are wide metal, whose spacing exceeds the layer's minimum: a
# pin moved at the minimum spacing plus a width still broke it by 16 nm.
set clearance [expr {round(0.2 * $dbu)}]

# Whether a stretch of the edge is clear of every busy interval
proc free_at {centre half busy} {
  foreach interval $busy {
    lassign $interval low high
    if {$centre + $half > $low && $centre - $half < $high} {
      return 0
    }
  }
  return 1
}

# Whether a shape reaches within 1 um of an edge, as the straps' ends and
# the pins do
proc on_edge {edge box die_y} {
  global dbu
  switch $edge {
    west {return [expr {[$box xMin] <= $dbu}]}
    south {return [expr {[$box yMin] <= $dbu}]}
    north {return [expr {[$box yMax] >= $die_y - $dbu}]}
  }
}

# Span of a shape along the edge
proc span {vertical box} {
  if {$vertical} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

# Move the pins on one edge and layer; along is x on the south and north
# edges and y on the west edge, and low and high bound the stretch in um
proc move_pins_off_straps {edge layer_name low high} {
  global block dbu clearance die_width die_height
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die_y [expr {round($die_height * $dbu)}]
  set vertical [expr {$edge ne "west"}]

  # Busy stretches: the straps' ends at the edge and the pins already there
  set busy {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && [on_edge $edge $shape $die_y]} {
          lassign [span $vertical $shape] from to
          lappend busy [list [expr {$from - $clearance}] [expr {$to + $clearance}]]
        }
      }
    }
  }
  set straps $busy

  # Pins keep the layer's own spacing from each other
  set spacing [$layer getSpacing]
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [on_edge $edge $box $die_y]} {
          lappend edge_pins [list $bterm $box]
          lassign [span $vertical $box] from to
          lappend busy [list [expr {$from - $spacing}] [expr {$to + $spacing}]]
        }
      }
    }
  }

  # Each pin on a strap to the nearest free track
  if {$vertical} {
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set moved 0
  foreach entry $edge_pins {
    lassign $entry bterm box
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [span $vertical $box] from to
    set half [expr {($to - $from) / 2}]
    set centre [expr {($to + $from) / 2}]
    if {[free_at $centre $half $straps]} {
      continue
    }
    set own [list [expr {$from - $spacing}] [expr {$to + $spacing}]]
    set others [lsearch -all -inline -not -exact $busy $own]
    set best ""
    foreach track $tracks {
      if {$track - $half < $low * $dbu || $track + $half > $high * $dbu} {
        continue
      }
      if {[free_at $track $half $others] && ($best eq "" || abs($track - $centre) < abs($best - $centre))} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "no free $layer_name track on the $edge edge for [$bterm getName]"
    }
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    switch $edge {
      west {set location [list [expr {$width / 2}] [expr {double($best) / $dbu}]]}
      south {set location [list [expr {double($best) / $dbu}] [expr {$height / 2}]]}
      north {set location [list [expr {double($best) / $dbu}] [expr {$die_height - $height / 2}]]}
    }
    place_pin -pin_name [$bterm getName] -layer $layer_name -location $location \
      -pin_size [list $width $height] -force_to_die_boundary
    set busy [lsearch -all -inline -not -exact $busy $own]
    lappend busy [list [expr {$best - $half - $spacing}] [expr {$best + $half + $spacing}]]
    incr moved
    progress [format "moved %s off a %s strap to %.3f um along the %s edge" [$bterm getName] $layer_name \
      [expr {double($best) / $dbu}] $edge]
  }
  progress "$moved $edge pins moved off the $layer_name straps"
}

# West edge on M6 within the horizontal arm, south and north edges on M5
# within the vertical arm
move_pins_off_straps west M6 [expr {$arm_south + 0.5}] [expr {$arm_north - 0.5}]
move_pins_off_straps south M5 [expr {$arm_west + 0.5}] [expr {$arm_east - 0.5}]
move_pins_off_straps north M5 [expr {$arm_west + 0.5}] [expr {$arm_east - 0.5}]

# Supply feed points on the M9 mesh, 24 um apart on each net
# VDD lands on the VDD strap nearest x = 12 + 24i and VSS on the VSS strap
# nearest x = 24 + 24i, both at y = 12 + 24j. The points are written as the
# sign-off configuration's power.sources, which flow/hsw_top/power_sources.py
# copies into it and the floorplan check compares.
set m9 [[ord::get_db_tech] findLayer M9]
set feed_pitch 24.0
set sources_file $report_dir/power_sources.toml
set channel [open $sources_file w]
puts $channel "# M9 feed points of the top's grid, written by its floorplan stage"
foreach {net first} {VDD 12.0 VSS 24.0} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set points {}
  for {set x $first} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
    set nearest [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x * $dbu) < abs($nearest - $x * $dbu)} {
        set nearest $centre
      }
    }
    for {set y 12.0} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
      lappend points [format {["M9", %.3f, %.1f]} [expr {double($nearest) / $dbu}] $y]
    }
  }
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  progress "[llength $points] $net feed points on M9"
}
close $channel
