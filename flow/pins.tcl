# ----------------------------------------------------------------------------
# pins.tcl: ports where every release placed them
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/macros.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Frozen positions
# ----------------------------------------------------------------------------

# The table holds the pins of release 1.3, which the interfaces' regions gave
# for that netlist. Another netlist would move them within their regions, so
# they are placed as they stand.
set placed {}
set handle [open $pin_table]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
close $handle

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] is not in $pin_table"
  }
}

write_db $layout_dir/pins.odb
