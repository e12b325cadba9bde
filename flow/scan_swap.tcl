# ----------------------------------------------------------------------------
# scan_swap.tcl: scan flops in place of plain flops
# ----------------------------------------------------------------------------

source flow/config.tcl
source flow/setup.tcl
set_thread_count $threads

read_db $layout_dir/spares.odb

set block       [ord::get_db_block]
set scan_cell   [[ord::get_db] findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops with QN have an SDFHx1 twin; reset synchronizer flops keep their
# asynchronous reset and stay out of the chains
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_cell $name]
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable

  # SI rides on the flop's own output until stitching; one shared tie net
  # would pull every flop towards the tie cell in global placement
  [$scan_flop findITerm SI]  connect $output
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped to $scan_master"

write_db $layout_dir/scan_swap.odb
