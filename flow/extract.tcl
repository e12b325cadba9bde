# ----------------------------------------------------------------------------
# extract.tcl: routed parasitics as the sign-off extracts them
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl

foreach lef $lef_files {
  read_lef $platform/lef/$lef
}
read_def $::env(EXTRACT_DEF)

# The layout stages' own extraction gives the 0.16 um trunk wires a third of
# the resistance that this one gives them, which moved the far taps' clock
# arrivals by up to 12 ps at FF. The hold ECO times against this file.
# The seven-level rules of the stack gave other coupling than the kit's
# rules, which the sign-off reads, and moved hold at FF by up to 3 ps.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns_full.rules
write_spef $::env(EXTRACT_SPEF)

# Without its date line the same wires always give the same file
set spef   $::env(EXTRACT_SPEF)
set source [open $spef]
set target [open $spef.undated w]
while {[gets $source line] >= 0} {
  if {[string match {[*]DATE *} $line]} {
    puts $target {*DATE ""}
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file rename -force $spef.undated $spef

if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  puts "extract: no SPEF written"
  exit 1
}
