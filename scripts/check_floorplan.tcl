# ----------------------------------------------------------------------------
# check_floorplan.tcl: floorplan rules on the placed DEF and the settings
# ----------------------------------------------------------------------------

source flow/config.tcl

set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$layout_dir/dmap_placed.def"}]
foreach file [list $placed_def $netlist] {
  if {![file readable $file]} {
    error "check_floorplan: cannot read $file"
  }
}

foreach lef $lef_files {
  read_lef $platform/lef/$lef
}
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set failed 0
proc verdict {name ok detail} {
  global failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}
proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio      [expr {$die_width / $die_height}]
verdict aspect [expr {abs($ratio / 1.5 - 1) <= 0.01}] \
  [format "die %.3f x %.3f um, %.4f against 1.5" $die_width $die_height $ratio]

# The starting area is the synthesized netlist's, each flop counted as its scan twin
set scan_cell [$db findMaster $scan_master]
set scan_area [expr {[microns [$scan_cell getWidth]] * [microns [$scan_cell getHeight]]}]
set start_area 0.0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $line -> cell]} continue
  set master [$db findMaster $cell]
  if {$master eq "NULL" || $master eq ""} continue
  if {[string match DFFHQN* $cell]} {
    set start_area [expr {$start_area + $scan_area}]
  } else {
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $handle
set core_area [expr {($die_width - 2 * $core_space_x) * ($die_height - 2 * $core_space_y)}]
set start_pct [expr {100 * $start_area / $core_area}]
verdict utilization [expr {abs($start_pct - 100 * $utilization) <= 1.0}] \
  [format "%.2f%% of a %.0f um2 core, %.0f%% planned" $start_pct $core_area [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {u_sram_b(\d)_n(\d)_p(\d)} [$inst getName] -> bank neighbor layer_pair]} {
    verdict macro_names 0 "[$inst getName] names no bank, neighbor and layer pair"
    continue
  }
  dict set macros $neighbor$layer_pair$bank $inst
}
verdict macro_count [expr {[dict size $macros] == 8}] "[dict size $macros] of 8 macros"

# Bank 0 is MY with its pins east, bank 1 is R0 with its pins west, and the
# two pin edges face one channel of about the planned width
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
proc covered {x1 y1 x2 y2} {
  global blockages
  foreach box $blockages {
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

set pairs {}
foreach neighbor {0 1} {
  foreach layer_pair {0 1} {
    if {![dict exists $macros ${neighbor}${layer_pair}0] || ![dict exists $macros ${neighbor}${layer_pair}1]} continue
    set west [dict get $macros ${neighbor}${layer_pair}0]
    set east [dict get $macros ${neighbor}${layer_pair}1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set name "n${neighbor}_p${layer_pair}"
    set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    verdict orientation_$name [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "bank 0 [$west getOrient], bank 1 [$east getOrient]"
    verdict channel_$name [expr {abs($channel - $channel_width) <= 2.0 && [$west_box yMin] == [$east_box yMin]}] \
      [format "pin edges %.2f um apart" $channel]
    verdict keepout_$name [covered [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] \
      "hard blockage over the channel"
    lappend pairs [list [$west_box xMin] [$east_box xMax] [$west_box yMin] [$west_box yMax] $neighbor]
  }
}

# Gaps between pairs are kept out too, and neighbor 0 lies west of neighbor 1
set pairs [lsort -integer -index 0 $pairs]
set order [lmap pair $pairs {lindex $pair 4}]
verdict neighbor_order [expr {$order eq {0 0 1 1}}] "neighbors from west to east: $order"
for {set index 1} {$index < [llength $pairs]} {incr index} {
  lassign [lindex $pairs $index-1] - left_end bottom top
  lassign [lindex $pairs $index] right_start
  if {$right_start > $left_end} {
    verdict keepout_gap$index [covered $left_end $bottom $right_start $top] \
      [format "hard blockage over %.2f um between pairs" [microns [expr {$right_start - $left_end}]]]
  }
}
set north_gap [expr {$die_height - $core_space_y - [microns [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 3}]]]}]
verdict north_edge [expr {$north_gap < 1.0}] [format "macros %.2f um below the core's north edge" $north_gap]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_faults {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend pin_faults "$name has no pin"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
  set edge [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : "inside"}]
  if {$edge in {south north} && $layer ne "M5" || $edge in {west east} && $layer ni {M4 M6}} {
    lappend pin_faults "$name on $layer at the $edge edge"
  }
  switch -glob -- $name {
    eq_*    { set ok [expr {$edge eq "west"}] }
    llr_*   { set ok [expr {$edge eq "east"}] }
    scan_*  { set ok [expr {$edge eq "south" && $x <= $die_width / 2}] }
    ahb_*   -
    clk_*   -
    rst_*   { set ok [expr {hypot($x, $y) <= $pin_corner}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend pin_faults [format "%s at %.1f %.1f on the %s edge" $name $x $y $edge]
  }
}
verdict pins [expr {![llength $pin_faults]}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, first: [lindex $pin_faults 0]" : "$ports ports on their edges and layers"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  if {![info exists clock_of($net)]} {
    set clock_of($net) ""
    foreach bterm [$net getBTerms] {
      set clock_of($net) [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set clock_of($net) [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set clock_of($net) [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  return $clock_of($net)
}

# The scan inputs and scan outputs that a net reaches through buffers and inverters
proc shift_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[shift_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set want [expr {$chain < $scan_chains - 1 ? "clk_core" : "clk_ahb"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [shift_loads [$bterm getNet]]}]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [lindex $loads 0] ni [list "scan_out\[$chain\]"]} {
    set flop [lindex $loads 0]
    if {[string match scan_* $flop] || [incr seen($flop)] > 1} {
      lappend chain_faults "chain $chain runs into $flop"
      break
    }
    incr length
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ne $want} {
      lappend chain_faults "chain $chain holds [$flop getName] of $clock"
    }
    set last $flop
    set loads [shift_loads [[$flop findITerm QN] getNet]]
  }
  if {$loads ne [list "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not end at scan_out\[$chain\] but at {$loads}"
  }
  if {$last ne "" && [string match {*.first_stage$*} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr stitched $length
}
# Spare flops stay out of the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_master && ![string match $spare_prefix* [$inst getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops are in the chains"
}
set core_lengths [lrange $lengths 0 end-1]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} {
  lappend chain_faults "chains 0 to 14 hold $shortest to $longest flops"
}
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : "lengths $lengths"}]

# ----------------------------------------------------------------------------
# Released outline
# ----------------------------------------------------------------------------

# The 1228.8 MHz grade must keep the released grade's die, pins and macros
# exactly; that grade's placed DEF gives them
proc def_facts {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^DIEAREA .*$} $text die]} {
    error "check_floorplan: $path has no DIEAREA"
  }
  if {![regexp {\nPINS \d+ ;\n.*?\nEND PINS\n} $text pins]} {
    error "check_floorplan: $path has no PINS section"
  }
  set macros [lsort [regexp -all -inline -line {^\s*- \S+ fakeram_\S+ .*$} $text]]
  return [list $die $pins $macros]
}

if {$grade ne ""} {
  set released_def [expr {[info exists ::env(RELEASED_DEF)] ? $::env(RELEASED_DEF) : "build/layout/dmap_placed.def"}]
  if {![file readable $released_def]} {
    error "check_floorplan: cannot read the released placed DEF $released_def"
  }
  lassign [def_facts $released_def] released_die released_pins released_macros
  lassign [def_facts $placed_def] die_line pins_text macro_lines
  verdict released_die [expr {$die_line eq $released_die}] $die_line
  verdict released_pins [expr {$pins_text eq $released_pins}] \
    "[regexp -all -line {^    - } $pins_text] pins against [file tail $released_def]"
  verdict released_macros [expr {$macro_lines eq $released_macros && [llength $macro_lines] == 8}] \
    "[llength $macro_lines] macros against [file tail $released_def]"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict routing_layers [expr {$route_layers eq "M2-M7"}] "signals on $route_layers"
lassign [split $clock_layers -] clock_low clock_high
verdict clock_layers [expr {[string range $clock_low 1 end] >= 2 && [string range $clock_high 1 end] <= 7}] \
  "clocks on $clock_layers"

if {$failed} {
  error "check_floorplan: $failed checks failed on $placed_def"
}
puts "check_floorplan: every check passed on $placed_def"
