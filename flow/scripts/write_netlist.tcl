# Netlist for the equivalence check

# Write the placed or routed netlist without the scan outputs, which the
# register transfer level ties low until the chains are stitched, and
# without the fill cells, which have no function.
read_db $::env(RESULTS_DIR)/$::env(NETLIST_SOURCE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST_OUT)
