# Engineering change stage

source flow/common/setup.tcl
source flow/scripts/clock_tree.tcl
source flow/$level/scan.tcl

# Read the database that the round's plan measured
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
set eco_input [dict get {1 5_2_route 2 5_3_eco} $eco_round]
set plan_file [dict get [list 1 $build_dir/5_3_eco_plan.txt 2 $build_dir/5_3_eco_plan_2.txt] $eco_round]
progress "engineering change of $top, round $eco_round, on $eco_input.odb"
read_kit
read_db $build_dir/$eco_input.odb
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "$build_dir/$eco_input.odb holds no global route"
}

# Keep the global route in step with the edits
global_route -start_incremental

# First index from the count of changed cells whose cell and net names are
# both free. A second round finds the first round's names taken, and
# dbInst_create and dbNet_create return nothing for a name in use.
proc free_index {cell_prefix net_prefix} {
  global block changed
  set index [llength $changed]
  while {[$block findInst $cell_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Make the planned edits: each resize swaps the master in place, each
# buffer goes to the centre of its net's loads and drives them all, and
# each delay cell goes beside its endpoint and drives that pin alone
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set changed {}
set channel [open $plan_file r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name argument
  if {$kind eq "resize"} {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $argument]
    lappend changed $inst
    progress "resized $name to $argument"
  } elseif {$kind eq "buffer"} {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    if {![llength $loads]} {
      error "net $name has no loads to buffer"
    }
    set index [free_index eco_buffer eco_net]
    set buffer [odb::dbInst_create $block $buffer_master eco_buffer$index]
    set output [odb::dbNet_create $block eco_net$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    # Place the buffer beside the driver, so that it drives the wire. Among
    # the loads, a hold cell still drove the wire, and one such change cost
    # the partition 62 ps of setup at the slow corner.
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net $name has no driving cell to buffer"
    }
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    progress [format "buffered %s for %d loads at (%.1f, %.1f) um, beside its driver" $name [llength $loads] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } elseif {$kind eq "isolate"} {
    set net [$block findNet $name]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    set index [free_index eco_clock_buffer eco_clock_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $argument] eco_clock_buffer$index]
    set output [odb::dbNet_create $block eco_clock_net$index]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    progress [format "gave the %d macro clock pins of %s a %s at (%.1f, %.1f) um" [llength $loads] $name \
      $argument [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } elseif {$kind eq "split"} {
    set net [$block findNet $name]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry [lindex $line 3] {
      lassign $entry inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lassign [$iterm getAvgXY] found x y
      lappend loads $iterm
      incr sum_x $x
      incr sum_y $y
    }
    set index [free_index eco_clock_buffer eco_clock_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $argument] eco_clock_buffer$index]
    set output [odb::dbNet_create $block eco_clock_net$index]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    # Place the buffer halfway from the driver to the loads' centre
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    progress [format "gave %d clock pins of %s a %s at (%.1f, %.1f) um, halfway from the driver" [llength $loads] \
      $name $argument [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } elseif {$kind eq "delay"} {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $argument]
    set net [$iterm getNet]
    set index [free_index eco_delay eco_delay_net]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $line 3]] eco_delay$index]
    set output [odb::dbNet_create $block eco_delay_net$index]
    $iterm disconnect
    $iterm connect $output
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend changed $delay
    progress "delay cell [lindex $line 3] ahead of $name/$argument"
  } else {
    error "unknown edit '$line' in $plan_file"
  }
}

# Legalize the new and resized cells alone, the others locked meanwhile
set names [dict create]
foreach inst $changed {
  dict set names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
progress "[llength $changed] cells changed"

# Route the nets of the changed cells again
set touched [dict create]
dict for {name found} $names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# At a level that holds hardened partitions, destroy every other signal
# wire too in the first round and route the whole level again on its
# guides. Routed again alone, the top's changed nets along the 12 um
# channels between the partitions kept 232 violations through 64 passes of
# the detailed router, most of them shorts of the new buffers' long wires.
# The second round mends only what the full route moved, with delay cells
# beside their endpoints, and routes those nets alone.
if {$eco_round == 1 && [info exists block_names] && [llength $block_names]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
    }
  }
  progress "every signal wire destroyed, to be routed again on the global route's guides"
}

# Route them in detail. The router can stop on a pin of an untouched net
# that has lost its access point (DRT-1231), as the top's first change
# did on a scan enable pin 10 um and more from every changed cell. Such a
# net's wires are then destroyed too and the route is run again, at most
# three times.
set markers 0
for {set attempt 1} {[dict size $touched]} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -or_seed $route_seed \
      -droute_end_iter $route_iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    set markers [drt::detailed_route_num_drvs]
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt == 3} {
    error $message
  }
  global_route -start_incremental
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    progress "$pin has no access point, so [$net getName] is routed again too"
  }
  global_route -end_incremental
}
progress "[dict size $touched] nets routed again, $markers violations"
if {[check_antennas -report_file $report_dir/5_3_antennas.txt]} {
  error "antenna violations after the change, see $report_dir/5_3_antennas.txt"
}
if {$markers > 0} {
  save_stage 5_3_eco_failed
  error "the change left $markers routing violations, see $report_dir/5_3_eco_drc.rpt"
}
save_stage 5_3_eco
