source [file join [file dirname [info script]] annotation.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CLOCK_CORNER)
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
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
switch $::env(CLOCK_PARASITICS) {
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
  default {error "unknown parasitics $::env(CLOCK_PARASITICS)"}
}

# ARRIVALS
# Midway between early and late, as for port budgets, of the rising clock edge.
proc arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

proc is_macro {cell} {
  [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

proc stats {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set register_arrival [dict create]
set macro_arrival [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell]} {
      dict set macro_arrival $clock [get_full_name $pin] [arrival $pin $clock]
    } else {
      dict set register_arrival $clock [get_full_name $cell] [arrival $pin $clock]
    }
  }
}

puts "clock report: $corner corner, $::env(CLOCK_PARASITICS) parasitics, [file tail $::env(CLOCK_DB)]"

# REGISTER TREES
puts "\nregister tree (ns)"
puts [format "%-8s %9s %8s %8s %8s %8s" clock registers mean min max skew]
set means [dict create]
dict for {clock registers} $register_arrival {
  lassign [stats [dict values $registers]] count mean low high
  dict set means $clock $mean
  puts [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f" $clock $count $mean $low $high [expr {$high - $low}]]
}

# SRAM CLOCK ADVANCE
# Mean register arrival of the clock less the arrival at each SRAM clock pin.
set required [dict create slow 0.8 fast 0.35]
set advances {}
puts "\nSRAM clock advance (ns)"
puts [format "%-36s %8s %8s" pin arrival advance]
dict for {clock pins} $macro_arrival {
  dict for {pin time} $pins {
    set advance [expr {[dict get $means $clock] - $time}]
    lappend advances $advance
    puts [format "%-36s %8.3f %8.3f" $pin $time $advance]
  }
}
if {![llength $advances]} {
  error "no SRAM clock pin is clocked"
}
lassign [stats $advances] count mean low high
puts [format "advance over %d pins: mean %.3f, min %.3f, max %.3f, required %.2f" \
  $count $mean $low $high [dict get $required $corner]]

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port, against the
# mean arrival of their own clock.
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path_end [find_timing_paths $direction $port -path_delay max -group_path_count 100000] {
    if {$direction eq "-from"} {
      set pin [$path_end pin]
    } else {
      set pin [[lindex [$path_end points] 0] pin]
    }
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[is_macro [get_cells $cell]]} {
      continue
    }
    dict set port_registers $cell $name
  }
}
set offsets {}
dict for {register port} $port_registers {
  dict for {clock registers} $register_arrival {
    if {[dict exists $registers $register]} {
      lappend offsets [list [expr {[dict get $registers $register] - [dict get $means $clock]}] $register $port $clock]
    }
  }
}
if {![llength $offsets]} {
  error "no register on a port path"
}
set offsets [lsort -real -decreasing -index 0 [lmap entry $offsets {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]]
puts "\nport registers against the mean (ns): [llength $offsets] registers"
puts [format "%8s  %-48s %-20s %s" offset register port clock]
foreach entry [lrange $offsets 0 9] {
  lassign $entry size offset register port clock
  puts [format "%8.3f  %-48s %-20s %s" $offset $register $port $clock]
}
puts [format "largest port register offset %.3f ns" [lindex $offsets 0 0]]

if {$low < [dict get $required $corner]} {
  puts "SRAM clock advance below [dict get $required $corner] ns"
  exit 1
}
