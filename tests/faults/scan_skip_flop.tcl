# Scan chain with one flop left out

# Read the placed partition
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Find the hundredth flop of chain 1 and the one ahead of it
set chain -1
set flops {}
set file [open $::env(CHECK_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match chain* $line]} {
    incr chain
  } elseif {$chain == 1} {
    lappend flops [string trim $line]
  }
}
close $file
proc find_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no flop $name"
  }
  return $inst
}
set skipped [find_flop $block [lindex $flops 98]]
set next [find_flop $block [lindex $flops 99]]

# Feed the next flop from the skipped flop's scan input
set scan_in [[$skipped findITerm SCD] getNet]
set data_in [$next findITerm SCD]
$data_in disconnect
$data_in connect $scan_in
write_def $::env(CHECK_DEF_OUT)
puts "Left [$skipped getName] out of chain 1 in $::env(CHECK_DEF_OUT)"
