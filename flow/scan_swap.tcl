set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "no net scan_en"
}

# SWAP
# Each flip-flop is rebuilt as its scan twin under the same name, with its own pins
# moved across and the scan enable joined. Scan data pins are left for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    continue
  }
  if {![dict exists $scan_twins $name]} {
    utl::error FLW 911 "[$inst getName] ($name) has no scan twin"
  }

  set inst_name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] "${inst_name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

# Flip-flops that synthesis already took as scan cells (those with a set) join the
# scan enable too.
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [$sce getNet] ne $scan_en} {
    $sce disconnect
    $sce connect $scan_en
  }
}

utl::info FLW 912 "scan swap: $swapped flip-flops"
