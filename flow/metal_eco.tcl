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

open_routed $layout_dir/final.odb $layout_dir/final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# Mean place of the other pins on a set of nets, in microns
proc pins_centre {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      lappend points [box_centre [$inst getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend points [box_centre [$bterm getBBox]]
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

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

proc register_clock {iterm} {
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    return 0
  }
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] is_register_clock]
}

# Leaf nets below a clock net, each as {net points}: the nets that the net
# and the buffers under it drive, with an even count of inverters on the
# way, which reach at least one register clock pin. The points are the
# centres of the cells on the leaf. Clock gates end the walk, so a flop
# that names the clock port gets a free-running leaf.
proc clock_leaves {root} {
  global leaves_below
  if {[info exists leaves_below($root)]} {
    return $leaves_below($root)
  }
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if {[info exists walked([$net getName])]} continue
    set walked([$net getName]) 1
    set registers 0
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points [box_centre [$inst getBBox]]
      if {![$iterm isInputSignal]} continue
      if {[register_clock $iterm]} {
        incr registers
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
    if {$registers && !$inverted} {
      lappend leaves [list $net $points]
    }
  }
  set leaves_below($root) $leaves
  return $leaves
}

# The leaf below a clock net nearest to a point, as {net distance}
proc nearest_leaf {root x y} {
  set best ""
  foreach leaf [clock_leaves $root] {
    lassign $leaf net points
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Mapping onto spares
# ----------------------------------------------------------------------------

# A new or changed gate goes onto the nearest free spare of its function,
# measured from the pins that it drives and reads. Every input must be
# given except the scan pins of a flop, which then stay on the cluster's
# tie. A clock pin names its clock by the port or any net of the tree, and
# goes onto the nearest leaf below that net within reach of the spare.
set scan_pins {SI SE}

proc map_onto_spare {name master_name connections} {
  global spare_kinds spares spare_reach scan_pins
  set function [cell_function $master_name]
  if {![dict exists $spare_kinds $function]} {
    error "metal_eco: $name ($master_name) has no spare of its function"
  }
  set kind [dict get $spare_kinds $function]
  set master [[lindex [dict get $spares $kind] 0 0] getMaster]
  foreach pin [dict keys $connections] {
    if {[$master findMTerm $pin] in {NULL ""}} {
      error "metal_eco: cannot map $name: the $kind spare [$master getName] has no pin $pin"
    }
  }

  # Only the data pins count for the place of the spare
  set data   {}
  set clocks {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $connections $pin]} {
      if {[$mterm getIoType] eq "INPUT" && $pin ni $scan_pins} {
        error "metal_eco: cannot map $name: its input $pin is open"
      }
      continue
    }
    set net_name [dict get $connections $pin]
    if {[$mterm getSigType] eq "CLOCK"} {
      set root [[ord::get_db_block] findNet $net_name]
      if {$root eq "NULL" || $root eq ""} {
        error "metal_eco: cannot map $name: its clock $net_name on $pin is no net of the layout"
      }
      if {![llength [clock_leaves $root]]} {
        error "metal_eco: cannot map $name: $net_name on $pin reaches no register clock pin through buffers"
      }
      lappend clocks $pin $root
    } elseif {$pin ni $scan_pins && [constant_value $net_name] eq ""} {
      lappend data [find_net $net_name]
    }
  }
  set centre [pins_centre $data]
  if {$centre eq ""} {
    error "metal_eco: $name connects to nothing placed"
  }
  lassign $centre x y

  set candidates {}
  foreach spare [dict get $spares $kind] {
    lassign $spare inst cluster spare_x spare_y
    if {![spare_free $inst $cluster]} continue
    lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $spare]
  }
  if {![llength $candidates]} {
    error "metal_eco: no free $kind spare is left for $name"
  }
  set candidates [lsort -real -index 0 $candidates]
  lassign [lindex $candidates 0] distance spare
  if {$distance > $spare_reach} {
    error [format "metal_eco: the nearest free %s spare for %s, %s, is %.1f um away (reach %.1f um)" \
      $kind $name [[lindex $spare 0] getName] $distance $spare_reach]
  }

  # The nearest spare in reach with a leaf of each clock in reach too
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate distance spare
    if {$distance > $spare_reach} break
    set leaves [dict create]
    foreach {pin root} $clocks {
      lassign [nearest_leaf $root {*}[lrange $spare 2 3]] leaf leaf_distance
      if {$leaf_distance > $spare_reach} break
      dict set leaves $pin [list $leaf $leaf_distance]
    }
    if {[dict size $leaves] == [llength $clocks] / 2} {
      set chosen [list $distance $spare $leaves]
      break
    }
  }
  if {$chosen eq ""} {
    lassign [lindex $candidates 0] distance spare
    lassign $clocks pin root
    lassign [nearest_leaf $root {*}[lrange $spare 2 3]] leaf leaf_distance
    error [format "metal_eco: cannot map %s: no leaf of %s lies within %.1f um of a free %s spare in reach, the nearest leaf %s is %.1f um from %s" \
      $name [$root getName] $spare_reach $kind [$leaf getName] $leaf_distance [[lindex $spare 0] getName]]
  }

  lassign $chosen distance spare leaves
  lassign $spare inst cluster spare_x spare_y
  dict for {pin net_name} $connections {
    set value [constant_value $net_name]
    if {[dict exists $leaves $pin]} {
      set net [lindex [dict get $leaves $pin] 0]
    } elseif {$value ne ""} {
      set net [tie_net $value $spare_x $spare_y $cluster]
    } else {
      set net [find_net $net_name]
    }
    rewire [find_iterm $inst $pin] $net
  }
  set clock_leaves [dict values [dict map {pin leaf} $leaves {
    format "%s on %s %.2f um" $pin [[lindex $leaf 0] getName] [lindex $leaf 1]
  }]]
  return [list $name $master_name [$inst getName] $distance $clock_leaves]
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
  set inst [find_inst $name]
  set value [constant_value $net_name]
  if {$net_name eq ""} {
    set net ""
  } elseif {$value ne ""} {
    set net [tie_net $value {*}[box_centre [$inst getBBox]]]
  } else {
    set net [find_net $net_name]
  }
  rewire [find_iterm $inst $pin] $net
}

set mapped  {}
set retired {}
foreach change $changes {
  set action [lindex $change 0]
  set name   [lindex $change 1]
  switch $action {
    connect {}
    remove {
      lappend retired [list $name [retire [find_inst $name]]]
    }
    master {
      lappend retired [list $name [retire [find_inst $name]]]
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
puts $handle [format "%-32s %-24s %-24s %12s  %s" cell master spare distance_um clock]
foreach entry $mapped {
  lassign $entry name master_name spare distance clock_leaves
  puts $handle [format "%-32s %-24s %-24s %12.2f  %s" $name $master_name $spare $distance \
    [expr {[llength $clock_leaves] ? [join $clock_leaves ", "] : "-"}]]
}
close $handle
puts [exec cat $eco_dir/spares_used.txt]

set handle [open $eco_dir/nets_rerouted.txt w]
puts $handle [join $touched \n]
close $handle

set handle [open $eco_dir/eco_summary.txt w]
puts $handle "metal_eco: [llength $changes] changes, [llength $mapped] mapped onto spares, [llength $retired] retired, [llength $touched] nets routed again"
foreach entry $retired {
  puts $handle "metal_eco: [lindex $entry 0] retired, inputs on [lindex $entry 1]"
}
puts $handle "metal_eco: released layout, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"
close $handle
puts [exec cat $eco_dir/eco_summary.txt]
