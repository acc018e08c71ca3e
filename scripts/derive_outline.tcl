set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_verilog $::env(OUTLINE_NETLIST)
link_design soapberry

# The flow's own settings, as its make prints them (NAME: value).
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

set utilization 0.63
set aspect [expr {4.0 / 3.0}]
set margin [dict get $settings CORE_MARGIN_UM]
set keepout [dict get $settings KEEPOUT_SIZE_UM]

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# AREAS
# Flip-flops count as their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# OUTLINE
# With a die of width a * h and height h, the core less the keep-out is
# (a h - 2 m) (h - 2 m) - (k - m)^2, which is set to the area over the utilization.
set needed [expr {($cell_area + $macro_area) / $utilization}]
set qa $aspect
set qb [expr {-2.0 * $margin * ($aspect + 1.0)}]
set qc [expr {4.0 * $margin * $margin - ($keepout - $margin) ** 2 - $needed}]
set height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set height [expr {ceil($height / 5.0) * 5.0}]
set width [expr {ceil($aspect * $height / 5.0) * 5.0}]

puts [format "cells after scan swap %.0f um2 (%d flip-flops), macros %.0f um2" $cell_area $flops $macro_area]
puts [format "core less keep-out needed at %.0f%%: %.0f um2" [expr {$utilization * 100}] $needed]
puts [format "DIE_WIDTH = %.0f" $width]
puts [format "DIE_HEIGHT = %.0f" $height]
