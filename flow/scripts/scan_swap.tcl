# Scan flop swap

# Replace every flip-flop by the scan flip-flop of the same drive and tie its
# scan enable to scan_en. Run before the power grid, which the swap would
# have to rebuild around. The scan data pins stay open until the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap the flops, keeping name and connections
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Give inferred clock gates the same test enable as the instantiated ones
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $scan_enable} {
    lappend gates $inst
  }
}
set old_nets {}
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && $old_net ni $old_nets} {
    lappend old_nets $old_net
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
}

# Remove the tie cells that drove nothing else
foreach net $old_nets {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Swapped $swapped flops for scan flops, tied [llength $gates] inferred clock gates to scan_en"
