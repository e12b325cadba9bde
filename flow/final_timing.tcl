# ----------------------------------------------------------------------------
# final_timing.tcl: routed timing on the sign-off's extraction
# ----------------------------------------------------------------------------

source flow/config.tcl
set corners {slow fast}
source flow/setup.tcl
source flow/hold_cells.tcl
source flow/eco_shared.tcl
set_thread_count $threads

# The released layout, or the folder of a metal-only ECO
set folder $layout_dir
if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
  set folder $::env(ECO_DIR)
}

# The layout tool's own extraction read setup about 20 ps worse than the
# sign-off, so the report times the SPEF of the extraction stage
open_routed $folder/final.odb $folder/final.spef
set hold  [worst_hold]
set setup [worst_slack slow max]

set lines {}
if {[file exists $folder/eco_summary.txt]} {
  set handle [open $folder/eco_summary.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
}
lappend lines "routed: hold at FF, scan pins free and held: [join $hold { and }] ps" \
              "routed: setup at SS: $setup ps"
write_timing_report $folder/timing_final.txt $lines

# Hold of every end at FF, for the table that sets the stage's figures
# beside the closing report's and the sign-off's
set handle [open $folder/timing_final_hold.tsv w]
foreach path [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1] {
  puts $handle [format "hold\t%.3f\t%s\t%s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]] \
    [get_full_name [get_property $path startpoint]]]
}
close $handle
