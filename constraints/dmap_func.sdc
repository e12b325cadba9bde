# ----------------------------------------------------------------------------
# dmap_func.sdc: functional mode constraints
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# The reset status crossings start at the asserting edge of a reset, through
# the clear pins of its synchronizer, and the timer skips those arcs by default
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 904.2
set ahb_period  2500.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb  -period $ahb_period  [get_ports clk_ahb]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# No chain shifts in functional mode
set_case_analysis 0 [get_ports scan_en]
# The resets pass through their synchronizers, which scan mode would bypass
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ahb_outside  [at_mean_arrival clk_ahb]

# Equalizer stream
set equalizer_inputs  [get_ports eq_* -filter "direction == input"]
set equalizer_outputs [get_ports eq_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 360 $equalizer_inputs
set_input_delay  {*}$core_outside -min 0   $equalizer_inputs
set_output_delay {*}$core_outside -max 360 $equalizer_outputs
set_output_delay {*}$core_outside -min 0   $equalizer_outputs

# LLR stream
set llr_inputs  [get_ports llr_* -filter "direction == input"]
set llr_outputs [get_ports llr_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 450 $llr_inputs
set_input_delay  {*}$core_outside -min 0   $llr_inputs
set_output_delay {*}$core_outside -max 450 $llr_outputs
set_output_delay {*}$core_outside -min 0   $llr_outputs

# AHB-Lite slave
set ahb_inputs  [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay  {*}$ahb_outside -max 1250 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# Scan ports at half the period of the chain's clock
set core_scan_inputs  {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0                         [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0                         [get_ports $core_scan_outputs]
set_input_delay  {*}$ahb_outside  -max [expr {$ahb_period / 2}]  [get_ports {scan_in[15]}]
set_input_delay  {*}$ahb_outside  -min 0                         [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside  -max [expr {$ahb_period / 2}]  [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside  -min 0                         [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$ahb_outside  0 [get_ports rst_ahb_n]

# The asserting core reset reaches every register through its synchronizer's clear pins and the
# reset tree. It lasts at least 16 core cycles, so four core periods bound that spread.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
# The release passes through the synchronizer, so only the wire to it is bounded, to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] \
  -to [get_pins {u_core_reset_sync.first_stage_n*/RESETN u_core_reset_sync.second_stage_n*/RESETN}]
# The synchronizer makes the release safe, so the reset has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# The asserting AHB reset reaches every register through its synchronizer's clear pins and the
# reset tree, and its release reaches the synchronizer alone. One AHB period bounds both.
set_max_delay $ahb_period -ignore_clock_latency -from [get_ports rst_ahb_n]
# The synchronizer makes the release safe, so the reset has no hold check
set_false_path -hold -from [get_ports rst_ahb_n]

# ----------------------------------------------------------------------------
# Register bridge, clk_ahb to clk_core
# ----------------------------------------------------------------------------

set request_sync   [get_pins u_ahb_bridge.u_request_sync.first_stage*/D]
set ahb_status     [get_pins u_ahb_bridge.u_ahb_status.first_stage*/D]
set held_request   [get_cells {u_ahb_bridge.write$* u_ahb_bridge.address* u_ahb_bridge.strobe* u_ahb_bridge.write_data*}]

# The request toggle enters a two-stage synchronizer, so its wire is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ahb] -to $request_sync
# A synchronizer input has no hold relation to its clock
set_false_path -hold -from [get_clocks clk_ahb] -to $request_sync
# The AHB reset status enters a two-stage synchronizer, so its wire is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ahb] -to $ahb_status
# A synchronizer input has no hold relation to its clock
set_false_path -hold -from [get_clocks clk_ahb] -to $ahb_status
# The asserting AHB reset must reach the core half's status synchronizer within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ahb_n] -to $ahb_status
# Address, strobes and write data stand still while the request crosses, so they must arrive within one core period
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
# The held words change only while the core half ignores them
set_false_path -hold -from $held_request -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Register bridge, clk_core to clk_ahb
# ----------------------------------------------------------------------------

set acknowledge_sync [get_pins u_ahb_bridge.u_acknowledge_sync.first_stage*/D]
set core_status      [get_pins u_ahb_bridge.u_core_status.first_stage*/D]
set held_read        [get_cells u_ahb_bridge.core_read_data*]

# The acknowledge toggle enters a two-stage synchronizer, so its wire is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
# A synchronizer input has no hold relation to its clock
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
# The core reset status enters a two-stage synchronizer, so its wire is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_status
# A synchronizer input has no hold relation to its clock
set_false_path -hold -from [get_clocks clk_core] -to $core_status
# The asserting core reset must reach the AHB half's status synchronizer within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to $core_status
# Read data stands still while the acknowledge crosses, so it must arrive within one core period
set_max_delay $core_period -ignore_clock_latency -from $held_read -to [get_clocks clk_ahb]
# The read word changes only while the AHB half ignores it
set_false_path -hold -from $held_read -to [get_clocks clk_ahb]
