# Top outline

# Check the partition's outline against the plan the spine is sized from
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster hsw_partition]
if {$partition_master eq "NULL"} {
  error "no LEF view of hsw_partition is loaded"
}
set lef_width [expr {double([$partition_master getWidth]) / $dbu}]
set lef_height [expr {double([$partition_master getHeight]) / $dbu}]
if {abs($lef_width - $partition_width) > 0.001 || abs($lef_height - $partition_height) > 0.001} {
  error [format "hsw_partition is %.3f x %.3f um, the floorplan plans %.3f x %.3f um" \
    $lef_width $lef_height $partition_width $partition_height]
}

# Outline with the core filling the die
progress [format "outline %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t

# Remove the rows at the die's south and north edges
# A rail at the die's edge loses its vias to pdngen, which would leave the
# cells of those rows floating. Only the arms have rows there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edge_rows 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_height * $dbu || [$box yMax] > ($die_height - $row_height) * $dbu} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
progress "removed $edge_rows rows at the die's edges"

# Routing tracks of the kit
source $kit_dir/openRoad/make_tracks.tcl
