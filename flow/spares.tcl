# ----------------------------------------------------------------------------
# spares.tcl: spare-cell clusters on a grid over the rows
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/power.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

# Cells from west to east, each with the tie cell of its inputs
set members {}
set cluster_width 0
foreach {kind master_name count tie} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "spare cell $master_name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind$index $master $tie]
    incr cluster_width [$master getWidth]
  }
}
set tie_masters [dict create]
foreach {tie master_name} [list high $spare_tie_high low $spare_tie_low] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "tie cell $master_name is not in the libraries"
  }
  dict set tie_masters $tie $master
  incr cluster_width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Free spans of the rows
# ----------------------------------------------------------------------------

# Rows exist only below the SRAM band and outside its channels, and taps
# and end caps already stand in them
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  list $row [$box yMin] [$box xMin] [$box xMax]
}]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry row bottom
    if {$bottom >= [$box yMin] && $bottom < [$box yMax]} {
      dict lappend taken $bottom [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {bottom left right} {
  global taken
  if {![dict exists $taken $bottom]} {
    return 1
  }
  foreach span [dict get $taken $bottom] {
    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
      return 0
    }
  }
  return 1
}

# Start of a free span of the cluster's width in a row, as near the grid
# point as the sites allow, or nothing within half a pitch
proc free_start {entry x} {
  global cluster_width spare_pitch dbu
  lassign $entry row bottom row_left row_right
  set site  [[$row getSite] getWidth]
  set reach [expr {int($spare_pitch * $dbu / 2 / $site)}]
  set start [expr {$row_left + round(double($x - $cluster_width / 2 - $row_left) / $site) * $site}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set right [expr {$left + $cluster_width}]
      if {$left >= $row_left && $right <= $row_right && [span_free $bottom $left $right]} {
        return $left
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set rows_left   [tcl::mathfunc::min {*}[lmap entry $rows {lindex $entry 2}]]
set rows_right  [tcl::mathfunc::max {*}[lmap entry $rows {lindex $entry 3}]]
set rows_bottom [lindex $rows 0 1]
set rows_top    [[[lindex $rows end 0] getBBox] yMax]
set pitch       [expr {round($spare_pitch * $dbu)}]
set columns     [expr {int(($rows_right - $rows_left) / $pitch)}]
set grid_rows   [expr {int(($rows_top - $rows_bottom) / $pitch)}]
set margin_x    [expr {($rows_right - $rows_left - ($columns - 1) * $pitch) / 2}]
set margin_y    [expr {($rows_top - $rows_bottom - ($grid_rows - 1) * $pitch) / 2}]

set clusters 0
set missed   {}
set area     0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  set y [expr {$rows_bottom + $margin_y + $grid_row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$rows_left + $margin_x + $column * $pitch}]

    # The nearest row with room, up to three rows away
    set candidates [lsort -integer -index 0 [lmap entry $rows {
      list [expr {abs([lindex $entry 1] - $y)}] $entry
    }]]
    set place ""
    foreach candidate [lrange $candidates 0 6] {
      set entry [lindex $candidate 1]
      set left [free_start $entry $x]
      if {$left ne ""} {
        set place [list $entry $left]
        break
      }
    }
    if {$place eq ""} {
      lappend missed "${grid_row}_$column"
      continue
    }
    lassign $place entry left
    lassign $entry row bottom

    # Ties first, so that each member finds its net
    set prefix "$spare_prefix${grid_row}_${column}_"
    set nets [dict create]
    set cells {}
    foreach tie {low high} {
      set master [dict get $tie_masters $tie]
      set inst [odb::dbInst_create $block $master "${prefix}tie$tie"]
      set net  [odb::dbNet_create $block "${prefix}$tie"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set nets $tie $net
      lappend cells $inst
    }
    set order [list [lindex $cells 0]]
    foreach member $members {
      lassign $member name master tie
      set inst [odb::dbInst_create $block $master "$prefix$name"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      lappend order $inst
    }
    lappend order [lindex $cells 1]

    foreach inst $order {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      set master [$inst getMaster]
      incr left [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set box [[lindex $order 0] getBBox]
    dict lappend taken $bottom [list [$box xMin] $left]
    incr clusters
  }
}
global_connect

# ----------------------------------------------------------------------------
# Keep
# ----------------------------------------------------------------------------

# Repair steps resize or remove cells that drive nothing, so every spare is
# kept by dont_touch
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set report_file $layout_dir/spares.txt
set handle [open $report_file w]
puts $handle [format "spare_pitch_um      %.1f" $spare_pitch]
puts $handle [format "spare_grid          %d x %d" $columns $grid_rows]
puts $handle [format "spare_clusters      %d" $clusters]
puts $handle [format "spare_cells         %d" [expr {$clusters * ([llength $members] + 2)}]]
puts $handle [format "spare_area_um2      %.2f" $area]
puts $handle [format "spare_missed        %s" [expr {[llength $missed] ? $missed : "none"}]]
close $handle
puts [exec cat $report_file]

write_db $layout_dir/spares.odb
