# ----------------------------------------------------------------------------
# repair_options.tcl: own options of laypnr's timing repair
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that already meet the margin; with
# this option it adds cells only where an end misses the margin. A run in
# openroad must leave the list empty.
set hold_repair_options [list -hold_missed_only]
