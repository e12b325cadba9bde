# ----------------------------------------------------------------------------
# scan_stitch.tcl: sixteen chains stitched by location
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/global_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set port [clock_port [[$driver findITerm A] getNet]]
    }
  }
  set clock_of($net) $port
  return $port
}

set core_flops {}
set ahb_flops  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master || [string match $spare_prefix* [$inst getName]]} continue
  switch -- [clock_port [[$inst findITerm CLK] getNet]] {
    clk_core { lappend core_flops $inst }
    clk_ahb  { lappend ahb_flops $inst }
    default  { error "scan flop [$inst getName] is clocked from neither clk_core nor clk_ahb" }
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A strip of flops runs north in its west half and back south in its east
# half, so that both ends lie near the scan pins on the south edge
proc strip_order {flops} {
  set placed [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set placed [lsort -integer -index 1 $placed]
  set half   [expr {[llength $placed] / 2}]
  set north  [lsort -integer -increasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set south  [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# clk_core flops fill chains 0 to 14 in strips from west to east
set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops {
  set box [$inst getBBox]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2}]
}]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set chains($chain) [settle_end [strip_order [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]]
}
set chains($core_chains) [settle_end [strip_order $ahb_flops]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops $chains($chain)
  if {![llength $flops]} {
    error "chain $chain has no flops"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    error "scan_in\[$chain\] has no net"
  }
  foreach inst $flops {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port's buffer, which held it at 0, now takes the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne ""} {
    set driver [$driver getInst]
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set feed [$driver findITerm A]
    set held [$feed getNet]
    $feed disconnect
    $feed connect $previous
    drop_unloaded $held
  } else {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
  }
}
report_chains $layout_dir/scan_chains_placed.txt chains

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Halves a group of pins across its longer side until each half fits one buffer
proc split_pins {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_pins [lrange $sorted $half end] $limit]]
}

# scan_en is held by case analysis in both modes, so repair leaves its
# loads alone; the tree is built here by location, level by level
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_cell [[ord::get_db] findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  foreach group [split_pins $loads $scan_enable_fanout] {
    incr buffers
    set buffer [odb::dbInst_create $block $buffer_cell "scan_en_tree_$buffers"]
    set net    [odb::dbNet_create $block "scan_en_tree_$buffers"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / $count}]
    $buffer setLocation [expr {$x - [$buffer_cell getWidth] / 2}] [expr {$y - [$buffer_cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next [list $input $x $y]
  }
  set loads $next
}
global_connect
puts "scan_stitch: $buffers buffers in the scan_en tree"

write_db $layout_dir/scan_stitch.odb
write_verilog -remove_cells $tap_master $layout_dir/dmap_stitched.v
