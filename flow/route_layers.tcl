# Global routing keeps 5% of every layer in reserve. Larger reserves on Metal2 and Metal3
# left the Y memory's upper bank channel short of horizontal tracks by 36,000 in total.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
# The bank channels open at both ends. At the outer end only the 10 um core margin runs
# beside a stack, and nets that came down that strip past the stack's top crowded it.
# Global routing takes no vertical track in the margin beside each stack and over the
# stack's outer edge, from the south core edge to one gcell above the stack, so those
# nets enter a channel from the core side. The strips hold for the frozen floorplan,
# which the check below confirms.
set stack_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {[xy]mem} [$inst getName]]} {
    set box [$inst getBBox]
    lappend stack_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set stack_west [tcl::mathfunc::min {*}[lmap box $stack_boxes {lindex $box 0}]]
set stack_east [tcl::mathfunc::max {*}[lmap box $stack_boxes {lindex $box 2}]]
set stack_top [tcl::mathfunc::max {*}[lmap box $stack_boxes {lindex $box 3}]]
if {[llength $stack_boxes] != 8 || $stack_west > 14.4 || $stack_east < 2512.8 || $stack_top > 1111.5} {
  utl::error FLW 942 "route_layers: the memory stacks are not where the margin strips expect them"
}
foreach layer {Metal2 Metal4} {
  set_global_routing_region_adjustment {0 10 14.4 1111.5} -layer $layer -adjustment 1.0
  set_global_routing_region_adjustment {2512.8 10 2530 1111.5} -layer $layer -adjustment 1.0
}
