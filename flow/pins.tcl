# ----------------------------------------------------------------------------
# pins.tcl: ports where every release placed them
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/macros.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Frozen positions
# ----------------------------------------------------------------------------

# The table holds the pins of release 1.3, which the interfaces' regions gave
# for that netlist. Another netlist would move them within their regions, so
# each pin's shape is drawn as it stands.
set placed {}
set handle [open $pin_table]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $pin_table names $name, which is no port"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
  lappend placed $name
}
close $handle

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] is not in $pin_table"
  }
}

write_db $layout_dir/pins.odb
