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

# Move west-edge pins off the M6 straps
# The pin placer does not see the grid, which is built after it, and put
# scan_in[1] on the M6 strap at y = 85.14 um, a short that the detailed
# router could not mend. Each M6 pin within a spacing of a strap moves to
# the nearest free M6 track of the horizontal arm.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
# The straps are wide metal, whose spacing exceeds the layer's minimum: a
# pin moved at the minimum spacing plus a width still broke it by 16 nm.
set clearance [expr {round(0.2 * $dbu)}]
set busy {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m6 && [$shape xMin] <= 0} {
        lappend busy [list [expr {[$shape yMin] - $clearance}] [expr {[$shape yMax] + $clearance}]]
      }
    }
  }
}
set west_m6_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6 && [$box xMin] <= 0} {
        lappend west_m6_pins [list $bterm $box]
        lappend busy [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
proc free_at {y half busy} {
  foreach interval $busy {
    lassign $interval low high
    if {$y + $half > $low && $y - $half < $high} {
      return 0
    }
  }
  return 1
}
set tracks [[$block findTrackGrid $m6] getGridY]
set moved 0
foreach entry $west_m6_pins {
  lassign $entry bterm box
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set half [expr {([$box yMax] - [$box yMin]) / 2}]
  set centre [expr {([$box yMax] + [$box yMin]) / 2}]
  set own [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
  set others [lsearch -all -inline -not -exact $busy $own]
  if {[free_at $centre $half $others]} {
    continue
  }
  set best ""
  foreach track $tracks {
    if {$track - $half < ($arm_south + 0.5) * $dbu || $track + $half > ($arm_north - 0.5) * $dbu} {
      continue
    }
    if {[free_at $track $half $others] && ($best eq "" || abs($track - $centre) < abs($best - $centre))} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free M6 track on the west edge for [$bterm getName]"
  }
  place_pin -pin_name [$bterm getName] -layer M6 \
    -location [list [expr {double([$box xMax] - [$box xMin]) / 2 / $dbu}] [expr {double($best) / $dbu}]] \
    -pin_size [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double(2 * $half) / $dbu}]] \
    -force_to_die_boundary
  set busy [lsearch -all -inline -not -exact $busy $own]
  lappend busy [list [expr {$best - $half - $clearance}] [expr {$best + $half + $clearance}]]
  incr moved
  progress [format "moved %s off an M6 strap to y = %.3f um" [$bterm getName] [expr {double($best) / $dbu}]]
}
progress "$moved west pins moved off the M6 straps"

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
