# Partition outline

# Measure the logic and the macros after the scan swap
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core at the target utilization
# The core height is an even number of rows, so that a mirrored copy
# starts and ends on the same rail, and the width a whole number of sites.
set planned_core [expr {$cell_area / $target_utilization + $macro_area}]
set row_pairs [expr {round(sqrt($planned_core) / (2 * $row_height))}]
set core_height [format %.3f [expr {2 * $row_pairs * $row_height}]]
set site_count [expr {int(ceil($planned_core / $core_height / $site_width - 1e-6))}]
set core_width [format %.3f [expr {$site_count * $site_width}]]
set die_width [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $core_margin}]]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
progress [format "cells %.0f um2, macros %.0f um2, a %.0f%% core is %.0f um2" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $planned_core]
progress [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, utilization %.1f%% at the start of placement" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height [expr {100 * $utilization}]]

# Outline with the margin around the core, which keeps the outer rails whole
set core_right [format %.3f [expr {$core_margin + $core_width}]]
set core_top [format %.3f [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site asap7sc7p5t
set row_count [llength [[ord::get_db_block] getRows]]
if {$row_count % 2} {
  error "the outline holds $row_count rows, an odd number"
}

# Routing tracks of the kit
source $kit_dir/openRoad/make_tracks.tcl
