# ----------------------------------------------------------------------------
# vt_mix.tcl: SLVT share of the standard cells
# ----------------------------------------------------------------------------

set slvt_limit 25.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "vt_mix: cannot read the database given in CHECK_DB"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "vt_mix: $::env(CHECK_DB) holds no design"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) and
# macros carry no logic, so they are left out of the shares
array set cells {SL 0 L 0 R 0 SRAM 0}
array set area  {SL 0.0 L 0.0 R 0.0 SRAM 0.0}
set physical 0
set macros   0
set unknown  {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {[string match BLOCK* $type]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr cells($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown]} {
  error "vt_mix: [llength $unknown] cells of no known threshold flavour, first [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# SLVT by unit
# ----------------------------------------------------------------------------

# Registers and macros carry the path of their unit; gates, repair buffers
# and hold cells do not, so each joins the unit of the nearest register that
# it feeds, as in the synthesis report of cells per unit
proc unit_of {name} {
  set path {}
  foreach level [lrange [split $name .] 0 end-1] {
    lappend path $level
    if {[string match u_* $level] && ![string match u_*_gate $level]} {
      return [join $path .]
    }
  }
  return "(top)"
}

set front {}
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ne "(top)"} {
    set owner([$inst getName]) $unit
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set unit $owner([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {![info exists owner([$source getName])]} {
          set owner([$source getName]) $unit
          lappend next $source
        }
      }
    }
  }
  set front $next
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* [$master getType]]} continue
  set name [$inst getName]
  set unit [expr {[info exists owner($name)] ? $owner($name) : "(top)"}]
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_slvt($unit)  0
  }
  incr unit_cells($unit)
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr unit_slvt($unit)
  }
}
puts [format "INFO %-44s %8s %8s %7s" unit cells SLVT share]
foreach unit [lsort [array names unit_cells]] {
  puts [format "INFO %-44s %8d %8d %6.2f%%" [string map {\\ ""} $unit] $unit_cells($unit) $unit_slvt($unit) \
    [expr {100.0 * $unit_slvt($unit) / $unit_cells($unit)}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set total [expr {$cells(SL) + $cells(L) + $cells(R) + $cells(SRAM)}]
set total_area [expr {$area(SL) + $area(L) + $area(R) + $area(SRAM)}]
if {$total == 0} {
  error "vt_mix: no standard cells in $::env(CHECK_DB)"
}
puts [format "INFO %-6s %8s %7s %11s %7s" flavour cells share "area (um2)" share]
foreach {flavour name} {SL SLVT L LVT R RVT SRAM SRAM} {
  puts [format "INFO %-6s %8d %6.2f%% %11.1f %6.2f%%" $name $cells($flavour) \
    [expr {100.0 * $cells($flavour) / $total}] $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}
puts "INFO left out: $physical fill, decap and tap cells, $macros macros"

set share [expr {100.0 * $cells(SL) / $total}]
set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s vt_mix: %d of %d standard cells are SLVT (%.2f%%, limit %.0f%%)" \
  $verdict $cells(SL) $total $share $slvt_limit]
if {$verdict eq "FAIL"} {
  error "vt_mix: SLVT share over the limit"
}
