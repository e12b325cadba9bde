# ----------------------------------------------------------------------------
# metal_eco_hold.tcl: hold round of a metal-only ECO
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
source flow/eco_shared.tcl
set_thread_count $threads

if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
  error "metal_eco_hold: ECO_DIR is not given"
}
set eco_dir $::env(ECO_DIR)

# The first round's wires as the sign-off extracts them
open_routed $eco_dir/eco_1.odb $eco_dir/eco_1.spef
source flow/spare_cells.tcl

# ----------------------------------------------------------------------------
# Short ends
# ----------------------------------------------------------------------------

# Every end under the margin at FF or SS, in the functional mode and with
# the scan pins free, as a dict of the worst slack by pin
proc short_ends {margin} {
  set ends [dict create]
  set body {
    foreach corner {fast slow} {
      tee -variable report -quiet [list report_checks -corner $corner -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2]
      set ends [report_ends $report $ends]
    }
  }
  eval $body
  with_scan_free $body
  return $ends
}

# The margin of the released repair, or the release's own worst end where
# that is shorter, since the round must not pad ends that it did not touch
set handle [open $eco_dir/release_hold.txt]
set release_hold [string trim [read $handle]]
close $handle
set hold_floor [expr {min($eco_hold_margin, $release_hold - 0.1)}]
set short [short_ends $hold_floor]

# ----------------------------------------------------------------------------
# Repair on spare buffers
# ----------------------------------------------------------------------------

# A short end gets spare buffers in front of its pin, nearest first. One
# BUFx2 and its wire add about 8 ps at FF and at most 25 ps at SS, and the
# end must keep the released setup margin after them.
set buffer_hold  8.0
set buffer_setup 25.0
set repaired {}
set pins_before [net_pins]
set places [cell_places]
if {[dict size $short]} {
  global_route -start_incremental
}

dict for {pin slack} $short {
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name terminal]} {
    error "metal_eco_hold: the short end $pin ($slack ps) is a port, which spare buffers cannot reach"
  }
  set inst  [find_inst $inst_name]
  set iterm [find_iterm $inst $terminal]
  set count [expr {int(ceil(($hold_floor - $slack) / $buffer_hold))}]
  set setup [get_property [get_pins [pin_name $iterm]] slack_max]
  if {$setup < $eco_hold_setup_margin + $count * $buffer_setup} {
    error [format "metal_eco_hold: %s has %.2f ps of hold and %.1f ps of setup, too little for %d buffers" \
      $pin $slack $setup $count]
  }
  set point [box_centre [$inst getBBox]]
  set buffers {}
  for {set step 0} {$step < $count} {incr step} {
    set best ""
    foreach spare [dict get $spares buf] {
      lassign $spare spare_inst cluster spare_x spare_y
      set gap [distance $point [list $spare_x $spare_y]]
      if {$gap > $spare_reach || ![spare_free $spare_inst $cluster]} continue
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $spare_inst]
      }
    }
    if {$best eq ""} {
      error "metal_eco_hold: no free buffer spare within $spare_reach um of $pin"
    }
    set buffer [lindex $best 1]
    set net [odb::dbNet_create $block "eco_hold_[llength $repaired]_$step"]
    rewire [find_iterm $buffer A] [$iterm getNet]
    rewire [find_iterm $buffer Y] $net
    rewire $iterm $net
    lappend buffers [$buffer getName]
  }
  lappend repaired [format "%-56s %8.2f %8.1f  %s" $pin $slack $setup [join $buffers ", "]]
}

set touched {}
if {[dict size $short]} {
  set touched [route_changes $pins_before $places $eco_dir]
}

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set handle [open $eco_dir/hold_repair.txt w]
puts $handle [format "%-56s %8s %8s  %s" end hold_ps setup_ps buffers]
puts $handle [join $repaired \n]
close $handle
puts [exec cat $eco_dir/hold_repair.txt]

# The ends on every leaf that gained a clock pin, on the first round's wires
set leaves {}
set handle [open $eco_dir/leaf_choices.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line end] eq "chosen"} {
    lappend leaves [lindex $line 0]
  }
}
close $handle
write_leaf_ends $eco_dir/leaf_ends_eco_1.txt $leaves

set handle [open $eco_dir/eco_summary.txt a]
puts $handle "metal_eco_hold: [dict size $short] ends under [format %.2f $hold_floor] ps of hold, [llength $repaired] repaired, [llength $touched] nets routed again"
close $handle
