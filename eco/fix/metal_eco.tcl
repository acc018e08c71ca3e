set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow [file join [file dirname [info script]] .. .. flow]
set out $::env(FIX_OUT)
set_thread_count 4

# DESIGN AND CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(FIX_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $flow/layer_rc.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# Names are matched without the escapes that the database keeps before brackets.
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Buffers and delay cells pass a signal on unchanged, and timing repair also carries a
# signal on inverters, in pairs with buffers between them. The source of a net is the
# earliest net behind them that holds the signal in the same sense.
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

proc source_net {net} {
  set source $net
  set inverted 0
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[is_buffer $inst]} {
      set net [pin_net $inst A]
    } elseif {[is_inverter $inst]} {
      set net [pin_net $inst A]
      set inverted [expr {!$inverted}]
    } else {
      return $source
    }
    if {!$inverted} {
      set source $net
    }
  }
}

# The nets that a load passes the signal on to, each with whether it is inverted there.
proc carried_nets {iterm inverted} {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    return {}
  }
  if {[is_buffer $inst]} {
    return [list [list [pin_net $inst X] $inverted]]
  }
  if {[is_inverter $inst]} {
    return [list [list [pin_net $inst Y] [expr {!$inverted}]]]
  }
  return {}
}

# Whether every load of a net, through its buffers, is one of the given pins.
proc feeds_only {net pins} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      if {![feeds_only [pin_net $inst X] $pins]} {
        return 0
      }
    } elseif {[lsearch -exact $pins $iterm] < 0} {
      return 0
    }
  }
  return 1
}

# Of a signal's net and the nets that buffers and inverters carry it on in the same sense,
# the one with a pin nearest a point, so that a new load joins the signal where it already runs.
proc tap_net {net point {max_loads 1000}} {
  set best ""
  set best_distance 1e12
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head current inverted
    set loads [llength [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set d [distance [location $inst] $point]
      if {!$inverted && $d < $best_distance && $loads < $max_loads} {
        set best $current
        set best_distance $d
      }
      lappend queue {*}[carried_nets $iterm $inverted]
    }
  }
  if {$best eq ""} {
    error "no net of [$net getName] with fewer than $max_loads loads"
  }
  puts [format "tap %s for (%.1f, %.1f), a pin %.0f um away" [$best getName] {*}$point $best_distance]
  return $best
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spare group nearest a point that still has the cell of the given role free.
set used {}
proc take_spare {role point} {
  global used
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\[0-9\]+_$role\$" $name] || [lsearch -exact $used $name] >= 0} {
      continue
    }
    set d [distance [location $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no spare $role left"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  puts [format "spare %s at (%.1f, %.1f), %.0f um from (%.1f, %.1f)" [$best getName] {*}[location $best] \
    $best_distance {*}$point]
  return $best
}

# The ECO revision keeps its registers under dont_touch, so a register whose input
# moves to a new net is released for the edit and held again after it.
proc rewire {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# SIGNALS OF THE CHANGE
# halt_begin is the data input of decode's stop register, halt_req the output of the
# control register, and the decode reset the stop register's. Status word bit 48 and
# bit 64 (push_status) are the data inputs of the eight result FIFO entries.
set stop [find_one {^u_decode\.stop\$}]
set halt_begin [source_net [pin_net $stop D]]
set halt_req [pin_net [find_one {^u_control\.halt_req\$}] Q]
set decode_reset [source_net [pin_net $stop RESET_B]]

set bit48_pins {}
set bit48_sources {}
set push_sources {}
for {set entry 0} {$entry < 8} {incr entry} {
  set cell48 [find_one "^u_stream_out\\.g_entry\\\[$entry\\\]\\.word\\\[48\\\]\\\$"]
  set cell64 [find_one "^u_stream_out\\.g_entry\\\[$entry\\\]\\.word\\\[64\\\]\\\$"]
  lappend bit48_pins [$cell48 findITerm D]
  lappend bit48_sources [source_net [pin_net $cell48 D]]
  lappend push_sources [source_net [pin_net $cell64 D]]
}
if {[llength [lsort -unique $bit48_sources]] != 1 || [llength [lsort -unique $push_sources]] != 1} {
  error "the FIFO entries' bit 48 or bit 64 inputs come from more than one source"
}
set bit48 [lindex $bit48_sources 0]
set push_status [lindex $push_sources 0]
if {![feeds_only $bit48 $bit48_pins]} {
  error "net [$bit48 getName] feeds more than FIFO bit 48"
}
foreach {label net} [list halt_begin $halt_begin halt_req $halt_req "decode reset" $decode_reset \
                       "status bit 48" $bit48 push_status $push_status] {
  puts [format "%-14s net %s, driven by %s" $label [$net getName] [[[driver_of $net] getInst] getName]]
}

# Each cell's master and place, and each net's pins, before the change.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                        [$inst getPlacementStatus]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set_routing_layers -signal Metal2-Metal5
source $flow/route_layers.tcl
global_route -start_incremental

# CAUSE REGISTER
# A spare flip-flop beside decode's stop register holds halt_req from each halt begin
# (a spare mux feeds its output back otherwise), reset with decode. Its scan chain
# links stay as they are.
set stop_place [location $stop]
set cause_ff [take_spare dff $stop_place]
set cause_mux [take_spare mux [location $cause_ff]]
set cause [pin_net $cause_ff Q]
set cause_next [odb::dbNet_create $block fix_halt_cause_next]
rewire $cause_mux A0 $cause
rewire $cause_mux A1 [tap_net $halt_req [location $cause_mux] 8]
rewire $cause_mux S [tap_net $halt_begin [location $cause_mux] 8]
rewire $cause_mux X $cause_next
rewire $cause_ff D $cause_next
# The library allows a fanout of 8, so the reset comes from a net of its tree with room.
rewire $cause_ff RESET_B [tap_net $decode_reset [location $cause_ff] 8]

# STATUS WORD BIT 48
# A spare AND-OR beside the bit's source puts the cause in while push_status is high:
# bit 48 = push_status & cause | old bit 48, since the old bit is 0 with push_status.
set bit48_place [location [[driver_of $bit48] getInst]]
set status_gate [take_spare ao $bit48_place]
set new_bit48 [odb::dbNet_create $block fix_status_bit48]
foreach iterm [$bit48 getITerms] {
  if {![$iterm isOutputSignal]} {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $new_bit48
  }
}
rewire $status_gate B1 $bit48
rewire $status_gate A1 [tap_net $push_status [location $status_gate] 8]
rewire $status_gate X $new_bit48

# CAUSE WIRE
# The cause crosses from decode to the result FIFO. Spare buffers drive it, the first
# beside the cause register and one more every FIX_BUFFER_SPAN_UM along the way.
set start [location $cause_ff]
set end [location $status_gate]
set span $::env(FIX_BUFFER_SPAN_UM)
set hops [expr {max(1, int(ceil([distance $start $end] / $span)))}]
set net $cause
for {set hop 0} {$hop < $hops} {incr hop} {
  set fraction [expr {double($hop) / $hops}]
  set point [list [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}] \
                  [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]]
  set buffer [take_spare buf $point]
  set next [odb::dbNet_create $block fix_halt_cause_$hop]
  rewire $buffer A $net
  rewire $buffer X $next
  set net $next
}
rewire $status_gate A2 $net

foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}

# NOTHING MOVED
# A metal-only change keeps every cell, its master and its place.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    lappend changed $name
  }
}
if {[dict size $placed] != [llength [$block getInsts]] || [llength $changed] > 0} {
  error "cells changed: [llength [$block getInsts]] against [dict size $placed], [lrange $changed 0 9]"
}

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare cells used: [llength $used] ([join [lsort $used] {, }])"
puts "nets to route again: [llength $touched] ([join [lsort $touched] {, }])"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $out/fix_route_drc.rpt -or_seed 1 -verbose 1
set antenna_nets [check_antennas]
global_connect

# TIMING OF THE NEW PATHS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/fix.spef
read_spef $out/fix.spef
foreach pin [list [$cause_mux getName]/X [$status_gate getName]/X] {
  report_checks -path_delay max -through [get_pins $pin] -digits 3
  report_checks -path_delay min -through [get_pins $pin] -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $electrical
set electrical_violations [regexp -all {VIOLATED} $electrical]

# RESULTS
write_db $out/6_final.odb
write_def $out/6_final.def

# LAYERS
# The layers that each touched net's new wire takes, from the routes in the DEF.
set file [open $out/6_final.def]
set def [read $file]
close $file
set nets_section [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
set layers {}
foreach name $touched {
  set escaped [string map {[ \\[ ] \\]} $name]
  set at [string first "\n    - $escaped " $nets_section]
  if {$at < 0} {
    error "net $name is not in the DEF"
  }
  set statement [string range $nets_section $at [string first ";" $nets_section $at]]
  set net_layers [lsort -unique [regexp -all -inline {\m(?:Metal|TopMetal)[0-9]\M} $statement]]
  foreach via [lsort -unique [regexp -all -inline {\mVia[0-9]} $statement]] {
    lappend net_layers $via
  }
  set layers [lsort -unique [concat $layers $net_layers]]
  puts "net $name: [join $net_layers {, }]"
}
puts "layers touched: [join $layers {, }]"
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
set file [open $out/fix_route_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "route violations left: $route_violations, nets with antenna violations: $antenna_nets,\
  slew, capacitance and fanout violations: $electrical_violations"
if {$route_violations > 0 || $antenna_nets > 0 || $electrical_violations > 0} {
  error "the change did not close"
}
