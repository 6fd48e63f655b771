# Placed netlist for the equivalence check

# Write the placed netlist without the scan outputs, which the register
# transfer level ties low until the chains are stitched.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
