# The SRAM clock pins come off the clock net before the tree is built, so that the tree
# builder balances the registers alone. cts_repair.tcl hangs them on a branch of their own.
set block [ord::get_db_block]
set ::macro_clock_net [odb::dbNet_create $block clk_macro]
$::macro_clock_net setSigType CLOCK
set ::macro_clock_source ""
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "CLOCK" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {$::macro_clock_source ne "" && $::macro_clock_source ne $port} {
      utl::error FLW 940 "SRAM clock pins on both $::macro_clock_source and $port"
    }
    set ::macro_clock_source $port
    $pin disconnect
    $pin connect $::macro_clock_net
    lappend ::macro_clock_pins [$inst getName]/[[$pin getMTerm] getName]
  }
}
utl::info FLW 941 "[llength $::macro_clock_pins] SRAM clock pins moved from $::macro_clock_source to clk_macro"
