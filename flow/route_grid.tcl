# VIA STACKS THINNED BETWEEN THE CORNER ZONES
# The buses between the register file below and the lanes above cross the span between
# the two corner zones of the grid trim (flow/pdn_trim.tcl) at the height of the stacks'
# tops, and global routing overflowed there by a track in the gcell columns of the
# TopMetal1 straps, whose via stacks block Metal2 to Metal5. In that span the rails keep
# their via stacks only under every other pair of full-height straps (one VDD and one VSS
# strap), so each rail is still fed every 151 um. This runs before global routing, so
# placement and the clock tree are those of the untrimmed span.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inner [expr {round($::env(PDN_TRIM_INNER_UM) * $dbu)}]
set below [expr {round($::env(PDN_TRIM_BELOW_UM) * $dbu)}]
set above [expr {round($::env(PDN_TRIM_ABOVE_UM) * $dbu)}]

set macros {}
set xmem_right ""
set ymem_left ""
set stack_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match *xmem* [$inst getName]]} {
    set xmem_right [expr {$xmem_right eq "" ? [$box xMax] : max($xmem_right, [$box xMax])}]
  } elseif {[string match *ymem* [$inst getName]]} {
    set ymem_left [expr {$ymem_left eq "" ? [$box xMin] : min($ymem_left, [$box xMin])}]
  } else {
    continue
  }
  set stack_top [expr {$stack_top eq "" ? [$box yMax] : max($stack_top, [$box yMax])}]
}
if {$xmem_right eq "" || $ymem_left eq ""} {
  utl::error FLW 943 "route_grid: the X and Y memory stacks were not found"
}
set span_x1 [expr {$xmem_right + $inner}]
set span_x2 [expr {$ymem_left - $inner}]
set span_y1 [expr {$stack_top - $below}]
set span_y2 [expr {$stack_top + $above}]

# Straps that run the height of the core, in x order. The short straps over the
# program memory row would shift the pairs.
set die_height [[$block getDieArea] dy]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
          && [$box yMax] - [$box yMin] > $die_height / 2} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]

proc nearest_strap {x straps} {
  set best 0
  set best_distance ""
  set index 0
  foreach center $straps {
    set distance [expr {abs($x - $center)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set thinned 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      # A stack is its vias and the small Metal2 to Metal5 patches between them.
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $span_x1 || $x > $span_x2 || $y < $span_y1 || $y > $span_y2} {
        continue
      }
      set over_macro 0
      foreach macro $macros {
        lassign $macro x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set over_macro 1
        }
      }
      if {!$over_macro && ([nearest_strap $x $straps] / 2) % 2 == 1} {
        odb::dbSBox_destroy $box
        incr thinned
      }
    }
  }
}
puts "route_grid: span [lmap v [list $span_x1 $span_y1 $span_x2 $span_y2] {format %.2f [expr {$v / double($dbu)}]}] um, [llength $straps] straps"
puts "route_grid: $thinned supply vias and patches removed under every other strap pair"
if {$thinned == 0} {
  utl::error FLW 944 "route_grid: no supply via found in the span"
}

# LAYER RESOURCES
source $::env(FLOW_DIR)/route_layers.tcl
