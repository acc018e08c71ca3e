set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Repair, resizing and the ECO stages leave every spare cell and its tie nets alone
# (dont_touch), and the placers keep them where they stand (FIRM). The flip-flop takes
# dont_touch only once the stitch and the clock tree have connected it.

# GROUP
# Two rows: the flip-flop with the cells that most often join it, then the small gates.
# Every input takes the group's low tie, the reset takes its high tie, and the scan
# enable joins scan_en, so that the stitch chains the flip-flop like any other.
set rows_of_group {
  {sg13g2_sdfrbp_1 dff sg13g2_mux2_1 mux sg13g2_a21o_1 ao sg13g2_tiehi hi}
  {sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_xor2_1 xor sg13g2_inv_2 inv0 sg13g2_inv_2 inv1
   sg13g2_buf_4 buf sg13g2_dlygate4sd3_1 dly sg13g2_tielo lo}
}

set ::group_width 0
foreach cells $rows_of_group {
  set width 0
  foreach {master_name role} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 940 "spare cell $master_name is not in the library"
    }
    incr width [$master getWidth]
  }
  set ::group_width [expr {max($::group_width, $width)}]
}

# KEEP-OUTS
# No group inside a channel region or blockage, hard or soft. Rows are already cut
# around the macros and under the PLL keep-out.
set ::keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::margin [um $::env(SPARE_CLEARANCE_UM)]

proc clear_of_keepouts {x1 y1 x2 y2} {
  foreach box $::keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x2 + $::margin > $bx1 && $x1 - $::margin < $bx2 && $y2 + $::margin > $by1 && $y1 - $::margin < $by2} {
      return 0
    }
  }
  return 1
}

# Row segments by origin height
set ::segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::segments [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set ::row_height [[lindex [lindex [dict values $::segments] 0] 0 2] getSite]
set ::row_height [$::row_height getHeight]

proc row_at {x1 x2 y} {
  if {![dict exists $::segments $y]} {
    return "NULL"
  }
  foreach segment [dict get $::segments $y] {
    lassign $segment sx1 sx2 row
    if {$x1 >= $sx1 && $x2 <= $sx2} {
      return $row
    }
  }
  return "NULL"
}

# Lowest row origin at or above y that holds the group with the row above it.
set ::row_ys [lsort -integer [dict keys $::segments]]
proc find_place {x y} {
  foreach row_y $::row_ys {
    if {$row_y < $y} {
      continue
    }
    if {$row_y > $y + 4 * $::row_height} {
      return {}
    }
    set lower [row_at $x [expr {$x + $::group_width}] $row_y]
    set upper [row_at $x [expr {$x + $::group_width}] [expr {$row_y + $::row_height}]]
    if {$lower eq "NULL" || $upper eq "NULL"} {
      continue
    }
    set site_width [[$lower getSite] getWidth]
    set origin_x [lindex [$lower getOrigin] 0]
    set snapped [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    if {[row_at $snapped [expr {$snapped + $::group_width}] $row_y] eq "NULL" ||
        [row_at $snapped [expr {$snapped + $::group_width}] [expr {$row_y + $::row_height}]] eq "NULL"} {
      continue
    }
    if {![clear_of_keepouts $snapped $row_y [expr {$snapped + $::group_width}] [expr {$row_y + 2 * $::row_height}]]} {
      return {}
    }
    return [list $snapped $row_y $lower $upper]
  }
  return {}
}

# SITES
# A coarse grid over the whole core, and a finer one over the units whose logic is the
# likeliest to change. A fine point near a coarse group is skipped.
set core [$block getCoreArea]
set candidates {}
set pitch [um $::env(SPARE_PITCH_UM)]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend candidates [list $x $y]
  }
}
set dense_pitch [um $::env(SPARE_DENSE_PITCH_UM)]
foreach area $::env(SPARE_DENSE_AREAS) {
  lassign [lmap value $area {um $value}] x1 y1 x2 y2
  for {set y [expr {$y1 + $dense_pitch / 2}]} {$y < $y2} {incr y $dense_pitch} {
    for {set x [expr {$x1 + $dense_pitch / 2}]} {$x < $x2} {incr x $dense_pitch} {
      lappend candidates [list $x $y]
    }
  }
}

set clk_net [[$block findBTerm clk] getNet]
set scan_en [$block findNet scan_en]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set placed {}
set group_count 0
set cell_count 0
set cell_area 0
foreach candidate $candidates {
  lassign $candidate x y
  set near 0
  foreach other $placed {
    lassign $other ox oy
    if {abs($ox - $x) + abs($oy - $y) < 0.7 * $dense_pitch} {
      set near 1
      break
    }
  }
  if {$near} {
    continue
  }
  set place [find_place [expr {$x - $::group_width / 2}] [expr {$y - $::row_height}]]
  if {$place eq ""} {
    continue
  }
  lassign $place gx gy lower upper
  lappend placed [list $x $y]

  set name [format "spare_g%03d" $group_count]
  set low_net [odb::dbNet_create $block ${name}_low]
  set high_net [odb::dbNet_create $block ${name}_high]
  set row_index 0
  foreach cells $rows_of_group row [list $lower $upper] {
    set cx $gx
    set cy [expr {$gy + $row_index * $::row_height}]
    foreach {master_name role} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $cx $cy
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        switch -- [$mterm getSigType] {
          POWER { $iterm connect $vdd; continue }
          GROUND { $iterm connect $vss; continue }
        }
        if {[$iterm isOutputSignal]} {
          if {$role eq "lo"} { $iterm connect $low_net }
          if {$role eq "hi"} { $iterm connect $high_net }
          continue
        }
        switch -- $pin {
          CLK { $iterm connect $clk_net }
          RESET_B { $iterm connect $high_net }
          SCE { $iterm connect $scan_en }
          SCD { }
          default { $iterm connect $low_net }
        }
      }
      if {$role ne "dff"} {
        $inst setDoNotTouch 1
      }
      incr cx [$master getWidth]
      incr cell_count
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    incr row_index
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr group_count
}
global_connect
utl::info FLW 941 [format "spare cells: %d groups, %d cells, %.0f um2" $group_count $cell_count $cell_area]
