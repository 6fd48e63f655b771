# Read-back of a hand-off SDC

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set setting "$level in $mode at $corner"
source [file join [file dirname [info script]] check_common.tcl]

proc stop {words} {
  global setting
  puts "FAIL  $words"
  puts "SDC READBACK FAIL: $setting could not be checked"
  exit 1
}

proc ns {value} {
  format %.4f $value
}

# The project's constraints are timed as sign-off times them, and give the
# figures that the hand-off SDC is held to
set project [expr {[info exists ::env(CHECK_SLACK_OUT)] && $::env(CHECK_SLACK_OUT) ne ""}]
puts "Timing $setting with [expr {$project ? {the project's constraints} : {the hand-off SDC}}] [file tail $sdc]"

# Read the abstracts, the corner's Liberty, the netlist and its parasitics
foreach lef $::env(CHECK_LEFS) {
  readable $lef "LEF file"
  if {[catch {read_lef $lef} message]} {
    stop "cannot read $lef: $message"
  }
}
read_libraries $::env(CHECK_LIBERTY)
readable $::env(CHECK_NETLIST) "hand-off netlist"
if {[catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
} message]} {
  stop "cannot link $level: $message"
}
set leaves [linked_leaves]
readable $::env(CHECK_SPEF) "hand-off parasitics"
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  stop "cannot read $::env(CHECK_SPEF): $message"
}
puts "      linked $leaves cells of [file tail $::env(CHECK_NETLIST)] with [file tail $::env(CHECK_SPEF)]"

# Read the constraints
readable $sdc "constraints"
if {$project} {
  set clock_tree_built 1
} else {
  set file [open $sdc]
  set text [read $file]
  close $file
  set sourced [regexp -all -line {^\s*(source|read_sdc|include)\M} $text]
  verdict [expr {$sourced == 0}] "[file tail $sdc] reads no other file ($sourced lines do)"
  set paths [regexp -all -inline {(?:^|[\s\{\"\[])(/(?:opt|usr|var|work|home|tmp)/\S*)} $text]
  verdict [expr {[llength $paths] == 0}] \
    "[file tail $sdc] names no machine path ([expr {[llength $paths] / 2}] found[expr {[llength $paths] ? ", such as [lindex $paths 1]" : ""}])"
}
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
if {$project} {
  set_propagated_clock [all_clocks]
} else {
  set procedures [lmap name {at_mean_arrival mean_clock_arrival} {expr {[llength [info procs ::$name]] ? $name : [continue]}}]
  verdict [expr {[llength $procedures] == 0}] \
    "no procedure of the project is defined after reading it ([expr {[llength $procedures] ? [join $procedures {, }] : {none}}])"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set propagated [llength [lmap clock [all_clocks] {expr {[$clock is_propagated] ? $clock : [continue]}}]]
puts "      clocks [join $clocks {, }], $propagated of [llength $clocks] propagated"

# Find the worst slack of both sides
set worst [dict create]
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    stop "no constrained $check paths"
  }
  dict set worst $check [sta::time_sta_ui $slack]
  set end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  puts "      worst $check slack [ns [dict get $worst $check]] ns,\
    [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
}

# Keep the project's figures, or compare the hand-off SDC's with them
if {$project} {
  set file [open $::env(CHECK_SLACK_OUT) w]
  puts $file "setup [dict get $worst setup]"
  puts $file "hold [dict get $worst hold]"
  close $file
  puts "SDC READBACK DONE: $setting, project figures in $::env(CHECK_SLACK_OUT)"
  exit 0
}
set tolerance $::env(CHECK_TOLERANCE)
readable $::env(CHECK_EXPECTED) "project figures"
set file [open $::env(CHECK_EXPECTED)]
set expected [dict create]
while {[gets $file line] >= 0} {
  if {[llength $line] != 2 || [lindex $line 0] ni {setup hold} || ![string is double -strict [lindex $line 1]]} {
    stop "unparsed line '$line' in $::env(CHECK_EXPECTED)"
  }
  dict set expected {*}$line
}
close $file
foreach check {setup hold} {
  if {![dict exists $expected $check]} {
    stop "no $check figure in $::env(CHECK_EXPECTED)"
  }
  set difference [expr {[dict get $worst $check] - [dict get $expected $check]}]
  verdict [expr {abs($difference) <= $tolerance}] \
    "worst $check slack [ns [dict get $worst $check]] ns with the hand-off SDC, [ns [dict get $expected $check]] ns\
    with the project's constraints ([format %+.4f $difference] ns, at most $tolerance ns either way)"
}

if {[llength $failures]} {
  puts "SDC READBACK FAIL: $setting, [llength $failures] checks failed"
  exit 1
}
puts "SDC READBACK PASS: $setting"
exit 0
