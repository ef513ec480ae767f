read_db $::env(LEVEL_DIR)/6_final.odb

# the supply mesh (M8, M9) and the rails would hide the signal wires; the
# lanes show as their abstracts
set options {}
foreach group {Power Ground} {
  lappend options -display_option [list Nets/$group false]
}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 1.0 {*}$options $::env(IMAGE)
