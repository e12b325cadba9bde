# ----------------------------------------------------------------------------
# picture.tcl: image of a layout from its DEF, placed or routed
# ----------------------------------------------------------------------------

source flow/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# Cells, macros, keep-outs, pins and signal wires where routed; the supply
# straps would hide the rows
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/* true} \
  $::env(PICTURE_IMAGE)
