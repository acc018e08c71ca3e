set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count $::env(SCAN_CHAINS)
set clk_chain_count $::env(SCAN_CLK_CHAINS)

# Follows a clock pin back through clock gates, buffers and inverters to its port.
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[$master findMTerm GCLK] ne "NULL"} {
        set input [$inst findITerm CLK]
      } elseif {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
      } else {
        utl::error FLW 920 "clock net [$net getName] is driven by [$inst getName] ([$master getName])"
      }
      set source [clock_source [$input getNet]]
    }
  }
  if {$source eq ""} {
    utl::error FLW 921 "clock net [$net getName] has no driver"
  }
  set clock_of_net($net) $source
  return $source
}

proc is_sync_first_stage {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Serpentine order: bands of the given height, left to right and back.
proc sort_serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed {lindex $entry 2}
}

# REGISTERS BY CLOCK AND LEAF NET
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set clock [clock_source $leaf]
  lassign [$inst getLocation] x y
  if {$clock ni {clk fe_clk}} {
    utl::error FLW 922 "[$inst getName] is clocked from $clock and cannot join a chain"
  }
  dict lappend groups [list $clock [$leaf getName]] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
set domains [dict create clk {} fe_clk {}]
dict for {key members} $groups {
  lassign $key clock leaf
  dict set domains $clock $leaf $members
}

# ORDER
# Leaf groups follow a serpentine over their centres, and the registers of a group a
# finer one, so that each group stays together and neighbours in a chain sit close.
proc order_domain {leaf_groups} {
  set centres {}
  dict for {leaf members} $leaf_groups {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set count [llength $members]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $leaf]
  }
  set order {}
  foreach centre [sort_serpentine $centres 200.0] {
    foreach member [sort_serpentine [dict get $leaf_groups [lindex $centre 2]] 20.0] {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

# CHAINS
# Chains 0 to 6 split the clk registers into equal runs and chain 7 holds fe_clk.
set chains {}
set clk_order [order_domain [dict get $domains clk]]
set total [llength $clk_order]
set start 0
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $clk_chain_count}]
  lappend chains [lrange $clk_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains [order_domain [dict get $domains fe_clk]]
if {[llength $chains] != $chain_count} {
  utl::error FLW 923 "built [llength $chains] chains for $chain_count scan ports"
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a
# scan port: the last register that is not one moves to the end.
set fixed {}
foreach members $chains {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_sync_first_stage [lindex $members $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 924 "a chain holds only synchronizer first stages"
  }
  set last [lindex $members $index]
  lappend fixed [concat [lreplace $members $index $index] [list $last]]
}
set chains $fixed

# STITCH
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 925 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie and any buffer behind it are removed once the port
# has its chain end.
proc drop_dangling {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}

set index 0
foreach members $chains {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      set old [$scd getNet]
      $scd disconnect
      drop_dangling $old
    }
    $scd connect $net
    set net [output_net $inst]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_dangling $old
  }
  $bterm connect $net

  set domain [expr {$index < $clk_chain_count ? "clk" : "fe_clk"}]
  utl::info FLW 926 "scan chain $index on $domain: [llength $members] registers, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr index
}

# BALANCE
set lengths [lmap members [lrange $chains 0 [expr {$clk_chain_count - 1}]] {llength $members}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.02 * $shortest} {
  utl::error FLW 927 "clk chains range from $shortest to $longest registers"
}
