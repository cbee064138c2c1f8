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

# Lengthen the grid's M3 via pads
# The stacks from the M2 rails to the M5 straps leave M3 pads 34 nm tall.
# The kit counts an edge of up to 36 nm as a tip, which must stay 25 nm
# from the side of another shape, but the technology LEF gives the router
# only 18 nm, and it leaves signal wires on the next track 21 nm from the
# pads' ends. A patch on the supply net makes each such pad 38 nm tall, so
# that its ends count as sides, for which 18 nm is enough. The patch grows
# a pad by 2 nm above and below, where the router keeps more room than
# that, and the kit rules deck checks the result on every level.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
# Lengths in database units, which are nanometres here
set tip_length 36
set pad_height 38
set lengthened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {

    # Collect the M3 boxes of each via stack, and the patches already made
    set pads [dict create]
    set patches [dict create]
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m3} {
          dict set patches "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]" 1
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M3"} {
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

    # Patch each pad whose ends are tips
    dict for {location pad} $pads {
      lassign $pad x1 y1 x2 y2
      set height [expr {$y2 - $y1}]
      if {$height > $tip_length} {
        continue
      }
      set below [expr {($pad_height - $height) / 2}]
      set above [expr {$pad_height - $height - $below}]
      set patch [list $x1 [expr {$y1 - $below}] $x2 [expr {$y2 + $above}]]
      if {[dict exists $patches $patch]} {
        continue
      }
      odb::dbSBox_create $swire $m3 {*}$patch STRIPE
      incr lengthened
    }
  }
}
progress "$lengthened M3 via pads of the grid lengthened to $pad_height nm"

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
