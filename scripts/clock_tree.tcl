# ----------------------------------------------------------------------------
# clock_tree.tcl: skew, insertion delay and slew of the clock trees
# ----------------------------------------------------------------------------

source flow/config.tcl

set skew_limit      80.0
set insertion_limit 350.0
set limited_clock   clk_core
set fanout_limit    64

foreach setting {CHECK_DB CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($setting)]} {
    error "clock_tree: $setting is not set"
  }
}
if {![info exists ::env(CHECK_WORK)]} {
  set ::env(CHECK_WORK) build/checks/clock_tree
}
file mkdir $::env(CHECK_WORK)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set sdc    constraints/dmap_$mode.sdc
if {$corner ni {SS TT FF}} {
  error "clock_tree: corner $corner is none of SS, TT and FF"
}
foreach file [list $::env(CHECK_DB) $sdc] {
  if {![file readable $file]} {
    error "clock_tree: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Each threshold flavour whose cells the database holds, so that cells that
# repair swaps in are timed too; of two dates of one library the older
# matches the other corners
set flavours {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
    }
  }
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour [dict keys $flavours] {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      error "clock_tree: no $group $flavour library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}

# The SRAM view is typical only, so it serves every corner
read_liberty $platform/lib/NLDM/$macro_master.lib

read_sdc $sdc

# The tree is judged on its own delays, so the derates for variation stay out
unset_timing_derate
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  set spef [file join $::env(CHECK_WORK) [file rootname [file tail $::env(CHECK_DB)]]_${corner}_$mode.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns_full.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  set_routing_layers -signal $route_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Spare flops hold their clock pin on a tie cell until an ECO wires them,
# and are no sinks until then. A spare flop that a metal-only ECO put on
# a leaf is a sink like any other.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match $spare_prefix* [get_full_name $pin]]} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[regexp "^${spare_prefix}\\d+_\\d+_(low|high)\$" $net]} continue
  }
  lappend register_clock_pins $pin
}

# Walks from each clock port through every cell on the way to the register
# and macro clock pins, which end the walk. The database escapes brackets in
# instance names and the timer's names do not.
foreach pin $register_clock_pins {
  set name [get_full_name $pin]
  set sink_pin($name) $pin
  set register([file dirname $name]) 1
}
set sinks      {}
set tree_pins  {}
set tree_cells 0
set crowded    {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pending [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[info exists walked([$net getName])]} continue
      set walked([$net getName]) 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set pattern "[$inst getName]/[[$iterm getMTerm] getName]"
        set name [string map {\\ {}} $pattern]
        if {[info exists sink_pin($name)]} {
          lappend sinks $name
          continue
        }
        lappend tree_pins $pattern
        if {[info exists register([file dirname $name])] || [info exists in_tree([$inst getName])]} continue
        set in_tree([$inst getName]) 1
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend pending [$output getNet]
          }
        }
      }
      if {$loads > $fanout_limit} {
        lappend crowded "[$net getName] ($loads)"
      }
    }
  }
}
set sinks [lsort -unique $sinks]
set tree_pins [lsort -unique $tree_pins]

set failed {}
proc verdict {name ok detail} {
  global failed
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failed $name
  }
}

puts [format "%-4s %-26s %s" INFO setting "$::env(CHECK_DB) at $corner in $mode mode, parasitics $parasitics"]
verdict tree_built [expr {![llength $crowded]}] \
  [expr {[llength $crowded] ? "no clock tree: [llength $crowded] clock nets drive over $fanout_limit pins, first [lindex $crowded 0]" : "$tree_cells cells between the clock ports and [llength $sinks] clock pins, no net over $fanout_limit pins"}]

set unreached [expr {[llength $register_clock_pins] - [llength $sinks]}]
verdict sinks_reached [expr {$unreached == 0}] "[llength $sinks] of [llength $register_clock_pins] register and macro clock pins lie on a clock tree"

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

# Arrivals of the rising edge, from the clock port's own arrival
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set origin [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
  set earliest ""
  set latest   ""
  set count    0
  foreach name $sinks {
    set pin $sink_pin($name)
    if {$clock_name ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      lappend failed "arrival_$name"
      puts "FAIL arrival                    $name has no arrival of $clock_name"
      continue
    }
    set arrival [expr {$arrival - $origin}]
    incr count
    if {[string match $spare_prefix* $name]} {
      puts [format "%-4s %-26s %.1f ps at %s" INFO spare_sink_$clock_name $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  if {!$count} {
    verdict skew_$clock_name 0 "no clock pin of $clock_name"
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [lindex $latest 0]
  set detail [format "%.1f ps over %d pins, %.1f ps at %s to %.1f ps at %s" $skew $count \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
  if {$clock_name eq $limited_clock} {
    verdict skew_$clock_name [expr {$skew <= $skew_limit}] "$detail (limit $skew_limit ps)"
    verdict insertion_$clock_name [expr {$insertion <= $insertion_limit}] \
      [format "%.1f ps from the pin (limit %.0f ps)" $insertion $insertion_limit]
  } else {
    puts [format "%-4s %-26s %s" INFO skew_$clock_name $detail]
    puts [format "%-4s %-26s %.1f ps from the pin" INFO insertion_$clock_name $insertion]
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The SDC's limit, where it sets one, applies to every pin of the tree; the
# Liberty limits are checked by the timer
set sdc_limit ""
set handle [open $sdc]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words]} continue
  if {[regexp -- {-data_path} $words] && ![regexp -- {-clock_path} $words]} continue
  if {![regexp {^(?:-\S+\s+)*([0-9.]+)\s} "$words " -> value]} {
    error "clock_tree: set_max_transition not understood in $sdc: $line"
  }
  if {$sdc_limit eq "" || $value < $sdc_limit} {
    set sdc_limit $value
  }
}
close $handle

tee -variable slew_report -quiet {report_check_types -max_slew -violators -no_line_splits}
set liberty_faults {}
foreach pin [concat $sinks $tree_pins] {
  set on_tree([string map {\\ {}} $pin]) 1
}
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    error "clock_tree: slew report line not understood: $line"
  }
  if {[info exists on_tree($pin)]} {
    lappend liberty_faults $pin
  }
}

set worst_slew 0.0
set worst_pin  ""
set sdc_faults 0
set no_slew    0
set tree_objects [lmap name $sinks {set sink_pin($name)}]
foreach pattern $tree_pins {
  lappend tree_objects [get_pins $pattern]
}
foreach pin $tree_objects {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    incr no_slew
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
  if {$sdc_limit ne "" && $slew > $sdc_limit} {
    incr sdc_faults
  }
}
set detail [format "worst %.1f ps at %s over %d pins" $worst_slew $worst_pin [llength $tree_objects]]
if {$sdc_limit eq ""} {
  puts [format "%-4s %-26s %s, no limit in %s" INFO slew_sdc $detail $sdc]
} else {
  verdict slew_sdc [expr {$sdc_faults == 0}] "$detail, $sdc_faults over the SDC's $sdc_limit ps"
}
if {$no_slew} {
  verdict slew_timed 0 "$no_slew tree pins have no slew"
}
verdict slew_liberty [expr {![llength $liberty_faults]}] \
  [expr {[llength $liberty_faults] ? "[llength $liberty_faults] tree pins over their Liberty limit, first [lindex $liberty_faults 0]" : "no tree pin over its Liberty limit"}]

if {[llength $failed]} {
  error "clock_tree: [llength $failed] checks failed at $corner in $mode mode: [lrange $failed 0 4]"
}
