# The top's outline around four partitions of a given size, shared by both floorplans and the
# floorplan check. West to east: margin, west column, gap, partitions, gap, east column,
# margin. The partitions stand on the row grid, south to north, with channels of at most
# TOP_CHANNEL between them.
proc top_outline {partition_width partition_height site_width row_height} {
  set margin_x [expr {$::env(TOP_MARGIN_SITES) * $site_width}]
  set margin_y [expr {$::env(TOP_MARGIN_ROWS) * $row_height}]
  set gap $::env(TOP_GAP)
  set partition_pitch [expr {floor(($partition_height + $::env(TOP_CHANNEL)) / $row_height) * $row_height}]
  set partition_x [expr {round(($::env(TOP_WEST_COLUMN) + $gap) / $site_width) * $site_width}]
  set core_width [expr {ceil(($partition_x + $partition_width + $gap + $::env(TOP_EAST_COLUMN)) / $site_width) * $site_width}]
  set core_height [expr {ceil((3 * $partition_pitch + $partition_height) / $row_height) * $row_height}]
  return [dict create margin_x $margin_x margin_y $margin_y gap $gap \
    partition_pitch $partition_pitch partition_x $partition_x \
    core_width $core_width core_height $core_height \
    die_width [expr {$core_width + 2 * $margin_x}] die_height [expr {$core_height + 2 * $margin_y}]]
}
