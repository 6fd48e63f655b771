# Hand-off SDC

set level $::env(WRITE_LEVEL)
set sdc $::env(WRITE_SDC)
set corners $::env(WRITE_CORNERS)
set out $::env(WRITE_OUT)

proc stop {words} {
  puts "Error: $words"
  exit 1
}

puts "Writing the hand-off SDC of $level from [file tail $sdc] at [join $corners {, }]"

# Read the abstracts and the routed layout
foreach lef $::env(WRITE_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(WRITE_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_def $::env(WRITE_DEF)
if {[[ord::get_db_block] getName] ne $level} {
  stop "$::env(WRITE_DEF) holds [[ord::get_db_block] getName], not $level"
}

# Read each corner's parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(WRITE_SPEF_$corner)
}

# Apply the project's constraints as sign-off does, after the clock tree,
# where each port budget takes the register nearest the mean clock arrival
# at every corner as its reference pin
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write them out resolved, without the procedure that named the reference
write_sdc -no_timestamp -digits 6 $out
set file [open $out]
set text [read $file]
close $file
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set bare [regexp -all -line {^set_(input|output)_delay (?!.*-reference_pin)} $text]
if {$delays == 0 || $bare > 0} {
  stop "$bare of $delays port delays in $out have no reference pin"
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts "Wrote $out, $delays port delays, reference pins:"
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> pin
  puts "  $pin"
}
exit 0
