set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow [file join [file dirname [info script]] .. flow]
set out $::env(ECO_OUT)
set_thread_count 4

# DESIGN AND CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# CONSTRAINTS
# The ECO's own mode leaves scan_en and test_mode free, so one session repairs the
# paths of both sign-off modes.
set clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $flow/layer_rc.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# EXTRACTED PARASITICS
# The routed layout is extracted at nominal and read back for each corner with that
# corner's capacitance factor as the unit, as the project's timing scripts do.
proc read_corner_parasitics {spef} {
  upvar #0 corner_factors factors
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set file [open $spef]
  set nominal [read $file]
  close $file
  foreach corner {slow fast} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $factors $corner] PF" scaled]} {
      error "no capacitance unit in $spef"
    }
    set file [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
read_corner_parasitics $out/base.spef
report_parasitic_annotation

# FROZEN OBJECTS
# Clock nets and the cells that drive them, the SRAMs and every register and clock gate
# stay as they are.
set clock_nets [sta::find_all_clk_nets]
set clock_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
# Repair shifts neighbours to make room unless they are locked, and dont_touch does not
# stop that, so the frozen cells are locked as well.
set registers [lmap inst [all_registers -cells] {sta::sta_to_db_inst $inst}]
foreach object [concat $clock_nets $clock_cells $registers] {
  $object setDoNotTouch 1
}
set locked {}
foreach inst [concat $clock_cells $registers] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "frozen: [llength $clock_nets] clock nets, [llength [lsort -unique $clock_cells]] clock cells,\
  [llength $registers] registers and SRAMs"

# BEFORE
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# Each cell's master and place, and each net's pins, from before the edits, to find the
# cells that the repair adds or changes and the nets whose wires must go.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# REPAIR
set_routing_layers -signal Metal2-Metal5
source $flow/route_layers.tcl
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 0.03
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# LEGALIZATION
# Cells that the repair shifted to make room go back to their places, and every cell
# that keeps its master is locked, so only new and resized cells move.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED} || ![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells put back in their places: $restored"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "changed cells: $changed_cells, nets to route again: [dict size $touched], wires removed: $rerouted"

# ROUTING
# Only the touched nets are routed again. Routing every signal net anew closed in
# 14 minutes but lost the base's layer choices on long nets, and setup fell to -1.9 ns.
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1

# Rerouted long nets can break the antenna rule again. The second routing call also goes
# on from any violation that the first one left.
repair_antennas
detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1
set antenna_nets [check_antennas]

# SLEW AND SETUP ON THE CORNERS' PARASITICS
# Slew buffers on long nets and their new routes cost the base's setup slack: on f32 the
# routed ECO missed by 0.063 ns, where its repair had timed +0.082 ns on the old routes,
# and the new routes of some slew buffers broke the 0.8 ns limit. Against the routes
# extracted for each corner, slew is repaired again and cells are only upsized or swapped
# for setup; every other cell stays locked, and only the nets of changed cells are routed
# again.
read_corner_parasitics $out/routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Legalizes the cells that the repair added or resized; every other cell stays where it is.
proc place_changed_cells {before} {
  set relocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relocked $inst
    }
  }
  detailed_placement
  foreach inst $relocked {
    $inst setPlacementStatus PLACED
  }
}
proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

set before [masters]
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -sequence sizeup,swap -verbose
place_changed_cells $before
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1
repair_antennas
detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1
set antenna_nets [check_antennas]
read_corner_parasitics $out/routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A new route that goes round a macro stack can still break the slew limit, since the
# repair places its buffers by the nets' straight spans. Slew is repaired on the new
# routes and those nets are routed again, for up to three rounds: on f32 the second ECO
# pass left one pin 0.15 ns over, and one round cleared it.
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  puts "slew round $round: [sta::max_slew_violation_count] pins over the limit"
  set before [masters]
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1
  repair_antennas
  detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1
  set antenna_nets [check_antennas]
  read_corner_parasitics $out/routed.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# FILL AND SUPPLIES
# Decap cells break the Metal1 spacing rule beside some cells, so the rows take fill cells only.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# RESULTS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final_physical.v
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# ROUTE CHECK
# The results are written either way, so that a route that did not close can be looked
# at, but the stage fails on it.
set file [open $out/eco_route_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "route violations left: $route_violations, nets with antenna violations: $antenna_nets"
if {$route_violations > 0 || $antenna_nets > 0} {
  error "the ECO's route did not close"
}
