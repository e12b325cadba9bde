# ----------------------------------------------------------------------------
# views.tcl: hand-off views of the routed block at one corner
# ----------------------------------------------------------------------------

source flow/config.tcl

# With several corners loaded, every view would take the slow clock-to-output
set corner  $::env(CORNER)
set corners [list $corner]
source flow/setup.tcl
source flow/view_files.tcl
set_thread_count $threads

# The released layout, or the folder of a metal-only ECO with views of its own
if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
  set layout_dir $::env(ECO_DIR)
  set views_dir  $::env(ECO_VIEWS_DIR)
}

read_db $layout_dir/final.odb
file mkdir $views_dir

# The top gives the real drivers, and a driving cell here would count into every arc
set view_sdc $views_dir/${design}_views.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
load_constraints $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

set corner_code [dict get $corner_codes $corner]

# The wires as the sign-off extracts them, one set of rules for every corner
set spef $views_dir/${design}_$corner.spef
publish_view $layout_dir/final.spef $spef \
  [view_banner slash [file tail $spef] "parasitics of the routed $design block" flow/views.tcl]
read_spef $spef

set model $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model.raw
publish_view $model.raw $model \
  [view_banner star [file tail $model] "timing model of the routed $design block at $corner_code" flow/views.tcl]
file delete $model.raw

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Register and SRAM clock pins; gates and the tied-off spare flops are not sinks
set figures [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins */clk]] {
  if {![get_property $pin is_register_clock]} continue
  if {[string match $spare_prefix* [get_full_name $pin]]} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clock [get_name [get_property $pin clocks]]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![dict exists $figures $clock]} {
    dict set figures $clock [list $arrival $arrival $slew 0]
  }
  lassign [dict get $figures $clock] early late slowest count
  dict set figures $clock [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] \
                                [expr {max($slowest, $slew)}] [incr count]]
}
set handle [open $views_dir/clocks_$corner.txt w]
puts $handle [format "%-9s %6s %14s %9s %13s" clock sinks insertion_ps skew_ps max_slew_ps]
dict for {clock values} $figures {
  lassign $values early late slowest count
  puts $handle [format "%-9s %6d %14.1f %9.1f %13.1f" $clock $count $late [expr {$late - $early}] $slowest]
}
close $handle
puts [exec cat $views_dir/clocks_$corner.txt]

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if {$corner eq "typical"} {
  set abstract $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract.raw
  publish_view $abstract.raw $abstract \
    [view_banner hash [file tail $abstract] "abstract of the routed $design block" flow/views.tcl]
  check_stack $abstract

  set netlist $views_dir/$design.v
  write_verilog -remove_cells [concat $tap_master $fill_cells] $netlist.raw
  publish_view $netlist.raw $netlist \
    [view_banner slash [file tail $netlist] "netlist of the routed $design block" flow/views.tcl]

  set written_sdc $views_dir/$design.sdc
  write_sdc $written_sdc.raw
  publish_view $written_sdc.raw $written_sdc \
    [view_banner hash [file tail $written_sdc] "model constraints as the timer holds them at TT" flow/views.tcl]
  file delete $abstract.raw $netlist.raw $written_sdc.raw
}
