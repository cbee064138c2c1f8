# Flow setup

# Level and folders
set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# Report a step of the flow
proc progress {text} {
  puts "flow> $text"
}

# Kit paths, a patched copy of the kit being named by PLATFORM_DIR
set kit_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
}
set lib_dir $kit_dir/lib/NLDM
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# Threshold voltage flavours, LVT first since it gives the flops, ties and clock buffers
set vt_flavours {L R SL}
set primary_vt L
set cell_lefs {}
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Kit corner of each timing corner
set corner_kits {slow SS typical TT fast FF}
set timing_corners {slow fast}

# Standard-cell Liberty of one corner, every flavour
proc cell_liberty {corner} {
  global lib_dir vt_flavours corner_kits
  set kit [dict get $corner_kits $corner]
  set files {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
  }
  return $files
}

# Macro views; the fakeram models have one typical view, used at every corner
proc macro_lefs {} {
  global kit_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $kit_dir/lef/$name.lef
  }
  return $files
}

proc macro_liberty {corner} {
  global lib_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# Cells nobody may use.
# The kit's own bars on the weakest drives stay. Scan flops and clock gates
# enter only by the scan script and by instantiation. DFFHQx4 and DFFLQx4 have
# no scan twin. SLVT flops, latches and clock gates are barred from the first
# synthesis, because the kit update bans them and a swap to LVT on the frozen
# database costs about 20 ps at SS on every path from the flop.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}

# Tie and tap cells of the primary flavour, and fill cells of every
# flavour, since the filler must match the implant of its neighbours. Fill
# is placed after detailed routing, so it holds no decap cells, whose metal
# can break spacing to the wires already there.
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Flavours that synthesis maps logic to, unless the level names fewer
set synth_flavours $vt_flavours

# Timing repair margins in ps, unless the level names others.
# The setup reserve at the slow corner is kept for the kit update, which adds
# 10% wire capacitance. The hold margin covers the few ps that flat timing of
# the hierarchy loses against a level timed alone.
set setup_margin 20
set hold_margin 10
set max_utilization_pct 75
set max_fanout 24

# Electrical repair margins in percent, from global route on
set slew_margin 10
set capacitance_margin 10

# Delay cells that hold repair may use, though the kit's bar on weak drives
# covers them. One of them gives two or three buffers' delay at the fast
# corner, so the repair adds far fewer cells, most of them at the ports.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Routing: global route capacity taken off each layer, and the detailed
# router's seed and passes. M4 and M5 lose less, since they carry a third
# of the wire that M2 and M3 do and the power straps' via stacks already
# take their share of them.
set routing_layer_adjustments {M2 0.20 M3 0.20 M4 0.10 M5 0.10}
set route_seed 42
set route_iterations 64

# Level settings
source flow/$level/setup.tcl

# Read the kit, the macros and the timing corners, both unless named (OpenROAD only)
proc read_kit {{corners {}}} {
  global tech_lef cell_lefs timing_corners
  if {![llength $corners]} {
    set corners $timing_corners
  }

  # Silence the kit's known Liberty warning on timing groups of output pins
  suppress_message STA 1212

  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs]] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_liberty $corner] [macro_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Apply the don't-use list (OpenROAD only)
proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Layer RC for estimates (OpenROAD only).
# The kit's table is read from the kit folder, so a patched kit copy brings its
# own values. Clock wires are estimated on M5, where the tree is routed; the
# kit's average of 51 ohm/um overstates insertion delay.
proc apply_rc {} {
  global kit_dir clock_rc_layer
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_rc_layer
}

# Read the level's constraints in one mode (OpenROAD only).
# OpenSTA only warns about a name that matches nothing, which would leave a
# constraint silently unapplied, so such a warning stops the flow here.
proc read_constraints {mode {sdc ""}} {
  global level
  if {$sdc eq ""} {
    set sdc constraints/$level.sdc
  }
  set ::MODE $mode
  set ::constraint_file $sdc
  rename ::sta::sta_warn ::sta::sta_warn_kit
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "$::constraint_file: $message"
    }
    ::sta::sta_warn_kit $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_kit ::sta::sta_warn
  if {$failed} {
    error $result
  }
}

# Read the constraints as the flow times them, in functional mode with the
# scan enable left free. Functional mode's case analysis would hide the
# shift paths from hold repair and the enable's own net from buffering.
# Once the clock tree is built, port budgets count from the registers' mean
# clock arrival. The constraints are then read first with ideal clocks, so
# that the wires are known before the register nearest the mean is chosen
# as the budgets' reference, as sign-off chooses it after extraction.
proc read_flow_constraints {tree_built {parasitics {estimate_parasitics -placement}}} {
  global scan_enable_port scan_shift_cycles max_fanout
  set ::clock_tree_built 0
  read_constraints func
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    {*}$parasitics
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
  }
  unset_case_analysis [get_ports $scan_enable_port]

  # Time the scan enable at the shift clock, the only one at which it switches
  set enable [get_ports $scan_enable_port]
  set_multicycle_path -setup $scan_shift_cycles -from $enable
  set_multicycle_path -hold [expr {$scan_shift_cycles - 1}] -from $enable

  # Limit fanout, so that electrical repair builds trees for the few nets
  # of high fanout, the scan enable among them, and not chains
  set_max_fanout $max_fanout [current_design]
}

# Open a stage's database with libraries, constraints and RC
proc open_stage {odb {tree_built 0}} {
  read_kit
  read_db $odb
  apply_dont_use
  apply_rc
  read_flow_constraints $tree_built
  set_thread_count $::env(THREADS)
}

# Repair hold at both corners, keeping the setup reserve, with the delay
# cells free for this repair alone
proc repair_hold {} {
  global hold_cells setup_margin hold_margin max_utilization_pct
  set cells {}
  foreach name $hold_cells {
    lappend cells {*}[get_lib_cells */${name}_ASAP7_75t_*]
  }
  unset_dont_use $cells
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $max_utilization_pct
  set_dont_use $cells
}

# Save a stage's database and netlist
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_verilog $build_dir/$name.v
  progress "saved $build_dir/$name.odb"
}

# Report timing, the register paths apart, and cell counts into the report folder
proc report_stage {name} {
  global report_dir
  set file $report_dir/$name.timing.txt
  report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $file
  set registers [all_registers]
  report_checks -corner slow -path_delay max -from $registers -to $registers -group_path_count 30 \
    -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_dir/$name.registers.txt
  report_slack $name
  report_cells $name
  report_design_area
}

# Worst and total negative slack of setup and hold at each corner, and the
# electrical violations, also written as figures for the run table
proc report_slack {name} {
  global report_dir timing_corners
  set channel [open $report_dir/$name.figures.txt w]
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      puts $channel [format "%s_%s_wns_ps %.1f" $check $corner $worst]
      puts $channel [format "%s_%s_tns_ps %.1f" $check $corner $total]
      progress [format "%s: %s at the %s corner, worst %.1f ps, total negative %.1f ps" $name $check $corner $worst $total]
    }
  }

  # Fanout is left out, since its count crashes OpenSTA once the global
  # route is loaded
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts $channel "slew_violations $slew\ncapacitance_violations $capacitance"
  close $channel
  progress "$name: $slew slew and $capacitance capacitance violations"
}

# Report clock latency and skew at each corner
proc report_clock_tree {name} {
  global report_dir timing_corners
  set file $report_dir/$name.clock.txt
  set channel [open $file w]
  close $channel
  foreach corner $timing_corners {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }

  # Spread of the late arrivals at the register clock pins, worst corner
  set latest 0.0
  set earliest 1e9
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  progress [format "%s: register clock arrival %.1f to %.1f ps at the slow corner, %.1f ps apart" \
    $name $earliest $latest [expr {$latest - $earliest}]]
}

# Count cells, flops and SLVT cells, without taps and fill
proc report_cells {name} {
  global report_dir
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[regexp {^(DFF|SDF)} $master]} {
      incr flops
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  set channel [open $report_dir/$name.cells.txt w]
  puts $channel "cells $cells\nflops $flops\nslvt $slvt\nslvt_share_pct [format %.1f $share]"
  close $channel
  progress [format "%s: %d cells, %d flops, SLVT %.1f%%" $name $cells $flops $share]
}
