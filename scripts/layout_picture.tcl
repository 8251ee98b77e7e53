set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the supply straps. At a coarser scale than
# 0.25 um a pixel the standard cells are no longer drawn.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
