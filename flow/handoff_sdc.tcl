# ----------------------------------------------------------------------------
# handoff_sdc.tcl: one mode's constraints with resolved reference pins
# ----------------------------------------------------------------------------

source flow/config.tcl

# One reference pin must serve every corner, so all three are loaded
set corners {slow typical fast}
source flow/setup.tcl
source flow/view_files.tcl
set_thread_count $threads

set mode     $::env(MODE)
set mode_sdc [dict get $mode_sdcs $mode]

# The released layout, or the folder of a metal-only ECO with views of its own
if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
  set layout_dir $::env(ECO_DIR)
  set views_dir  $::env(ECO_VIEWS_DIR)
}

read_db $layout_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}

set ::clock_tree_built 1
load_constraints $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

# Midway between the early and late arrival of a clock's rising edge
proc rise_arrival {pin clock corner} {
  tee -quiet -variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

set notes {}
foreach {clock pin_name} [resolve_arrivals text $mode_sdc] {
  set pin [get_pins $pin_name]
  set offset 0.0
  set arrivals {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [rise_arrival $pin $clock $corner]
    set offset [expr {max($offset, abs($arrival - $mean))}]
    lappend arrivals "[dict get $corner_codes $corner] [format %.1f $arrival]"
  }
  lappend notes "  $clock: $pin_name" \
                "    [join $arrivals {, }] ps, within [format %.1f $offset] ps of the mean"
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

# The mode file's banner and the source line of the arrival procs go
set text [without_arrival_source $text $mode_sdc]

set notes [concat [list "" \
  "Written from $mode_sdc. Port budgets count from the mean" \
  "clock arrival at the registers, so each clock's reference pin is the" \
  "register nearest that mean at SS, TT and FF together, and one pin serves" \
  "every corner:"] $notes]
set handoff $views_dir/${design}_$mode.sdc
set handle [open $handoff.raw w]
puts $handle $text
close $handle
publish_view $handoff.raw $handoff \
  [view_banner hash [file tail $handoff] "hand-off constraints of the $design block, $mode mode" \
     flow/handoff_sdc.tcl $notes]
file delete $handoff.raw
puts [join $notes \n]
