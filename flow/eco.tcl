# ----------------------------------------------------------------------------
# eco.tcl: hold repair on the extracted routed wires, routed timing
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
source flow/hold_cells.tcl
set_thread_count $threads

read_db $layout_dir/routed.odb
set ::clock_tree_built 1
load_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $trunk_layers

set block [ord::get_db_block]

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
# Hold repair on the extracted wires
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $layout_dir/routed.spef
}
set hold_before [worst_hold]
set setup_before [worst_slack slow max]
puts "eco: before, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"

# The pins of every net before the repair
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
set pins_before [net_pins]

# Only new cells may move: every placed cell is locked around legalization
remove_fillers
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# On the sign-off's parasitics the flow's hold slack came within 0.2 ps of
# the sign-off's. The margin is kept for the top, where flat timing can read
# a block's hold a few ps worse than the block alone.
global_route -start_incremental
with_scan_free {
  repair_hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
}
repair_hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net is routed again where its pins changed or one of its cells moved
set touched 0
foreach net [$block getNets] {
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
    incr touched
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
puts "eco: $added cells added, $touched nets routed again"

global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt
detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The flow's own extraction, whose far clock taps come a few ps early
extract_routed $layout_dir/eco_final.spef
set hold_after [worst_hold]
set setup_after [worst_slack slow max]

set report_file $layout_dir/timing_final.txt
set handle [open $report_file w]
foreach line [list \
    "eco: $added cells added, $touched nets routed again" \
    "eco: hold at FF, scan pins free and held: [join $hold_before { and }] ps before, [join $hold_after { and }] ps after" \
    "eco: setup at SS: $setup_before ps before, $setup_after ps after"] {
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
