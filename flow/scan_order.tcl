# ----------------------------------------------------------------------------
# scan_order.tcl: scan chains ordered along the built clock tree
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/cts.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree nodes are the cells that drive clock pins, named as in the database,
# and the clock port at the top of each tree
proc parent_of {node} {
  global parent inst_of
  if {[string match port:* $node]} {
    return $node
  }
  if {[info exists parent($node)]} {
    return $parent($node)
  }
  set inst $inst_of($node)
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "clock cell $node has no clock input"
  }
  set net [$input getNet]
  if {[llength [$net getBTerms]]} {
    set parent($node) "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    set driver [[driver_of $net] getInst]
    set parent($node) [$driver getName]
    set inst_of($parent($node)) $driver
  }
  return $parent($node)
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set children [dict create]
set domains  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master || [string match $spare_prefix* [$inst getName]]} continue
  set name [$inst getName]
  set place($name) [centre_of $inst]
  set flop_of($name) $inst
  set inst_of($name) $inst
  set node $name
  while {![string match port:* $node]} {
    set up [parent_of $node]
    if {[dict exists $children $up] && $node in [dict get $children $up]} break
    dict lappend children $up $node
    set node $up
  }
  while {![string match port:* $node]} {
    set node [parent_of $node]
  }
  dict lappend domains $node $name
}
foreach root [dict keys $domains] {
  if {$root ni {port:clk_core port:clk_ahb}} {
    error "scan flops are clocked from $root, neither clk_core nor clk_ahb"
  }
}

# Flops below a node, the flop itself for a flop
proc flops_below {node} {
  global below children flop_of
  if {![info exists below($node)]} {
    if {[info exists flop_of($node)]} {
      set below($node) [list $node]
    } else {
      set below($node) {}
      foreach child [dict get $children $node] {
        lappend below($node) {*}[flops_below $child]
      }
    }
  }
  return $below($node)
}

proc mean_place {flops} {
  global place
  set count [llength $flops]
  set x 0
  set y 0
  foreach flop $flops {
    incr x [lindex $place($flop) 0]
    incr y [lindex $place($flop) 1]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Flops sorted along x (axis 0) or y (axis 1)
proc sort_along {flops axis} {
  global place
  lmap entry [lsort -integer -index 0 [lmap flop $flops {
    list [lindex $place($flop) $axis] $flop
  }]] {lindex $entry 1}
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Children of a node split into flops and cells
proc flops_and_cells {nodes} {
  global flop_of
  set flops {}
  set cells {}
  foreach node $nodes {
    if {[info exists flop_of($node)]} {
      lappend flops $node
    } else {
      lappend cells $node
    }
  }
  return [list $flops $cells]
}

# A branch is a largest subtree of at most the limit of flops. Where a
# node drives flops and cells alike, its own flops form a branch of their
# own.
proc branches {node limit} {
  global children
  if {[llength [flops_below $node]] <= $limit} {
    return [list [flops_below $node]]
  }
  set found {}
  lassign [flops_and_cells [dict get $children $node]] own cells
  foreach child $cells {
    lappend found {*}[branches $child $limit]
  }
  if {[llength $own]} {
    lappend found $own
  }
  return $found
}

# Index of the place nearest to a place
proc nearest {from places} {
  set best 0
  set best_distance ""
  set index 0
  foreach place $places {
    set gap [distance $from $place]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

# Flops in nearest-neighbour order from a place, which moves along
proc nearest_order {flops from_name} {
  global place
  upvar 1 $from_name from
  set order {}
  while {[llength $flops]} {
    set best [nearest $from [lmap flop $flops {set place($flop)}]]
    set flop [lindex $flops $best]
    lappend order $flop
    set from $place($flop)
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Flops of one part in tree order: the flops of a leaf group follow each
# other, and the groups below one cell follow each other, each next group
# the nearest one below that cell. The lead flop, if one is named, comes
# first.
proc tree_order {root flops from_name lead} {
  global flop_of
  upvar 1 $from_name from
  set members [dict create]
  foreach flop $flops {
    set node $flop
    while {$node ne $root} {
      set up [parent_of $node]
      if {[dict exists $members $up] && $node in [dict get $members $up]} break
      dict lappend members $up $node
      set node $up
    }
  }

  # From the lowest cell above every flop of the part
  set top $root
  while {[llength [dict get $members $top]] == 1} {
    set only [lindex [dict get $members $top] 0]
    if {[info exists flop_of($only)]} break
    set top $only
  }
  return [walk_part $top $members from $lead]
}

proc walk_part {node members from_name lead} {
  global place
  upvar 1 $from_name from
  lassign [flops_and_cells [dict get $members $node]] own kids
  set order {}
  foreach kid $kids {
    if {$lead in [part_flops $kid $members]} {
      lappend order {*}[walk_part $kid $members from $lead]
      set kids [lsearch -all -inline -not -exact $kids $kid]
      break
    }
  }
  if {$lead in $own} {
    set own [lsearch -all -inline -not -exact $own $lead]
    lappend order $lead
    set from $place($lead)
  }
  lappend order {*}[nearest_order $own from]
  while {[llength $kids]} {
    set best [nearest $from [lmap kid $kids {mean_place [part_flops $kid $members]}]]
    lappend order {*}[walk_part [lindex $kids $best] $members from ""]
    set kids [lreplace $kids $best $best]
  }
  return $order
}

proc part_flops {node members} {
  global flop_of
  if {[info exists flop_of($node)]} {
    return [list $node]
  }
  set flops {}
  foreach child [dict get $members $node] {
    lappend flops {*}[part_flops $child $members]
  }
  return $flops
}

# Groups of flops sorted by their mean place along x (axis 0) or y (axis 1)
proc sort_groups {groups axis order} {
  lmap entry [lsort -integer $order -index 0 [lmap group $groups {
    list [lindex [mean_place $group] $axis] $group
  }]] {lindex $entry 1}
}

# The flops of a clock are dealt to strips from west to east, branch by
# branch, and a branch is split where a strip is full, so that every chain
# gets its exact share. In each strip the chain runs north through the
# branches of its west half and back south through those of its east half,
# so that both ends lie near the south edge.
proc order_chains {root count limit} {
  global domains place
  set total [llength [dict get $domains $root]]
  set strip 0
  set dealt 0
  set strips [lrepeat $count {}]
  foreach branch [sort_groups [branches $root $limit] 0 -increasing] {
    set flops [sort_along $branch 0]
    while {[llength $flops]} {
      set room [expr {($strip + 1) * $total / $count - $dealt}]
      set part [lrange $flops 0 [expr {$room - 1}]]
      set flops [lrange $flops $room end]
      if {[llength $part]} {
        lset strips $strip [concat [lindex $strips $strip] [list $part]]
        incr dealt [llength $part]
      }
      if {$dealt == ($strip + 1) * $total / $count && $strip < $count - 1} {
        incr strip
      }
    }
  }

  set chains {}
  foreach parts $strips {
    set size [tcl::mathop::+ {*}[lmap part $parts {llength $part}]]
    set west {}
    set east {}
    set taken 0
    foreach part [sort_groups $parts 0 -increasing] {
      if {2 * $taken + [llength $part] < $size} {
        lappend west $part
      } else {
        lappend east $part
      }
      incr taken [llength $part]
    }
    set west [sort_groups $west 1 -increasing]
    set east [sort_groups $east 1 -decreasing]

    # The chain starts on the southernmost flop of the west half and ends on
    # that of the east half, so the parts that hold them go first and last
    set west_flops [concat {*}$west]
    set east_flops [concat {*}$east]
    if {![llength $west_flops]} {
      set west_flops $east_flops
    }
    if {![llength $east_flops]} {
      set east_flops $west_flops
    }
    set start [lindex [sort_along $west_flops 1] 0]
    set end   [lindex [sort_along $east_flops 1] 0]
    set first  ""
    set last   ""
    set middle {}
    foreach part [concat $west $east] {
      if {$start in $part} {
        set first $part
      }
      if {$end in $part} {
        set last $part
      }
      if {$start ni $part && $end ni $part} {
        lappend middle $part
      }
    }

    set from $place($start)
    set chain [tree_order $root $first from $start]
    foreach part $middle {
      lappend chain {*}[tree_order $root $part from ""]
    }
    if {$last ne $first} {
      set from $place($end)
      lappend chain {*}[lreverse [tree_order $root $last from $end]]
    }
    lappend chains $chain
  }
  return $chains
}

# clk_core flops fill chains 0 to 14 and clk_ahb flops chain 15
set core_chains [expr {$scan_chains - 1}]
set ordered [order_chains port:clk_core $core_chains $scan_branch]
lappend ordered {*}[order_chains port:clk_ahb 1 $scan_branch]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chains($chain) [settle_end [lmap name [lindex $ordered $chain] {set flop_of($name)}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each chain starts behind the buffer of its scan_in port and ends on the
# buffer of its scan_out port. The delay cells and buffers that served the
# old order alone go with it.
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$port_net getITerms]
  set head($chain) $port_net
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    set head($chain) [[$buffer findITerm Y] getNet]
  }
  set driver [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  set tail($chain) [$driver findITerm A]
  lappend old_nets [[$tail($chain) getNet] getName]
  $tail($chain) disconnect
  foreach flop $chains($chain) {
    set shift_in [$flop findITerm SI]
    lappend old_nets [[$shift_in getNet] getName]
    $shift_in disconnect
  }
}

# Hops by how far up the tree the two clocks part
set hops [dict create leaf 0 sibling 0 other 0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous $head($chain)
  set previous_leaf ""
  foreach flop $chains($chain) {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [parent_of [$flop getName]]
    if {$previous_leaf eq $leaf} {
      dict incr hops leaf
    } elseif {$previous_leaf ne "" && [parent_of $previous_leaf] eq [parent_of $leaf]} {
      dict incr hops sibling
    } elseif {$previous_leaf ne ""} {
      dict incr hops other
    }
    set previous_leaf $leaf
  }
  $tail($chain) connect $previous
}
set dropped [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_unloaded $net
  }
}
set dropped [expr {$dropped - [llength [$block getInsts]]}]
puts "scan_order: hops within a leaf group [dict get $hops leaf], between groups of one cell\
[dict get $hops sibling], farther apart [dict get $hops other]; $dropped cells of the old order removed"

report_chains $layout_dir/scan_chains.txt chains

# ----------------------------------------------------------------------------
# Scan-in hold
# ----------------------------------------------------------------------------

# Scan-in ends under the ECO's hold margin at FF on placement estimates,
# before routing repairs them
set ::clock_tree_built 1
load_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $trunk_layers
estimate_parasitics -placement
set short 0
with_scan_free {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach flop $chains($chain) {
      set pin [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/SI]
      if {[get_property $pin slack_min] < $eco_hold_margin} {
        incr short
      }
    }
  }
}
puts "scan_order: $short scan-in ends under the $eco_hold_margin ps hold margin on placement estimates"

write_db $layout_dir/scan_order.odb
