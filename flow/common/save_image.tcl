foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# rails and supply nets hidden, so that cells show through
set options {}
foreach control {{Layers/M1 false} {Layers/M2 false} {Nets/Power false} {Nets/Ground false}} {
  lappend options -display_option $control
}
if {[info exists ::env(FLOW_AREA)] && $::env(FLOW_AREA) ne ""} {
  lappend options -area $::env(FLOW_AREA)
}
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(FLOW_IMAGE)
