# ----------------------------------------------------------------------------
# eco.tcl: hold repair on the extracted routed wires
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
source flow/eco_shared.tcl
set_thread_count $threads

# The first round repairs the routed layout. The wires that it adds change
# the parasitics of the ends that it repaired, so a second round repairs
# again on the extraction of the first round's wires.
set round $::env(ECO_ROUND)
set source [expr {$round == 1 ? "routed" : "eco_[expr {$round - 1}]"}]
set target [expr {$round == $eco_rounds ? "final" : "eco_$round"}]
set func_sdc  $layout_dir/${source}_func_reference.sdc
set shift_sdc $layout_dir/${source}_shift_reference.sdc
open_routed $layout_dir/$source.odb $layout_dir/$source.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold repair on the extracted wires
# ----------------------------------------------------------------------------

set hold_before [worst_hold]
set setup_before [worst_slack slow max]
puts "eco round $round: before, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"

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

# This is the design's only hold repair. The ends that it pads are scan-in
# pins in both modes, data pins with the scan pins held and free, and those
# of the shift mode, whose constraints are read over the functional ones.
# The setup margin keeps delay cells off the ends that setup needs and moves
# them onto the short branch of such an end.
global_route -start_incremental
set hold_options [list -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin]
with_scan_free {
  repair_hold {*}$hold_options
}
repair_hold {*}$hold_options
load_constraints $shift_sdc
set_propagated_clock [all_clocks]
repair_hold {*}$hold_options
load_constraints $func_sdc
set_propagated_clock [all_clocks]

# A hold cell before the SRAM pins of both banks can be too weak for their
# slew limit. The repair sizes such a cell up, and hold is repaired behind it.
repair_design
repair_hold {*}$hold_options
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [llength [unroute_changed $pins_before $places]]
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
puts "eco round $round: $added cells added, $touched nets routed again"

global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco_$round.rpt
detailed_route -output_drc $layout_dir/eco_drc_$round.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $layout_dir/$target.odb
write_def $layout_dir/$target.def

# The closing report times these figures again on the sign-off's extraction
set handle [open $layout_dir/eco_summary.txt [expr {$round == 1 ? "w" : "a"}]]
puts $handle "eco round $round: before, hold [join $hold_before { and }] ps at FF, setup $setup_before ps at SS"
puts $handle "eco round $round: $added cells added, $touched nets routed again"
close $handle
