# Netlist of a placed level for the scan shift simulation

# Read the abstracts and the placed DEF, which holds the stitched chains
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Write the netlist with every chain as the DEF has it
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  }
}
write_verilog $::env(CHECK_NETLIST)
puts "Wrote [$block getName] with $flops scan flops to $::env(CHECK_NETLIST)"
