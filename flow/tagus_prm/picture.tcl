# tagus_prm layout picture

source flow/common.tcl
set stage $::env(PICTURE_STAGE)
set image $::env(PICTURE_FILE)
puts "picture: drawing $stage"

# Read the layout
read_physical
read_def $layout_dir/$stage.def

# Draw cells, macros and pins with the power grid hidden
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
puts "picture: $image"
