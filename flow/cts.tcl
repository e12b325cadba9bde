# ----------------------------------------------------------------------------
# cts.tcl: clock trunk, H-tree, leaf trees and repair
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/legalize.odb
load_constraints $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $route_layers -clock $trunk_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Places a buffer centred at x y between two nets
proc add_buffer {name master_name input output x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer, not logic
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

proc span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves a group of registers across its longer side until each half spans at most the limit
proc split_wide {sinks limit} {
  if {[llength $sinks] < 2 || [span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_wide [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_wide [lrange $sorted $half end] $limit]]
}

# The gates are the last stage. Where a gate's registers spread wide, its
# edge at the far registers is too slow, so such a gate is copied once more
# for each part. Every gate then takes the strongest cell of the same input load.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
    }
  }
  set groups [split_wide $sinks $gate_span]
  if {[llength $groups] == 1} continue
  incr copies [copy_clock_gate $gate $gate_master $groups part $dbu]
}
puts "cts: [llength $gates] clock gates, $copies copies added for spread registers"

# The copies have multiplied the loads of the gates' test enables
global_connect
estimate_parasitics -placement
with_scan_free {
  repair_design
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk_core]
set clock_net  [$clock_port getNet]
set sinks  {}
set macros {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macros $iterm
  } else {
    lappend sinks $iterm
  }
}
puts "cts: clk_core drives [llength $sinks] gates and registers and [llength $macros] SRAMs"

# Each SRAM gets its own buffer after the tree is built
foreach iterm $macros {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------------

# Registers stand in the rows below the SRAM band, so the taps split the rows
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_xs [$box xMin] [$box xMax]
  lappend row_ys [$box yMin] [$box yMax]
}
set left   [microns [tcl::mathfunc::min {*}$row_xs]]
set right  [microns [tcl::mathfunc::max {*}$row_xs]]
set bottom [microns [tcl::mathfunc::min {*}$row_ys]]
set top    [microns [tcl::mathfunc::max {*}$row_ys]]
set centre_x [expr {($left + $right) / 2}]
set centre_y [expr {($bottom + $top) / 2}]

lassign [centre_of [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] pin_x pin_y
set trunk_net  [odb::dbNet_create $block clock_trunk]
set htree_net  [odb::dbNet_create $block clock_htree]
set root   [add_buffer clock_root   $clock_root_cell   $clock_net $trunk_net [expr {$left + 1.0}] $pin_y]
set centre [add_buffer clock_centre $clock_centre_cell $trunk_net $htree_net $centre_x $centre_y]

# Quarters in the order southwest, southeast, northwest, northeast
set tap_nets {}
foreach {name east north} {sw 0 0 se 1 0 nw 0 1 ne 1 1} {
  set x [expr {$east  ? ($centre_x + $right) / 2 : ($left + $centre_x) / 2}]
  set y [expr {$north ? ($centre_y + $top) / 2 : ($bottom + $centre_y) / 2}]
  set net [odb::dbNet_create $block clock_tap_$name]
  add_buffer clock_tap_${name}_buffer $clock_tap_cell $htree_net $net $x $y
  lappend tap_nets $net
}

# Registers that no gate drives take their own tree from the centre. On the
# taps their tree would wait for the gates with two more stages than the rest.
set free_net [odb::dbNet_create $block clock_tap_free]
set free_tap [add_buffer clock_tap_free_buffer $clock_tap_cell $htree_net $free_net $centre_x $centre_y]
foreach iterm $sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    set net [lindex $tap_nets [expr {($x >= $centre_x) + 2 * ($y >= $centre_y)}]]
  } else {
    set net $free_net
  }
  $iterm disconnect
  $iterm connect $net
}

# The trunk and H-tree run wide and apart on the top two layers
set trunk_range [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $trunk_range $trunk_width] -spacing [list $trunk_range *2]
assign_ndr -ndr clock_trunk -net clock_trunk
assign_ndr -ndr clock_trunk -net clock_htree

detailed_placement
foreach inst [list $root $centre $free_tap] {
  $inst setPlacementStatus FIRM
}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Only the tap nets and clk_ahb get trees; the cloned gates stay the last
# stage. Options of the layout tool's own builder come from its hook.
set builder_options {}
source tools/cts_options.tcl
set leaf_nets [concat [lmap net $tap_nets {$net getName}] clock_tap_free clk_ahb]
clock_tree_synthesis -clk_nets $leaf_nets {*}$builder_options

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

set sram_buffers {}
foreach iterm $macros {
  set macro [$iterm getInst]
  set macro_name [$macro getName]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  lassign [centre_of [$macro getBBox]] macro_x macro_y
  set mouth_x [expr {$pin_x + ($pin_x > $macro_x ? 1.0 : -1.0) * $sram_buffer_offset}]
  set mouth_y [expr {[microns [[$macro getBBox] yMin]] - $macro_halo - 0.5}]
  set net [odb::dbNet_create $block ${macro_name}_clock]
  $iterm connect $net
  set tap [lindex $tap_nets [expr {$mouth_x >= $centre_x ? 3 : 2}]]
  set buffer [add_buffer ${macro_name}_clock_buffer $sram_clock_cell $tap $net $mouth_x $mouth_y]
  lappend sram_buffers $buffer
  dict set sram_of $buffer $macro_name
}
detailed_placement

proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Nets of the clk_core tree that buffers drive, SRAM clocks aside
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_clock_buffer [$inst getName]]} continue
    lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
  }
  return $found
}

# Mean late arrival at the registers that launch into the SRAM's inputs
proc input_arrival {macro_name} {
  set sum 0.0
  set count 0
  foreach cell [get_fanin -to [get_pins $macro_name/*_in*] -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set sum [expr {$sum + [late_arrival $pin]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "no registers launch into $macro_name"
  }
  return [expr {$sum / $count}]
}

# Each SRAM buffer moves to the tree net whose arrival puts the SRAM clock
# the lead ahead of its input registers, so that the SRAM's hold at the fast
# corner is met without delay cells on every input. The buffer and channel
# are taken to cost what they cost on the last net, so a few rounds settle,
# and a move changes the load on both nets, so each buffer keeps the best
# net it has met.
proc balance_sram_clocks {} {
  global sram_buffers sram_of candidates sram_clock_lead sram_feed_reach sram_rounds sram_clock_cells
  set kept [dict create]
  for {set round 0} {$round < $sram_rounds} {incr round} {
    foreach buffer $sram_buffers {
      set macro_name [dict get $sram_of $buffer]
      set target [expr {[input_arrival $macro_name] - $sram_clock_lead}]
      set feed [driver_of [[$buffer findITerm A] getNet]]
      set own_delay [expr {[late_arrival [get_pins $macro_name/clk]] - [late_arrival [sta_pin $feed]]}]
      lassign [centre_of [$buffer getBBox]] buffer_x buffer_y
      set best ""
      foreach net $candidates {
        set driver [driver_of $net]
        lassign [centre_of [[$driver getInst] getBBox]] x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > $sram_feed_reach} continue
        set miss [expr {abs([late_arrival [sta_pin $driver]] + $own_delay - $target)}]
        if {$best eq "" || $miss < $best_miss} {
          set best $net
          set best_miss $miss
        }
      }
      if {$best eq ""} {
        error "no clock net within $sram_feed_reach um of the $macro_name clock buffer"
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
    estimate_parasitics -placement
    foreach buffer $sram_buffers {
      set macro_name [dict get $sram_of $buffer]
      set lead [expr {[input_arrival $macro_name] - [late_arrival [get_pins $macro_name/clk]]}]
      set miss [expr {abs($lead - $sram_clock_lead)}]
      if {![dict exists $kept $buffer] || $miss < [lindex [dict get $kept $buffer] 1]} {
        dict set kept $buffer [list [[$buffer findITerm A] getNet] $miss]
      }
    }
  }
  foreach buffer $sram_buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [dict get $kept $buffer] 0]
  }
  estimate_parasitics -placement

  # The tree's levels lie some 40 ps apart, so the buffer's size takes up the rest
  for {set round 0} {$round < $sram_rounds} {incr round} {
    foreach buffer $sram_buffers {
      set macro_name [dict get $sram_of $buffer]
      set lead [expr {[input_arrival $macro_name] - [late_arrival [get_pins $macro_name/clk]]}]
      set size [lsearch $sram_clock_cells [[$buffer getMaster] getName]]
      set step [expr {$lead < $sram_clock_lead - 5 ? 1 : ($lead > $sram_clock_lead + 5 ? -1 : 0)}]
      set size [expr {$size + $step}]
      if {$step && $size >= 0 && $size < [llength $sram_clock_cells]} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sram_clock_cells $size]]
      }
    }
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Subtree latencies
# ----------------------------------------------------------------------------

# Register clock pins below a net, through buffers and gates, SRAM clocks
# aside, and the most cells on the way to one of them
proc subtree_pins {net} {
  set pins {}
  set depth 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net level
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [sta_pin $iterm]
        set depth [expr {max($depth, $level)}]
      } elseif {[regexp {^(BUF|ICG)} $master] && ![string match *_clock_buffer [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  return [list $pins $depth]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Cells from the clock port to the tap buffer's input
proc stages_above {inst} {
  set count 0
  set net [[$inst findITerm A] getNet]
  while {![llength [$net getBTerms]]} {
    incr count
    set net [[[driver_of $net] getInst] findITerm A]
    set net [$net getNet]
  }
  return $count
}

# The builder times each tap's tree on its own, so the quadrants and the
# ungated registers' tree end tens of picoseconds apart. The earlier trees
# are slowed towards the mean arrival of the latest, which stays the target:
# first by a smaller tap buffer, then by a buffer in front of it where the
# tree is shallow enough to take one more stage. The tolerance is about half
# a step, so that no tree is pushed past the target.
proc balance_subtrees {} {
  global block tap_nets free_net clock_delay_cell clock_tap_cells clock_stages_max
  global subtree_tolerance subtree_rounds
  set roots [concat $tap_nets [list $free_net]]
  set target ""
  for {set round 0} {$round < $subtree_rounds} {incr round} {
    set means {}
    set depths {}
    foreach net $roots {
      lassign [subtree_pins $net] pins depth
      lappend means [mean_arrival $pins]
      lappend depths $depth
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    set moved 0
    foreach net $roots mean $means depth $depths {
      if {$target - $mean <= $subtree_tolerance} continue
      set root [[driver_of $net] getInst]
      set size [lsearch $clock_tap_cells [[$root getMaster] getName]]
      if {$size >= 0 && $size + 1 < [llength $clock_tap_cells]} {
        $root swapMaster [[ord::get_db] findMaster [lindex $clock_tap_cells [expr {$size + 1}]]]
        incr moved
        continue
      }
      if {[stages_above $root] + 1 + $depth + 1 > $clock_stages_max} continue
      set input [$root findITerm A]
      set feed [$input getNet]
      set delayed [odb::dbNet_create $block [$root getName]_delayed_$round]
      lassign [centre_of [$root getBBox]] x y
      add_buffer [$root getName]_delay_$round $clock_delay_cell $feed $delayed $x $y
      $input disconnect
      $input connect $delayed
      incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "cts: subtree means %s ps, depths %s, %d slowed" [join [lmap mean $means {format %.1f $mean}] " "] \
      [join $depths " "] $moved]
    if {!$moved} break
  }
}

set ::clock_tree_built 1
load_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_subtrees

set candidates [lrange [tree_nets $htree_net] 1 end]
balance_sram_clocks

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair may move the registers' clocks a little, so the SRAM clocks
# are balanced again. Hold waits for the routed wires and the chains' final
# order.
repair_design
repair_timing -setup -setup_margin $setup_margin
balance_sram_clocks
with_scan_free {
  repair_design
}

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $layout_dir/clock_tree.txt
set handle [open $report_file w]

# Stages from the port to a register, counting every cell on the way
proc stages {inst} {
  set count 0
  while {1} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return $count
    }
    incr count
    set inst [[driver_of $net] getInst]
  }
}

set register_pins {}
set deepest 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [[driver_of $net] getInst]
    set input [$driver findITerm CLK]
    set net [[expr {$input eq "NULL" ? [$driver findITerm A] : $input}] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} continue
  lappend register_pins [sta_pin $iterm]
  set deepest [expr {max($deepest, [stages $inst])}]
}
set early ""
set late  ""
foreach pin [concat $register_pins [get_pins */clk]] {
  set arrival [late_arrival $pin]
  if {$early eq "" || $arrival < $early} { set early $arrival }
  if {$late  eq "" || $arrival > $late}  { set late $arrival }
}
puts $handle [format "clk_core_registers     %d" [llength $register_pins]]
puts $handle [format "clk_core_stages_max    %d" $deepest]
puts $handle [format "clk_core_insertion_ps  %.1f" $late]
puts $handle [format "clk_core_skew_ps       %.1f" [expr {$late - $early}]]
foreach buffer $sram_buffers {
  set macro_name [dict get $sram_of $buffer]
  set lead [expr {[input_arrival $macro_name] - [late_arrival [get_pins $macro_name/clk]]}]
  puts $handle [format "sram_lead_ps  %-42s %.1f" $macro_name $lead]
}
close $handle
puts [exec cat $report_file]
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db $layout_dir/cts.odb
