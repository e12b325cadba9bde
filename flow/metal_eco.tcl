# ----------------------------------------------------------------------------
# metal_eco.tcl: netlist change on spare cells, in metal alone
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
source flow/eco_shared.tcl
set_thread_count $threads

# The released layout is only read: the stage writes its own folder
foreach name {ECO_DIR ECO_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_eco: $name is not given"
  }
}
set eco_dir     $::env(ECO_DIR)
set eco_netlist $::env(ECO_NETLIST)
if {[file normalize $eco_dir] eq [file normalize $layout_dir]} {
  error "metal_eco: $eco_dir holds the released layout"
}
if {![file readable $eco_netlist]} {
  error "metal_eco: cannot read $eco_netlist"
}
file mkdir $eco_dir

open_routed $layout_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}
set hold_before [worst_hold]
set setup_before [worst_slack slow max]

# ----------------------------------------------------------------------------
# Changes against the database
# ----------------------------------------------------------------------------

# The database's own netlist, written as the hand-off netlist is, so that the
# changed netlist can start from either
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/base.v
exec python3 scripts/netlist_changes.py $eco_dir/base.v $eco_netlist > $eco_dir/changes.txt

set changes {}
set handle [open $eco_dir/changes.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend changes [split $line \t]
  }
}
close $handle
if {[llength $changes] == 0} {
  error "metal_eco: $eco_netlist makes no change to the released layout"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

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

# Every spare by kind, each as {inst cluster x y} with its centre in
# microns, and the low tie of each cluster by its place
set spares   [dict create]
set low_ties {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+_\\d+)_(\[a-z\]+?)\\d*\$" [$inst getName] -> cluster kind]} continue
  set box [$inst getBBox]
  set spare [list $inst $cluster \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {$kind eq "tielow"} {
    lappend low_ties $spare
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

# Mean place of the other pins on a set of nets, in microns
proc pins_centre {nets} {
  global dbu
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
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

# A gate that leaves the logic keeps its place, with its outputs open and
# its inputs on the low tie of the nearest cluster
proc retire {inst} {
  global low_ties spare_prefix dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest [lindex [lsort -real -index 0 [lmap tie $low_ties {
    list [expr {abs([lindex $tie 2] - $x) + abs([lindex $tie 3] - $y)}] [lindex $tie 1]
  }]] 0 1]
  set tie [[ord::get_db_block] findNet $spare_prefix${nearest}_low]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      rewire $iterm ""
    } elseif {[$iterm isInputSignal]} {
      rewire $iterm $tie
    }
  }
}

# A new or changed gate goes onto the nearest free spare of its function,
# measured from the pins that it drives and reads
proc map_onto_spare {name master_name connections} {
  global spare_kinds spares spare_reach
  set function [cell_function $master_name]
  if {![dict exists $spare_kinds $function]} {
    error "metal_eco: $name ($master_name) has no spare of its function"
  }
  set kind [dict get $spare_kinds $function]
  set nets [lmap {pin net_name} $connections {find_net $net_name}]
  set centre [pins_centre $nets]
  if {$centre eq ""} {
    error "metal_eco: $name connects to nothing placed"
  }
  lassign $centre x y
  set best ""
  foreach spare [dict get $spares $kind] {
    lassign $spare inst cluster spare_x spare_y
    if {![spare_free $inst $cluster]} continue
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free $kind spare is left for $name"
  }
  lassign $best inst distance
  if {$distance > $spare_reach} {
    error [format "metal_eco: the nearest free %s spare for %s, %s, is %.1f um away (reach %.1f um)" \
      $kind $name [$inst getName] $distance $spare_reach]
  }
  foreach {pin net_name} $connections net $nets {
    rewire [find_iterm $inst $pin] $net
  }
  return [list $name $master_name [$inst getName] $distance]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set pins_before [net_pins]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Three grid pitches, about two clusters in any direction
set spare_reach [expr {3 * $spare_pitch}]

global_route -start_incremental

# Pins of existing cells first, so that each new gate is measured from the
# loads it will drive
foreach change $changes {
  lassign $change action name pin net_name
  if {$action ne "connect"} continue
  rewire [find_iterm [find_inst $name] $pin] [expr {$net_name eq "" ? "" : [find_net $net_name]}]
}

set mapped {}
foreach change $changes {
  set action [lindex $change 0]
  set name   [lindex $change 1]
  switch $action {
    connect {}
    remove {
      retire [find_inst $name]
    }
    master {
      retire [find_inst $name]
      lappend mapped [map_onto_spare $name [lindex $change 2] [lrange $change 3 end]]
    }
    add {
      lappend mapped [map_onto_spare $name [lindex $change 2] [lrange $change 3 end]]
    }
    default {
      error "metal_eco: cannot make the change '$change'"
    }
  }
}

# Every changed net must have exactly one driver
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

# ----------------------------------------------------------------------------
# Placement guard and output
# ----------------------------------------------------------------------------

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

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def

set handle [open $eco_dir/spares_used.txt w]
puts $handle [format "%-32s %-24s %-24s %12s" cell master spare distance_um]
foreach entry $mapped {
  lassign $entry name master_name spare distance
  puts $handle [format "%-32s %-24s %-24s %12.2f" $name $master_name $spare $distance]
}
close $handle
puts [exec cat $eco_dir/spares_used.txt]

set handle [open $eco_dir/nets_rerouted.txt w]
puts $handle [join $touched \n]
close $handle

set handle [open $eco_dir/eco_summary.txt w]
puts $handle "metal_eco: [llength $changes] changes, [llength $mapped] mapped onto spares, [llength $touched] nets routed again"
puts $handle "metal_eco: released layout, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"
close $handle
puts [exec cat $eco_dir/eco_summary.txt]
