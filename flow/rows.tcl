# The kit has no tap or end cap cells, so rows are only cut around the macros.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ROWS UNDER BLOCKAGES
# cut_rows leaves rows under placement blockages, and the power grid cannot reach rows
# that lie in the gaps between macros or in the keep-out, so they are cut here too.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] ||
        [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name [$row getName]
    set left_sites [expr {max(0, ([$box xMin] - $x) / $spacing)}]
    set right_x [expr {$x + (([$box xMax] - $x + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {max(0, ([$row_box xMax] - $right_x) / $spacing)}]

    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $spacing
    }
  }
}
