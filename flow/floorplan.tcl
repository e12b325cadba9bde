# ----------------------------------------------------------------------------
# floorplan.tcl: frozen outline, rows and tracks
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

foreach lef $lef_files {
  read_lef $platform/lef/$lef
}
read_verilog $netlist
link_design $design
load_constraints $func_sdc

# ----------------------------------------------------------------------------
# Starting area
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them later
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set db         [ord::get_db]
set scan_cell  [$db findMaster $scan_master]
set scan_area  [expr {double([$scan_cell getWidth]) * [$scan_cell getHeight]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $fixed_core core_width core_height
set die_width   [expr {$core_width + 2 * $core_space_x}]
set die_height  [expr {$core_height + 2 * $core_space_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_space_x $core_space_y \
                   [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $layout_dir/outline.txt w]
puts $outline [format "cell_area_um2     %.2f" $cell_area]
puts $outline [format "macro_area_um2    %.2f" $macro_area]
puts $outline [format "core_um           %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um            %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization_pct   %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline
puts [exec cat $layout_dir/outline.txt]

write_db $layout_dir/floorplan.odb
