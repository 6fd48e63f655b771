# Routed top after the functional change

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

# Check the wiring before it becomes the variant's fill stage
check_placement
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
    puts "Net [$net getName] has no wire"
  }
}
if {$open_nets} {
  error "$open_nets nets have no wire"
}
write_db $::env(ECO_FINAL_DB)
