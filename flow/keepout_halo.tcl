# Logic cells stay KEEPOUT_HALO_UM off the keep-out's west and south edges. A pin in the
# gcell beside an edge, whose tracks toward the keep-out have no capacity, left global
# routing one edge over. The blockage goes in after the spare cells and leaves out the
# spans of the groups that reach into it, so that the spare grid keeps its groups there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(KEEPOUT_HALO_UM) * $dbu)}]
set keep_x [expr {[$die xMax] - round($::env(KEEPOUT_SIZE_UM) * $dbu)}]
set keep_y [expr {[$die yMax] - round($::env(KEEPOUT_SIZE_UM) * $dbu)}]

# Blocks a strip along one axis, less the spans of the cells that lie in it.
proc block_strip {block x1 y1 x2 y2 axis} {
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    if {![string match spare_g* [$inst getName]]} {
      utl::error FLW 944 "keepout_halo: [$inst getName] is placed in the halo before global placement"
    }
    lappend spans [expr {$axis eq "y" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
  }
  set start [expr {$axis eq "y" ? $y1 : $x1}]
  set end [expr {$axis eq "y" ? $y2 : $x2}]
  set pieces 0
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $end $end]]] {
    lassign $span low high
    if {$low > $start} {
      if {$axis eq "y"} {
        odb::dbBlockage_create $block $x1 $start $x2 $low
      } else {
        odb::dbBlockage_create $block $start $y1 $low $y2
      }
      incr pieces
    }
    set start [expr {max($start, $high)}]
  }
  return [list $pieces [llength $spans]]
}

lassign [block_strip $block [expr {$keep_x - $halo}] $keep_y $keep_x [$die yMax] y] west_pieces west_spares
lassign [block_strip $block [expr {$keep_x - $halo}] [expr {$keep_y - $halo}] [$die xMax] $keep_y x] south_pieces south_spares
utl::info FLW 945 "keep-out halo: [expr {$west_pieces + $south_pieces}] blockages, [expr {$west_spares + $south_spares}] spare cells left out"
