# ----------------------------------------------------------------------------
# config.tcl: layout settings by stage
# ----------------------------------------------------------------------------

set design             dmap
set platform           build/platform
set netlist            build/synth/dmap.v
set threads            8

# The released grade runs with GRADE unset or empty; the 1228.8 MHz grade
# with GRADE=1228 has its own layout and view folders and its own functional
# constraints. Both start from the same synthesized netlist.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ni {"" 1228}} {
  error "GRADE is empty (the released grade) or 1228, not $grade"
}
set grade_suffix       [expr {$grade eq "" ? "" : "_$grade"}]
set layout_dir         build/layout$grade_suffix
set views_dir          build/views$grade_suffix
set func_sdc           constraints/${design}${grade_suffix}_func.sdc
set shift_sdc          constraints/dmap_shift.sdc
set mode_sdcs          [list func $func_sdc shift $shift_sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core was derived from the first synthesis at two units, at 48%
# starting utilization and an aspect of 3:2, and is frozen, so that pins,
# macros and grid fall where they did in every release
set utilization        0.48
set fixed_core         {233.712 156.060}
set core_space_x       2.916
set core_space_y       1.890
set site               asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master       fakeram_256x64
set lef_files          [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                              asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                              $macro_master.lef]
set channel_width      10.0
set macro_halo         1.08
set macro_grid_x       0.054
set macro_grid_y       0.048

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The AHB, clock and reset ports stand within this distance of the
# southwest corner, and the table gives every port's place
set pin_corner         30.0
set pin_table          flow/pin_table.txt

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.540
set m5_width           0.216
set m5_spacing         0.072
set m5_pitch           5.400
set m5_offset          0.300
set macro_m5_width     0.120
set macro_m5_pitch     2.160
set m6_width           0.416
set m6_spacing         0.096
set m6_pitch           3.456
set m6_offset          1.000
set m7_width           0.544
set m7_spacing         0.096
set m7_pitch           3.840
set m7_offset          1.000
set cut_pitch          {0.34 0.08}
set supply_pin_length  1.0
set track_share        35

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Kind, cell, count and the tie that holds the inputs. The kit has no mux
# cell, so AO22 with one of the inverters makes one.
set spare_prefix       spare_
set spare_pitch        16.0
set spare_cluster      {
  inv   INVx2_ASAP7_75t_L     2  low
  buf   BUFx2_ASAP7_75t_L     2  low
  nand  NAND2xp5_ASAP7_75t_L  2  high
  nor   NOR2xp33_ASAP7_75t_L  2  low
  mux   AO22x1_ASAP7_75t_L    1  low
  flop  SDFHx1_ASAP7_75t_L    1  low
}
set spare_tie_high     TIEHIx1_ASAP7_75t_L
set spare_tie_low      TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density      0.60
set scan_master        SDFHx1_ASAP7_75t_L
set scan_chains        16
set scan_branch        128
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set gate_fanout        32
set route_layers       M2-M7
set clock_layers       M4-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_estimate_layer M5
set trunk_layers       M6-M7
set trunk_width        0.160
set clock_root_cell    BUFx24_ASAP7_75t_L
set clock_centre_cell  BUFx24_ASAP7_75t_L
set clock_tap_cell     BUFx16f_ASAP7_75t_L
set leaf_skew          30
set clock_gate_cell    ICGx5_ASAP7_75t_L
set gate_span          40.0
set clock_tap_cells    {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_delay_cell   BUFx6f_ASAP7_75t_L
set clock_stages_max   8
set subtree_tolerance  9
set subtree_rounds     8
set sram_clock_cell    BUFx12f_ASAP7_75t_L
set sram_clock_cells   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                        BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_buffer_offset 1.0
set sram_clock_lead    30
set sram_feed_reach    80
set sram_rounds        4
set setup_margin       0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment   0.25
set antenna_margin     10

# 8 ps of hold are kept for flat timing at the top. The layout tool's timer
# read hold up to 1.2 ps better than the sign-off's on the same parasitics.
set eco_hold_margin    9.5
set eco_hold_setup_margin 30
set eco_rounds         2
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# The 1228.8 MHz grade
# ----------------------------------------------------------------------------

# The grade may use the kit's SLVT cells as well, and every stage reads the
# flip-flop views whose clock-gate arcs hold no condition, so that the shift
# mode times the registers behind the gates too.
set extra_vts          {}
if {$grade eq "1228"} {
  set extra_vts          {SLVT}
  lappend fill_cells     FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  set sequential_lib_dir $layout_dir/gate_views
}
