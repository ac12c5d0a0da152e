# ------------------------------------------------------------------
# picture.tcl: layout picture of a placed DEF
# ------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {Misc/Instances/Names false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 0.15 {*}$arguments $::env(FLOW_IMAGE)
