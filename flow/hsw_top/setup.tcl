# Top settings

# Design
set top hsw_top
set register_file_names {fakeregfile_128x64 fakeregfile_64x64}

# The partition's record macro is read too, since synthesis parses the
# partition's RTL to learn its ports
set macro_names [concat $register_file_names fakeram_32x46]
set clock_port core_clk
set clock_period_ps 1000

# Hardened partition, placed as four copies
# Its views come from the partition's own build. A trial may name another
# folder in PARTITION_VIEWS.
set block_names {hsw_partition}
set block_views build/hsw_partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set block_views $::env(PARTITION_VIEWS)
}

# Macro views with the partition's, which the kit folder does not hold
# A missing Liberty leaves the paths into the partitions untimed, which the
# flow says at every stage; a missing LEF stops the floorplan.
proc macro_lefs {} {
  global kit_dir macro_names block_names block_views
  set files {}
  foreach name $macro_names {
    lappend files $kit_dir/lef/$name.lef
  }
  foreach name $block_names {
    lappend files $block_views/$name.lef
  }
  return $files
}

proc macro_liberty {corner} {
  global lib_dir macro_names block_names block_views
  set files {}
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  # Synthesis takes the partition's ports from its RTL, as a black box with
  # parameters, which a Liberty cell of the same name would contradict
  if {[info commands read_slang] ne ""} {
    return $files
  }
  foreach name $block_names {
    set view $block_views/${name}_$corner.lib
    if {[file exists $view]} {
      lappend files $view
    } else {
      progress "no $corner Liberty of $name in $block_views: paths into it are not timed"
    }
  }
  return $files
}

# Layout of the partition, from its own build unless a trial names another
set block_gds [list build/hsw_partition/6_final.gds]
if {[info exists ::env(PARTITION_GDS)]} {
  set block_gds [list $::env(PARTITION_GDS)]
}

# Partition outline, read from the SIZE statement of its abstract
# Synthesis runs before the partition is built and needs no outline, so
# without the abstract the spine is left unset and the floorplan stops.
set block_lef $block_views/[lindex $block_names 0].lef
if {[file exists $block_lef]} {
  set channel [open $block_lef r]
  set lef_text [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef_text -> partition_width partition_height]} {
    error "no SIZE statement in $block_lef"
  }

  # Offsets that keep a mirrored partition's pins on the routing tracks
  # The master's pins sit on M3 tracks (0.009 um from its origin, every
  # 0.036 um) along its south edge and on M4 tracks (0.012 um, every 0.048 um)
  # along its west edge. A copy mirrored in x (MY, R180) keeps them on the
  # tracks when it starts (2 x 0.009 - width) modulo 0.036 from the die's west
  # edge, and one mirrored in y (MX, R180) likewise in y on the M4 tracks.
  set width_nm [expr {round($partition_width * 1000)}]
  set height_nm [expr {round($partition_height * 1000)}]
  set mirror_offset_x [expr {((18 - $width_nm) % 36) / 1000.0}]
  set mirror_offset_y [expr {((24 - $height_nm) % 48) / 1000.0}]

  # Spine widths
  # The vertical arm holds, side by side, two register-file pairs whose pins
  # face a shared 10.8 um channel, back to back 1.08 um apart, with 2.16 um to
  # each partition: 4 x 8.36 + 2 x 10.8 + 1.08 + 2 x 2.16 = 60.44 um. It is
  # widened until the eastern partitions start on an M3 track. The horizontal
  # arm is a plain channel, as wide as it can be within 12 um with the
  # northern partitions on the M4 tracks.
  set planned_vertical_arm 60.440
  set east_start [expr {ceil(($mirror_offset_x + $partition_width + $planned_vertical_arm) / 0.036 - 1e-6) * 0.036}]
  set vertical_arm_width [expr {$east_start - $mirror_offset_x - $partition_width}]
  set north_start [expr {floor(($mirror_offset_y + $partition_height + 12.0) / 0.048 + 1e-6) * 0.048}]
  set horizontal_arm_height [expr {$north_start - $mirror_offset_y - $partition_height}]

  # Spine coordinates, shared by the macro, pin, grid and clock scripts
  set arm_west [expr {$mirror_offset_x + $partition_width}]
  set arm_east [expr {$arm_west + $vertical_arm_width}]
  set arm_south [expr {$mirror_offset_y + $partition_height}]
  set arm_north [expr {$arm_south + $horizontal_arm_height}]

  # Outline with the core filling the die, rounded up to whole sites and rows
  set site_width 0.054
  set row_height 0.270
  set die_width [expr {$mirror_offset_x + 2 * $partition_width + $vertical_arm_width}]
  set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
  set die_height [expr {$mirror_offset_y + 2 * $partition_height + $horizontal_arm_height}]
  set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
}

# Utilization of the spine's rows after placement, at most; the trial
# netlist fills 55% of them, and the clock tree and repairs add more
set target_utilization 0.60

# Routing layers: the partitions are crossed on M6 and M7 only
set min_routing_layer M1
set max_routing_layer M7
set min_clock_layer M4
set partition_crossing_layers {M6 M7}
set supply_layers {M8 M9}

# The core clock trunk runs on M7 over the south-west partition
set clock_rc_layer M7
set supply_pin_layer M9

# Clock trees
# core_clk enters at the south-west corner. Its trunk of three buffers runs
# north over the south-west partition and east along the west arm to the
# spine's centre, where the four partitions' clock pins meet. The last
# trunk buffer drives the top's tree and a buffer of its own for the four
# partition pins. reg_clk gets a tree of its own from the west edge.
set clock_ports {core_clk reg_clk}
set partition_clock_pin core_clk
set memory_clock_pins {wclk rclk}
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx5_ASAP7_75t_L
set clock_gate_fanout 24
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 12

# Straps on M6 and M7, and the supply mesh on M8 and M9
# The specification gives the top 2.0% of static drop (14 mV at 0.7 V) to
# the partitions' pins. Each layer here has 0.35 to 0.45 ohm a square, so
# the thin M6 and M7 straps limit the drop as much as the mesh does. On the
# trial placement, with 40 mW a partition and the register files' specified
# power, M6 at 2.7 um and M7 at 5.4 um took the worst cell from 14.6 to
# 9.3 mV, and feed points 24 um apart on each net gave 9.3 mV where 30 um
# gave 11.1 and 40 um 17.8. The feed points are power.sources in the
# sign-off configuration.
set m6_pitch 2.7
set register_file_strap_pitch 1.08
set m7_pitch 5.4
set mesh_width 1.600
set mesh_spacing 1.000
set mesh_pitch 5.400
set mesh_offset 2.000

# Pins: one layer on the south and north edges, whose buses are placed in
# bit order, and two on the west edge, which has 12 um for 130 pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Taps, the kit's rule being 30 um from every cell, and rows cut this far from macros
set macro_row_halo 1.0
set tap_distance 25

# Placement
set place_density 0.55

# Utilization of the core at which timing repair stops. The partitions and
# register files take 76.5% of the core, so 91% lets the spine's rows fill
# to about 75%, the limit the partition keeps.
set max_utilization_pct 91

# Asynchronous reset inputs, which carry a delay bound and no input delay
set asynchronous_reset_ports {core_rst_n reg_rst_n}

# Scan, whose chains flow/hsw_top/scan.tcl names by clock
set scan_band_height 2.16

# Change stage: hold at the fast corner mended within this margin. The
# stage routes every signal net again, which moved the scan enable's paths
# to the snapshot registers from +4.6 to -1.6 ps, so the top keeps 6 ps
# more than the partition.
set eco_hold_margin_ps 14.0
