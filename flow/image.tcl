source flow/kit.tcl
read_def $::env(IMAGE_DEF)

# cells and blockages without the supply grid, which would hide them
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} $::env(IMAGE_OUT)
