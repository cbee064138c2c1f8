# Partition pins

# Sorted port names matching a pattern
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Constrain a group of ports, in bus order, to an edge from a start; return its end
proc pin_group {edge start pitch names} {
  set end [expr {$start + $pitch * ([llength $names] + 1)}]
  set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] -pin_names $names -group -order
  return $end
}

# Every pin lies on the west or south edge, close to the south-west corner
# that faces the centre of the top. The clock sits at the corner itself.
set south_pitch [expr {3 * 0.036}]
set west_pitch [expr {3 * 0.048}]
set corner_gap 0.5

# South edge from the corner: clock, test, reset, refill and bank 1 stream
set edge_end [pin_group bottom $corner_gap $south_pitch [concat core_clk scan_en [port_names scan_in*] [port_names scan_out*] core_rst_n]]
set edge_end [pin_group bottom $edge_end $south_pitch [concat [port_names fill_*]]]
set south_end [pin_group bottom $edge_end $south_pitch [port_names read1_*]]

# West edge from the corner: broadcast, take report, root and bank 0 stream
set edge_end [pin_group left $corner_gap $west_pitch [port_names win_*]]
set edge_end [pin_group left $edge_end $west_pitch [port_names take_*]]
set edge_end [pin_group left $edge_end $west_pitch [port_names root_*]]
set west_end [pin_group left $edge_end $west_pitch [port_names read0_*]]

place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# Keep the core's corner inside the pins free of logic during global
# placement. The port registers and their buffers gather there, and after
# the clock tree so do the hold cells of the input ports, which left the
# detailed router too little room among the pins and the power straps'
# via stacks. The legalizer may still use the corner.
set corner_room 10.0
create_blockage -soft -region [list $core_margin $core_margin [expr {$core_margin + $corner_room}] [expr {$core_margin + $corner_room}]]
progress [format "pins within %.1f um of the corner on the south edge and %.1f um on the west edge" $south_end $west_end]
