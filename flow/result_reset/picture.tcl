# Result reset ECO pictures

source flow/common.tcl
set image_dir $::env(PICTURE_DIR)
puts "picture: drawing the ECO's final layout"

# Read the layout
read_physical
read_def $layout_dir/final.def

# Draw the whole top with the power grid hidden
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_dir/result_reset_final.png

puts "picture: $image_dir"
