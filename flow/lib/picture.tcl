# ----------------------------------------------------------------------------
# picture.tcl  PNG of a placed layout from its DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_SETUP)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# supply straps would hide the cells
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
