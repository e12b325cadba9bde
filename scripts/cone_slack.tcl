# ----------------------------------------------------------------------------
# cone_slack.tcl: setup slack of the llr_ready cones
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners slow
if {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne ""} {
  set sequential_lib_dir $::env(CHECK_VIEWS)
}
source flow/setup.tcl

foreach name {CHECK_DEF CHECK_OUT} {
  if {![info exists ::env($name)]} {
    error "cone_slack: $name is not given"
  }
}
set def  $::env(CHECK_DEF)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $def $spef] {
  if {![file readable $file]} {
    error "cone_slack: cannot read $file"
  }
}

# A routed layout is timed on its extraction, a placed one on estimates
if {$spef ne ""} {
  read_extracted $def $spef $func_sdc
  set wires "extracted wires"
} else {
  foreach lef $lef_files {
    read_lef $platform/lef/$lef
  }
  read_def $def
  load_constraints $func_sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $route_layers -clock $clock_layers
  estimate_parasitics -placement
  set wires "placement estimates, ideal clocks"
}

# ----------------------------------------------------------------------------
# Ends
# ----------------------------------------------------------------------------

# Worst setup slack of each end that a report reaches, as {end slack}
proc end_slacks {args} {
  tee -variable text -quiet [list report_checks -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 1 {*}$args]
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    }
  }
  return $ends
}

# The class of an end in the cones
proc end_class {pin} {
  foreach {pattern class} {
    u_input.credit_count* "credit counter"
    u_input.eq_ready*     "eq_ready"
    llr_*                 "llr_* port"
    u_output.*            "output queue"
  } {
    if {[string match $pattern $pin]} {
      return $class
    }
  }
  return "other"
}

set rows {}
foreach entry [end_slacks -from [get_ports llr_ready]] {
  lassign $entry pin slack
  lappend rows [list llr_ready [end_class $pin] $pin $slack]
}
set counter_pins [get_pins -quiet {u_input.credit_count*/D u_input.eq_ready*/D}]
if {[llength $counter_pins] == 0} {
  error "cone_slack: no credit counter or eq_ready register found"
}
foreach entry [end_slacks -to $counter_pins] {
  lassign $entry pin slack
  lappend rows [list any [end_class $pin] $pin $slack]
}
if {[llength $rows] == 0} {
  error "cone_slack: no timed end in the cones"
}

set handle [open $::env(CHECK_OUT) w]
puts $handle "# setup slack at SS in ps, $wires, [file tail $def]"
puts $handle "start\tclass\tend\tslack"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

# Worst and count by start and class
set summary [dict create]
foreach row $rows {
  lassign $row start class pin slack
  set key [list $start $class]
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 $slack]
  }
  lassign [dict get $summary $key] count worst
  dict set summary $key [list [incr count] [expr {min($worst, $slack)}]]
}
dict for {key value} $summary {
  lassign $key start class
  lassign $value count worst
  puts [format "INFO from %-9s to %-15s %5d ends, worst %7.1f ps" $start $class $count $worst]
}
