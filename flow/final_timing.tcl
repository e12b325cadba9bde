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

open_routed $folder/final.odb

# The layout tool's own extraction read setup about 20 ps worse than the
# sign-off, so the report times the SPEF of the extraction stage
foreach corner $corners {
  read_spef -corner $corner $folder/final.spef
}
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
