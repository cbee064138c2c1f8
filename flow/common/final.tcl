# Final stage

source flow/common/setup.tcl
source flow/$level/scan.tcl

# Read the routed database after its engineering change
progress "final database of $top"
read_kit
read_db $build_dir/5_3_eco.odb
apply_dont_use
apply_rc
set_thread_count $::env(THREADS)

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Lengthen the grid's M3 via pads beside signal wires
# The stacks from the M2 rails to the M5 straps leave M3 pads 34 nm tall.
# The kit counts an edge of up to 36 nm as a tip, which must stay 25 nm
# from the side of another shape, but the technology LEF gives the router
# only 18 nm, and it leaves signal wires on the next track 21 nm from the
# pads' ends. A patch on the supply net makes each such pad 37 nm tall, so
# that its ends count as sides, for which 18 nm is enough. The patch grows
# a pad by 1 or 2 nm above and below, or by 3 nm on one side, and keeps
# 32 nm to any signal wire ahead of it, more than the 31 nm end-of-line
# keepout of the technology LEF; a pad with no such room is left as it is.
# Lengths are in database units, which are nanometres here.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set tip_length 36
set pad_height 37
set tip_to_side 25
set keepout 32
set corner 20
set bucket 1000

# Index the M3 shapes of the signal nets by 1 um buckets
proc add_shape {x1 y1 x2 y2} {
  global bucket signal_shapes
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      dict lappend signal_shapes "$bx $by" [list $x1 $y1 $x2 $y2]
    }
  }
}
set signal_shapes [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $m3} {
          add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m3} {
          add_shape [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    }
  }
}

# Signal shapes near a box
proc shapes_near {x1 y1 x2 y2 reach} {
  global bucket signal_shapes
  set found {}
  for {set bx [expr {($x1 - $reach) / $bucket}]} {$bx <= ($x2 + $reach) / $bucket} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bucket}]} {$by <= ($y2 + $reach) / $bucket} {incr by} {
      if {[dict exists $signal_shapes "$bx $by"]} {
        lappend found {*}[dict get $signal_shapes "$bx $by"]
      }
    }
  }
  return [lsort -unique $found]
}

set lengthened 0
set left 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {

    # Collect the M3 boxes of each via stack, and the patches already made
    set pads [dict create]
    set patches {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m3} {
          lappend patches [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m3} {
          continue
        }
        set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[dict exists $pads "$x $y"]} {
          lassign [dict get $pads "$x $y"] x1 y1 x2 y2
          lassign $pad a1 b1 a2 b2
          set pad [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        }
        dict set pads "$x $y" $pad
      }
    }

    dict for {location pad} $pads {
      lassign $pad x1 y1 x2 y2

      # Take in a patch made by an earlier run
      foreach patch $patches {
        lassign $patch a1 b1 a2 b2
        if {$a1 == $x1 && $a2 == $x2 && $b1 <= $y1 && $b2 >= $y2} {
          set y1 $b1
          set y2 $b2
        }
      }
      set height [expr {$y2 - $y1}]
      if {$height > $tip_length} {
        continue
      }

      # Find a signal wire beside an end, and the room above and below
      set beside 0
      set above 1000000
      set below 1000000
      foreach shape [shapes_near $x1 $y1 $x2 $y2 [expr {$keepout + $tip_length}]] {
        lassign $shape a1 b1 a2 b2
        if {$b1 < $y2 && $b2 > $y1} {
          if {($a2 <= $x1 && $x1 - $a2 < $tip_to_side) || ($a1 >= $x2 && $a1 - $x2 < $tip_to_side)} {
            set beside 1
          }
          continue
        }
        if {$a2 <= $x1 - $corner || $a1 >= $x2 + $corner} {
          continue
        }
        if {$b1 >= $y2} {
          set above [expr {min($above, $b1 - $y2)}]
        } else {
          set below [expr {min($below, $y1 - $b2)}]
        }
      }
      if {!$beside} {
        continue
      }

      # Grow the pad where the room allows
      set growth [expr {$pad_height - $height}]
      set chosen ""
      foreach down [list [expr {$growth / 2}] [expr {$growth - $growth / 2}] 0 $growth] {
        set up [expr {$growth - $down}]
        if {($down == 0 || $below - $down >= $keepout) && ($up == 0 || $above - $up >= $keepout)} {
          set chosen $down
          break
        }
      }
      if {$chosen eq ""} {
        incr left
        continue
      }
      odb::dbSBox_create $swire $m3 $x1 [expr {$y1 - $chosen}] $x2 [expr {$y2 + $growth - $chosen}] STRIPE
      incr lengthened
    }
  }
}
progress "$lengthened M3 via pads of the grid lengthened to $pad_height nm, $left left without room"

# Database, netlist without physical cells, and DEF, all before extraction
set physical_cells {}
foreach pattern [concat $fill_cells $tap_cell] {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend physical_cells [get_name $cell]
  }
}
write_db $build_dir/6_final.odb
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/6_final.v
write_def $build_dir/6_final.def
progress "saved $build_dir/6_final.odb, .v and .def"

# Views that the GDS stream reads beside the DEF, with the layouts of the
# hardened blocks that the level holds
set layouts $cell_gds
if {[info exists block_gds]} {
  set layouts [concat $layouts $block_gds]
}
set channel [open $build_dir/6_final.layout_views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs [macro_lefs]] {
  puts $channel "lef $lef"
}
foreach gds $layouts {
  puts $channel "gds $gds"
}
close $channel

# Extract parasitics with the kit's rules, which give one set for every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
progress "extracted parasitics into $build_dir/6_final.spef"

# Time both corners on the extracted parasitics. The parasitics are read
# again after the constraints, whose loads they would otherwise miss.
proc read_parasitics {} {
  global build_dir timing_corners
  foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/6_final.spef
  }
}
read_flow_constraints 1 read_parasitics
read_parasitics
report_clock_tree 6_final
report_stage 6_final
