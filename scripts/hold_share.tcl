set layout $::env(HOLD_LAYOUT)
set limit_pct $::env(HOLD_LIMIT_PCT)
if {![file isfile $layout]} {
  error "no layout $layout"
}

if {[file extension $layout] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
  read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$layout holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# HOLD BUFFERS
# Hold repair names its cells hold<number>, and delay cells serve no other purpose here.
# Fill, antenna and other physical-only cells count for neither side. Spare cells
# (spare_*) count in the standard-cell area, but their buffers and delay cells are no
# hold buffers until an ECO uses them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set named 0
set delay_cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set is_named [regexp {^hold[0-9]+$} [$inst getName]]
  set is_delay [string match sg13g2_dlygate* [$master getName]]
  if {$is_named && ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    error "[$inst getName] is named as a hold buffer but is a [$master getName]"
  }
  incr named $is_named
  incr delay_cells $is_delay
  if {$is_named || $is_delay} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0.0} {
  error "$layout holds no standard cells"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts "hold buffers in [file tail $layout]: $hold_count ($named by name, $delay_cells delay cells)"
puts "spare cells left out of the hold buffers: $spares"
puts [format "hold buffer area %.1f um2 of %.1f um2 standard-cell area" $hold_area $cell_area]
puts [format "hold buffer share %.3f %% (limit %.1f %%)" $share $limit_pct]
if {$share > $limit_pct} {
  puts "hold buffer share over the limit"
  exit 1
}
