# ----------------------------------------------------------------------------
# exceptions.tcl: endpoints under each timing exception of one mode
# ----------------------------------------------------------------------------

foreach setting {CHECK_MODE CHECK_SDC CHECK_DEF CHECK_SPEF CHECK_LEFS CHECK_LIBS CHECK_OUT} {
  if {![info exists ::env($setting)]} {
    puts "FAIL exceptions: $setting is not set"
    exit 1
  }
}
set mode   $::env(CHECK_MODE)
set sdc    $::env(CHECK_SDC)
set output $::env(CHECK_OUT)

proc fail {message} {
  puts "FAIL exceptions $::mode: $message"
  exit 1
}

foreach file [list $sdc $::env(CHECK_DEF) $::env(CHECK_SPEF) {*}$::env(CHECK_LEFS) {*}$::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                        set_disable_timing set_case_analysis}
set path_limit 1000000

# ----------------------------------------------------------------------------
# Exception lines of the SDC text
# ----------------------------------------------------------------------------

# Each command is keyed by its last line, which the timer reports while it
# runs the command. The comment lines right above it give its reason.
set statements [dict create]
set handle [open $sdc]
set number  0
set text    ""
set comment {}
while {[gets $handle line] >= 0} {
  incr number
  if {$text eq ""} {
    set start $number
    if {[regexp {^\s*#\s?(.*)$} $line -> remark]} {
      lappend comment [string trim $remark]
      continue
    }
    if {[string trim $line] eq ""} {
      set comment {}
      continue
    }
  }
  append text $line \n
  if {[string index $line end] eq "\\" || ![info complete $text]} {
    continue
  }
  set word [lindex [regexp -inline {^\s*([^\s;\[]+)} $text] 1]
  if {$word in $exception_commands} {
    dict set statements $number [list $start [join $comment " "]]
  } else {
    foreach command $exception_commands {
      if {[regexp "\\m$command\\M" $text]} {
        fail "line $start: $command stands inside another command, so it cannot be tied to its line"
      }
    }
  }
  set text    ""
  set comment {}
}
close $handle
if {$text ne ""} {
  fail "line $start: command not complete at the end of the file"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each exception command is recorded with its line. Path delays and
# multicycles take effect at once. False paths, clock groups, disabled arcs
# and constants wait, because their endpoints are counted on the timing
# without them.
set calls {}
namespace eval timer {}
foreach command $exception_commands {
  rename ::$command ::timer::$command
  proc ::$command {args} "record_call $command \$args"
}

proc record_call {command arguments} {
  if {![info exists ::sta::include_line]} {
    fail "$command called outside the SDC"
  }
  lappend ::calls [list $command [info script] $::sta::include_line $arguments]
  if {$command in {set_max_delay set_min_delay set_multicycle_path}} {
    apply_call $command $arguments
  }
}

proc apply_call {command arguments} {
  set call [linsert $arguments 0 ::timer::$command]
  uplevel #0 $call
}

# The port budgets count from the propagated clock arrival at the registers
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error] || $error ne ""} {
  fail "reading $sdc stopped: [lindex [split $error \n] 0]"
}
if {[regexp -line {^.*(not found|does nothing|WARNING|ERROR).*$} $messages line]} {
  fail "reading $sdc: $line"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Calls against lines
# ----------------------------------------------------------------------------

set exceptions {}
set seen [dict create]
foreach call $calls {
  lassign $call command file line arguments
  if {[file normalize $file] ne [file normalize $sdc] || ![dict exists $statements $line]} {
    fail "$command ran from $file line $line, which holds no exception command of its own"
  }
  if {[dict exists $seen $line]} {
    fail "line $line ran more than once"
  }
  dict set seen $line 1
  lassign [dict get $statements $line] start reason
  lappend exceptions [dict create command $command line $start reason $reason arguments $arguments]
}
dict for {line statement} $statements {
  if {![dict exists $seen $line]} {
    fail "line [lindex $statement 0]: the exception command never ran"
  }
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

proc object_type {object} {
  if {[catch {sta::object_type $object} type]} {
    return ""
  }
  return $type
}

# Names that a command took as text are found as the timer would find them
proc resolve {objects} {
  set found {}
  foreach object $objects {
    if {[object_type $object] ne ""} {
      lappend found $object
      continue
    }
    set matches {}
    foreach finder {get_clocks get_ports get_pins get_cells} {
      set matches [$finder -quiet $object]
      if {[llength $matches]} {
        break
      }
    }
    if {![llength $matches]} {
      fail "no object is named $object"
    }
    lappend found {*}$matches
  }
  return $found
}

proc object_name {object} {
  if {[object_type $object] eq "Clock"} {
    return [get_property $object name]
  }
  return [get_full_name $object]
}

# A register's name without the cell suffix of synthesis (address[3]$_DFF_P_)
proc plain_name {name} {
  regsub -all {\$_[A-Z0-9_]*} $name {} name
  return $name
}

proc index_range {indices} {
  set indices [lsort -integer -unique $indices]
  set low  [lindex $indices 0]
  set high [lindex $indices end]
  if {$high - $low + 1 == [llength $indices]} {
    return [expr {$low == $high ? $low : "$high:$low"}]
  }
  return [join [lsort -integer -decreasing $indices] ,]
}

# Objects of one kind by bus, with their common hierarchy taken out
proc short_form {objects} {
  if {![llength $objects]} {
    return ""
  }
  set nouns {Clock clock Port port Pin pin Instance cell LibertyCell "library cell" LibertyPort "library pin"}
  set groups [dict create]
  foreach object $objects {
    set type [object_type $object]
    set name [plain_name [object_name $object]]
    if {[regexp {^(.*)\[(\d+)\]([^\[]*)$} $name -> stem index tail]} {
      dict lappend groups $type [list "$stem\[*\]$tail" $index]
    } else {
      dict lappend groups $type [list $name ""]
    }
  }
  set parts {}
  dict for {type members} $groups {
    set buses [dict create]
    foreach member $members {
      lassign $member key index
      dict lappend buses $key $index
    }
    set names {}
    dict for {key indices} $buses {
      if {[lindex $indices 0] eq ""} {
        lappend names $key
      } else {
        lappend names [string map [list {[*]} "\[[index_range $indices]\]"] $key]
      }
    }
    set names [lsort $names]
    set noun [dict get $nouns $type]
    set count [llength $members]
    if {[llength $names] == 1} {
      set text [lindex $names 0]
    } else {
      set prefix [common_prefix $names]
      set rest {}
      foreach name $names {
        lappend rest [string range $name [string length $prefix] end]
      }
      set text "$prefix\{[join $rest {, }]\}"
    }
    lappend parts [expr {$count == 1 ? "$noun $text" : "$count ${noun}s $text"}]
  }
  return [join $parts "; "]
}

# The longest prefix of every name that ends at a hierarchy dot
proc common_prefix {names} {
  set prefix [lindex $names 0]
  foreach name $names {
    while {![string match "$prefix*" $name]} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  set dot [string last . $prefix]
  return [string range $prefix 0 $dot]
}

# ----------------------------------------------------------------------------
# Exception commands
# ----------------------------------------------------------------------------

# Each exception becomes the kind, the checks it changes and the path
# searches that find its paths
set parsed {}
foreach exception $exceptions {
  set command   [dict get $exception command]
  set arguments [dict get $exception arguments]
  set flags     {}
  set values    {}
  set from      {}
  set throughs  {}
  set to        {}
  set groups    {}
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    switch -- $word {
      -from - -rise_from - -fall_from {
        lappend from $word [resolve [lindex $arguments [incr position]]]
      }
      -to - -rise_to - -fall_to {
        lappend to $word [resolve [lindex $arguments [incr position]]]
      }
      -through - -rise_through - -fall_through {
        lappend throughs $word [resolve [lindex $arguments [incr position]]]
      }
      -group {
        lappend groups [resolve [lindex $arguments [incr position]]]
      }
      -comment - -name {
        incr position
      }
      -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency - -reset_path -
      -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths {
        lappend flags $word
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          fail "line [dict get $exception line]: option $word of $command is not read here"
        }
        lappend values $word
      }
    }
  }
  set setup [expr {"-setup" in $flags}]
  set hold  [expr {"-hold" in $flags}]
  set searches {}
  switch -- $command {
    set_false_path {
      set kind  [expr {$hold && !$setup ? "false path, hold" : ($setup && !$hold ? "false path, setup" : "false path")}]
      set delay [expr {$hold && !$setup ? "min" : ($setup && !$hold ? "max" : "min_max")}]
      lappend searches [concat $from $throughs $to]
    }
    set_multicycle_path {
      set kind  "multicycle [lindex $values 0], [expr {$hold ? "hold" : "setup"}]"
      set delay [expr {$hold ? "min" : "max"}]
      lappend searches [concat $from $throughs $to]
    }
    set_max_delay - set_min_delay {
      set kind  "[expr {$command eq "set_max_delay" ? "max" : "min"}] delay [lindex $values 0]"
      set delay [expr {$command eq "set_max_delay" ? "max" : "min"}]
      lappend searches [concat $from $throughs $to]
    }
    set_clock_groups {
      set kind  "clock groups"
      set delay "min_max"
      foreach launch $groups {
        foreach capture $groups {
          if {$launch ne $capture} {
            lappend searches [list -from $launch -to $capture]
          }
        }
      }
      set from [list -group [lindex $groups 0]]
      set to   [list -group [concat {*}[lrange $groups 1 end]]]
    }
    set_disable_timing {
      if {[llength $from] || [llength $to] || [llength $values] != 1} {
        fail "line [dict get $exception line]: only set_disable_timing of whole pins is read here"
      }
      set objects [resolve [lindex $values 0]]
      foreach object $objects {
        if {[object_type $object] ni {Pin Port}} {
          fail "line [dict get $exception line]: only set_disable_timing of whole pins is read here"
        }
      }
      set kind     "disabled timing"
      set delay    "min_max"
      set throughs [list -through $objects]
      lappend searches $throughs
    }
    set_case_analysis {
      set objects  [resolve [lindex $values end]]
      set kind     "case analysis [lindex $values 0]"
      set delay    "min_max"
      set throughs [list -through $objects]
      lappend searches $throughs
    }
  }
  set short {}
  set on {}
  if {$command in {set_case_analysis set_disable_timing}} {
    set on $throughs
    set throughs {}
  }
  foreach {role part} [list on $on from $from through $throughs to $to] {
    set objects {}
    foreach {option list} $part {
      lappend objects {*}$list
    }
    dict set short $role [short_form $objects]
  }
  dict set exception kind     $kind
  dict set exception delay    $delay
  dict set exception searches $searches
  dict set exception short    $short
  lappend parsed $exception
}
set exceptions $parsed

# ----------------------------------------------------------------------------
# Endpoint counts
# ----------------------------------------------------------------------------

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_property $clock name]
}

# Worst slack of every timed endpoint, for setup (max) and hold (min)
proc worst_slacks {} {
  set worst [dict create]
  foreach end [search_ends min_max {}] {
    lassign $end delay pin slack
    set key [list $delay $pin]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

# Path ends live only until the next search, so each is read at once into
# its check, endpoint, slack, launching clock and capturing clock
proc search_ends {delay options} {
  set delays [expr {$delay eq "min_max" ? {max min} : [list $delay]}]
  set ends {}
  foreach each $delays {
    set call [list find_timing_paths -path_delay $each -group_path_count $::path_limit -endpoint_path_count 1 {*}$options]
    foreach end [uplevel #0 $call] {
      set launch [clock_name [get_property $end startpoint_clock]]
      if {[get_property [get_property $end startpoint] is_port]} {
        set launch "port ($launch)"
      }
      lappend ends [list $each [pin_name [get_property $end endpoint]] [get_property $end slack] $launch \
                      [clock_name [get_property $end endpoint_clock]]]
    }
  }
  return $ends
}

# An endpoint counts under an exception when its worst path of the check
# that the exception changes is one of the exception's paths
proc count_exception {exception worst} {
  set covered  [dict create]
  set governed [dict create]
  set pairs    [dict create]
  foreach options [dict get $exception searches] {
    foreach end [search_ends [dict get $exception delay] $options] {
      lassign $end delay pin slack launch capture
      dict set covered $pin 1
      if {[dict exists $worst [list $delay $pin]] && $slack <= [dict get $worst [list $delay $pin]] + 1e-3} {
        dict set governed $pin 1
      }
      dict set pairs [list $launch $capture] 1
    }
  }

  # Same-clock paths between registers start at a register output of the
  # capturing clock
  set same_clock [dict create]
  foreach clock [all_clocks] {
    set outputs [all_registers -clock $clock -output_pins]
    foreach options [dict get $exception searches] {
      set from_options {}
      set other_options {}
      foreach {option objects} $options {
        if {[string match *from $option]} {
          lappend from_options $option $objects
        } else {
          lappend other_options $option $objects
        }
      }
      set options [concat $from_options [list -through $outputs] $other_options]
      foreach end [search_ends [dict get $exception delay] $options] {
        lassign $end delay pin slack launch capture
        if {$capture eq [get_property $clock name]} {
          dict set same_clock $pin 1
        }
      }
    }
  }
  dict set exception covered    [dict keys $covered]
  dict set exception governed   [dict keys $governed]
  dict set exception pairs      [lsort [dict keys $pairs]]
  dict set exception same_clock [dict size $same_clock]
  return $exception
}

# Constants first on the timing without any of them, then false paths,
# clock groups and disabled arcs on the timing with the constants, then path
# delays and multicycles with everything in place. Each stage is applied
# only after all of its commands are counted, so that two exceptions over
# the same paths both count them.
set counted [dict create]
foreach stage {constant waiver bound} {
  set worst [worst_slacks]
  set index 0
  set members {}
  foreach exception $exceptions {
    set command [dict get $exception command]
    switch -- $command {
      set_case_analysis {
        set member [expr {$stage eq "constant"}]
      }
      set_false_path - set_clock_groups - set_disable_timing {
        set member [expr {$stage eq "waiver"}]
      }
      default {
        set member [expr {$stage eq "bound"}]
      }
    }
    if {$member} {
      dict set counted $index [count_exception $exception $worst]
      lappend members $exception
    }
    incr index
  }
  if {$stage ne "bound"} {
    foreach exception $members {
      apply_call [dict get $exception command] [dict get $exception arguments]
    }
  }
}

# ----------------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------------

set timed [dict create]
dict for {key slack} [worst_slacks] {
  dict set timed [lindex $key 1] 1
}

set handle [open $output w]
puts $handle [join {mode line kind on from through to endpoints reached clocks one_domain same_clock_registers reason} \t]
set union [dict create]
set union_governed [dict create]
set path_exceptions 0
set empty {}
foreach index [lsort -integer [dict keys $counted]] {
  set exception [dict get $counted $index]
  set covered  [dict get $exception covered]
  set governed [dict get $exception governed]
  if {![llength $covered]} {
    lappend empty "line [dict get $exception line] ([dict get $exception command])"
  }
  if {[dict get $exception command] ne "set_case_analysis"} {
    incr path_exceptions
    foreach pin $covered {
      dict set union $pin 1
    }
    foreach pin $governed {
      dict set union_governed $pin 1
    }
  }
  set clocks {}
  set one_domain no
  foreach pair [dict get $exception pairs] {
    lassign $pair launch capture
    lappend clocks "$launch to $capture"
    if {[regexp {^port \((.*)\)$} $launch -> port_clock] && $port_clock eq $capture} {
      set one_domain "yes, from a port"
    }
  }
  foreach pair [dict get $exception pairs] {
    lassign $pair launch capture
    if {$launch eq $capture && $launch ne "unclocked"} {
      set one_domain yes
    }
  }
  set short [dict get $exception short]
  puts $handle [join [list $mode [dict get $exception line] [dict get $exception kind] [dict get $short on] [dict get $short from] \
                  [dict get $short through] [dict get $short to] [llength $governed] [llength $covered] \
                  [join $clocks ", "] $one_domain [dict get $exception same_clock] [dict get $exception reason]] \t]
}
puts $handle [join [list $mode total timed [dict size $timed] path_exceptions $path_exceptions \
                exceptions [dict size $counted] reached [dict size $union] governed [dict size $union_governed]] \t]
close $handle

if {[llength $empty]} {
  fail "[llength $empty] of [dict size $counted] exception commands match no path: [join $empty {, }]"
}
puts "INFO exceptions $mode: [dict size $counted] commands ($path_exceptions path exceptions),\
      [dict size $union_governed] endpoints governed and [dict size $union] reached by their paths,\
      [dict size $timed] timed endpoints"
puts "PASS exceptions $mode: every exception command read and matched to paths"
