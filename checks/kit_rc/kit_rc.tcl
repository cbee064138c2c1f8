# Layer RC and one net on one kit

source flow/common/setup.tcl

set stage $::env(KIT_RC_STAGE)
if {$stage ni {placed routed}} {
  error "KIT_RC_STAGE must be placed or routed, not '$stage'"
}
set odb $::env(KIT_RC_ODB)
set net_name $::env(KIT_RC_NET)
set out_dir $::env(KIT_RC_OUT)
set raised_layers {M1 M2 M3 M4 M5 M6 M7}

# Print one figure for the comparison
proc figure {args} {
  puts "kit_rc: [join $args]"
}

# Routed length of a net on each layer in um, and its vias by name
proc wire_layers {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths [[$decoder getLayer] getName] $step
        }
        set last $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict incr vias [[$decoder getTechVia] getName]
      } \
      $odb::dbWireDecoder_VIA {
        dict incr vias [[$decoder getVia] getName]
      }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [expr {double($length) / $dbu}]
  }
  return [list $lengths $vias]
}

# Read the kit, the database and the layer RC as the flow's stages do
progress "reading $odb with the kit in $kit_dir"
read_kit
read_db $odb
apply_rc
figure kit [file normalize $kit_dir]

# Print the layer RC of every corner in ohm/um, fF/um and ohm a cut
foreach corner $timing_corners {
  set scene [sta::find_scene $corner]
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    set resistance [est::layer_resistance $layer $scene]
    if {[$layer getRoutingLevel] > 0} {
      set capacitance [est::layer_capacitance $layer $scene]
      figure layer $corner $name resistance [expr {$resistance * 1e-6}] capacitance [expr {$capacitance * 1e9}]
    } elseif {[$layer getType] eq "CUT"} {
      figure via $corner $name resistance $resistance
    }
  }
  figure average $corner signal resistance [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
    capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9}]
  figure average $corner clock resistance [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
    capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9}]
}

# Pick the plain signal net of the widest pin spread unless one is named. A
# net of two to five pins without ports keeps the wire's share of the load high.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$net_name eq ""} {
  progress "picking the signal net of two to five pins with the widest spread"
  set candidates {}
  foreach net [$block getNets] {
    set pins [$net getITermCount]
    if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || $pins < 2 || $pins > 5} {
      continue
    }
    set box [$net getTermBBox]
    lappend candidates [list [expr {[$box dx] + [$box dy]}] [$net getName]]
  }

  # Take the first routed net whose wires lie on M1 to M7 alone
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    if {$stage eq "placed"} {
      set net_name $name
      break
    }
    set inside 0
    set outside 0
    foreach layer [dict keys [lindex [wire_layers [$block findNet $name]] 0]] {
      if {$layer in $raised_layers} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside && !$outside} {
      set net_name $name
      break
    }
  }
  if {$net_name eq ""} {
    error "no signal net of two to five pins in $odb"
  }
}
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "net $net_name is not in $odb"
}

# Print the net's pins, length, layers and vias
set box [$net getTermBBox]
set half_perimeter [expr {double([$box dx] + [$box dy]) / $dbu}]
figure net $net_name pins [$net getITermCount] half_perimeter_um $half_perimeter
if {$stage eq "routed"} {
  lassign [wire_layers $net] lengths vias
  dict for {layer length} $lengths {
    figure wire $layer length_um $length
  }
  dict for {via count} $vias {
    figure cut $via count $count
  }
}

# Placed net: the flow's estimate, written for each corner, and the
# capacitance that the analyzer sees on it
if {$stage eq "placed"} {
  progress "estimating parasitics from placement"
  estimate_parasitics -placement -spef_file $out_dir/estimate.spef
  foreach corner $timing_corners {
    figure spef $corner $out_dir/estimate_$corner.spef
    figure report_net $corner
    report_net -scene $corner -digits 6 $net_name
  }
}

# Routed net: extraction with the kit's rules, as the final stage does
if {$stage eq "routed"} {
  progress "extracting parasitics with $kit_dir/rcx_patterns.rules"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef -nets $net_name $out_dir/extract.spef
  figure spef nominal $out_dir/extract.spef
}
figure done
