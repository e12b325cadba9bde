# ----------------------------------------------------------------------------
# synth.tcl: gatesyn script for the dmap netlist
# ----------------------------------------------------------------------------

lassign $argv out_dir threads platform rtl_dir hyp_units
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT; the RVT buffers only give the ports' driver
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Every flop must have an SDFHx1 twin for the scan swap, so flops with Q,
# falling-edge flops and latches stay out; DFFASRHQNx1 serves the reset
# synchronizers alone
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The layout takes the RTL's default of two hypothesis units; four are
# synthesized only to count their cells
if {$hyp_units ne ""} {
  read_rtl -parameter HYP_UNITS=$hyp_units
}
read_rtl -top dmap [lsort [glob $rtl_dir/*.sv]]

# Registers keep their names, polarity and number for the RTL comparison
set_reset_inputs {rst_core_n rst_ahb_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/dmap_func.sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# A patched copy of the RTL is built as the released run built its operators
# (synthesize -like), so that its multipliers keep the released form and the
# ECO's layout, made from the released netlist, can be proved against it
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out_dir/stages
}
report_choices > $out_dir/choices.txt
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/dmap.v

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------

# Registers and macros carry the path of their unit; the flat netlist's
# gates do not, so each gate joins the unit of the nearest register it feeds.
# Clock gate wrappers (u_*_gate) count with the level around them.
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
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![string match _* $name]} {
    set owner($name) [unit_of $name]
    lappend front $cell
  }
}
while {[llength $front]} {
  set next {}
  foreach cell $front {
    set unit $owner([get_full_name $cell])
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] || [set net [$pin net]] in {"" NULL}} continue
      set drivers [$net pin_iterator]
      while {[$drivers has_next]} {
        set driver [$drivers next]
        if {![$driver is_driver] || [$driver is_top_level_port]} continue
        set source [$driver instance]
        if {![info exists owner([get_full_name $source])]} {
          set owner([get_full_name $source]) $unit
          lappend next $source
        }
      }
      $drivers finish
    }
    $pins finish
  }
  set front $next
}

foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[info exists owner($name)] ? $owner($name) : "(top)"}]
  if {![info exists cells($unit)]} {
    set cells($unit)     0
    set registers($unit) 0
    set area($unit)      0.0
  }
  incr cells($unit)
  if {[string match DFF* [get_property $cell ref_name]]} {
    incr registers($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $out_dir/unit_cells.txt w]
puts $report [format "%-36s %8s %10s %12s" unit cells registers area_um2]
set total_cells     0
set total_registers 0
set total_area      0.0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-36s %8d %10d %12.2f" $unit $cells($unit) $registers($unit) $area($unit)]
  incr total_cells     $cells($unit)
  incr total_registers $registers($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-36s %8d %10d %12.2f" total $total_cells $total_registers $total_area]
close $report
