source [file join [file dirname [info script]] annotation.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(TIMING_CORNER)
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_lib macro_suffix

# One corner a session, as sign-off times them.
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner $corner $sram/${macro}_$macro_suffix.lib
}
read_db $::env(TIMING_DB)

# Clocks stay ideal before the tree is built, as in the flow.
set clocks $::env(TIMING_CLOCKS)
if {$clocks eq "propagated"} {
  set clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "unknown clocks $clocks"
}
read_sdc $::env(TIMING_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
switch $::env(TIMING_PARASITICS) {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # Timing sees the extraction only once it is read back as SPEF, with the corner's
    # capacitance factor as its unit.
    close [file tempfile spef .spef]
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_factors $corner] PF" text]} {
      error "no capacitance unit in $spef"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    read_spef $spef
    file delete $spef
    puts "open outputs without parasitics: [check_annotation]"
  }
  default {error "unknown parasitics $::env(TIMING_PARASITICS)"}
}

puts "mode [file rootname [file tail $::env(TIMING_SDC)]], $corner corner, $::env(TIMING_PARASITICS) parasitics,\
  $clocks clocks, [file tail $::env(TIMING_DB)]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "setup violations [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "hold violations [sta::endpoint_violation_count min]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS BY LOGIC AND WIRE
# Cell delay runs from a pin to the output of its cell, wire delay from an output to the
# next cell's input. The arrival at the startpoint (clock, clock to output, or a macro's
# access time) counts apart.
proc is_register_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  expr {![[$inst getMaster] isBlock]}
}

proc report_paths {title path_ends} {
  puts "\n$title (ns): slack, start, logic, wire, startpoint, endpoint"
  foreach path_end $path_ends {
    set points [$path_end points]
    set start [[lindex $points 0] arrival]
    set logic 0.0
    set wire 0.0
    set previous ""
    foreach point $points {
      set arrival [$point arrival]
      if {$previous ne ""} {
        if {[sta::Pin_is_driver [$point pin]]} {
          set logic [expr {$logic + $arrival - $previous}]
        } else {
          set wire [expr {$wire + $arrival - $previous}]
        }
      }
      set previous $arrival
    }
    puts [format "path %7.3f %6.3f %6.3f %6.3f %s %s" [expr {[$path_end slack] * 1e9}] [expr {$start * 1e9}] \
      [expr {$logic * 1e9}] [expr {$wire * 1e9}] [get_full_name [[lindex $points 0] pin]] [get_full_name [$path_end pin]]]
  }
}

set setup_ends [find_timing_paths -path_delay max -group_path_count 3000 -sort_by_slack]
report_paths "worst setup paths" [lrange $setup_ends 0 9]
set between_registers {}
foreach path_end $setup_ends {
  if {[$path_end check_role] eq "setup" && [is_register_pin [[lindex [$path_end points] 0] pin]]
      && [is_register_pin [$path_end pin]]} {
    lappend between_registers $path_end
  }
}
report_paths "worst setup paths between registers" [lrange $between_registers 0 9]
report_paths "worst hold paths" [lrange [find_timing_paths -path_delay min -group_path_count 20 -sort_by_slack] 0 9]

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout}
