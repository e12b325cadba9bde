# ----------------------------------------------------------------------------
# spare_cells.tcl: spare cells, rewiring and rerouting of metal-only ECOs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Three grid pitches, about two clusters in any direction
set spare_reach [expr {3 * $spare_pitch}]

# A cell's function is its master's name up to the drive strength, so that
# INVx1 maps onto the INVx2 spares
proc cell_function {master_name} {
  if {![regexp {^([A-Z0-9]+?)x} $master_name -> function]} {
    error "metal_eco: cannot tell the function of $master_name"
  }
  return $function
}

set spare_kinds [dict create]
foreach {kind master_name count tie} $spare_cluster {
  dict set spare_kinds [cell_function $master_name] $kind
}

# Centre of a cell or pin box in microns
proc box_centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Every spare by kind, each as {inst cluster x y} with its centre in
# microns, and the tie cells of every cluster by the value they hold
set spares [dict create]
set ties   [dict create low {} high {}]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+_\\d+)_(\[a-z\]+?)\\d*\$" [$inst getName] -> cluster kind]} continue
  set spare [list $inst $cluster {*}[box_centre [$inst getBBox]]]
  if {[regexp {^tie(low|high)$} $kind -> value]} {
    dict lappend ties $value $spare
  } else {
    dict lappend spares $kind $spare
  }
}

# Free while every input sits on its cluster's tie net and the output is open
proc spare_free {inst cluster} {
  global spare_prefix
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni \
        [list $spare_prefix${cluster}_low $spare_prefix${cluster}_high])} {
      return 0
    }
  }
  return 1
}

# The median keeps a new cell with the bulk of its pins where one of its
# nets runs far
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "metal_eco: instance $name is not in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "metal_eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Spares are dont_touch, which also bars rewiring them; the flag is
# lifted only for the move of one pin. An empty net leaves the pin open.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $keep
}

# The tie net of a value, 1'b0 or 1'b1 in the changed netlist, from the
# given cluster or else from the one nearest to a point
proc tie_net {value x y {cluster ""}} {
  global ties spare_prefix
  set level [dict get {0 low 1 high} $value]
  if {$cluster eq ""} {
    set cluster [lindex [lsort -real -index 0 [lmap tie [dict get $ties $level] {
      list [expr {abs([lindex $tie 2] - $x) + abs([lindex $tie 3] - $y)}] [lindex $tie 1]
    }]] 0 1]
  }
  return [[ord::get_db_block] findNet $spare_prefix${cluster}_$level]
}

proc constant_value {net_name} {
  if {[regexp {^1'b([01])$} $net_name -> value]} {
    return $value
  }
  return ""
}

# A gate that leaves the logic keeps its place, with its outputs open and
# its inputs on the low tie of the nearest cluster
proc retire {inst} {
  set tie [tie_net 0 {*}[box_centre [$inst getBBox]]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      rewire $iterm ""
    } elseif {[$iterm isInputSignal]} {
      rewire $iterm $tie
    }
  }
  return [$tie getName]
}

proc pin_name {iterm} {
  return [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Every cell's place, orientation, master and status before the change
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $places
}

# Routes the nets whose pins changed, inside an incremental global route
# that the caller has started, and stops if a cell moved or any net is left
# with other than one driver. Returns the nets routed again.
proc route_changes {pins_before places eco_dir} {
  set block [ord::get_db_block]
  set touched [unroute_changed $pins_before [dict map {name place} $places {lindex $place 0}]]
  foreach name $touched {
    set net [$block findNet $name]
    set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      error "metal_eco: net $name has $drivers drivers after the change"
    }
  }

  global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  if {[file size $eco_dir/route_drc.rpt] > 0} {
    error "metal_eco: detailed routing left violations in $eco_dir/route_drc.rpt"
  }

  # Cells, places and fill are the base layers, which must not change
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] || [llength [$block getInsts]] != [dict size $places]} {
    error "metal_eco: the base layers changed, [llength $moved] cells added or moved, such as [lrange $moved 0 4]"
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Hold of the ends on a clock leaf
# ----------------------------------------------------------------------------

# The data and scan pins of the registers clocked by a leaf net
proc leaf_end_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins [pin_name $input]
      }
    }
  }
  return $pins
}

# The worst slack of each end in a report of the end format, as a dict
# by pin name without escapes, folded into a given dict
proc report_ends {report {slacks {}}} {
  foreach line [split $report \n] {
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
    set pin [string map {\\ ""} $pin]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Hold slack of given end pins at one corner, as a dict by pin
proc end_hold {pins corner} {
  if {![llength $pins]} {
    return [dict create]
  }
  tee -variable report -quiet [list report_checks -to [get_pins $pins] -corner $corner -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2]
  return [report_ends $report]
}

# A table of every end captured on the given leaves, with its hold slack at
# FF and SS in the functional mode and with the scan pins free
proc write_leaf_ends {file leaf_names {access w}} {
  set handle [open $file $access]
  if {$access eq "w"} {
    puts $handle [format "%-36s %-56s %9s %9s %9s %9s" leaf end func_ff func_ss shift_ff shift_ss]
  }
  foreach name $leaf_names {
    set pins [leaf_end_pins [[ord::get_db_block] findNet $name]]
    set slacks [dict create]
    foreach corner {fast slow} {
      dict set slacks func_$corner [end_hold $pins $corner]
    }
    with_scan_free {
      foreach corner {fast slow} {
        dict set slacks shift_$corner [end_hold $pins $corner]
      }
    }
    foreach pin [lsort [lmap pin $pins {string map {\\ ""} $pin}]] {
      set row {}
      foreach key {func_fast func_slow shift_fast shift_slow} {
        set table [dict get $slacks $key]
        lappend row [expr {[dict exists $table $pin] ? [dict get $table $pin] : "-"}]
      }
      puts $handle [format "%-36s %-56s %9s %9s %9s %9s" $name $pin {*}$row]
    }
  }
  close $handle
}
