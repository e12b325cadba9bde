# ----------------------------------------------------------------------------
# route.tcl: global and detailed routing and fill
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/scan_order.odb
set ::clock_tree_built 1
load_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $trunk_layers

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The router writes a congestion report only where it overflows
file delete $layout_dir/congestion.rpt $layout_dir/congestion_repair.rpt
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose

# Repair on the global routes, whose wires are longer than placement
# assumed. Hold is left to the ECO stage, which times the extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
with_scan_free {
  repair_design
}
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Antennas and detailed routing
# ----------------------------------------------------------------------------

# The kit states no antenna rules, so this normally finds nothing to repair
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin $antenna_margin
}

detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $layout_dir/routed.odb
write_def $layout_dir/routed.def
