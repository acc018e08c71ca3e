set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

# Macros and cells as outlines, the spare cells highlighted, and with IMAGE_NETS the
# routes of those nets alone.
proc draw_spares {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  if {[info exists ::env(IMAGE_NETS)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    foreach name $::env(IMAGE_NETS) {
      select -type Net -name $name -highlight 1
    }
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1600.0}] $::env(IMAGE_PNG)
}

gui::show draw_spares false
exit
