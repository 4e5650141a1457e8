# OUTLINE FROM SITES AND ROWS
proc outline_areas {margin sites rows} {
  set site_width 0.054
  set row_height 0.27
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  return [list $die $core]
}
