foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# instances, and of the wiring only the layers asked for
set options [list -display_option {Layers/* false} -display_option {Nets/Signal false}]
foreach layer $::env(IMAGE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
