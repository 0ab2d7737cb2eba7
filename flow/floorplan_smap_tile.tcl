# Tile outline

# Cell area with scan flops in place of plain ones
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$tag]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {$cell_area * (1 + $placement_growth) / $utilization}]

# Width that leaves the top its north band
# The top's length is eight tiles, seven channels and two end margins, and its height a sixth of
# that, so the core width w solves 8 w^2 + b w - 6 A = 0.
set extra_length [expr {7 * $row_channel + 2 * $row_end_margin}]
set b [expr {4 * $core_margin + $extra_length - 6 * ($row_south_margin + $north_band)}]
set core_width [expr {(-$b + sqrt($b * $b + 192 * $core_area)) / 16}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [snap_up $core_width $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "tile cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
