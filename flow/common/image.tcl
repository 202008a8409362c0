# Layout picture

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
# Hide the supply nets, which would cover the cells
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.08}]
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(BUILD_DIR)/$::env(STAGE).png
puts "image: wrote $::env(BUILD_DIR)/$::env(STAGE).png"
