set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm $::macro_clock_source]
set clock_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

# Puts a buffer beside the clock port, between the port's net and the loads given.
proc insert_clock_buffer {name loads offset} {
  upvar block block clock_net clock_net buffer_master buffer_master port_x port_x port_y port_y dbu dbu
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$port_x + round($offset * $dbu)}] [expr {$port_y - round(30 * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# MACRO CLOCK BRANCH
# A buffer beside the clock port drives the SRAM clock pins, and the tree builder gives
# them a short balanced branch of their own, clear of the register tree.
set macro_root [odb::dbInst_create $block $buffer_master clk_macro_root]
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm X] connect $::macro_clock_net
$macro_root setLocation $port_x [expr {$port_y - round(15 * $dbu)}]
$macro_root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets [$::macro_clock_net getName] -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# TIMING ON THE BUILT TREE
# Port delays follow the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival, midway between early and late, at the rising-edge registers or
# at the SRAM clock pins of a clock, at one corner.
proc mean_arrival {clock corner pins} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      utl::error FLW 942 "no clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# REGISTER TREE DELAY
# The SRAMs' input hold needs their clock well ahead of the registers, so buffers go
# between the clock port and the register tree until both corners have the advance.
set register_pins [register_clock_pins $::macro_clock_source]
set macro_pins [lmap name $::macro_clock_pins {get_pins $name}]
set target [dict create slow $::env(MACRO_CLOCK_ADVANCE_SLOW_NS) fast $::env(MACRO_CLOCK_ADVANCE_FAST_NS)]
for {set count 0} {1} {incr count} {
  set advance {}
  foreach corner {slow fast} {
    dict set advance $corner [expr {[mean_arrival $::macro_clock_source $corner $register_pins] \
                                    - [mean_arrival $::macro_clock_source $corner $macro_pins]}]
  }
  utl::info FLW 943 [format "SRAM clock advance %.3f ns (slow), %.3f ns (fast) with %d buffers before the register tree" \
    [dict get $advance slow] [dict get $advance fast] $count]
  if {[dict get $advance slow] >= [dict get $target slow] && [dict get $advance fast] >= [dict get $target fast]} {
    break
  }
  if {$count == $::env(MACRO_CLOCK_MAX_BUFFERS)} {
    utl::error FLW 944 "SRAM clock advance stays under [dict get $target slow] ns (slow), [dict get $target fast] ns (fast)"
  }
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $macro_root} {
      lappend loads $iterm
    }
  }
  insert_clock_buffer clk_register_delay_$count $loads [expr {-5 * ($count + 1)}]
  estimate_parasitics -placement
}

# SPARE FLIP-FLOPS
# Stitched and on the tree now, they join the other spare cells under dont_touch.
foreach inst [$block getInsts] {
  if {[string match spare_*_dff [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# REPAIR
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
