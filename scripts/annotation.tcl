# Every driver on a net has parasitics. An output left open, such as a spare cell's, has no
# net to annotate, and a tie whose loads a metal-only change took away drives a net of one
# pin without wire. Both are counted apart. Returns that count.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unread parasitic annotation report: [string range $text 0 200]"
  }
  set open 0
  set on_nets {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && ([$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] == 1)} {
      incr open
    } else {
      lappend on_nets $name
    }
  }
  if {$open + [llength $on_nets] != $count + $partial} {
    error "parasitic annotation report lists [expr {$open + [llength $on_nets]}] drivers for $count + $partial"
  }
  if {[llength $on_nets] > 0} {
    error "nets without parasitics: $count unannotated and $partial partially unannotated drivers,\
      [llength $on_nets] of them on nets: [lrange $on_nets 0 9]"
  }
  return $open
}
