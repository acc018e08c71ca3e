set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

# MEMORY EDGES
set edges [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach memory {xmem ymem pmem} {
    if {[string match *${memory}* [$inst getName]]} {
      dict lappend edges $memory [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
set xmem_right [tcl::mathfunc::max {*}[lmap box [dict get $edges xmem] {lindex $box 2}]]
set xmem_top [tcl::mathfunc::max {*}[lmap box [dict get $edges xmem] {lindex $box 3}]]
set ymem_left [tcl::mathfunc::min {*}[lmap box [dict get $edges ymem] {lindex $box 0}]]
set pmem_right [tcl::mathfunc::max {*}[lmap box [dict get $edges pmem] {lindex $box 2}]]
set pmem_bottom [tcl::mathfunc::min {*}[lmap box [dict get $edges pmem] {lindex $box 1}]]
set keepout_left [expr {$die_urx - $::env(KEEPOUT_SIZE_UM)}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# SAMPLE STREAM
# West edge, between the top of the X memory stack and the program memory row.
set sample [ports sample_data* sample_valid sample_ready]
set_io_pin_constraint -pin_names $sample -region left:[expr {$xmem_top + 20}]-[expr {$pmem_bottom - 20}]

# RESULT STREAM AND DONE
# South edge, between the two memory stacks.
set result [ports result_data* result_valid result_ready done]
set_io_pin_constraint -pin_names $result -region bottom:[expr {$xmem_right + 20}]-[expr {$ymem_left - 20}]

# CLOCKS, RESETS AND TEST
# North edge, between the program memory row and the keep-out, clocks nearest the keep-out.
set clocks [list rst_n fe_rst_n clk fe_clk]
set clock_left [expr {$keepout_left - 160}]
set_io_pin_constraint -pin_names $clocks -region top:$clock_left-[expr {$keepout_left - 20}]
set_io_pin_constraint -pin_names $clocks -group -order

set test [ports scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -pin_names $test -region top:[expr {$pmem_right + 20}]-[expr {$clock_left - 20}]

set placed [concat $sample $result $clocks $test]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 930 "port [$bterm getName] has no pin region"
  }
}

# The east edge and the keep-out take no pins.
set ::env(PLACE_PINS_ARGS) "-exclude right:* -exclude top:$keepout_left-$die_urx"
