# ----------------------------------------------------------------------------
# setup.tcl: libraries by corner and constraints for every stage
# ----------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM

# A stage loads the slow corner unless it names its corners before this file
if {![info exists corners]} {
  set corners slow
}
set corner_codes {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# LVT cells; the RVT buffers only give the ports' driver. The SRAM view is
# typical only, so every corner reads it. A stage may name another folder
# for the flip-flops and clock gates.
if {![info exists sequential_lib_dir]} {
  set sequential_lib_dir $lib_dir
}
foreach corner $corners {
  set code [dict get $corner_codes $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set groups [list AO_LVT_${code}_nldm_211120.lib.gz INVBUF_LVT_${code}_nldm_220122.lib.gz \
                   OA_LVT_${code}_nldm_211120.lib.gz SEQ_LVT_${code}_nldm_220123.lib \
                   SIMPLE_LVT_${code}_nldm_211120.lib.gz INVBUF_RVT_${code}_nldm_220122.lib.gz]
  # A grade with faster flavours adds their combinational cells
  foreach vt $extra_vts {
    lappend groups AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                   OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  }
  foreach group $groups {
    set folder [expr {[string match SEQ_* $group] ? $sequential_lib_dir : $lib_dir}]
    read_liberty {*}$corner_option $folder/asap7sc7p5t_$group
  }
  read_liberty {*}$corner_option $lib_dir/$macro_master.lib
}

# Every flop stays swappable to SDFHx1, and repair adds no clock gate
set dont_use_cells {
  *_ASAP7_75t_R
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

# Cell choice and constraints go in once the design is loaded. A constraint
# that matches nothing only warns, so the stage stops on it here.
proc load_constraints {sdc} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  tee -variable ::sdc_messages [list read_sdc $sdc]
  if {[regexp -line {^.*(not found|does nothing).*$} $::sdc_messages line]} {
    error "$sdc: $line"
  }
}

# The delay cells fall under the xp pattern, yet one of them gives more
# delay for its area than a buffer. Hold repair alone may use them, and it
# pads no end that already meets the margin.
source tools/repair_options.tcl

proc repair_hold {args} {
  global hold_repair_options dont_use_cells extra_vts
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  # Hold cells stay LVT: the faster flavours give less delay for their leakage
  set fast_cells {}
  if {[llength $extra_vts]} {
    set fast_cells [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $fast_cells
  }
  repair_timing -hold {*}$hold_repair_options {*}$args
  set_dont_use $delay_cells
  if {[llength $fast_cells]} {
    unset_dont_use $fast_cells
    set_dont_use $dont_use_cells
  }
}

# Sign-off times the scan paths into SI and judges the slew of the scan and
# test-enable nets in both modes, but the functional constraints hold
# scan_en and scan_mode by case analysis, which hides both from repair, and
# setup repair shrinks the cells of such constant nets. Repairs for them run
# with the case analysis lifted, and the constraints are read again after.
proc with_scan_free {body} {
  global func_sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  uplevel 1 $body
  load_constraints $func_sdc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# The technology LEF gives the cuts no resistance, so extraction would take
# every via as a short and find the far ends of the clock tree early. The
# cuts take the values of the platform's RC setup (kilohms there, ohms in
# the database).
proc set_cut_resistance {} {
  global platform
  set handle [open $platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text]
  if {[llength $cuts] == 0} {
    error "$platform/setRC.tcl gives no cut resistance"
  }
  foreach {line cut kilohms} $cuts {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}

# A routed layout from its DEF, as the sign-off reads it: cells, wires and
# parasitics first, then the constraints, which choose their reference pins
# by the clock arrivals they find
proc read_extracted {def spef sdc} {
  global lef_files platform
  foreach lef $lef_files {
    read_lef $platform/lef/$lef
  }
  read_def $def
  read_spef $spef
  set ::clock_tree_built 1
  load_constraints $sdc
  set_propagated_clock [all_clocks]
}

# The output pin that drives a net, or nothing for a port's net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean place of a group of sinks, each {iterm x y}
proc group_centre {group} {
  set count [llength $group]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]]
}

# The first group keeps the clock gate and each other group gets a copy of
# it, each at its group's centre. Sink places are in units of 1/scale of a
# database unit. Returns the number of copies.
proc copy_clock_gate {gate master groups suffix scale} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation [expr {round(($x - double($half_width) / $scale) * $scale)}] \
                    [expr {round(($y - double($half_height) / $scale) * $scale)}]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "[$gate getName]_$suffix$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$suffix$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $copy setLocation [expr {round(($x - double($half_width) / $scale) * $scale)}] \
                      [expr {round(($y - double($half_height) / $scale) * $scale)}]
    $copy setPlacementStatus PLACED
  }
  return $index
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer
proc synchronizer_input {inst} {
  string match {*.first_stage$*} [$inst getName]
}
proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    if {![synchronizer_input $flop]} {
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "a chain holds synchronizer stages alone"
}

# Removes a tie, buffer, inverter or delay cell that no longer drives
# anything, and what fed it
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unloaded $input
  }
}

# Clock, length and ends of each chain, chains(N) holding its flops
proc report_chains {file chains_name} {
  global scan_chains
  upvar 1 $chains_name chains
  set handle [open $file w]
  puts $handle [format "%-6s %-9s %7s  %s" chain clock flops "first ... last"]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops $chains($chain)
    set clock [expr {$chain < $scan_chains - 1 ? "clk_core" : "clk_ahb"}]
    puts $handle [format "%-6d %-9s %7d  %s ... %s" $chain $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $handle
  puts [exec cat $file]
}
