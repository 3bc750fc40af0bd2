# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the metal
# Display controls set in a script are not applied without a window, so the option goes with the image.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {{Layers/*} false} [file normalize $::env(PICTURE_PNG)]
puts "picture: wrote $::env(PICTURE_PNG)"
