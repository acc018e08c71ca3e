set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

# The flow's own settings, as its make prints them (NAME: value).
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set target_utilization 0.63
set utilization_tolerance 0.05
set keepout_size [dict get $settings KEEPOUT_SIZE_UM]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set clk_chains 7
set chain_balance 0.02
set max_fanout 8

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set keep_x1 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keep_y1 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]

# UTILIZATION
# Standard cells plus macros over the core less the part of the keep-out inside it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set overlap_x [expr {max(0, min($keep_x2, [$core xMax]) - max($keep_x1, [$core xMin]))}]
set overlap_y [expr {max(0, min($keep_y2, [$core yMax]) - max($keep_y1, [$core yMin]))}]
set free_area [expr {double([$core dx]) * [$core dy] - double($overlap_x) * $overlap_y}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.3f (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2; target %.2f +- %.2f)" \
     $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
     [expr {$free_area / $dbu / $dbu}] $target_utilization $utilization_tolerance]

# PLL KEEP-OUT
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        lappend intruders "grid [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set box [$shape getBox]
      if {[overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
        lappend intruders "wire [$net getName]"
        break
      }
    }
  }
}
result keepout_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] objects in ([um $keep_x1] [um $keep_y1]) - ([um $keep_x2] [um $keep_y2]) [lrange $intruders 0 9]"

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    lappend missing [$layer getName]
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 &&
      [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    set blocked 1
  }
}
result keepout_blockages [expr {$blocked && [llength $missing] == 0}] \
  "placement blockage [expr {$blocked ? "present" : "missing"}], routing layers without a blockage: [expr {[llength $missing] ? $missing : "none"}]"

# MACROS
set macro_boxes [dict create]
set wrong {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr count
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set expected ""
  if {[string match *pmem* $name]} {
    set memory pmem
    set expected R0
  } elseif {[string match *xmem* $name]} {
    set memory xmem
  } elseif {[string match *ymem* $name]} {
    set memory ymem
  } else {
    lappend wrong "$name is no known memory"
    continue
  }
  if {$memory ne "pmem"} {
    set expected [expr {[string match *_lo* $name] ? "MX" : "R0"}]
  }
  if {$orient ne $expected} {
    lappend wrong "$name $orient, not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name is [$inst getPlacementStatus]"
  }
  dict lappend macro_boxes $memory [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach memory {xmem ymem pmem} {
  if {![dict exists $macro_boxes $memory] || [llength [dict get $macro_boxes $memory]] != 4} {
    lappend wrong "$memory has not four macros"
  }
}
if {[dict exists $macro_boxes xmem] && [tcl::mathfunc::min {*}[lmap box [dict get $macro_boxes xmem] {lindex $box 0}]] > [$core xMin] + 2 * $dbu} {
  lappend wrong "X memory is not on the west core edge"
}
if {[dict exists $macro_boxes ymem] && [tcl::mathfunc::max {*}[lmap box [dict get $macro_boxes ymem] {lindex $box 2}]] < [$core xMax] - 2 * $dbu} {
  lappend wrong "Y memory is not on the east core edge"
}
if {[dict exists $macro_boxes pmem] && [tcl::mathfunc::max {*}[lmap box [dict get $macro_boxes pmem] {lindex $box 3}]] < [$core yMax] - 2 * $dbu} {
  lappend wrong "program memory is not on the north core edge"
}
result macros [expr {$count == 12 && [llength $wrong] == 0}] "$count macros [expr {[llength $wrong] ? $wrong : "in R0 or MX as planned"}]"

# PIN SIDES
proc edge_box {memory index pick} {
  upvar macro_boxes macro_boxes
  set values [lmap box [dict get $macro_boxes $memory] {lindex $box $index}]
  tcl::mathfunc::$pick {*}$values
}
set misplaced {}
set north {}
if {[dict size $macro_boxes] == 3} {
  set xmem_top [edge_box xmem 3 max]
  set xmem_right [edge_box xmem 2 max]
  set ymem_left [edge_box ymem 0 min]
  set pmem_bottom [edge_box pmem 1 min]
  set pmem_right [edge_box pmem 2 max]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend misplaced "$name has no pin"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
      lappend misplaced "$name on $layer"
    }
    if {[string match sample_* $name]} {
      set ok [expr {[$box xMin] == [$die xMin] && $y > $xmem_top && $y < $pmem_bottom}]
    } elseif {[string match result_* $name] || $name eq "done"} {
      set ok [expr {[$box yMin] == [$die yMin] && $x > $xmem_right && $x < $ymem_left}]
    } else {
      set ok [expr {[$box yMax] == [$die yMax] && $x > $pmem_right && $x < $keep_x1}]
      lappend north [list $x $name]
    }
    if {!$ok} {
      lappend misplaced "$name at ([um $x] [um $y])"
    }
  }
  set order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
  if {[lsort [lrange $order end-1 end]] ne {clk fe_clk}} {
    lappend misplaced "clocks are not nearest the keep-out ([lrange $order end-3 end])"
  }
}
result pin_sides [expr {[dict size $macro_boxes] == 3 && [llength $misplaced] == 0}] \
  "[expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "every port on its planned edge"}]"

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, the grid on Metal1, Metal5 and TopMetal1, and
# nothing is drawn on TopMetal2.
set strays {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      if {[$layer getName] eq "TopMetal2" || (!$special && [$layer getName] ni $signal_layers)} {
        lappend strays "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
        lappend strays "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
if {$supply_layers ne "TopMetal1"} {
  lappend strays "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"
}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $setting] || [dict get $settings $setting] ni $signal_layers} {
    lappend strays "$setting is [expr {[dict exists $settings $setting] ? [dict get $settings $setting] : "not given"}]"
  }
}
result routing_layers [expr {[llength $strays] == 0}] \
  "[expr {[llength $strays] ? [lrange $strays 0 9] : "signals on Metal1 to Metal5, supply pins on TopMetal1, no TopMetal2"}]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan data pins to its scan_out
# port, across any buffers that placement put on the way.
proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1 && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]}
}

proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source "none"
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[single_input_cell $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set source [clock_source [$input getNet]]
          }
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Scan data pins and scan ports that a net reaches through buffers and inverters.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list register $inst]
    } elseif {[single_input_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  }
}

set chain_faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing or open"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set members {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $members] registers ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$target in $members} {
      lappend chain_faults "chain $chain loops"
      break
    }
    lappend members $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$target getName], whose Q is open"
      break
    }
  }
  lappend lengths [llength $members]
  incr stitched [llength $members]
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }

  set clocks [lsort -unique [lmap inst $members {clock_source [[$inst findITerm CLK] getNet]}]]
  set expected [expr {$chain < $clk_chains ? "clk" : "fe_clk"}]
  if {[llength $members] && $clocks ne $expected} {
    lappend chain_faults "chain $chain holds registers of $clocks, not $expected alone"
  }

  set leaves [lmap inst $members {[[$inst findITerm CLK] getNet] getName}]
  set runs 0
  set previous ""
  foreach leaf $leaves {
    if {$leaf ne $previous} {
      incr runs
      set previous $leaf
    }
  }
  if {$runs != [llength [lsort -unique $leaves]]} {
    lappend chain_faults "chain $chain splits a leaf clock group ($runs runs over [llength [lsort -unique $leaves]] groups)"
  }

  if {[llength $members]} {
    set last [[lindex $members end] getName]
    foreach pattern [dict get $settings SCAN_SYNC_FIRST_STAGES] {
      if {[string match $pattern $last]} {
        lappend chain_faults "chain $chain ends on synchronizer first stage $last"
      }
    }
  }
}
set clk_lengths [lrange $lengths 0 [expr {$clk_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
if {$shortest == 0 || $longest - $shortest > $chain_balance * $shortest} {
  lappend chain_faults "clk chains range from $shortest to $longest registers"
}
if {$stitched != $scan_registers} {
  lappend chain_faults "$stitched of $scan_registers scan registers are on a chain"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "lengths $lengths; [expr {[llength $chain_faults] ? [lrange $chain_faults 0 9] : "clocks apart, groups whole, balanced within 2%"}]"

# SCAN ENABLE TREE
set overloaded {}
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_size 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > $max_fanout} {
    lappend overloaded "[$net getName] ([llength $loads])"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[single_input_cell $inst]} {
      incr tree_size
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
}
result scan_enable_tree [expr {[llength $overloaded] == 0 && $tree_size > 0}] \
  "$tree_size buffers; nets over a fanout of $max_fanout: [expr {[llength $overloaded] ? [lrange $overloaded 0 9] : "none"}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
