# ----------------------------------------------------------------------------
# read_handoff_sdc.tcl: hand-off SDC read without the sign-off's procs
# ----------------------------------------------------------------------------

set sdc     $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set libs    $::env(CHECK_LIBS)
set lefs    $::env(CHECK_LEFS)
set name    [file tail $sdc]

proc fail {message} {
  puts "FAIL read_handoff_sdc $::name: $message"
  exit 1
}

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design dmap

# Every message while the file is read counts, because a name that matches
# nothing only warns. The capture hands back a read error as its result.
set status [catch {with_output_to_variable messages [list read_sdc $sdc]} error]
if {$status || $error ne ""} {
  fail "read stopped: [lindex [split $error \n] 0]"
}
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR|[Uu]nknown|invalid command).*$} $messages]
if {[llength $warnings]} {
  fail "[llength $warnings] messages while reading, the first: [lindex $warnings 0]"
}

set clocks [llength [all_clocks]]
set references [llength [regexp -all -inline {\-reference_pin} [exec cat $sdc]]]
set slack [worst_slack -max]
set hold_slack [worst_slack -min]
foreach value [list $slack $hold_slack] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no slack from the timer ($value)"
  }
}
puts "INFO read_handoff_sdc $name: $clocks clocks, $references reference pins, unwired setup slack\
      [format %.1f $slack] ps, hold slack [format %.1f $hold_slack] ps"
puts "PASS read_handoff_sdc $name: read without the arrival procs and timed"
