# Top clock tree stage

source flow/common/setup.tcl
source flow/$level/scan.tcl
source flow/scripts/clock_tree.tcl

# Read the placement
progress "clock tree of $top"
open_stage $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the partitions' and register files' clock pins off the clock net.
# The tree builder would balance them as sinks of their own, where a
# partition's registers lie a whole partition tree behind its pin and a
# register file belongs with the registers' leaves.
set partition_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $block_names} {
    set iterm [$inst findITerm $partition_clock_pin]
    lappend partition_pins $iterm
  } else {
    foreach pin $memory_clock_pins {
      set iterm [$inst findITerm $pin]
      lappend memory_pins $iterm
      $iterm disconnect
    }
    continue
  }
  $iterm disconnect
}
progress "[llength $partition_pins] partition and [llength $memory_pins] register file clock pins taken off the clock net"

# Split the clock gates
split_clock_gates $clock_gate_cell $clock_gate_fanout

# Place a clock buffer on a net and hand it the loads named
proc add_clock_buffer {name net loads x y} {
  global block trunk_buffer dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Loads of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Trunk of core_clk from the south-west corner to the spine's centre: the
# first buffer where the trunk leaves the south-west partition, the second
# half way along the west arm, the third at the centre
set arm_middle [expr {($arm_south + $arm_north) / 2}]
set centre_x [expr {($arm_west + $arm_east) / 2}]
set net [[$block findBTerm core_clk] getNet]
set net [add_clock_buffer clock_trunk_west $net [net_loads $net] 1.5 $arm_middle]
set net [add_clock_buffer clock_trunk_middle $net [net_loads $net] [expr {$arm_west / 2}] $arm_middle]
set trunk_net [add_clock_buffer clock_trunk_centre $net [net_loads $net] $centre_x $arm_middle]
global_connect
detailed_placement
progress [format "core_clk trunk of three buffers to (%.1f, %.1f) um" $centre_x $arm_middle]

# Build the top's tree below the trunk, and reg_clk's from its port, on
# the root nets alone, so that the gated nets get none
set root_nets [list [$trunk_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $root_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
progress "clock trees built"

# Clock port that a clock buffer's input reaches through buffers alone
proc clock_source_port {driver} {
  set net [[[$driver getInst] findITerm A] getNet]
  while {![llength [$net getBTerms]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Give each register file clock pin a buffer of its own beside it, fed by
# the net above the nearest core_clk leaf of registers, so that the
# register file is clocked with that leaf's registers. Hung on a leaf
# itself, a register file's pins made the leaf's registers up to 30 ps
# later than the rest, and on a clock gate's leaf a pin came 60 ps ahead
# of them. The buffer drives one pin, so it is a BUFx4f. Two buffers of the
# leaves' BUFx12f in the 8.7 um channel between two register-file columns
# dropped the supply there by 2.07%, over the top's 2.0% share.
set memory_clock_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_drivers [$net getName]]} {
    continue
  }
  set driver [ungated_buffer $net]
  if {$driver ne "" && [clock_source_port $driver] eq "core_clk"} {
    dict set leaf_drivers [$net getName] $driver
  }
}
set index 0
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name driver} $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf_buffer [$best getInst]
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $memory_clock_master memory_clock_buffer$index]
  set net [odb::dbNet_create $block memory_clock_net$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  progress [format "%s %s on a %s of its own, fed beside %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$memory_clock_master getName] [$leaf_buffer getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# Delay each clock gate's clock input until its registers are clocked with
# the ungated ones, one buffer a round. The tree builder taps a gate early
# by its own estimate of the gate's delay, which left the gated registers
# about 50 ps ahead of the rest.
set gate_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement

  # Mean arrival of each gate's registers, and of the ungated ones
  set gated [dict create]
  set gate_means [dict create]
  foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      dict set gated [get_full_name $pin] 1
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count} {
      dict set gate_means [get_full_name $gate] [list $gate [expr {$total / $count}]]
    }
  }
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(DFF|SDF)} $cell] || [dict exists $gated [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set free_mean [expr {$total / $count}]

  # One buffer ahead of every gate whose registers are early
  set early 0
  dict for {name entry} $gate_means {
    lassign $entry gate mean
    if {$free_mean - $mean < 12.0} {
      continue
    }
    incr early
    set inst [sta::sta_to_db_inst $gate]
    set clock_pin [$inst findITerm CLK]
    set input_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $gate_delay_master "[$inst getName]_delay$round"]
    set net [odb::dbNet_create $block "[$inst getName]_delay${round}_clock"]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  progress [format "clock gate round %d: ungated registers at %.1f ps, %d gates early" $round $free_mean $early]
  if {!$early} {
    break
  }
  global_connect
  detailed_placement
}
progress "$added delay buffers ahead of the clock gates"

# Drive each partition's clock pin from a buffer of its own beside it,
# fed by the trunk's last buffer. One buffer for all four pins, 30 um
# apart, left 150 ps of slew at the pins at the slow corner.
set partition_buffers {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, round($arm_west * $dbu) + 1000), round($arm_east * $dbu) - 1000)}]
  set y [expr {min(max($y, round($arm_south * $dbu) + 1000), round($arm_north * $dbu) - 1000)}]
  set net [add_clock_buffer clock_${name} $trunk_net [list $iterm] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend partition_buffers [[net_driver $net] getInst]
}
global_connect
detailed_placement
progress "partition clock pins on buffers of their own"

# Read the constraints again with the tree built
read_flow_constraints 1

# Delay the partitions' buffers until the partitions' registers, which lie
# the partition's own tree behind its pin, are clocked with the top's. The
# partition's views stage gives its mean insertion delay at the slow corner.
set channel [open $block_views/hsw_partition_clock.txt r]
set partition_latency [dict get [read $channel] latency_mean_ps]
close $channel
set delay_cell BUFx4_ASAP7_75t_L
set delay_count 0
set feed_net $trunk_net
while {1} {
  set top_arrival [mean_register_arrival]
  set pin_arrival 0.0
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/$partition_clock_pin]
    set pin_arrival [expr {$pin_arrival + [get_property $pin arrival_max_rise] / [llength $partition_pins]}]
  }
  set early [expr {$top_arrival - $pin_arrival - $partition_latency}]
  progress [format "top registers at %.1f ps, partition pins at %.1f ps and their registers at %.1f ps" \
    $top_arrival $pin_arrival [expr {$pin_arrival + $partition_latency}]]
  if {$early < 10.0 || $delay_count == 8} {
    break
  }

  # Put one more delay buffer between the feed and the partitions' buffers
  incr delay_count
  set loads {}
  foreach buffer $partition_buffers {
    lappend loads [$buffer findITerm A]
  }
  set feed_net [add_clock_buffer clock_partitions_delay$delay_count $feed_net $loads $centre_x $arm_middle]
  [[net_driver $feed_net] getInst] swapMaster [[ord::get_db] findMaster $delay_cell]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
progress "$delay_count delay buffers ahead of the partitions' clock buffers"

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
