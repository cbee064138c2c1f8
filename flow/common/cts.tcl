# Clock tree stage

source flow/common/setup.tcl
source flow/$level/scan.tcl
source flow/scripts/clock_tree.tcl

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

# Split the clock gates
split_clock_gates $clock_gate_cell $clock_gate_fanout

# Build the tree on the root net alone, so that the gated nets get none
set root_net [[[$block findBTerm $clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $root_net -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
progress "clock tree built"

# Hang each macro clock pin on the nearest ungated leaf net
hang_on_nearest_leaves $macro_clock_pins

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
