set run [file normalize $::env(POWER_RUN)]
set out $::env(POWER_SINKS)
set libs [list $::env(POWER_LIBERTY) {*}[lsort [glob -nocomplain $run/power/macro*.lib]]]
set spef $run/parasitics/typ_1p20V_25C.spef
foreach file [list {*}$libs $run/layout/final.odb $spef $run/power/ports.sdc $run/activity/activity.tcl] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
if {[llength $libs] < 3} {
  error "no macro Liberty in $run/power"
}

# SESSION OF THE SIGN-OFF POWER RUN
# The same Liberty, layout, parasitics, port loads and activity as power/power.tcl, and
# no clock: all activity comes from the workload's simulation.
foreach lib $libs {
  read_liberty $lib
}
read_db $run/layout/final.odb
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# REGISTERS
proc clock_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  if {[clock_pin $inst] ne ""} {
    lappend registers $inst
  }
}
puts "registers: [llength $registers]"

set before [dict create]
set duties {}
foreach inst $registers {
  dict set before $inst [sta::instance_power $inst [sta::cmd_scene]]
  set clock [clock_pin $inst]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {$pin ne $clock && ![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend duties $pin [lindex [get_property $pin activity] 1]
    }
  }
}

# CLOCK PIN ALONE
# Every other pin keeps its duty, which selects the clock pin's when-states in the
# Liberty, and loses its toggles, so that data, scan, reset and output arcs draw nothing.
# The duties are all read before the first change, since each read after a change
# propagates the activity of the whole design again.
foreach {pin duty} $duties {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "silenced pins: [expr {[llength $duties] / 2}]"

set table [open $out.part w]
puts $table "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tsink_internal_w\tsink_switching_w\tsink_leakage_w\tsink_total_w"
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  set pin [get_property [[clock_pin $inst] liberty_port] name]
  set after [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] $pin {*}[dict get $before $inst] {*}$after] \t]
}
close $table
file rename -force $out.part $out
puts "written: $out"
