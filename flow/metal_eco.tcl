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

source flow/spare_cells.tcl

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

proc register_clock {iterm} {
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
    return 0
  }
  return [get_property [get_pins [pin_name $iterm]] is_register_clock]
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

# Leaves below a clock net with a cell within reach of a point, each as
# {net distance} with the distance to the nearest cell on the leaf
proc leaves_in_reach {root point} {
  global spare_reach
  set found {}
  foreach leaf [clock_leaves $root] {
    lassign $leaf net points
    set nearest [tcl::mathfunc::min {*}[lmap cell $points {distance $cell $point}]]
    if {$nearest <= $spare_reach} {
      lappend found [list $net $nearest]
    }
  }
  return $found
}

# Worst hold slack over FF and SS of the ends that the registers on each
# leaf capture, in the functional mode and with the scan pins free, in ps
proc leaf_holds {nets} {
  set ends [dict create]
  foreach net $nets {
    dict set ends [$net getName] [leaf_end_pins $net]
  }
  set worst [dict create]
  set passes {{} with_scan_free}
  foreach pass $passes {
    set body {
      dict for {name pins} $ends {
        foreach pin $pins {
          set slack [get_property [get_pins $pin] slack_min]
          if {![string is double -strict $slack] || $slack > 1e6} continue
          if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
          }
        }
      }
    }
    if {$pass eq ""} {
      eval $body
    } else {
      $pass $body
    }
  }
  return $worst
}

# A spare flop's clock goes onto the leaf whose captured ends keep the most
# hold, since the new clock pin and wire clock the leaf's sinks a few ps
# later. Among leaves that keep the floor, the nearest wins.
proc choose_leaf {root point} {
  global leaf_hold_floor leaf_choices eco_dir
  set candidates [leaves_in_reach $root $point]
  if {![llength $candidates]} {
    return ""
  }
  set holds [leaf_holds [lmap candidate $candidates {lindex $candidate 0}]]
  set scored {}
  foreach candidate $candidates {
    lassign $candidate net nearest
    set hold [expr {[dict exists $holds [$net getName]] ? [dict get $holds [$net getName]] : 1e6}]
    lappend scored [list $net $nearest $hold]
  }
  set keeping [lmap entry $scored {
    if {[lindex $entry 2] < $leaf_hold_floor} continue
    set entry
  }]
  if {[llength $keeping]} {
    set chosen [lindex [lsort -real -index 1 $keeping] 0]
  } else {
    set chosen [lindex [lsort -real -decreasing -index 2 $scored] 0]
  }
  foreach entry [lsort -real -index 1 $scored] {
    lassign $entry net nearest hold
    lappend leaf_choices [format "%-40s %8.2f %8.1f %s" [$net getName] $nearest $hold \
      [expr {$net eq [lindex $chosen 0] ? "chosen" : ""}]]
  }

  # The ends on the chosen leaf as released, before the new clock pin
  set table $eco_dir/leaf_ends_release.txt
  write_leaf_ends $table [list [[lindex $chosen 0] getName]] [expr {[file exists $table] ? "a" : "w"}]
  return $chosen
}

# ----------------------------------------------------------------------------
# Mapping onto spares
# ----------------------------------------------------------------------------

# A new or changed gate goes onto the free spare of its function nearest to
# its estimated place. Every input must be given except the scan pins of a
# flop, which the scan step below wires. A clock pin names its clock by the
# port or any net of the tree, and goes onto a leaf below that net within
# reach of the spare, chosen by the hold of the ends that the leaf captures.
set scan_pins {SI SE}

proc map_onto_spare {name master_name connections centre} {
  global spare_kinds spares spare_reach spare_search scan_pins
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
    }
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
  if {$distance > $spare_search} {
    error [format "metal_eco: the nearest free %s spare for %s, %s, is %.1f um away (search %.1f um)" \
      $kind $name [[lindex $spare 0] getName] $distance $spare_search]
  }

  # The nearest spare with a leaf of each clock in reach
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate distance spare
    if {$distance > $spare_search} break
    set leaves [dict create]
    foreach {pin root} $clocks {
      set leaf [choose_leaf $root [lrange $spare 2 3]]
      if {$leaf eq ""} break
      dict set leaves $pin $leaf
    }
    if {[dict size $leaves] == [llength $clocks] / 2} {
      set chosen [list $distance $spare $leaves]
      break
    }
  }
  if {$chosen eq ""} {
    lassign $clocks pin root
    error [format "metal_eco: cannot map %s: no leaf of %s lies within %.1f um of a free %s spare" \
      $name [$root getName] $spare_reach $kind]
  }

  lassign $chosen distance spare leaves
  lassign $spare inst cluster spare_x spare_y
  dict for {pin net_name} $connections {
    set value [constant_value $net_name]
    if {[dict exists $leaves $pin]} {
      set net [lindex [dict get $leaves $pin] 0]
    } elseif {$value ne ""} {
      set net [tie_net $value $spare_x $spare_y $cluster]
    } elseif {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
      set net [find_net [nearest_tree_net $net_name [list $spare_x $spare_y]]]
    } else {
      set net [find_net $net_name]
    }
    rewire [find_iterm $inst $pin] $net
  }
  set clock_leaves [dict values [dict map {pin leaf} $leaves {
    format "%s on %s %.2f um, hold %.1f ps" $pin [[lindex $leaf 0] getName] [lindex $leaf 1] [lindex $leaf 2]
  }]]
  return [list $name $master_name [$inst getName] $distance $clock_leaves]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set pins_before [net_pins]
set places [cell_places]

# Where the spares of a function near a gate are used up, it takes one up to
# three reaches away; the repeaters below keep each hop of its nets in reach
set spare_search [expr {3 * $spare_reach}]

# The released repair leaves ends at 9.5 ps of hold; a new clock pin clocks
# a leaf's sinks about 4 to 5 ps later at FF
set leaf_hold_floor [expr {$eco_hold_margin + 6.0}]
set leaf_choices {}
file delete $eco_dir/leaf_ends_release.txt

# The released setup slack of every existing pin that the change connects,
# which ranks the cones for their spares
set end_slacks [dict create]
foreach change $changes {
  lassign $change action name pin net_name
  if {$action ne "connect"} continue
  set slack [get_property [get_pins [pin_name [find_iterm [find_inst $name] $pin]]] slack_max]
  dict set end_slacks $net_name [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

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
set pending {}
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
      lappend pending $change
    }
    add {
      lappend pending $change
    }
    default {
      error "metal_eco: cannot make the change '$change'"
    }
  }
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Nets that carry one signal through buffers and inverters alone: the net,
# the nets above it up to the first cell that is neither, and every net of
# the same polarity that buffers and inverters drive below that. A new cell
# may read any of them, so it takes the one nearest to its place, and none
# of them pulls on its place.
proc repeater_cell {inst} {
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc buffer_tree {net_name} {
  global buffer_trees
  if {[info exists buffer_trees($net_name)]} {
    return $buffer_trees($net_name)
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
    return [list $net_name]
  }
  set root $net
  set parity 0
  while 1 {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![repeater_cell $driver]} break
    set parity [expr {$parity ^ [regexp {^INV} [[$driver getMaster] getName]]}]
    set root [[find_iterm $driver A] getNet]
  }
  set tree {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] current level
    set pending [lrange $pending 0 end-1]
    if {$level == $parity} {
      lappend tree [$current getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater_cell $inst]} continue
      set output [[find_iterm $inst Y] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$level ^ [regexp {^INV} [[$inst getMaster] getName]]}]]
      }
    }
  }
  foreach name $tree {
    set buffer_trees($name) $tree
  }
  return $tree
}

# The net of a buffer tree with a pin nearest to a point
proc nearest_tree_net {net_name point} {
  set best ""
  foreach name [buffer_tree $net_name] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    foreach iterm [$net getITerms] {
      set gap [distance $point [box_centre [[$iterm getInst] getBBox]]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $name]
      }
    }
  }
  return [expr {$best eq "" ? $net_name : [lindex $best 1]}]
}

# The data nets of a new cell: every signal pin but scan and clock pins. A
# flop stands by the logic that feeds it, where its data are launched, so
# only its inputs count.
proc data_nets {master_name connections} {
  global scan_pins
  set flop [regexp {^S?DF} $master_name]
  set nets {}
  dict for {pin net_name} $connections {
    if {$pin in $scan_pins || $pin eq "CLK" || [constant_value $net_name] ne ""} continue
    if {$flop && $pin ni {D}} continue
    if {[llength [buffer_tree $net_name]] > 1} continue
    lappend nets $net_name
  }
  return $nets
}

# Each new cell goes to the median of the pins on its nets, placed cells
# fixed and new cells at their latest estimate, repeated until the places
# settle. A cell reached only through new cells starts at the mean of all
# placed pins that the change touches.
proc estimate_places {cells} {
  set fixed [dict create]
  set members [dict create]
  dict for {name cell} $cells {
    lassign $cell master_name connections
    foreach net_name [data_nets $master_name $connections] {
      dict lappend members $net_name $name
      if {[dict exists $fixed $net_name]} continue
      set points {}
      set net [[ord::get_db_block] findNet $net_name]
      if {$net ne "NULL" && $net ne ""} {
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getPlacementStatus] ni {NONE UNPLACED}} {
            lappend points [box_centre [[$iterm getInst] getBBox]]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend points [box_centre [$bterm getBBox]]
        }
      }
      dict set fixed $net_name $points
    }
  }
  set all [concat {*}[dict values $fixed]]
  if {![llength $all]} {
    error "metal_eco: the new cells reach no placed pin"
  }
  set start [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $all {lindex $point 0}]] / [llength $all]}] \
                  [expr {[tcl::mathop::+ 0.0 {*}[lmap point $all {lindex $point 1}]] / [llength $all]}]]
  set places [dict map {name cell} $cells {set start}]
  for {set round 0} {$round < 50} {incr round} {
    set moved 0.0
    dict for {name cell} $cells {
      lassign $cell master_name connections
      set points {}
      foreach net_name [data_nets $master_name $connections] {
        lappend points {*}[dict get $fixed $net_name]
        foreach other [dict get $members $net_name] {
          if {$other ne $name} {
            lappend points [dict get $places $other]
          }
        }
      }
      if {![llength $points]} continue
      set place [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
      set moved [expr {max($moved, [distance $place [dict get $places $name]])}]
      dict set places $name $place
    }
    if {$moved < 0.5} break
  }
  return $places
}

set cells [dict create]
foreach change $pending {
  dict set cells [lindex $change 1] [list [lindex $change 2] [lrange $change 3 end]]
}
set new_places [estimate_places $cells]
set handle [open $eco_dir/places.txt w]
dict for {name place} $new_places {
  puts $handle [format "%-40s %8.2f %8.2f" $name {*}$place]
}
close $handle
# Each cell is ranked by the released setup slack of the ends that it feeds
# through new cells, a new flop's data input counting as the tightest. The
# tightest cones take the nearest spares, so that their wires stay short.
proc cell_ranks {cells end_slacks} {
  set readers [dict create]
  set outputs [dict create]
  set ranks [dict create]
  dict for {name cell} $cells {
    lassign $cell master_name connections
    dict for {pin net_name} $connections {
      if {$pin in {Y QN}} {
        dict set outputs $name $net_name
      } else {
        dict lappend readers $net_name $name
        if {$pin eq "D"} {
          dict set ranks $name -1e6
        }
      }
    }
  }
  dict for {name cell} $cells {
    set pending [list $name]
    set seen {}
    set rank 1e6
    while {[llength $pending]} {
      set current [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$current in $seen} continue
      lappend seen $current
      if {[dict exists $ranks $current] && $current ne $name} {
        set rank [expr {min($rank, [dict get $ranks $current])}]
        continue
      }
      if {![dict exists $outputs $current]} continue
      set net_name [dict get $outputs $current]
      if {[dict exists $end_slacks $net_name]} {
        set rank [expr {min($rank, [dict get $end_slacks $net_name])}]
      }
      if {[dict exists $readers $net_name]} {
        lappend pending {*}[dict get $readers $net_name]
      }
    }
    if {![dict exists $ranks $name]} {
      dict set ranks $name $rank
    }
  }
  return $ranks
}

set ranks [cell_ranks $cells $end_slacks]
set ranked [lsort -real -index 0 [lmap change $pending {list [dict get $ranks [lindex $change 1]] $change}]]
foreach entry $ranked {
  lassign [lindex $entry 1] action name master_name
  lappend mapped [map_onto_spare $name $master_name [lrange [lindex $entry 1] 3 end] [dict get $new_places $name]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, which the hold repair puts on the scan links
proc shift_loads {net} {
  global scan_master
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $scan_master && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[shift_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Every chain from its scan input port, as the global array chains
proc trace_chains {} {
  global scan_chains chains
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set chains($chain) {}
    while 1 {
      set loads [shift_loads $net]
      if {[llength $loads] != 1} {
        error "metal_eco: chain $chain reaches [llength $loads] scan inputs or outputs from [$net getName]"
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} break
      set flop [$load getInst]
      lappend chains($chain) $flop
      set net [[find_iterm $flop QN] getNet]
    }
  }
}

# A new flop joins the nearest clk_core chain ahead of the nearest flop of
# that chain: it takes that flop's scan input and scan enable, and drives
# its scan input
proc join_chain {flop} {
  global scan_chains chains scan_links
  set point [box_centre [$flop getBBox]]
  set best ""
  for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set position 0
    foreach member $chains($chain) {
      set gap [distance $point [box_centre [$member getBBox]]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $position $member]
      }
      incr position
    }
  }
  lassign $best gap chain position next
  set next_input [find_iterm $next SI]
  set output [[find_iterm $flop QN] getNet]
  if {$output eq "NULL"} {
    error "metal_eco: [$flop getName] drives nothing, so it cannot join a chain"
  }
  rewire [find_iterm $flop SI] [$next_input getNet]
  rewire [find_iterm $flop SE] [[find_iterm $next SE] getNet]
  rewire $next_input $output
  set chains($chain) [linsert $chains($chain) $position $flop]
  lappend scan_links [format "%-24s chain %2d ahead of %-44s %6.2f um" [$flop getName] $chain [$next getName] $gap]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [box_centre [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [box_centre [$bterm getBBox]]
    }
  }
  error "metal_eco: net [$net getName] has no driver"
}

# Loads beyond the spare reach from their driver are moved behind a chain of
# spare buffers, each within reach of the one before and nearer to the loads
proc repeat_far_loads {net} {
  global spare_reach spares repeaters
  set start [driver_point $net]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[distance $start [box_centre [[$iterm getInst] getBBox]]] > $spare_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} return
  set points [lmap iterm $far {box_centre [[$iterm getInst] getBBox]}]
  set target [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
  set here $start
  set current $net
  set hops {}
  while {[distance $here $target] > $spare_reach} {
    set best ""
    foreach spare [dict get $spares buf] {
      lassign $spare inst cluster spare_x spare_y
      set point [list $spare_x $spare_y]
      if {[distance $here $point] > $spare_reach || ![spare_free $inst $cluster]} continue
      set left [distance $point $target]
      if {$left < [distance $here $target] - 1.0 && ($best eq "" || $left < [lindex $best 0])} {
        set best [list $left $inst $point]
      }
    }
    if {$best eq ""} {
      error [format "metal_eco: no free buffer spare within %.1f um of (%.1f, %.1f) leads on towards the loads of %s" \
        $spare_reach {*}$here [$net getName]]
    }
    lassign $best left inst point
    set next [odb::dbNet_create [ord::get_db_block] "eco_repeat_[llength $repeaters]_[llength $hops]"]
    rewire [find_iterm $inst A] $current
    rewire [find_iterm $inst Y] $next
    lappend hops [format "%s (%.1f, %.1f)" [$inst getName] {*}$point]
    set current $next
    set here $point
  }
  foreach iterm $far {
    rewire $iterm $current
  }
  lappend repeaters [format "%-36s %2d loads  %s" [$net getName] [llength $far] [join $hops " -> "]]
}

set scan_links {}
set repeaters {}
trace_chains
foreach entry $mapped {
  set spare [find_inst [lindex $entry 2]]
  if {[[$spare getMaster] getName] eq $scan_master} {
    join_chain $spare
  }
}

# Every signal net of a mapped spare or a changed pin
set changed_nets {}
foreach entry $mapped {
  foreach iterm [[find_inst [lindex $entry 2]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend changed_nets $net
    }
  }
}
foreach change $changes {
  lassign $change action name pin net_name
  if {$action eq "connect" && $net_name ne "" && [constant_value $net_name] eq ""} {
    lappend changed_nets [find_net $net_name]
  }
}
foreach net [lsort -unique $changed_nets] {
  if {![string match "${spare_prefix}*" [$net getName]]} {
    repeat_far_loads $net
  }
}

set touched [route_changes $pins_before $places $eco_dir]

write_db  $eco_dir/eco_1.odb
write_def $eco_dir/eco_1.def
report_chains $eco_dir/scan_chains.txt chains

set handle [open $eco_dir/scan_links.txt w]
puts $handle [join $scan_links \n]
close $handle

set handle [open $eco_dir/repeaters.txt w]
puts $handle [join $repeaters \n]
close $handle

set handle [open $eco_dir/leaf_choices.txt w]
puts $handle [format "%-40s %8s %8s" leaf wire_um hold_ps]
puts $handle [join $leaf_choices \n]
close $handle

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

# The hold round repairs no end that the release itself left shorter
set handle [open $eco_dir/release_hold.txt w]
puts $handle [tcl::mathfunc::min {*}$hold_before]
close $handle

set handle [open $eco_dir/eco_summary.txt w]
puts $handle "metal_eco: [llength $changes] changes, [llength $mapped] mapped onto spares, [llength $retired] retired, [llength $touched] nets routed again"
foreach entry $retired {
  puts $handle "metal_eco: [lindex $entry 0] retired, inputs on [lindex $entry 1]"
}
puts $handle "metal_eco: released layout, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"
close $handle
puts [exec cat $eco_dir/eco_summary.txt]
