# Top pins

# Sorted port names matching a pattern
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Ports of a bus from its low bit to its high bit
proc bus_bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Constrain pins to a stretch of an edge, in the order given
proc pin_region {edge start end names} {
  set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] -pin_names $names -group -order
}

# Constrain pins to a stretch of an edge in any order
proc pin_stretch {edge start end names} {
  set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] -pin_names $names
}

# Core clock at the south-west corner, on M7, where the trunk starts
# The trunk runs north-east over the south-west partition on M7, which the
# partition leaves free, so the pin takes the same layer. The pin is one
# track wide, 32 nm: the kit forbids an M7 shape whose width is an even
# multiple of that minimum (rule M7.W.3).
set clock_pin_x [expr {0.016 + 0.064 * 15}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_pin_x 0] -pin_size {0.032 0.256} -force_to_die_boundary
progress [format "core_clk at %.3f um on the south edge" $clock_pin_x]

# Intake on the south edge, across the south arm, in bit order from west to east
set edge_margin 1.000
set south_start [expr {$arm_west + $edge_margin}]
set south_end [expr {$arm_east - $edge_margin}]
pin_region bottom $south_start $south_end [concat hit_in_valid hit_in_ready [bus_bits hit_in_data 0 287]]

# Warp port on the north edge, each half above the channel of its lanes
# Lanes 0 and 2 read from the western pair of columns, lanes 1 and 3 from the
# eastern pair; header and handshake sit between them.
set north_middle [expr {($arm_west + $arm_east) / 2}]
set middle_half_width 2.000
pin_region top [expr {$arm_west + $edge_margin}] [expr {$north_middle - $middle_half_width}] \
  [concat [bus_bits warp_out_data 0 127] [bus_bits warp_out_data 256 383]]
pin_region top [expr {$north_middle - $middle_half_width}] [expr {$north_middle + $middle_half_width}] \
  [concat warp_out_valid warp_out_ready [bus_bits warp_out_header 0 31]]
pin_region top [expr {$north_middle + $middle_half_width}] [expr {$arm_east - $edge_margin}] \
  [concat [bus_bits warp_out_data 128 255] [bus_bits warp_out_data 384 511]]

# Register port, clock, resets and test pins on the west edge of the horizontal arm
# The register block fills the west part of that arm. The pins stay inside
# it, between the partitions, since the partitions own M1 to M5 beside it.
# They take both horizontal layers, which interleave their slots, so they
# are placed in any order next to the logic they serve.
set west_start [expr {$arm_south + 0.500}]
set west_end [expr {$arm_north - 0.500}]
set west_pins [concat \
  [bus_bits scan_in 0 20] scan_en test_mode \
  core_rst_n reg_rst_n reg_clk \
  reg_req reg_write [bus_bits reg_addr 0 15] [bus_bits reg_wdata 0 31] \
  reg_ack [bus_bits reg_rdata 0 31] \
  [bus_bits scan_out 0 20]]
pin_stretch left $west_start $west_end $west_pins

# Place the pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
progress "pins placed: intake south, warp port north, register port and test west"
