# ----------------------------------------------------------------------------
# reference_spread.tcl: early and late clock at the sign-off's reference pins
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners [list $::env(CHECK_CORNER)]
source flow/setup.tcl

set sta_facts $::env(CHECK_TSV)
set output    $::env(CHECK_OUT)

proc fail {message} {
  puts "FAIL reference_spread $::corners: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Reference pins that the sign-off chose at this corner
# ----------------------------------------------------------------------------

if {![file readable $sta_facts]} {
  fail "no sign-off timing at $sta_facts"
}
set references {}
set handle [open $sta_facts]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    lappend references [lindex $fields 1] [lindex $fields 2]
  }
}
close $handle
if {![llength $references]} {
  fail "$sta_facts gives no reference pin"
}

# ----------------------------------------------------------------------------
# Clock arrivals on the final layout
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
load_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# The sign-off gives only the midway arrival, and times a budget from the late
# arrival for setup and the early one for hold. The derates of the clock path
# and the slew at each stage set how far apart those two lie.
set handle [open $output w]
foreach {clock name} $references {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "reference pin $name of $clock is not in the layout"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {
    fail "no clock arrival at $name"
  }
  puts $handle [format "%s %.3f %.3f" $clock $early $late]
  puts [format "INFO reference_spread %s: %-9s early %7.1f ps, late %7.1f ps at %s" \
          $corners $clock $early $late $name]
}
close $handle
