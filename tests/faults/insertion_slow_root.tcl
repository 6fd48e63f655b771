# Clock tree with a slow root

# Read the partition after clock tree synthesis
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set root [[$block findBTerm clk] getNet]
set loads [$root getITerms]

# Put eight delay cells in series between the clock port and the tree
set net $root
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $delay_cell "slow_root_$stage"]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "slow_root_net_$stage"]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation 1200000 [expr {20000 + 3780 * $stage}]
  $cell setPlacementStatus PLACED
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
write_db $::env(CHECK_DB_OUT)
puts "Put 8 delay cells ahead of [llength $loads] loads of the clock port in $::env(CHECK_DB_OUT)"
