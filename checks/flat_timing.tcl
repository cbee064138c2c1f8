# Flat timing across the hierarchy

# Specification limits, in ps
set insertion_limit 595.0
set skew_limit 100.0
set partitions {u_partition_sw u_partition_se u_partition_nw u_partition_ne}

# Report a step, and end the session with a verdict
proc progress {text} {
  puts "flat: $text"
}

proc finish {passed text} {
  global corner
  if {$passed} {
    puts "FLAT TIMING PASS ($corner): $text"
    exit 0
  }
  puts "FLAT TIMING FAIL ($corner): $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Corner of this session, slow or fast, run from the project's root. Each
# corner has a session of its own, as at sign-off.
set corner [setting FLAT_CORNER ""]
set kit_corners {slow SS fast FF}
if {![dict exists $kit_corners $corner]} {
  set corner "no corner"
  finish 0 "set FLAT_CORNER to slow or fast"
}
set kit [dict get $kit_corners $corner]

# A dry run times whatever netlists are named, with the parasitics that
# exist, to try the script before the levels are routed. It never passes.
set dry [expr {[setting FLAT_DRY 0] eq "1"}]

# Final netlists and parasitics of both levels, by default those that the
# sign-off command writes
set partition_netlist [setting FLAT_PARTITION_NETLIST build/signoff/hsw_partition/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/hsw_top/layout/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/signoff/hsw_partition/parasitics/$kit.spef]
set top_spef [setting FLAT_TOP_SPEF build/signoff/hsw_top/parasitics/$kit.spef]
set sdc [setting FLAT_SDC constraints/hsw_top.sdc]

# Liberty of the installed kit, or of the updated copy that FLAT_KIT names
set lib_dir [setting FLAT_KIT [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]/lib/NLDM

set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib.gz
  }
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach macro {fakeram_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  lappend liberty $lib_dir/$macro.lib
}

# Stop while an input is missing, parasitics included unless the run is dry
set missing {}
foreach file [concat $liberty [list $partition_netlist $top_netlist $sdc]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
set spef_files {}
foreach file [list $partition_spef $top_spef] {
  if {[file isfile $file]} {
    lappend spef_files $file
  } elseif {!$dry} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    progress "missing $file"
  }
  finish 0 "[llength $missing] inputs missing; the routed levels and their parasitics come from signoff run"
}
progress "corner $corner ($kit), partition $partition_netlist, top $top_netlist"

# Read the cells and both netlists, and link the top with the partitions as netlists
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design hsw_top
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    finish 0 "$instance is not linked to the partition's netlist"
  }
}
set all_pins [sta::network_leaf_pin_count]
progress "linked hsw_top: [sta::network_leaf_instance_count] cells, $all_pins pins"

# Read the parasitics. With both levels' files, join each net that crosses
# a partition's edge into one, since read apart the pieces leave every such
# driver without the wire to its loads on the other level. A dry run with
# one file reads it alone, the partition's once for each copy.
set merged_spef [setting FLAT_MERGED_SPEF build/checks/flat/$kit.spef]
if {[llength $spef_files] == 2} {
  file mkdir [file dirname $merged_spef]
  if {[catch {exec [setting PYTHON python3] checks/merge_spef.py --top $top_spef --partition $partition_spef \
      --instances [join $partitions ,] --output $merged_spef >@ stdout 2>@ stderr}]} {
    finish 0 "the parasitics of the two levels could not be joined"
  }
  read_spef $merged_spef
  progress "read $merged_spef"
} elseif {$partition_spef in $spef_files} {
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
  progress "read $partition_spef for each of the four partitions"
} elseif {$top_spef in $spef_files} {
  read_spef $top_spef
  progress "read $top_spef"
}

# Count the drivers whose nets no parasitics reached. A driver without
# loads, such as an unread input port, a dummy clock load or an unread
# memory output, has no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    finish 0 "unparsed line of report_parasitic_annotation: '$line'"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  finish 0 "report_parasitic_annotation gave no count"
}
if {$unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  finish 0 "report_parasitic_annotation listed other counts than it found"
}
set loadless 0
set missed {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    finish 0 "report_parasitic_annotation named $name, which is no pin or port"
  }
  # Count leaf loads across the hierarchy. An unconnected pin's net reads
  # as NULL.
  set loads 0
  if {$net ni {"" NULL}} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set connected [$iterator next]
      if {[get_full_name $connected] ne $name && [get_property $connected direction] eq "input"
          && ![get_property $connected is_hierarchical]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$loads == 0} {
    incr loadless
  } else {
    lappend missed $name
  }
}
progress "$unannotated_count unannotated drivers, $loadless of them without loads, and $partial_count partially unannotated"
if {!$dry && ([llength $missed] || $partial_count)} {
  foreach name [concat $missed $partial] {
    progress "no parasitics reach the loads of $name"
  }
  finish 0 "parasitics miss [expr {[llength $missed] + $partial_count}] driven nets; check the SPEF files and the instance names"
}

# Constraints of the functional mode, with the clocks propagated through the built trees
set ::clock_tree_built 1
set MODE func
read_sdc $sdc
set_propagated_clock [all_clocks]

# Setup and hold across the hierarchy
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# Clock arrival at every register of core_clk, inside the partitions too.
# Insertion delay is the latest arrival of the rising edge. Skew is taken, as
# the sign-off command takes it at each level, over the midpoints between
# each register's early and late arrival.
set latest {}
set midpoints {}
set inside 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    continue
  }
  set late_ps [sta::time_sta_ui [$late arrival]]
  set early_ps [sta::time_sta_ui [$early arrival]]
  lappend latest [list $late_ps [get_full_name $pin]]
  lappend midpoints [list [expr {($late_ps + $early_ps) / 2.0}] [get_full_name $pin]]
  if {[string match u_partition_* [get_full_name $pin]]} {
    incr inside
  }
}
if {![llength $latest]} {
  finish 0 "core_clk reaches no register"
}
set latest [lsort -real -index 0 $latest]
set midpoints [lsort -real -index 0 $midpoints]
lassign [lindex $latest end] insertion insertion_pin
lassign [lindex $midpoints 0] earliest earliest_pin
lassign [lindex $midpoints end] last last_pin
set skew [expr {$last - $earliest}]
progress "core_clk reaches [llength $latest] registers, $inside of them inside the partitions"
foreach entry [concat [lrange $midpoints 0 4] [lrange $midpoints end-4 end]] {
  lassign $entry midpoint pin
  progress [format "clock midpoint %.1f ps at %s" $midpoint $pin]
}

# Figures against the limits
set failures {}
puts [format "%-24s %10s %10s  %s" figure value limit where]
puts [format "%-24s %10.1f %10s" setup_wns_ps $setup_wns ">= 0"]
puts [format "%-24s %10.1f %10s" setup_tns_ps $setup_tns "= 0"]
puts [format "%-24s %10.1f %10s" hold_wns_ps $hold_wns ">= 0"]
puts [format "%-24s %10.1f %10s" hold_tns_ps $hold_tns "= 0"]
puts [format "%-24s %10.1f %10.1f  %s" insertion_delay_ps $insertion $insertion_limit $insertion_pin]
puts [format "%-24s %10.1f %10.1f  %s to %s" clock_skew_ps $skew $skew_limit $earliest_pin $last_pin]
if {$setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}
if {$insertion > $insertion_limit} {
  lappend failures "insertion delay"
}
if {$skew > $skew_limit} {
  lappend failures "skew"
}

# Verdict
if {$dry} {
  set outcome [expr {[llength $failures] ? "[join $failures {, }] out of limits" : "within limits"}]
  finish 0 "a dry run with [llength $spef_files] of 2 parasitics files is no sign-off figure ($outcome)"
}
if {[llength $failures]} {
  finish 0 "[join $failures {, }] out of limits"
}
finish 1 "setup, hold, insertion delay and skew within limits"
