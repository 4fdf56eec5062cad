# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed or routed database
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_DB)

save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
