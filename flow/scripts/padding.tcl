# Placement padding

# Keep one empty site each side of every flip-flop and of every cell with
# five or more signal pins. The padding is not saved with the database, so
# each step that places or legalizes cells sets it again.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    set clocked 0
    set gating 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      switch [$mterm getName] {
        CLK { set clocked 1 }
        GCLK { set gating 1 }
      }
    }
    if {($clocked && !$gating) || $signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Padding one site each side of [llength $padded_masters] masters"
