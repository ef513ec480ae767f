read_db $::env(IMAGE_DB)

# the rails and straps would hide the cells and wires
set options {}
if {$::env(IMAGE_ROUTED)} {
  foreach group {Power Ground} {
    lappend options -display_option [list Nets/$group false]
  }
} else {
  foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
