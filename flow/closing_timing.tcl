# ----------------------------------------------------------------------------
# closing_timing.tcl: routed timing of one mode and corner
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners [list $::env(CORNER)]

# The clock gates' arcs to GCLK hold a condition on ENA and SE. With SE held
# at 1 in the shift mode the timer drops their rising edge, and the
# registers behind the gates go untimed. The copies leave the condition out,
# which is true whenever SE is 1.
set sequential_lib_dir $::env(SEQUENTIAL_VIEWS)
source flow/setup.tcl
set_thread_count $threads

set folder $::env(CLOSING_DIR)
set mode   $::env(MODE)
set corner $::env(CORNER)
set name   ${mode}_$corner

read_extracted $::env(CLOSING_DEF) $::env(CLOSING_SPEF) [dict get $mode_sdcs $mode]

# ----------------------------------------------------------------------------
# Slack of every end
# ----------------------------------------------------------------------------

# Every end must fall in one of the path groups
set groups [lsearch -all -inline -not -exact [lsort [sta::path_group_names]] unconstrained]
set ends [open $folder/$name.tsv w]
set worst [dict create]
foreach {side check} {max setup min hold} {
  set timed [llength [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]]
  set grouped 0
  foreach group $groups {
    foreach path [sta::find_timing_paths -path_delay $side -path_group [list $group] \
                    -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      set end   [get_full_name [$path pin]]
      set start [get_full_name [get_property $path startpoint]]
      puts $ends [format "%s\t%s\t%.3f\t%s\t%s" $check $group $slack $end $start]
      if {![dict exists $worst $check $group] || $slack < [dict get $worst $check $group]} {
        dict set worst $check $group $slack
      }
      incr grouped
    }
  }
  if {!$timed || $grouped != $timed} {
    error "$mode at $corner: $grouped of $timed $check ends lie in the groups $groups"
  }
}
close $ends

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open $folder/$name.txt w]
foreach check {setup hold} {
  foreach group $groups {
    set slack none
    if {[dict exists $worst $check $group]} {
      set slack [format %.1f [dict get $worst $check $group]]
    }
    puts $handle [format "%-5s %-2s %-5s %-12s worst %8s ps" $mode [dict get $corner_codes $corner] $check $group $slack]
  }
}

# Hold cells on the worst setup paths, which the hold repair keeps off the
# ends that setup needs
set paths [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
  set cells [lsort -unique [lmap pin [[$path path] pins] {
    set cell [file dirname [get_full_name $pin]]
    if {![string match hold* $cell]} continue
    set cell
  }]]
  puts $handle [format "%-5s %-2s setup end %8.1f ps at %s, hold cells on the path: %s" $mode [dict get $corner_codes $corner] \
    [expr {[$path slack] * 1e12}] [get_full_name [$path pin]] [expr {[llength $cells] ? $cells : "none"}]]
}
close $handle
puts [exec cat $folder/$name.txt]
