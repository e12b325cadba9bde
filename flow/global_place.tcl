# ----------------------------------------------------------------------------
# global_place.tcl: timing-driven global placement and its checks
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/scan_swap.odb
load_constraints $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers

# Timing-driven placement buffers and sizes, so new cells join the supplies
global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set faults {}

# Every endpoint is constrained. A spare flop keeps its clock on a tie cell
# until an ECO wires it, so its clock pin is the one unclocked pin allowed.
tee -variable setup_report {check_setup -verbose}
set unclocked 0
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (is|are) \d+ unclocked register} $line]} {
    set unclocked 1
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {!$unclocked || ![string match $spare_prefix*/CLK $pin]} {
      lappend faults "check_setup lists $pin"
    }
  } elseif {[regexp {[1-9]} $line]} {
    set unclocked 0
    lappend faults "check_setup: [string trim $line]"
  }
}

# Macros lie inside the core, on the grid, unturned and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# Every supply pin is on its net, and each net is one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAULT: $fault"
  }
  error "[llength $faults] faults after global placement"
}
puts "global_place: constraints, macros and supplies are clean"

write_db $layout_dir/global_place.odb
