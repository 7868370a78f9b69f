foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# picture
# the supply straps are left out, since they would cover the cells
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
