# ----------------------------------------------------------------------------
# picture.tcl: image of a layout from its DEF, placed or routed
# ----------------------------------------------------------------------------

source flow/config.tcl

foreach lef $lef_files {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, keep-outs, pins and signal wires where routed; the supply
# straps would hide the rows
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/* true} \
  $::env(PICTURE_IMAGE)
