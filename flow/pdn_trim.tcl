# VIA STACKS LEFT OUT AT THE STACK CORNERS
# The buses between the lanes above the memory stacks and the logic between them turn
# round the inner top corner of each data memory stack, and global routing overflowed
# there in the gcell columns of the TopMetal1 straps, whose via stacks block Metal2 to
# Metal5. Inside a zone around each of those corners the rails keep no via stack to
# TopMetal1: they are fed along Metal1 from the stacks outside it. The zone reaches
# PDN_TRIM_INNER_UM from the stack's inner edge toward the core's middle,
# PDN_TRIM_OUTER_UM over the stack, PDN_TRIM_BELOW_UM below its top and
# PDN_TRIM_ABOVE_UM above it. Supply vias over a macro belong to its own grid and stay.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inner [expr {round($::env(PDN_TRIM_INNER_UM) * $dbu)}]
set outer [expr {round($::env(PDN_TRIM_OUTER_UM) * $dbu)}]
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
  utl::error FLW 940 "pdn_trim: the X and Y memory stacks were not found"
}
set zones [list \
  [list [expr {$xmem_right - $outer}] [expr {$stack_top - $below}] [expr {$xmem_right + $inner}] [expr {$stack_top + $above}]] \
  [list [expr {$ymem_left - $inner}] [expr {$stack_top - $below}] [expr {$ymem_left + $outer}] [expr {$stack_top + $above}]]]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      # A stack is its vias and the small Metal2 to Metal5 patches that pdngen adds
      # between them; rails on Metal1 and straps on TopMetal1 stay.
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[inside $x $y $zones] && ![inside $x $y $macros]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
foreach zone $zones {
  puts "pdn_trim: zone [lmap v $zone {format %.2f [expr {$v / double($dbu)}]}] um"
}
puts "pdn_trim: $removed supply vias and patches removed"
if {$removed == 0} {
  utl::error FLW 941 "pdn_trim: no supply via found inside the zones"
}
