# ----------------------------------------------------------------------------
# liberty_ports.tcl: timing model's port slack against the sign-off
# ----------------------------------------------------------------------------

set corner    $::env(CHECK_CORNER)
set model     $::env(CHECK_LIB)
set driver    $::env(CHECK_DRIVER_LIB)
set netlist   $::env(CHECK_NETLIST)
set sta_facts $::env(CHECK_TSV)
set work      $::env(CHECK_WORK)
set arcs      $::env(CHECK_ARCS)
set tolerance $::env(CHECK_TOLERANCE)
set spread    $::env(CHECK_SPREAD)

# Each arc is PORT:setup or PORT:hold
set ports {}
foreach arc $arcs {
  if {![regexp {^(.+):(setup|hold)$} $arc -> port check]} {
    puts "FAIL liberty_ports: arc '$arc' is not PORT:setup or PORT:hold"
    exit 1
  }
  if {$port ni $ports} {
    lappend ports $port
  }
}

proc fail {message} {
  puts "FAIL liberty_ports $::corner: $message"
  exit 1
}

proc number {text} {
  if {![string is double -strict $text]} {
    fail "not a number: '$text'"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Sign-off timing of the block
# ----------------------------------------------------------------------------

# What the sign-off's timer held, in ns, taken into ps
if {![file readable $sta_facts]} {
  fail "no sign-off timing at $sta_facts"
}
set periods     [dict create]
set references  [dict create]
set uncertainty [dict create]
set delays      [dict create]
set drivers     [dict create]
set loads       [dict create]
set derates     [dict create]
set slacks      [dict create]
set handle [open $sta_facts]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set target [regsub {^[a-z_]+:} [lindex $fields end] {}]
  switch -- [lindex $fields 0] {
    clock {
      dict set periods [lindex $fields 1] [expr {[number [lindex $fields 2]] * 1000.0}]
    }
    reference {
      dict set references [lindex $fields 1] [expr {[number [lindex $fields 3]] * 1000.0}]
    }
    sdc {
      switch -- [lindex $fields 1] {
        set_clock_uncertainty {
          dict set uncertainty $target [lindex $fields 2] [expr {[number [lindex $fields 3]] * 1000.0}]
        }
        set_input_delay - set_output_delay {
          if {$target ni $ports} continue
          lassign $fields kind command value clock_option clock side
          dict set delays $target $side [list [regsub {^clocks:} $clock {}] [expr {[number $value] * 1000.0}]]
        }
        set_driving_cell {
          dict set drivers $target [list [lindex $fields 3] [lindex $fields 5]]
        }
        set_load {
          dict set loads $target [number [lindex $fields 3]]
        }
        set_timing_derate {
          if {[llength $fields] == 4} {
            dict set derates [lindex $fields 2] [number [lindex $fields 3]]
          }
        }
      }
    }
    slack {
      lassign $fields kind side check group value end start
      set port [expr {[string match output* $check] ? $end : $start}]
      if {$port ni $ports} continue
      set key [list $port $side]
      set value [expr {[number $value] * 1000.0}]
      if {![dict exists $slacks $key] || $value < [dict get $slacks $key]} {
        dict set slacks $key $value
      }
    }
  }
}
close $handle

foreach {name values} [list clocks $periods "reference arrivals" $references "clock uncertainty" $uncertainty \
                             "design derates" $derates] {
  if {![dict size $values]} {
    fail "$sta_facts gives no $name"
  }
}
foreach port $ports {
  foreach side {-min -max} {
    if {![dict exists $delays $port $side]} {
      fail "$sta_facts gives $port no $side delay"
    }
  }
}
foreach arc $arcs {
  regexp {^(.+):(setup|hold)$} $arc -> port check
  set side [dict get {setup max hold min} $check]
  if {![dict exists $slacks [list $port $side]]} {
    fail "$sta_facts gives $port no $check slack"
  }
}

# ----------------------------------------------------------------------------
# One instance of the model
# ----------------------------------------------------------------------------

# The wrapper's ports are the block's, so the constraints name the same ports
set handle [open $netlist]
set declarations {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
    break
  }
}
close $handle
if {![llength $declarations]} {
  fail "$netlist declares no ports"
}
file mkdir $work
set wrapper $work/wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module dmap_wrapper ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $handle "  $direction $range$name;"
}
puts $handle "  dmap u_block ([join [lmap declaration $declarations {
  set name [lindex $declaration 2]; string cat ".$name" "($name)"}] {, }]);"
puts $handle "endmodule"
close $handle

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_liberty $driver
read_liberty $model
read_verilog $wrapper
link_design dmap_wrapper

# ----------------------------------------------------------------------------
# The sign-off's constraints, counted from the clock port
# ----------------------------------------------------------------------------

# The model's arcs hold the clock tree, so each budget that the sign-off
# counts from its reference register counts here from the clock's edge. The
# sign-off gives the register's arrival midway between early and late, and
# its timer takes the late arrival for setup and the early one for hold, at
# inputs and outputs alike. The two lie apart by what the layout tool's
# timer finds at the same pin, centred on the sign-off's midway value.
if {![file readable $spread]} {
  fail "no clock spread at the reference pins in $spread"
}
set half_spread [dict create]
set handle [open $spread]
while {[gets $handle line] >= 0} {
  if {[scan $line "%s %f %f" clock early late] != 3} {
    fail "$spread: unparsed line '$line'"
  }
  dict set half_spread $clock [expr {($late - $early) / 2}]
}
close $handle
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  foreach {option value} [dict get $uncertainty $clock] {
    set_clock_uncertainty $option $value [get_clocks $clock]
  }
}
set_propagated_clock [all_clocks]

# The model's delay arcs are nominal, while its check arcs already hold the
# block's derates, so the design's cell derates go on the model as the top
# puts them on every cell
dict for {side factor} $derates {
  set_timing_derate $side $factor -cell_delay
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

dict for {port cell} $drivers {
  lassign $cell lib_cell pin
  set_driving_cell -lib_cell $lib_cell -pin $pin [get_ports $port]
}
dict for {port load} $loads {
  set_load $load [get_ports $port]
}

foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  foreach side {-min -max} sign {-1 1} {
    lassign [dict get $delays $port $side] clock budget
    if {![dict exists $references $clock] || ![dict exists $half_spread $clock]} {
      fail "no reference arrival of $clock"
    }
    set reference [expr {[dict get $references $clock] + $sign * [dict get $half_spread $clock]}]
    if {$direction eq "input"} {
      set delay [expr {$budget + $reference}]
    } else {
      set delay [expr {$budget - $reference}]
    }
    set_${direction}_delay $side $delay -clock $clock [get_ports $port]
  }
}

# ----------------------------------------------------------------------------
# Slack of each port
# ----------------------------------------------------------------------------

puts [format "INFO liberty_ports %s: %-20s %-5s %9s %9s %7s" $corner port check model sign-off diff]
set faults 0
foreach arc $arcs {
  regexp {^(.+):(setup|hold)$} $arc -> port check
  set side [dict get {setup max hold min} $check]
  set direction [get_property [get_ports $port] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option [get_ports $port] -path_delay $side]
  if {![llength $paths]} {
    fail "the model has no $check path at $port"
  }
  set model_slack [get_property [lindex $paths 0] slack]
  set signoff_slack [dict get $slacks [list $port $side]]
  set difference [expr {$model_slack - $signoff_slack}]
  puts [format "INFO liberty_ports %s: %-20s %-5s %9.1f %9.1f %7.1f" \
          $corner $port $check $model_slack $signoff_slack $difference]
  if {abs($difference) > $tolerance} {
    puts "FAIL liberty_ports $corner: $port $check slack differs by [format %.1f $difference] ps\
          (tolerance $tolerance ps)"
    incr faults
  }
}
if {$faults} {
  exit 1
}
puts "PASS liberty_ports $corner: [llength $arcs] port checks within $tolerance ps of the sign-off"
