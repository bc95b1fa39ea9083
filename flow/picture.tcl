read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
# The routed picture shows the clock nets and no other wires
if {![info exists ::env(PICTURE_CLOCK)]} {
  lappend options -display_option {Nets/Clock false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
