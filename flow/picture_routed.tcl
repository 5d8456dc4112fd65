# =============================================================================
# picture_routed.tcl  Picture of the routed block
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires at half a micron a pixel, which keeps the file
# small; the viewer then leaves the cells out. The supply grid and fill
# stay off, since they would cover the wires.
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_FILE)
