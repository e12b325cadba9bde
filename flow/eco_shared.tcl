# ----------------------------------------------------------------------------
# eco_shared.tcl: rerouting and timing report of the ECO stages
# ----------------------------------------------------------------------------

# A routed database with its parasitics, constraints and routing layers. The
# parasitics go in first, as in the sign-off, because the constraints choose
# their reference pins by the clock arrivals at the time they are read.
proc open_routed {db {spef ""}} {
  global func_sdc platform route_layers trunk_layers corners
  read_db $db
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  load_constraints $func_sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_routing_layers -signal $route_layers -clock $trunk_layers
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# The pins of every net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# A net is routed again where its pins changed or one of its cells moved.
# Takes the wires off each such net and returns their names.
proc unroute_changed {pins_before places} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set changed [expr {![dict exists $pins_before $name]}]
    if {!$changed} {
      set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
      set changed [expr {$pins ne [dict get $pins_before $name]}]
    }
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set place [dict exists $places [$inst getName]]
        if {!$place || [dict get $places [$inst getName]] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$changed} {
      lappend touched $name
    }
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack of one check at one corner over every path group, in ps
proc worst_slack {corner kind} {
  tee -variable paths -quiet [list report_checks -corner $corner -path_delay $kind -digits 1 -format end]
  set slacks [regexp -all -inline {\s[-0-9.]+(?=\s+\((?:MET|VIOLATED)\))} $paths]
  if {[llength $slacks] == 0} {
    error "no timed path for $kind at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Worst hold slack at FF with the scan pins free, which times the shift
# paths, and with them held as in the functional mode, where constants
# choose other arcs of some cells
proc worst_hold {} {
  set free ""
  with_scan_free {
    set free [worst_slack fast min]
  }
  return [list $free [worst_slack fast min]]
}

# ----------------------------------------------------------------------------
# Routed timing report
# ----------------------------------------------------------------------------

# The given lines first, then hold cells, limit violators, slack by corner
# and path group, the worst paths and the clock latency
proc write_timing_report {report_file lines} {
  global corners
  set handle [open $report_file w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
  report_hold_cells $report_file
  tee -file $report_file -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  # Worst and total negative slack over all endpoints, by corner and check
  foreach corner $corners {
    foreach {kind check} {max setup min hold} {
      tee -variable ends -quiet [list report_checks -corner $corner -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1]
      set worst ""
      set total 0.0
      set failing 0
      foreach line [split $ends \n] {
        if {![regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        error "no timed endpoint for $check at $corner"
      }
      set line [format "%-5s %-5s wns %8.1f ps  tns %10.1f ps  failing %d" $corner $check $worst $total $failing]
      puts $line
      set handle [open $report_file a]
      puts $handle $line
      close $handle
    }
  }

  # Worst slack by path group
  foreach corner $corners {
    foreach {kind check} {max setup min hold} {
      foreach group {clk_core clk_ahb asynchronous} {
        tee -variable path -quiet [list report_checks -corner $corner -path_delay $kind \
          -path_group $group -digits 1 -format end]
        set slack "none"
        regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)} $path -> slack
        set handle [open $report_file a]
        puts $handle [format "%-5s %-5s %-12s worst %s ps" $corner $check $group $slack]
        close $handle
      }
    }
  }

  tee -file $report_file -append {report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 \
    -fields {fanout capacitance slew}}
  tee -file $report_file -append {report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 \
    -fields {fanout capacitance slew}}
  tee -file $report_file -append {report_clock_latency}
}
