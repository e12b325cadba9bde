# ----------------------------------------------------------------------------
# eco.tcl: hold repair on the extracted routed wires
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
source flow/eco_shared.tcl
set_thread_count $threads

open_routed $layout_dir/routed.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold repair on the extracted wires
# ----------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $layout_dir/routed.spef
}
set hold_before [worst_hold]
set setup_before [worst_slack slow max]
puts "eco: before, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"

set pins_before [net_pins]

# Only new cells may move: every placed cell is locked around legalization
remove_fillers
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# On the sign-off's parasitics the flow's hold slack came within 0.2 ps of
# the sign-off's. The margin is kept for the top, where flat timing can read
# a block's hold a few ps worse than the block alone.
global_route -start_incremental
with_scan_free {
  repair_hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
}
repair_hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [llength [unroute_changed $pins_before $places]]
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
puts "eco: $added cells added, $touched nets routed again"

global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt
detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# The closing report times these figures again on the sign-off's extraction
set handle [open $layout_dir/eco_summary.txt w]
puts $handle "eco: $added cells added, $touched nets routed again"
puts $handle "eco: before, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"
close $handle
