source [file join [file dirname [info script]] annotation.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)

# LIBRARIES
# One corner a session, as sign-off times them, so that no other corner's delays enter a
# timing view. A mode SDC is resolved at each corner too, because its port budgets count
# from the register nearest that corner's mean clock arrival.
set corner $::env(VIEWS_CORNER)
if {![dict exists $corner_files $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_lib macro_suffix
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner $corner $sram/${macro}_$macro_suffix.lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top [$block getName]

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

switch $step {
  layout {
    # ABSTRACT AND NETLISTS
    write_abstract_lef $out/$top.lef

    # The PLL keep-out belongs to the chip. The abstract carries the keep-out's own
    # obstructions there, so they are cut out of every layer, leaving the corner free.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
    }
    if {$keepout eq ""} {
      utl::error FLW 960 "no keep-out obstruction at the die's northeast corner"
    }
    lassign $keepout keep_x keep_y
    set lines {}
    set in_obs 0
    set layer_line ""
    set layer_rects {}
    set cut 0
    foreach line [split [read_text $out/$top.lef] "\n"] {
      set layer_starts [regexp {^\s*LAYER } $line]
      set obs_ends [regexp {^\s*END\s*$} $line]
      if {$in_obs && ($layer_starts || $obs_ends)} {
        if {[llength $layer_rects] > 0} {
          lappend lines $layer_line {*}$layer_rects
        }
        set layer_line ""
        set layer_rects {}
      }
      if {$in_obs && $layer_starts} {
        set layer_line $line
      } elseif {$in_obs && $layer_line ne ""} {
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
          utl::error FLW 961 "unexpected obstruction line in the abstract: $line"
        }
        if {$x2 <= $keep_x || $y2 <= $keep_y} {
          lappend layer_rects $line
          continue
        }
        incr cut
        if {$x1 < $keep_x} {
          lappend layer_rects "${indent}RECT  $x1 $y1 $keep_x $y2 ;"
        }
        if {$y1 < $keep_y} {
          lappend layer_rects "${indent}RECT  [expr {max($x1, $keep_x)}] $y1 $x2 $keep_y ;"
        }
      } else {
        if {[regexp {^\s*OBS\s*$} $line]} {
          set in_obs 1
        } elseif {$obs_ends} {
          set in_obs 0
        }
        lappend lines $line
      }
    }
    write_text $out/$top.lef [join $lines "\n"]
    puts "keep-out ($keep_x $keep_y) to the die corner: $cut obstructions cut back"

    # Fill, decap, tap and antenna cells carry no logic. The physical netlist keeps them,
    # and goes with the SPEF, which counts the antenna diodes' pins into their nets.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antennanp|tap)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $physical} {
        incr count
      }
    }
    write_verilog -remove_cells $physical $out/$top.v
    write_verilog $out/${top}_physical.v
    puts "netlists: [llength [$block getInsts]] instances, $count of them physical ([join [lsort $physical] {, }])"
  }

  mode {
    # RESOLVED MODE SDC
    set mode $::env(VIEWS_MODE)
    set clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    set sdc $out/${top}_${mode}_$corner.sdc
    write_sdc -digits 4 $sdc

    # The written driving cells name the corner's library. Without that name a session at
    # either corner finds its own sg13g2_buf_4, as it does from the mode SDC.
    set text [read_text $sdc]
    set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    write_text $sdc $text
    puts "$sdc: $named driving cells lose their library name"
    foreach {pattern reason} {
      {(?n)^\s*source\M} "sources a file"
      {/opt/signoff} "names the sign-off installation"
      {(?n)^set_driving_cell .*-library} "names a corner's library"
    } {
      if {[regexp $pattern $text]} {
        error "$sdc $reason"
      }
    }
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
        set_driving_cell set_load set_max_delay set_false_path set_timing_derate set_max_transition set_max_fanout} {
      if {![regexp "(?n)^$command " $text]} {
        error "$sdc has no $command"
      }
    }

    # The timing views are written without a driving cell on the clock ports, so that no
    # model counts that driver into its arcs. The chip's own tree drives these pins.
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
      }
    }
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
      if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped != [llength $clock_ports]} {
      error "$dropped driving cells dropped for the clock ports $clock_ports"
    }
    write_text $::env(VIEWS_MODEL_SDC) [join $kept \n]
    puts "$::env(VIEWS_MODEL_SDC): driving cells dropped on $clock_ports"
  }

  corner {
    # SPEF AND TIMING VIEW
    read_sdc $::env(VIEWS_MODEL_SDC)
    set ::env(PLATFORM_DIR) $platform
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # As in the final timing, the extraction is read back with the corner's capacitance
    # factor as its unit.
    set spef $out/${top}_$corner.spef
    write_spef $spef
    set text [read_text $spef]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $corner_factors $corner] PF" text]} {
      error "no capacitance unit in $spef"
    }
    write_text $spef $text
    unset text
    read_spef $spef
    puts "open outputs without parasitics: [check_annotation]"

    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
    puts "$out/${top}_$corner.lib written at the $corner corner"
  }

  default {error "unknown step $step"}
}
