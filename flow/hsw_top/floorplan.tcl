# Top outline

# Stop without the partition's abstract, from which the spine is sized
if {![info exists partition_width]} {
  error "no abstract of hsw_partition in $block_views"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
progress [format "partition %.3f x %.3f um from %s" $partition_width $partition_height $block_lef]
progress [format "mirror offsets %.3f and %.3f um, vertical arm %.3f um, horizontal arm %.3f um" \
  $mirror_offset_x $mirror_offset_y $vertical_arm_width $horizontal_arm_height]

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
