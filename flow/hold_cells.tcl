# ----------------------------------------------------------------------------
# hold_cells.tcl: hold cells counted by the pin they end on
# ----------------------------------------------------------------------------

# Hold repair names its cells holdN and may string several of them. Each
# cell counts under the pins at the end of its string: SRAM input, data pin
# of a register, scan-in pin, or other (gate enables, logic, ports). A cell
# whose string ends on pins of several kinds counts under the first kind in
# that order.
proc hold_cell_ends {inst} {
  global hold_ends
  set name [$inst getName]
  if {[info exists hold_ends($name)]} {
    return $hold_ends($name)
  }
  set ends {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      lappend ends other
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load   [$iterm getInst]
      set master [$load getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match hold* [$load getName]]} {
        lappend ends {*}[hold_cell_ends $load]
      } elseif {[$master isBlock]} {
        lappend ends sram
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "SI"} {
        lappend ends scan_in
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
        lappend ends data
      } else {
        lappend ends other
      }
    }
  }
  set hold_ends($name) [lsort -unique $ends]
  return $hold_ends($name)
}

proc report_hold_cells {file} {
  global hold_ends
  array unset hold_ends
  set counts [dict create sram 0 data 0 scan_in 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set ends [hold_cell_ends $inst]
    foreach kind {sram data scan_in other} {
      if {$kind in $ends || $kind eq "other"} {
        dict incr counts $kind
        break
      }
    }
    incr total
  }
  set lines [list [format "%-20s %6d" hold_cells $total]]
  foreach kind {scan_in data sram other} {
    lappend lines [format "%-20s %6d" hold_cells_$kind [dict get $counts $kind]]
  }
  set handle [open $file a]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}
